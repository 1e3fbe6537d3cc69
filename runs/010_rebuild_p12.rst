Rebuild run P12
===============

Run P12 rebuilt release 1.1 from a fresh clone of commit 49f874a, whose design and flow sources are those
of run P11 (commit 0f24e6b), with the same command, ``make -j4 signoff THREADS=12 CPUS=0-11
SIGNOFF_ARGS=--record``, an empty ``HOME`` and an empty build folder.

An earlier clean rebuild of the same commit with the same command, whose build folder was not kept, had
ended in SIGNOFF FAIL. Its hold at FF was -7.5 ps on three endpoints, from ``injected_data[127]_reg`` into
``tx_fifo.entries[12].data[127]_reg``, with the capture clock 245.0 ps late against 176.5 ps at the launch.
Its clock pin slew at TT was 141.5 ps at ``tx_data2[26]_reg/CLK``, where P11 had 52.0 ps. That rebuild had
found 32 hold endpoints under 2 ps on its filled layout (worst -14.9 ps), and its routed ECO changed 89
cells, routed 3,003 nets again, stopped once on DRT-1231 at ``aligner.marker_period[1]_reg/SI`` and was not
timed again before sign-off. P12 repeats that rebuild so that its outcome is in these records.

Result
------

P12 ran from 19:49 to 23:37, through the routed ECO, the GDS, the hand-off views and the flow's final
reports, and into the sign-off run, which was stopped before its verdict: its tools and run P13's detailed
routing (29 GB) together left 3 GB of memory. P12's sign-off run has not been repeated yet, so this run has
no verdict.

.. list-table::
   :header-rows: 1

   * - Stage
     - P11
     - P12
   * - setup repair, core_clk WNS at SS
     - +1.3 ps
     - +1.3 ps
   * - hold repair at FF
     - 1,363 hold buffers, worst +9.4 ps
     - 1,363 hold buffers, worst +9.4 ps
   * - global route
     - +0.1 ps, 775,872 um
     - +0.1 ps, 775,872 um
   * - detailed route, read-back SPEF
     - +7.2 ps, 0 violations, 70 min
     - +7.2 ps, 0 violations, 76 min, 31.3 GB peak
   * - hold endpoints under 2 ps at FF on the filled layout
     - 1 (``config_unit.beat_data[15]_reg/D``, -8.7 ps)
     - 1 (the same, -8.5 ps)
   * - routed ECO
     - 1 delay cell, 52 cells changed, 1,819 nets, routed first time
     - the same, routed first time in 49 min, 31.8 GB peak
   * - final reports, func and scan_shift
     - setup +6.9 ps at SS, hold +4.9 ps at FF
     - setup +6.8 ps at SS, hold +4.6 ps at FF, +25.2 ps at SS

So P12 came out as P11 did, and the earlier rebuild of the same sources did not. The flow's outcome depends
on which way one mirrored cell falls and on the router, and P11's margins (+4.9 ps of hold at FF, 52 of 60
ps of clock slew) left no room for that.

Where two builds part
---------------------

``make digests`` (``scripts/stage_digest.py``) was run on both build folders. It gives, for every stage
database, its cells, nets, wire length, a digest of its global routes and a digest of its DEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - P11
     - P12
   * - 2_floorplan to 12_clock_tree
     - DEF digests 61528c91fc58 to dae99dd7fbe3
     - the same, stage by stage
   * - 13_setup_repair
     - 85,259 cells, DEF 8b31bacd1014
     - 85,259 cells, DEF a3b5f97f5d17
   * - 14_hold_repair
     - 86,622 cells, DEF 7a9f44fc75bc
     - 86,622 cells, DEF 1fc7a0f3e641
   * - 15_global_route
     - 775,553 guides, 0790bc9d87b3
     - 775,552 guides, 7370708ad3bb

The two DEFs of ``13_setup_repair`` differ in one line, the orientation of one cell::

   P11:    - _125910_ XNOR2x2_ASAP7_75t_L + PLACED ( 91152 25380 ) N ;
   P12:    - _125910_ XNOR2x2_ASAP7_75t_L + PLACED ( 91152 25380 ) FN ;

The step is ``optimize_mirroring`` at the end of the stage, which reported ``Mirrored 25816 instances``
and an HPWL of 549,536.8 um in P11, and ``Mirrored 25817 instances`` and 549,536.6 um in P12, from the same
legalized placement. In ``14_hold_repair`` the same cell is the only difference again, flipped the other way
in each build. Repair, legalization and hold repair gave the same cells in the same places in both builds,
so the mirroring pass is the step that does not repeat. The global routes then differ by one guide, and
detailed routing by a few violations in every pass: 19,035, 2,514, 1,575, 50, 5, 5 and 0 in P11 against
19,031, 2,480, 1,576, 42, 10, 10 and 0 in P12. The earlier rebuild had 19,354 in the first pass, so its
mirroring went another way again.

The two passes before the tree (``10_detail_place`` and ``11_eco``) repeated in both builds. The flow now
runs no mirroring after the tree, and its routed ECO repeats until setup and hold are met, so that a
layout that routes a little differently still closes.

Hold at FF before and after routing
-----------------------------------

The hold slack at FF of every endpoint under 25 ps was taken on ``14_hold_repair.odb`` (wires estimated
from placement, as hold repair sees them) and on ``17_fill.odb`` (extracted, read back), in sessions with
only the FF views loaded.

.. list-table::
   :header-rows: 1

   * - Change of hold slack over routing, 3,869 endpoints under 15 ps before
     - P11
     - P12
   * - 0.1% lose more than
     - 5.8 ps
     - 5.6 ps
   * - 1% lose more than
     - 3.2 ps
     - 3.2 ps
   * - largest loss
     - 19.6 ps (``config_unit.beat_data[15]_reg/D``)
     - 19.5 ps (the same endpoint)
   * - endpoints under 2 ps after routing
     - 1
     - 1

With the pre-route margin of 10 ps, routing left that one endpoint in both builds, and any margin from 10 to
13 ps would leave it too. Each ps of margin above 10 would put 140 to 290 more endpoints into hold repair
(108 are under 11 ps, 249 under 12, 538 under 13), at a utilization 0.004 under the floorplan check's
bound. The margin stays at 10 ps, and the routed ECO mends the rest.

Clock pin slew on the transmit tree
-----------------------------------

On the filled layouts of P11 and P12, ``tx_data2[26]_reg/CLK`` has 51.9 ps of slew at TT, and the
transmit FIFO entries' clock arrivals agree within 0.1 ps. The leaf net ``clknet_4_2__leaf_tx_clk`` is
driven from (114.5, 132.6) um, 25 to 35 um from its 17 registers, because the tree builder left that
buffer at a branch point of its grid. The 141.5 ps of the earlier rebuild therefore came after the filled
layout, in its routed ECO, which nothing timed again. The lane and transmit buffers that drive registers
are now moved to the centre of their registers, and the tree stage stops if those trees exceed 45 ps at
TT on placement wires.

DRT-1231
--------

P12's routed ECO made the same edit as P11's (one delay cell, 52 cells changed, 1,819 nets routed again)
and routed clean on its first attempt, with 4,690, 247, 154, 3, 2 and 0 violations by pass. The stop has
now been seen in P8, twice in P9, in P10 and in the earlier rebuild, each time in an optimization pass of
the ECO's router, on the scan input of an SDFH flop whose nets the ECO had not touched, and not in P11 or
P12. The cause inside the router was not found: the flops share their master with thousands of others, so
one plausible cause is the router's shared access points for identical instances being taken again from a
changed neighbourhood, which this run does not show. The retry stays, now inside every round of the ECO.

Not checked
-----------

P12's sign-off run and the project's own checks on its layout did not run to the end, apart from the
hold-buffer share, which was run by hand on ``18_eco.odb`` (1,364 cells, 1.14%). The earlier rebuild's
figures above come from its own reports at the time, and its layout cannot be examined again.
