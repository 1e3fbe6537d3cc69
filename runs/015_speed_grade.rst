Speed grade at 1,100 MHz, runs P29 and P30
==========================================

Release 1.4 builds release 1.3's function at a core period of 0.909 ns in the 1.0 GHz tile's outline.
Both runs used the Makefile's 12 threads on cores 0 to 11, with ``make grade-place``, ``make
grade-global-route`` and ``make grade-route`` in one checkout.

First run, P29
--------------

P29 is the grade as first set up, before anything was tuned: release 1.2's flow with the grade's
constraints, the fixed outline, macro places and pins, and the patched copy with the counter interval
patch alone. Its synthesis is release 1.3's patched netlist, identical to the ECO's (``cmp``), since the
ABC target stays at 1,000 ps. Placed timing at SS, with scan flops, clock gates, OCV and uncertainty,
after the repair stage::

   group          WNS (ps)     TNS (ps)    failing
   core_clk         -152.2     -73612.4       1200

and by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - WNS (ps)
     - Failing endpoints
   * - analyzer.tally_unit
     - -152.2
     - 834
   * - analyzer.chien_unit
     - -125.7
     - 64
   * - analyzer.key_equation_unit
     - -125.3
     - 91
   * - analyzer (stage registers)
     - -100.6
     - 10
   * - aligner
     - -99.9
     - 68
   * - analyzer.syndrome_unit
     - -95.8
     - 3
   * - config_unit and its registers
     - -84.3
     - 22
   * - (top), port registers
     - -78.8
     - 18
   * - injector
     - -66.8
     - 88
   * - tx_fifo
     - -47.8
     - 2

The worst paths are the tally's counter carry chains, an increment register through a string of ten OR
gates into a counter bit, as at 1.0 GHz, where the same stage ended at -21.5 ps. The SLVT stage after
detailed placement swapped 424 cells (0.5%) and left -46.4 ps on 49 endpoints, the key-equation loop
worst (-46.4 ps, 23 endpoints). The setup repair after the tree left -4.4 ps on five Chien endpoints, and
at global route setup was met (0.0 ps, no failing endpoint), against +0.3 ps for release 1.2 at the
same stage. Hold after the hold stage was +9.3 ps at FF (1,171 delay cells), global routing had no
overflow, and the floorplan check passed with 50.9% utilization at placement (allowed 49.0 to 52.5%).
At global route the hold buffers were 0.98% of 12,241.3 um2 of cells and SLVT 1.63% of the cells.

The wall is therefore not where the closure plan put it. Release 1.2's flow closes the grade's setup at
global route with its own SLVT swaps and repair, at no outline cost, so P30 changed nothing in the
layout flow.

Ratio bench and the marker time
-------------------------------

The grade's ratio bench ran on P29's RTL at 0.909 ns. At ``MARKER_PERIOD`` 6 and 96 words of skew, the
latest lane recorded its marker 158 to 159 core cycles after the earliest, against the limit of 160
(``marker_time`` 159, plus one), so one cycle of margin, and none in the worst lane phase. At 1.0 ns the
same case had 15 cycles. The grade patch ``grade/marker_time.patch`` makes the count W + W/2 + W/8, and
the same case then measured::

   MARKER marker of source 42: pin 0 recorded it 159 cycles (144.5 ns) after pin 2, whose marker_timer
   then read 158 against marker_time 172 and marker_age 100 words against window 106

which is 14 cycles of margin, with the word bound (100 of 106 words) deciding again. Every skew and
wander case then passed at both periods, and the FIFO restart case failed at both, as listed below.

Second run, P30
---------------

P30 is P29 with the grade patch, built from synthesis to the routed ECO by ``make grade-route``. The
patch moves placement a little, so the stages part from P29's:

.. list-table::
   :header-rows: 1

   * - Stage (core_clk at SS)
     - P29
     - P30
   * - repair, before detailed placement
     - -138.5 ps, 1,201 failing
     - -59.3 ps, 609 failing
   * - detailed placement
     - -152.2 ps, 1,200 failing
     - -66.6 ps, 697 failing
   * - SLVT stage
     - -46.4 ps, 49 failing (424 SLVT cells)
     - +0.3 ps (68 SLVT cells)
   * - setup repair after the tree
     - -4.4 ps, 5 failing
     - +0.2 ps
   * - hold stage, FF
     - +9.3 ps (1,171 cells)
     - +9.7 ps (1,179 cells)

Not run or failing
------------------

- The FIFO restart case of the ratio bench fails at 0.909 ns and at 1.0 ns alike. After a transmit
  reset the FIFO restarts at an occupancy of 5 to 6, and it underflows once ``tx_clk`` has moved 2.2 to
  2.8 ns early, inside the 3 words (4.5 ns) that the plan allows. After an alignment start the same
  wander passes. It is a weakness of the 1.0 GHz design, not of the ratio, and stays listed in
  ``signoff/pending``.
- At 1.0 ns the writer's view of the FIFO reached 16 of 16 in the wander case at two of four phases, so
  the late side has no margin at the 1.0 GHz ratio. The grade's faster core gives it one to two words.
