Counter interval ECO, runs P19 to P28
=====================================

Release 1.3 adds ``COUNTER_CONTROL`` (HOLD and CLEAR of the 27 statistics counters) as a functional ECO on
release 1.2's routed layout. These runs built the base again, wrote the edit from the netlists and routed
it six times. All of them ran in one session on this machine, the base at the Makefile's 12 threads on
cores 0 to 11, the ECO trials P20 and P21 at 3 threads on cores 12 to 14, P22 to P25 at 12 threads.

Base, run P19
-------------

``make route`` from the committed sources of commit e4fd363 rebuilt release 1.2's routed database with
P17's figures: setup +11.6 ps at SS, hold +4.3, +9.3 and +11.9 ps at FF, TT and SS after the routed ECO's
one round (10 delay cells, 92 cells changed, 3,096 nets routed again, the same DRT-1231 pin). ``make
signoff`` then gave::

   FAIL  rebuilt      5 of 7 items passed, 1 s
           fail releases/1.2/views/func.sdc: differs from build/karakul_fec/views/func.sdc
           fail releases/1.2/views/scan_shift.sdc: differs from build/karakul_fec/views/scan_shift.sdc
   SIGNOFF FAIL karakul_fec (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Every other check passed, ``record`` among them (16 of 16), and so did every own check with its bad input.
The two SDC views held the same lines as release 1.2's, but ``write_sdc`` gave the macros' derates in
another order. The views script now sorts those lines, release 1.2's two SDC views were written again in
that order, and ``signoff run --only rebuilt`` on P19's build then passed 7 of 7. ``make
release-base-check`` refuses P19's report, since its verdict is FAIL. The ECO trials below ran on P19's
database with that check switched off (``ECO_BASE_CHECK=``).

Edit
----

``scripts/counter_eco_edit.py`` simulates the base's routed netlist and the synthesized patched RTL on
the same random patterns, with registers, ports and macro outputs paired by name (two unnamed state
registers of the request engine are paired by their next states), and compares every register's next
state, clock gate enable, macro input and output port. Of 12,156 compared points, 941 differ. The edit:

- puts each of the 42 increment registers' functional loads behind an OR with HOLD (the flops give the
  inverted increment), with scan inputs left on the flop;
- finds, in each counter, the nets that carry its read select as synthesis kept them, proves each one's
  function by truth table over its support (the seven read registers and at most three others), and
  adds CLEAR to it with an AND or an OR, 5 to 8 gates a counter;
- copies from the patched netlist the whole cone of every point that still differs on the patterns of any
  of six seeds, down to registers, ports and macros, with every bit of a register whose one bit differs,
  and removes the gates that are left without loads.

The edit of P22 adds 633 cells and removes 239; the edited netlist equals the patched one on the patterns
of two more seeds, and no scan input changes.

Trials
------

P20 reused, in the copied cones, any base net whose simulated function matched, and chose the read selects
by trying nets against the patterns. Sign-off's equivalence check on its edited database found::

   fail registers: 101 of 10138 registers' next states differ from the synthesised netlist: analyzer.counter_clear_reg,
   analyzer.counter_hold_reg, analyzer.log_clear_reg, analyzer.log_threshold[0]_reg, analyzer.log_threshold[1]_reg and 96 more

Its counterexamples held almost every register at zero, where the one-hot request engine and the write
decode sit, and where the patterns of one seed had shown no difference. One copied net had even been
joined to ``scan_en``, which the patterns held low. The read selects are now proved and the cones copied
whole; on P22's edited database equivalence leaves no register that differs::

   error registers: 1 of 10138 registers' next states are undecided: analyzer.chien_unit.flags[12]_reg

That register is a Chien flag behind an XOR tree of about 800 gates that the edit does not touch. The
patched synthesis restructured the tree, and the prover stops at its conflict limit (``patience = 4``
changed nothing). The base configuration proves the same register against its own synthesis. It stands in
``signoff/pending`` as a tool row, and ``make eco-unchanged-cones`` holds its cone in the ECO's netlist to
the base's, gate for gate apart from threshold voltage (1,013 gates), with a swapped-input case that it
refuses.

Setup at SS, on read-back parasitics after the first route:

.. list-table::
   :header-rows: 1

   * - Run
     - Edit
     - Worst setup at SS
     - Cause
   * - P20
     - 213 cells added, one INVx2 for HOLD
     - -153.8 ps at ``analyzer.counter_hold_reg/D``, -132.1 ps at the counters
     - HOLD adds a flop, an inverter and an OR ahead of the counters' 13-level carry chains; repair_timing
       in the edit stage strung 40 buffers on the HOLD flop's feedback path
   * - P21
     - 552 cells added, one INVx2 for HOLD
     - -343.6 ps at ``analyzer.tally_unit.counter[82]_reg/D``
     - the HOLD flop drove one inverter for 42 OR gates (298 ps slew at the flop, 192 ps at the inverter)
   * - P22
     - 633 cells added, trunk buffers and a HOLD and CLEAR driver per counter
     - -222.4 ps at the same endpoint
     - the HOLD flop, placed before its trunk buffer had a place, hung on a leaf in the configuration unit
       and drove the trunk over a long wire (206 ps slew, 148 ps clock to output)
   * - P23
     - P22's edit, new cells placed once their neighbours have places
     - -363.4 ps at ``injector.beat_count[7]_reg/D``, -352.8 ps at ``config_unit.in_settings_reg/D``
     - the cones copied from the patched netlist keep its small gates, which now drive wires between the
       configuration unit and the injector (a NOR2x1 into 20.5 fF, 252 ps slew, 164 ps); hold -4.9 ps at FF
       at 6 endpoints
   * - P24
     - P22's edit, new nets buffered to half the limits, new gates sized up (52 buffers, 46 resized)
     - -348.8 ps at ``config_unit.in_settings_reg/D``, 995 misses
     - the copied range check strung out between the configuration unit's registers (19 gates, 13 to 22 fF
       each); hold +3.1 ps at FF
   * - P25
     - P24 with the new cells placed by the global placer around locked start cells
     - -290.0 ps at ``analyzer.tally_unit.counter[773]_reg/D``, 1,934 misses, 469 of them in the key
       equation unit
     - the HOLD trunk's star of 105 fF; the key equation misses came from the core reset synchronizer's
       output, which the copied gates loaded directly (686 ps slew)
   * - P26
     - HOLD a cycle ahead at the increment registers, new loads on start nets behind tap buffers
     - +4.0 ps, no miss; hold +2.0 ps at FF
     - sign-off failed on slew at SS: tap buffers at their loads' centre loaded start flops over long
       wires (32 pins, worst 350.8 ps against 320)
   * - P27
     - P26 with each tap beside the start net's pin nearest its loads, base dummy loads kept
     - +2.0 ps, no miss; hold +1.8 ps at FF
     - met with no repair round

In P20's first repair round, SLVT swaps of the same footprint on 341 cells took the worst setup from
-153.8 ps to +0.2 ps in the resizer's own timing; that round was stopped with its edit, which was wrong.
In P22's first repair round, SLVT swaps on 1,080 cells left -73.9 ps at 582 endpoints in the resizer's
timing, with no cell left to swap on the worst paths, so the run was stopped before its second route. The
stage script now places every new cell only once its neighbours have places, so that each new flop lands
beside its trunk buffer. In P23 the HOLD paths improved, but the copied configuration cones became the
worst paths, since slew repair at the kit's limits left their small gates on long wires. For P24 the edit
stage buffers the new nets to half the slew and capacitance limits and sizes up or swaps to SLVT only the
new gates for setup, with no buffering in setup repair. Buffering a new net must reconnect the start cells
that it loads, so only those are left free for slew repair, and the stage stops if any start cell has
changed its size. Its edit stage added 52 buffers and sized up 46 new gates, leaving -153.0 ps at SS on
wires estimated from placement. Its first routing attempt stopped on
``[ERROR DRT-1231] Pin injector.masks\[1\].holding\[25\]_reg/SI does not have access point``, and the
second, with that pin's 4 nets routed again, finished clean. On read-back parasitics it left 995 setup
misses at SS, the worst -348.8 ps at ``config_unit.in_settings_reg/D``, with hold +3.1 ps at FF. The worst
path is the copied range check of the request engine (the sum of the first word and the word count against
0x0009): 19 copied gates in a row, nearly every one into 13 to 22 fF of wire. Each copied gate was dropped
at the mean place of the cells it connects, which strings a cone out between its sources and its register,
where the base's placement had kept the same logic together. The run was stopped there.

P25 placed the new cells with the global placer, every start cell locked, before the same legalization.
The new cells' wire fell by about 3,900 um of half-perimeter length against P24, and the routed ECO left
1,934 setup misses at SS, the worst -290.0 ps at ``analyzer.tally_unit.counter[773]_reg/D`` (hold +4.1 ps at
FF). The HOLD trunk, sized up to a BUFx24, drives 105 fF of wire to the 27 per-counter inverters, and the
slow inverter input costs 132 ps. 469 of the misses lie in the key equation unit, worst -274.5 ps at the
enables of ``analyzer.key_equation_unit.g_group[5]``'s gate copies, whose logic the edit does not touch.
Their cause was not traced in this session: the likely ones are the 7,258 nets routed again beside the new
cells, and new cells that the global placer put among that unit's cells. The run was stopped before its
repair round.

Runs P26 and P27
----------------

P25's misses had two causes. 864 of them started at the HOLD flop. The edit put HOLD on the increment
registers' outputs, which start the counters' 13-level carry chains (+48.3 ps in the base at
``counter[773]``), so HOLD had to cross the tally within a flop's clock to output. 1,070 started at
``aligner.reader[0].lane_reader.pointer_sync.rst_reg``, which synthesis merged with the core reset
synchronizer: 24 copied gates read its output directly, and the base's reset tree behind it saw 686 ps of
slew (fanout 26, 53.1 fF), which reached the key equation unit's clock gate enables.

For P26 the patched RTL moves HOLD one stage ahead. The tally's increment stage takes the HOLD register's
next state and loads zero while it is set, so the increment registers hold exactly what the counters took
before, cycle for cycle, and the counters' and clock gates' logic no longer sees HOLD. The latency monitor
of the analyzer retires each codeword when the increment stage takes it. The patched copy's bench,
coverage and mutants passed (20/20, 3/3, 2/2). The generator now puts an AND with the inverted HOLD input on
each increment register's data and copies that input's cone (27 gates) from the patched netlist. The
stage connects every new load of a start cell's net to the nearest copy of that net in the base's buffer
tree, and puts the new loads of each copy behind a tap buffer. P26's edit stage added 634 cells from the
script, 142 taps and 6 slew buffers, and the first route met setup and hold in every mode and corner
(+4.0 ps at SS, hold +2.0 ps at FF). Its ECO sign-off run gave::

   FAIL  electrical   11 of 13 items passed, 589 s
           fail slew/func/SS: 32 pins over; worst eco_counter_tap_15/A 0.3508 ns (at most 0.32), eco_counter_tap_65/A 0.3507 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL karakul_fec_eco (not signed off): 27 passed; failed: electrical, record; not applicable: lock, antenna, rebuilt, levels, faults

``equiv`` passed 6 of 6 and decided ``analyzer.chien_unit.flags[12]_reg`` as well, so the tool row and
the unchanged-cone check that stood in for it are gone. ``frozen`` passed with 239 removed cells listed,
38 of which were clock tree dummy loads that had no loads in the base and that the dead-gate sweep took.
The slew misses were on start flops' outputs (``aligned_reg/QN`` 343.3 ps, 113.8 ps in the base): each
tap stood at its loads' centre, so its input wire ran from the start net across the block.

P27 puts each tap beside the start net's pin nearest its loads, and the sweep leaves every cell that had
no loads in the base. The edit stage added 634 + 123 + 6 = 763 cells, removed 201 and listed 8,195 nets to
route again; the first route met setup and hold with no repair round, and no pin exceeds 320 ps of slew at
SS on read-back parasitics.

.. list-table:: Run P27, worst paths on read-back parasitics (flow timing)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +2.0 ps, ``analyzer.tally_unit.increment[23]_reg`` to ``counter[177]_reg``
     - +12.1 ps
   * - func, TT
     - +182.5 ps
     - +9.3 ps
   * - func, FF
     - +264.9 ps, ``cfg_out_ready`` to ``config_unit.pair_index[1]_reg``
     - +1.8 ps at ``config_unit.beat_data[6]_reg/D``
   * - scan_shift, SS, TT, FF
     - +3,707.9, +4,062.4, +4,244.7 ps
     - +12.1, +9.3, +1.8 ps

.. image:: placement_1.3.png
   :width: 360
   :alt: run P27, the ECO's cells marked

The ECO's 763 cells (marked) lie in the tally and the configuration unit, with the taps beside the start
nets that they read in the aligner, the injector and the log.

Release run P28
---------------

P28 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 70cdbbc with an empty ``HOME``,
at 12 threads on cores 0 to 11, in 3 h 8 min of wall time. The base repeated P17's figures (the routed
ECO's one round with 10 delay cells, 92 cells changed, 3,096 nets and the same DRT-1231 pin), its sign-off
gave ``SIGNOFF PASS karakul_fec: 29 passed`` with ``rebuilt`` 7 of 7, and ``release-base-check`` passed. The
ECO stage then wrote an edit identical to P27's, byte for byte, and its routed timing repeated P27's to the
tenth of a picosecond. The ECO's sign-off::

   PASS  equiv        6 of 6 items passed, 300 s
   PASS  frozen       6 of 6 items passed, 382 s
   PASS  electrical   13 of 13 items passed, 714 s
   PASS  rtl          7 of 7 items passed, 1226 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS karakul_fec_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

.. list-table:: ECO figures, run P28 sign-off
   :header-rows: 1

   * - Figure
     - Base (P28)
     - ECO (P28)
   * - setup at SS, func
     - +11.6 ps
     - +2.0 ps
   * - hold at FF, TT, SS
     - +4.3, +9.3, +11.9 ps
     - +1.8, +9.3, +12.1 ps
   * - placed cells, cell area
     - 81,217, 12,241.6 um2
     - 81,779, 12,294.9 um2
   * - wire length
     - 646,728 um
     - 650,667 um
   * - core_clk insertion and skew at SS
     - see ``clock_report_p17.rst``
     - 283.6 to 332.7 ps, 49.0 ps (``clock_report_p28.rst``)
   * - cells added, removed, moved, resized
     -
     - 763, 201, 0, 0
   * - nets routed again
     -
     - 6,991 (the stage listed 8,195 to route again)

Every own check passed on the ECO's database and refused its bad input: scan shift through all 16 chains
with chains 9 and 11 at 882 flops, the reset check on the patched RTL, the clock report, hold buffers
0.96%, SLVT 1.07%, the floorplan check (utilization 0.523) and the views check (502 pins, 42 timed
ports). The ECO's small views equal the committed ``releases/1.3/views`` (``rebuilt`` 7 of 7).

``signoff run signoff/karakul_fec_eco.toml --release`` then ran in the clone's patched copy, with its own
output folder, and compared the figures with the rows that P28 had recorded::

   SIGNOFF PASS karakul_fec_eco: 30 passed; not applicable: lock, antenna, levels, faults

Not run
-------

The CI command ran from a fresh clone of commit 70cdbbc beside P28's sign-off, on cores 12 to 14, and
passed in 952 s. No bench case drives a counter to saturation inside an interval (design review E5).
