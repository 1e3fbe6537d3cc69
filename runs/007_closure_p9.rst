Closure run P9
==============

Run P9 is the frozen RTL rebuilt from an empty checkout with ``make signoff THREADS=12
SIGNOFF_ARGS=--record``, with one fix for each class of miss that P8 left. Each fix was judged at
placement first, on a development build at 8 threads or on copies of its databases.

Fixes by class
--------------

Outline
   The locked limits now hold the die to 39,750 um2, 52% of the frozen cell and macro area. P8 had
   grown 5% from synthesis to routing rather than the 10% that the flow allowed, so the allowance is now
   5%. The same synthesis gives a core of 193.54 x 196.56 um and a die of 197.86 x 200.88 um
   (39,745.3 um2), against 196.56 x 198.72 um and 40,786.7 um2 in P8.

Register names (``rtl``)
   Yosys's memory passes merged the words of register arrays that are written in parallel into one wide
   word, named after word 0: the Chien location slots became ``slot[0][0]`` to ``slot[0][149]`` and the
   synchronizer stages ``stage[0][...]``. Synthesis now maps register arrays to flops before its generic
   passes (``memory_collect``, ``memory_map``), as the RTL reading does, and the slots come out as
   ``slot[12][2]_reg``. A sign-off run of ``rtl``, ``equiv`` and ``structure`` on the new synthesis netlist
   found every register paired (the pending row had nothing left to cover), with 7 of 31,933 compare points
   resting on random cycles.

Slew (``electrical``)
   Synthesis now gives every constant load a tie cell of its own (``hilomap`` without ``-singleton``, 439
   cells), so no tie net crosses the tile. The routed ECO repairs slew and capacitance at SS with
   ``scan_en`` free and a 10% slew margin, on parasitics written out and read back. A 10% margin at
   placement was tried first and dropped, because its extra buffers on the core reset tree cost setup
   (-39.0 ps after repair at placement).

Clock pin slew (``clocks``)
   Leaves hold at most 20 registers instead of 32, since the far registers of 32-register leaves saw 74 ps
   at TT against 60.

Drop (``ir``)
   One more M8 pair runs 4 um below the north edge (VDD at y 192.3 to 193.9 um), where the periodic
   straps ended 18 um short and the deskew RAMs break the lower straps. The P8 map
   (``ir_p8.png``, worst bin white) shows the drop confined to that band.

   The sign-off power adds the specification's per-macro figures to the SRAM Liberty's own internal power.
   In P8 the SRAMs took 77.5 mW against the 40 mW (5 x 4 + 2 x 6 + 4 x 2) that the specification assumes,
   so every drop figure here is pessimistic and an estimate.

Flow timing against sign-off
   Every stage after detailed routing now reads parasitics that were written to SPEF, as sign-off does:
   the detailed-route report, the hold list of the routed ECO (FF alone), the ECO itself (SS) and four
   final reports, one session per mode and corner (``reports/19_MODE_CORNER.txt``).

``scan_en`` timing
   The shift mode no longer holds ``scan_en`` by case analysis. It is timed like a scan input against the
   mean register clock of every chain clock (4 ns and 0 ns), and its port has that budget in the sign-off
   configuration. On P8's routed database this showed hold misses at FF up to -18.8 ps (``scan_en`` to
   ``analyzer.chien_unit.in_lambda[123]_reg``, whose clock arrives 40 ps after the mean), so hold repair and
   the routed ECO's hold list now give ``scan_en`` the same early arrival. The crossing search now also
   covers the shift mode, where ``test_mode`` drives each reset from its pin, and it found 445 such reset
   crossings. They have an entry of their own for that mode.

Core reset tree
   The first placement of the new synthesis missed setup by 70 ps after repair (TNS -3,524 ps), every
   failing path running from the core reset register through ABC's fanout tree of BUFx2 and BUFx3 cells and
   repair's wire buffers (1,011 ps). The full repair sequence stopped at 1,200 passes with 10,079 endpoints
   still failing. Three trials on copies of the placed database, at 4 threads:

   .. list-table::
      :header-rows: 1

      * - Trial
        - WNS after repair (ps)
        - Design area (um2)
      * - synthesis buffers removed at floorplan, then placement and repair
        - -52.1
        - not kept
      * - synthesis buffers removed after placement, repair rebuilds every tree
        - +0.1
        - 21,075 (55%, over the outline)
      * - sizing pass (unbuffer, size up, swap) ahead of the usual repair
        - +1.4
        - 19,376

   The flow now runs the sizing pass first.

Gated clock nets
   The first release run was stopped after hold repair. Timing repair at placement had buffered the clock
   nets of three clock gates (``syndrome_unit.accumulator_gate``, ``beat_gate``, ``chien_unit.search_gate``)
   as if they carried data, and the tree then hung 150 registers on one repair buffer::

      150  115.5  191.0   57.4  405.0 ^ split/Y (BUFx8_ASAP7_75t_L)
                  496.1  161.9  566.9 ^ analyzer.key_equation_unit.in_syndromes[39]_reg/CLK

   Those registers were clocked 290 ps after the rest (core_clk -183.3 ps after the tree). The same
   repair at 8 threads inserted no such buffer, and P8 had none. Repair now holds every gated clock net,
   and the tree stage stops on a gate that drives anything but registers.

Routing
-------

The second release run, with the gated clock nets held, ran from an empty build folder at 12 threads.
Every stage after the tree times on parasitics that were written out and read back.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS (ps)
     - Note
   * - repair at placement
     - -13.7
     - TNS -405.0 ps over 48 endpoints, all in the tally counters
   * - detailed placement
     - -21.5
     - 19,376 um2 of cells and macros, 51%
   * - tree built, before repair
     - -166.4
     - the key-equation loop and the tally counters, 209 endpoints
   * - setup repair at SS
     - +2.1
     - 19,632 um2
   * - hold repair at FF
     - worst hold +7.0
     - 4,054 hold buffers, 20,046 um2
   * - global route
     - +0.3
     - no overflow, 771,812 um
   * - detailed route, read-back SPEF
     - +7.7
     - 0 violations, 633,291 um, 898,466 vias

The router's violations by pass were 19,463, 2,555, 1,591, 26, 2, 2 and 0, in 49 minutes at a 31 GB
peak, as in P8. The flow's own figure after routing is now +7.7 ps where P8's in-session extraction gave
+95.9 ps.

At FF on the filled database, six endpoints were under 2 ps of hold slack (worst -2.9 ps), two of them
scan inputs in the injector stage and one in the configuration mask entries. The routed ECO then repaired
66 slew violations at SS with its 10% margin (110 buffers in 63 nets, 13 cells resized) and put a delay
cell ahead of each of the six endpoints. Its first run rerouted 4,473 nets, went from 10,002 to 545
violations and stopped::

   [ERROR DRT-1231] Pin tx_fifo.entries\[9\].data\[91\]_reg/SI does not have access point

As in P8, the flop and its net were untouched. The stage had rerouted the nets beside new cells only,
but 13 cells were also resized, so their neighbours' pin access changed as well. The stage now counts
every new, resized or moved cell, and if a pin still loses its access it reroutes the nets within 3 um
of that pin's cell and starts the router again, at most three times. ``make -j4 signoff`` was then
started again in the same checkout, which rebuilt the hold list and everything from the ECO on.

Sign-off of the filled layout
-----------------------------

While the ECO ran again, ``signoff run --only slack,clocks,electrical,ir`` ran on the filled database
(``17_fill.odb``), before any ECO change::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 201 pins over; worst tx_fifo.entries[4].entry_gate.gate_copy2/SE 0.4377 ns (at most 0.32)
   FAIL  slack        32 of 36 items passed
         fail hold/func/FF: -0.007511 ns (at least 0), cfg_in_data[40] to config_unit.beat_data[40]_reg/D;
         7 of 21240 endpoints miss, by 0.02103 ns in all
   PASS  ir           2 of 2 items passed

Setup was met in both modes at SS, TT and FF. The drop is now 11.7 mV (1.67%) on VDD and 11.2 mV (1.61%)
on VSS, against 20.5 mV (2.93%) on VDD in P8, so the strap along the north edge fixed the IR miss
(``ir_p9.png``, same scale as ``ir_p8.png``).

Two findings bear on the ECO:

- The ECO's own hold list at FF had six endpoints, and none of them was a configuration input, so the
  seven input paths that miss at FF in sign-off get no delay cell. Both time those ports from a reference
  register near the mean clock arrival, but the flow picks it in a session of the FF corner alone. Why the
  two disagree on these paths was not found before the session ended.
- The slew misses are ``scan_en`` branches into the FIFO clock gates, 437.7 ps at SS, while the ECO's
  repair found 66 slew violations with its 10% margin on its own parasitics.

The second ECO run, with resized cells legalized beside the new ones, rerouted 4,795 nets around 129
changed cells and stopped at the same pin in the router's second pass (10,238, then 570 violations)::

   [ERROR DRT-1231] Pin tx_fifo.entries\[9\].data\[91\]_reg/SI does not have access point

So the cause is not the overlap of a resized cell. The flop is untouched, and the cells around it in
``17_fill.odb`` are two FIFO flops abutting it in its row and a hold buffer, a repair buffer and three
gates in the row above. Which ECO change takes its access was not found in this session. With the ECO
stopped twice at the same point, the release was taken from the filled layout ``17_fill.odb``, which is
routed with no violation: its GDS was streamed with the stage's own script pointed at that database, and
the whole sign-off run and the project's own checks ran on it.

Release sign-off
----------------

The whole ``signoff run --record`` on ``17_fill.odb`` and its GDS ended in::

   SIGNOFF FAIL karakul_fec (not signed off): 24 passed; failed: clocks; open: slack, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``clocks`` failed only because its pending row was added after the run had read the list. ``rtl`` now
passes (10,209 of 10,212 registers proved, the rest on random cycles), as do ``ir`` (1.67%) and
``goals`` (die 39,745.3 um2 against 39,750, 34 cycles a codeword).

.. list-table:: Setup and hold by mode and corner (ps), from ``runs/signoff.csv`` and the run's report
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +7.7
     - +186.8
     - +269.6
     - +1.8
     - -2.6
     - -7.5
   * - scan_shift
     - +3,780.6
     - +4,124.5
     - +4,298.4
     - +1.8
     - -2.6
     - -7.5

The flow's own figure after detailed routing, on read-back SPEF, was +7.7 ps at SS, the same as
sign-off's, where P8's in-session extraction had read 84 ps better than sign-off. The flow's final
reports per mode and corner read the ECO database and were not made for this run.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - P8
     - P9 (filled layout)
   * - die
     - 40,786.7 um2
     - 39,745.3 um2
   * - rtl registers
     - 2,925 of 10,035 unpaired
     - passed
   * - VDD drop
     - 2.93%
     - 1.67%
   * - clock pin slew at TT
     - 73.9 ps on 29 pins
     - 65.0 ps on 5 pins
   * - slew over 320 ps at SS
     - 94 pins (1.978 ns on the shared tie net)
     - 201 pins (437.7 ps on ``scan_en`` branches)
   * - setup at SS
     - +11.8 ps
     - +7.7 ps
   * - worst hold at FF
     - -2.1 ps
     - -7.5 ps
   * - hold buffers
     - 3.29%
     - 3.33%
   * - core_clk insertion at SS
     - 280.0 to 324.1 ps
     - 275.5 to 321.1 ps
   * - power on the workload at TT
     - 95.4 mW
     - 96.7 mW, 77.5 mW of it the SRAMs

The project's own checks on the same database: the scan shift through all 16 chains, the reset check,
the clock report (skew 45.6 ps at SS, offsets 49.4 to 77.1 ps early with every offset path met, table in
``clock_report_p9.rst`` and ``offsets_p9.rst``), the hold-buffer share (3.33%), the SLVT share (1.14%) and
the views check (502 pins, 42 ports within 0.01 ps at every corner) passed, and each refused its bad
input. The floorplan check failed on utilization, 0.527 against 0.520 with a 0.005 allowance.

Not run or not finished: the routed ECO, the flow's final reports, ``signoff run --release``, and
``make signoff`` in one go. The views were made with ``VIEWS_DB`` naming the filled layout.
