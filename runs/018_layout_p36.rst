Four RTL mends and their first layout, run P36
==============================================

The sources now carry the counter interval in the RTL and mend four faults that the ports showed on
release 1.3. Each mend came with a bench test that failed on the sources before it (commit 81fcf6c):

.. list-table::
   :header-rows: 1

   * - Fault
     - Test (run)
     - Before the mend
     - Mend
   * - a pattern that no 15 errors explain counted as correctable
     - decoder cases (``uncorrectable``)
     - ``UNCORRECTED_CW reads 0, expected 1``
     - the LFSR length L goes with the locator, correctable needs L <= 15 and degree L (7 flops)
   * - a stale marker counted for the start after a lane clock stop
     - lane clock stops (``reset_rx``)
     - ``transmit beat 8 after a start matches no candidate codeword``
     - age tests from the record's first cycle, time from the marker's first word, and only a lane within
       4 words of its writer may start (no flop)
   * - FIFO underflow within 2 words after a transmit reset
     - restart wander (``reset_tx``)
     - ``transmit lanes stopped with tx_clk 3.000 ns early``
     - start level 6, and the first codeword of an alignment run read at once (4 flops)
   * - a ``TAP_POST`` change repeated or skipped two beats
     - tap switches (``clean``, ``throughput``)
     - ``TOTAL_CW reads 78, expected 82``
     - both taps leave the injector's first stage, statistical errors applied with the mask (net -9 flops)

With the tests, ``signoff run --only lock,design,bench,mutants,coverage`` passed (bench 20 of 20, the same
two mutant survivors as before), and so did the ratio bench, whose marker expiry case now checks the
timer from the first word. ``reset_tx`` with ``+tx_wander_words`` passes 4 words and fails at 5 (seeds 1
to 3). The whole design synthesizes to 10,805.5 um2 of cells before scan, and a placement at 3 threads
gave 0.509 utilization in the floorplan check, with no failing endpoint after the SLVT step.

P36
---

P36 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 294897f (the mended RTL, the
fixed outline and pins of release 1.3, and the routed slew step kept in the base), at 12 threads on cores
0 to 11. It routed clean, but the filled layout missed both setup and hold::

   worst func FF setup 255.4 hold -41.3
   worst func SS setup -15.1 hold -22.5

Setup missed in the Chien search (``analyzer.chien_unit.out_positions[73]_reg/D``, 4 endpoints) and the
syndrome unit (1). Hold missed at 108 endpoints, 61 of them ``config_unit.data``, the response buffer that
takes a log entry from ``analyzer.log_read_data``. That path has no logic to speak of, and its two ends
sit side by side in the southeast, but on different tree nodes::

   178.6 ^ analyzer.log_read_data[225]_reg/CLK       (launch, node 46 and two delay cells)
   264.5 ^ config_unit.data[225]_reg/CLK             (capture, node 44 and one delay cell)
   -41.3   slack (VIOLATED)

Node 44 stands at (141.4, 32.9) um and drives ten taps over 26 x 24 um, one of them a balancing delay
cell 23 um east at the response buffer's gate, and the two stages came to 91 ps at FF against 27 ps on
node 46. The clock report on the filled layout fails on the same branch::

   FAIL insertion 379.6 ps at SS over 350 ps (config_unit.data[49]_reg/CLK)
   FAIL skew 98.9 ps at SS over 80 ps (aligner.reader[1].lane_reader.previous_word[29]_reg/CLK to config_unit.data[49]_reg/CLK)

The tree stage balances its taps on placement estimates, and its last round left errors of -20.6 to
18.6 ps, as in P35 (-18.1 to 13.4), so the lateness arose in routing the wide node. P35's tree placed
the response buffer elsewhere and had no such branch.

The routed ECO's first round buffered 23 nets over 288 ps on extracted parasitics (P35's base: 4) and
added 220 delay cells at 108 hold endpoints, as far as setup allowed, and left::

   worst func SS setup -39.2 hold 14.2
   worst func FF setup 258.9 hold -25.2

with the worst setup at ``analyzer.chien_unit.count_gate.gate_copy6/ENA``. The second round stopped in
``repair_timing``::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_081228_/Y' and net '_020542_' at grid (162735, 122265): found route to 1 pins, expected 4

so no sign-off ran. Against P35's base the layout has 4.5% more wire at detailed route (677,058 um against
647,650 um) for 329 more cells (87,252 against 86,923).

The tree at global route
------------------------

The clock report reads a globally routed database with its routes estimated, and there the branch is
already late, while the database before global routing passes::

   14_hold_repair   PASS clock report (placement parasitics)
   15_global_route  FAIL insertion 424.5 ps at SS over 350 ps (config_unit.data[49]_reg/CLK)

At global route the branch is ``clock_node_44`` (57.1 ps at SS), a balancing delay cell (60.0 ps), the
word gate (37.7 ps) and 30.0 ps of leaf wire. The estimate reads high: P35's base, whose routed tree
passed, gives 367.9 ps at global route (``config_unit.registers.stat_seed[8]_reg/CLK``). The configuration
unit's leaves are the latest in both, and P36's are about 55 ps later than P35's at the same stage.

P37 rebuilt stages 12 to 15 from P36's placement with the grade's two tree settings added to the base
(gated leaves wider than 24 um halved once, 729 taps against 632, and the core clock held to 45 ps at TT
at placement). Setup at global route came to +0.3 ps, but the branch stayed late::

   FAIL insertion 415.7 ps at SS over 350 ps (config_unit.data[43]_reg/CLK)
   FAIL skew 86.6 ps at SS over 80 ps (aligner.reader[2].lane_reader.previous_word[15]_reg/CLK to config_unit.data[43]_reg/CLK)

so the leaf span is not the cause, and those settings stay out of the base.

Next
----

- The tree stage must see the routed lateness of the configuration unit's branch: balance on
  global-route parasitics, or place a balancing delay cell at its node rather than at the far tap,
  where it takes the slow end of the node's wire. P35's figures at global route give the estimate's
  pessimism to allow for, so a comparison at global route can judge each change before routing.
- The slew step buffered functional nets without regard to setup, and the Chien enable path lost 24 ps in
  that round. It keeps a target only where a net has setup room, or leaves the base.
- The Chien search's result path (``out_positions``, the count gate's enable) is 15 ps short after
  routing. The correctable test now ANDs the length check into that path, so it is the first place to
  look at placement, together with the syndrome tap.
- RSZ-0074 after an incremental route is a tool error in ``repair_timing``. A round after the first must
  not depend on it, for example by estimating parasitics from placement for that call.

None of these has been tried. No layout of the current sources has signed off.
