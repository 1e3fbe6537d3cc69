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

From global route on, P30 ran to sign-off. Setup was +0.2 ps at global route, and after detailed routing
and fill the extracted timing read -4.9 ps at SS (``injector.stage_data[34]_reg``), -8.2 ps of hold at
FF on 24 endpoints, and 60.7 ps of clock pin slew at TT on three transmit FIFO pins. One round of the
routed ECO (24 delay cells, 87 cells changed, 3,293 nets routed again) met setup and hold::

   worst func SS setup 6.6 hold 9.2
   worst func TT setup 138.2 hold 7.1
   worst func FF setup 205.8 hold 3.0
   routed ECO: setup and hold met on 18_eco_1 after 1 rounds, 42 clock pins over the slew target, 6 over the limit

``make grade-signoff SIGNOFF_ARGS=--record`` then gave::

   FAIL  clocks       38 of 40 items passed, 986 s
           fail slew/func/TT: 60.829 ps (at most 60), tx_fifo.entries[0].data[122]_reg/CLK; 3 of 10138 pins over
           fail slew/scan_shift/TT: 60.829 ps (at most 60), tx_fifo.entries[0].data[122]_reg/CLK; 3 of 10138 pins over
   SIGNOFF FAIL karakul_fec_1100 (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them ``slack`` (36 of 36), ``ir``, ``drc``, ``lvs``, ``gatesim`` (24 of
24), ``equiv`` and ``goals``. The three slow pins hang on two copies of transmit FIFO entry gates
(``tx_fifo.entries[0].entry_gate.gate_copy3`` and ``entries[3].entry_gate.gate_copy1``, ICGx5), whose 15
and 14 flops spread over 32 x 33 and 27 x 28 um, because the FIFO's flops are placed by bit and not by
entry. Release 1.2's flow lists clock pin slew in the routed ECO and leaves it to sign-off, and the 1.0 GHz
tile passed with 58.8 ps. The grade needs a repair of its own for these leaves, which the next run makes.

.. list-table:: P30 against release 1.3's ECO (P28)
   :header-rows: 1

   * - Figure
     - P28, 1.0 GHz
     - P30, 0.909 ns
   * - setup at SS (sign-off)
     - +2.0 ps
     - +6.6 ps
   * - hold at FF (sign-off)
     - +1.8 ps
     - +3.0 ps
   * - core_clk insertion at SS
     - 283.6 to 332.7 ps
     - 286.9 to 334.4 ps
   * - skew at SS and FF
     - 49.0 and 39.9 ps
     - 47.6 and 42.4 ps
   * - clock pin slew at TT
     - 58.6 ps
     - 60.8 ps
   * - cells (sign-off cell area)
     - 12,294.9 um2
     - 12,259.2 um2
   * - hold buffers, SLVT
     - 0.96%, 1.07%
     - 0.99%, 1.19%
   * - utilization (floorplan check)
     - 0.523
     - 0.522

The own checks on P30's database passed: scan shift through all 16 chains, the reset check on the grade's
RTL, the clock report (skew 47.6 ps at SS), hold-buffer and SLVT shares, the floorplan check and the
ratio bench, each with its bad input refused. The views of that sign-off run were written from the
wrong database, since the grade's make took the views' database and folder that the top make exported
for the base. The grade's make now names them, and the views, their check and the drop-in check were
made again on P30's database afterwards.

Not run or failing
------------------

- P30's sign-off fails ``clocks`` at TT (60.83 ps on 3 pins), listed in ``signoff/pending``.
- No second clean build of the grade reached sign-off. A fresh clone of commit 39b9269 built the grade
  to global route with 12 threads on cores 12 to 14 (``make grade-global-route CPUS=12-14``). Its stage
  digests (``make grade-digests``) equal P30's at every stage from the floorplan to global route, DEF
  and guides alike (15_global_route: 87,004 cells, DEF ``c470ecb90a31``, guides ``4708b4ff3bc2``).
  Detailed routing and the stages after it were not repeated.
- The sign-off run's own checks first read views written from the base's database, and
  ``check-views`` on the grade's own views then failed to link, since the views named the timing model's
  cell after the level (``karakul_fec_1100``) while the abstract and netlist name the top module
  (``karakul_fec``). The timing model now takes the top module's name and the view check takes the
  abstract's macro as the cell, so the grade's views agree. The views were made again on P30's database.

The routed layout of P30, coloured by unit, is ``placement_p30.png``. The transmit FIFO lies north of the
injector between the two mask columns, not in the northeast as in the 1.0 GHz tile, which is why its
entry gates drive widely spread leaves.

- The FIFO restart case of the ratio bench fails at 0.909 ns and at 1.0 ns alike. After a transmit
  reset the FIFO restarts at an occupancy of 5 to 6, and it underflows once ``tx_clk`` has moved 2.2 to
  2.8 ns early, inside the 3 words (4.5 ns) that the plan allows. After an alignment start the same
  wander passes. It is a weakness of the 1.0 GHz design, not of the ratio, and stays listed in
  ``signoff/pending``.
- At 1.0 ns the writer's view of the FIFO reached 16 of 16 in the wander case at two of four phases, so
  the late side has no margin at the 1.0 GHz ratio. The grade's faster core gives it one to two words.
