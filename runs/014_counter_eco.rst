Counter interval ECO, runs P19 to P25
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
     - the HOLD trunk's star of 105 fF; the key equation misses not traced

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

Not run yet
-----------

A routed ECO database that meets setup, the GDS and views of the ECO, the ECO's sign-off run
and own checks, the clean-checkout ``make signoff`` of base and ECO in one go, and ``signoff run --release``
on the ECO's configuration.
