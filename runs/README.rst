Karakul-FEC runs
================

Every run that decided something has a record beside this table. Figures are at SS, 0.63 V, 100 C
with 5% derates, 10% on the typical-only SRAM views and 30 ps of setup uncertainty. Before the clock
tree the clocks are ideal, so no hold figure exists yet. Areas are standard cells with taps, macros
excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - P1
     - 0e29a17, RTL before the port reset copy
     - detailed placement, SLVT ECO
     - -159.2, -93.3 after ECO
     - -249.5
     - not run
     - not routed
     - not routed
     - 10,742 at synthesis
   * - P2
     - reset copy merged by synthesis
     - detailed placement
     - -8.5
     - -54.0
     - not run
     - not routed
     - not routed
     - 10,763 at synthesis
   * - P3
     - 85c8e18
     - detailed placement, SLVT ECO
     - -7.6, +0.1 after ECO
     - -317.5, 0 after ECO
     - not run
     - not routed
     - not routed
     - 10,763 at synthesis, 11,833 placed

   * - P4
     - one reset stage for core and ports
     - detailed placement, SLVT ECO
     - -7.9, +0.8 after ECO
     - -362.1, 0 after ECO
     - not run
     - not routed
     - not routed
     - 10,763 at synthesis
   * - P5
     - 9f5ee0f RTL (FIFO start level 3), from an empty checkout as CI runs it
     - detailed placement
     - -8.4
     - -180.5
     - not run
     - not routed
     - not routed
     - 11,832 placed
   * - P6
     - P4 database, clock tree stage
     - global route (detailed route not converged)
     - 0.0 at global route
     - 0.0
     - repaired at FF, hold buffers 3.50% of cell area
     - 0
     - 1,602 after the second detailed-route optimization pass
     - 12,248 after hold repair
   * - P7
     - 1a3290a, from synthesis
     - detailed route (database not saved)
     - +0.5 at global route
     - 0.0
     - repaired at FF, 3,957 hold buffers
     - 0
     - 3 router markers at the mask RAM joints, unrepairable
     - 12,390 after hold repair
   * - P8
     - 8e0d092, from synthesis; fill and sign-off at 1c28927
     - filled, streamed, whole sign-off run
     - +11.8 (sign-off, SS), +95.9 in the flow's own extraction
     - 0.0
     - -2.1 ps at FF on two shift paths, 3,975 hold buffers (3.29%)
     - 0
     - 0 router violations, DRC pass
     - 12,314.7

   * - P9
     - 5a11308 to 55a7d4c, from an empty checkout with ``make signoff`` (routed ECO fixed twice)
     - filled, streamed, whole sign-off run; routed ECO stopped twice (DRT-1231)
     - +7.7 (sign-off, SS), +7.7 in the flow on read-back SPEF
     - 0.0
     - -7.5 ps at FF on seven configuration input paths, 4,054 hold buffers (3.33%)
     - 0
     - 0 router violations, DRC pass
     - 12,433.5

   * - P10
     - bcbd3c6, from an empty checkout with ``make signoff``; the ECO's routing stage fixed at 02d3891
     - filled, ECO routed, streamed, whole sign-off run: SIGNOFF PASS
     - +7.9 (sign-off, SS), +7.9 in the flow's final report
     - 0.0
     - +0.9 ps at FF, 4,174 hold buffers (3.40%)
     - 0
     - 0 router violations, DRC pass
     - 12,512.1

   * - P11
     - 0f24e6b (chains regrouped by clock leaf), from an empty checkout with ``make signoff`` in one go
     - filled, ECO routed, streamed, whole sign-off run: SIGNOFF PASS; the hold-buffer share's bad input
       failed to spoil the layout (fixed at 76d2d2c)
     - +6.9 (sign-off, SS), +6.9 in the flow's final report
     - 0.0
     - +4.9 ps at FF, 1,364 hold buffers (1.14%)
     - 0
     - 0 router violations, DRC pass
     - 12,225.9
   * - P12
     - 49f874a (release 1.1 sources), from an empty checkout with the same command as P11
     - filled, ECO routed, streamed, views and final reports; sign-off run stopped before its verdict to
       leave memory to P13's router
     - +6.8 (flow's final report, SS)
     - 0.0
     - +4.6 ps at FF, 1,364 hold buffers (1.14%)
     - 0
     - 0 router violations, DRC not run
     - 12,225.9
   * - P13
     - 6a36be0 (gate copy per leaf, local leaves at their registers, routed ECO in rounds), from an empty
       checkout in two make calls
     - routed ECO met setup and hold after one round (second routing attempt after DRT-1231); sign-off
       run started, verdict not recorded
     - +11.6 (routed ECO's timing, read-back SPEF, SS)
     - 0.0
     - +4.3 ps at FF, +9.3 at TT, +11.9 at SS; 1,148 hold buffers and 10 ECO delay cells
     - 0
     - 0 router violations
     - 12,231.3 filled, before the ECO
   * - P14
     - f581a26 (slow clock leaves routed again in the routed ECO), from an empty checkout, make with no
       arguments
     - identical to P13 through the filled layout; routed ECO met setup and hold in round 1, but clock pin
       slew at TT rose to 60.7 and 63.4 ps over two rounds; stopped in round 3, no sign-off run
     - +11.6 (routed ECO's timing, read-back SPEF, SS)
     - 0.0
     - +3.9 ps at FF, +9.3 at TT, +11.9 at SS
     - 0
     - 0 router violations
     - 12,231.3 filled, before the ECO
   * - P15
     - f581a26, second empty checkout, cores 12 to 14
     - global route, stopped by plan; identical to P14 by digest apart from one mirrored cell in ``11_eco``
     - +0.3 (global route)
     - 0.0
     - not routed
     - not routed
     - not routed
     - as P14
   * - P16
     - 8fe872e (no second route of slow leaves), from an empty checkout, make with no arguments
     - ended with its machine during placement; no result, build folder lost
     - none
     - none
     - none
     - none
     - none
     - none
   * - P17
     - 368ff6b (release 1.2, flow of 8fe872e), from an empty checkout, ``make signoff`` with no layout
       arguments
     - sign-off: **SIGNOFF PASS**, every own check passed; identical to P13 and P14 through the filled
       layout; routed ECO met setup and hold after one round
     - +11.6 (sign-off, SS)
     - 0.0
     - +4.3 ps at FF, +9.3 at TT, +11.9 at SS; 1,158 hold buffers (0.96%)
     - 0
     - 0 router violations, DRC and LVS pass
     - 12,241.6
   * - P18
     - 368ff6b, second empty checkout, same command
     - sign-off: **SIGNOFF PASS**, every own check passed; identical to P17 by digest at every stage and in
       every sign-off figure
     - +11.6 (sign-off, SS)
     - 0.0
     - +4.3 ps at FF, +9.3 at TT, +11.9 at SS; 1,158 hold buffers (0.96%)
     - 0
     - 0 router violations, DRC and LVS pass
     - 12,241.6
   * - P19
     - e4fd363, release 1.2's base rebuilt for the ECO
     - sign-off: **SIGNOFF FAIL** on ``rebuilt`` alone (the SDC views' derate order); every own check passed
     - +11.6 (sign-off, SS)
     - 0.0
     - +4.3 ps at FF, +9.3 at TT, +11.9 at SS
     - 0
     - 0 router violations, DRC and LVS pass
     - 12,241.6
   * - P20
     - ECO trial on P19, first edit (213 cells added)
     - ECO routed; equiv on the edited database: 101 registers differ
     - -153.8 (flow, SS)
     - not kept
     - +0.5 ps at FF
     - 0
     - 0 router violations
     - not kept
   * - P21
     - ECO trial on P19, proved selects and whole cones (552 cells added)
     - ECO routed
     - -343.6 (flow, SS)
     - not kept
     - +2.7 ps at FF
     - 0
     - 0 router violations
     - not kept
   * - P22
     - ECO trial on P19, HOLD and CLEAR buffered per counter (633 cells added)
     - ECO routed, first repair round stopped; equiv: 1 register undecided, none differ
     - -222.4 (flow, SS), -73.9 after 1,080 SLVT swaps (resizer)
     - not kept
     - +1.5 ps at FF
     - 0
     - 0 router violations
     - not kept
   * - P23
     - ECO trial on P19, P22's edit with new cells placed beside their neighbours
     - ECO routed, stopped in its first repair round
     - -363.4 (flow, SS)
     - not kept
     - -4.9 ps at FF, 6 endpoints
     - 0
     - 0 router violations
     - not kept
   * - P24
     - ECO trial on P19, P23 with the new nets buffered to half the limits and new gates sized up
     - ECO routed (second attempt after DRT-1231), stopped before its repair round
     - -348.8 (flow, SS)
     - not kept
     - +3.1 ps at FF
     - 0
     - 0 router violations
     - not kept
   * - P25
     - ECO trial on P19, P24 with the new cells placed by the global placer
     - ECO routed, stopped before its repair round
     - -290.0 (flow, SS), 1,934 misses
     - not kept
     - +4.1 ps at FF
     - 0
     - 0 router violations
     - not kept
   * - P26
     - 9e94ca1, ECO on P19, HOLD a cycle ahead, taps on start nets
     - ECO routed and signed (FAIL: slew at SS, record)
     - +4.0 (flow and sign-off, SS)
     - 0
     - +2.0 ps at FF
     - 0
     - 0 router violations, sign-off ``drc`` passed
     - 12,292 (sign-off ``cell_area_um2``)
   * - P27
     - 70cdbbc, ECO on P19, taps beside the start pins
     - ECO routed, GDS and views
     - +2.0 (flow, SS)
     - 0
     - +1.8 ps at FF
     - 0
     - 0 router violations
     - not measured (its sign-off was stopped for P28's memory)
   * - P28
     - 70cdbbc, release 1.3 from an empty checkout, base and ECO
     - base and ECO signed off (SIGNOFF PASS each)
     - base +11.6, ECO +2.0 (sign-off, SS)
     - 0
     - base +4.3 ps, ECO +1.8 ps at FF
     - 0
     - 0
     - base 12,241.6, ECO 12,294.9 (sign-off)
   * - P29
     - 61136b5 without ``grade/marker_time.patch``, the 1,100 MHz grade at 0.909 ns
     - global route
     - -152.2 at placement, 0.0 at global route (flow, SS)
     - -73,612 at placement, 0 at global route
     - +9.3 ps at FF after the hold stage
     - 0
     - not routed
     - 12,241.3 at global route
   * - P30
     - 39b9269, the grade with its marker time patch
     - routed, signed (FAIL: ``clocks``, slew at TT)
     - +6.6 (sign-off, SS)
     - 0
     - +3.0 ps at FF
     - 0
     - 0 router violations, sign-off ``drc`` passed
     - 12,259.2 (sign-off ``cell_area_um2``)
   * - P31
     - 52be6b8, the grade's tree with split leaves, from the tree stage in the working checkout
     - routed ECO (sign-off cut short, database lost)
     - +13.0 (flow, SS)
     - 0
     - +2.6 ps at FF (flow)
     - 0
     - 0 router violations
     - not measured
   * - P32
     - abc9807, fresh clone, from synthesis
     - routed, signed (FAIL: ``electrical``, scan_en slew)
     - +13.0 (sign-off, SS)
     - 0
     - +2.6 ps at FF
     - 0
     - 0 router violations, sign-off ``drc`` passed
     - 12,277.8 (sign-off ``cell_area_um2``)
   * - P33
     - c139143 flow (clone at 1adc023), P32's filled layout, routed ECO with slew buffers
     - routed, **SIGNOFF PASS**
     - +13.0 (sign-off, SS)
     - 0
     - +2.8 ps at FF
     - 0
     - 0 router violations, sign-off ``drc`` passed
     - 12,278.3 (sign-off ``cell_area_um2``)
   * - P34
     - b7b6db6, fresh clone, from synthesis
     - routed, **SIGNOFF PASS** (rebuilt and record pass), digests equal to P33's
     - +13.0 (sign-off, SS)
     - 0
     - +2.8 ps at FF
     - 0
     - 0 router violations, sign-off ``drc`` passed
     - 12,278.3 (sign-off ``cell_area_um2``)
   * - P35
     - 38b41e3, fresh clone, ``make signoff`` (base, ECO, grade)
     - base routed and signed off but for ``rebuilt``; ECO refused by the release base check; grade stopped
     - +11.6 (base, sign-off, SS)
     - 0
     - +4.3 ps at FF (base)
     - 0
     - 0 router violations
     - 12,242.1 (base, sign-off ``cell_area_um2``)
   * - P36
     - 294897f (mended RTL, fixed outline), fresh clone, ``make signoff``
     - filled layout, routed ECO stopped in round 2 (RSZ-0074), no sign-off
     - -15.1 filled, -39.2 after round 1
     - -63.1 at detailed route
     - -41.3 ps at FF filled, -25.2 after round 1
     - 0
     - 0 router violations at detailed route
     - not measured
   * - P37
     - P36's placement, grade's leaf span and core slew target in the base tree (not committed)
     - global route
     - +0.3
     - 0
     - not timed
     - 0
     - not routed
     - not measured
   * - P38
     - P36's ``11_eco``, tree balanced on global routes from the start (not committed)
     - tree stage, stopped (rounds did not settle)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - P39
     - P36's ``11_eco``, a global-route correction at the end of the tree stage (not committed)
     - global route
     - not read
     - not read
     - clock report 432.5 ps insertion, 111.0 ps skew at SS
     - not read
     - not routed
     - not measured
   * - P40
     - P36's ``13_setup_repair``, balance stage and hold on global routes (b4f956f without the leaf span)
     - global route
     - +0.2
     - 0
     - clock report 409.1 ps insertion, 87.2 ps skew at SS
     - not read
     - not routed
     - not measured
   * - P41
     - b4f956f, fresh clone, ``make signoff`` from P36's stages 1 to 11
     - routed ECO, three rounds; no sign-off run
     - -1.3 filled, +0.1 after each round
     - not read
     - -15.4 ps at FF filled, -4.7, -10.7 and +3.0 after rounds 1 to 3; clock slew 117.6 and 124.9 ps at TT on two pins
     - 0
     - 0 router violations at detailed route
     - not measured
   * - P42
     - P41's ``11_eco``, wide groups cut into clusters (b07b040)
     - tree stage and clock slew stage
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - P43
     - 5d4cca4, fresh clone, from P41's stages 1 to 11
     - filled layout; routed ECO stopped
     - +2.4 filled
     - 0
     - -1.2 ps at FF filled; clock report PASS, 316.6 ps insertion, 39.4 ps skew, 42.9 ps clock slew at TT
     - 0
     - 0 router violations at detailed route
     - not measured
   * - P44
     - c438eec to ``17_fill``, then b47c6bf, fresh clone, ``make signoff`` from synthesis
     - sign-off, SIGNOFF PASS
     - -13.6 filled, -6.9 after three ECO rounds at c438eec; +12.3 after one round at b47c6bf
     - -21.4 filled, 0 after the ECO
     - -6.2 ps at FF filled, +2.2 after the ECO; clock report 342.4 ps insertion, 48.7 ps skew, 38.2 ps clock slew at TT
     - 0
     - 0 router violations, DRC and LVS pass
     - 12,303.6

The RTL was frozen at commit 9f5ee0f. Runs P7 to P35 use that RTL, and a later RTL change needs a
reason from a report, a review finding or a failing test.

Records:

- ``001_first_synthesis.rst``: cell count by unit and the Chien position count.
- ``002_configuration_reset_path.rst``: the late configuration ports and the reset copy.
- ``003_fifo_start_level.rst``: the transmit FIFO start level, from bench runs at line rate.
- ``004_clock_tree_and_global_route.rst``: the clock tree, repair and global routing, with
  ``clock_report_p6.rst``.
- ``005_detailed_route_p7.rst``: the router's markers at abutted mask RAMs, and the unbuffered
  ``scan_en`` that stalled the antenna check.
- ``006_first_signoff_p8.rst``: the first routed tile and its whole sign-off run, with
  ``clock_report_p8.rst`` and ``signoff.csv`` (the run's figures, written by ``signoff run --record``).
- ``007_closure_p9.rst``: the closure run, with a fix for each class of miss that P8 left, and the drop
  maps ``ir_p8.png`` and ``ir_p9.png``.
- ``008_closure_p10.rst``: the first run that signed off, with the routed ECO's retry, the configuration
  inputs' reference register, the copied gates' ``scan_en`` branches and leaves of 16 registers.
- ``009_closure_p11.rst``: the run of the release, with the chains regrouped by clock leaf after the tree,
  which met the utilization target, with ``clock_report_p11.rst``, ``offsets_p11.rst`` and
  ``routed_p11.png``.
- ``010_rebuild_p12.rst``: a clean rebuild of release 1.1, where two builds of one commit part (the
  mirroring pass after the tree), the hold change over routing, and the transmit leaf's slew.
- ``011_rebuild_p13.rst``: the first rebuild of the release 1.2 flow, with the new tree's insertion, hold
  buffers and clock pin slew against P11's, up to the routed ECO's first round.
- ``012_rebuild_p14.rst``: two builds of one commit that repeat through the filled layout, the repeated
  DRT-1231, and slow clock leaves that a second route made slower.
- ``013_release_p17.rst``: the release 1.2 runs P17 and P18 from empty checkouts, its repeat of P13 and P14, the routed
  ECO's round and the sign-off figures against P11's.
- ``014_counter_eco.rst``: the base rebuilt for the counter interval ECO (P19), the edit written from the
  netlists, the ECO trials P20 to P25 with their equivalence results and setup misses, the ECO that met
  timing (P26, P27) with ``placement_1.3.png``, and the release run P28.
- ``015_speed_grade.rst``: the 1,100 MHz grade, its first run P29 to global route with placed timing by
  unit, the ratio bench and the marker time patch, and run P30 to sign-off with ``placement_p30.png``.
- ``016_grade_clock_slew.rst``: the grade's split gated leaves and core clock slew target (P31, P32), the
  scan_en branches that the routed ECO now buffers on extracted parasitics, run P33, which signed off, and
  its clean repeat P34, with ``placement_p33.png``, ``clock_report_p33.rst``, ``offsets_p33.rst`` and
  ``worst_paths_p33.rst``.
- ``017_release_run_p35.rst``: the release run at 38b41e3, whose base no longer repeated release 1.2
  because the grade's routed slew setting had reached it, and the fix.
- ``018_layout_p36.rst``: the four RTL mends with the tests that failed before them, and their first
  layout P36, which missed hold on a late clock branch and setup in the Chien search, and the tree trial
  P37 at global route.
- ``019_clock_balance.rst``: the placement and global-route estimates of P36's tree against its routed
  arrivals, the balance on global routes tried in the tree stage (P38, P39) and after setup repair (P40),
  and the layout P41 built with it.
- ``020_layout_p44.rst``: the leaf split by clusters on a routed layout (P43), and the layout of the
  mended sources with the transmit FIFO's discard (P44), whose routed ECO now swaps Vt first.
