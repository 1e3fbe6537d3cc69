Rebuild runs P14 and P15
========================

Run P14 is a fresh clone of commit f581a26 with an empty ``HOME``, built by ``make`` with no arguments
(12 threads on cores 0 to 11) in two calls: the stages up to global routing, then ``make signoff
SIGNOFF_ARGS=--record`` once a trial of the routed ECO on P13's layout had left the memory free. Run P15 is
a second fresh clone of the same commit, whose stages up to global routing ran beside P14's router on cores
12 to 14, at the same 12 threads.

Against P13 (commit 6a36be0), f581a26 changes only the routed ECO, which now also routes again every core
leaf net whose registers see more than 55 ps of clock pin slew at TT, and the sign-off target, which runs
the GDS, views and final reports four at a time and the own checks beside the sign-off command.

Repeatability
-------------

``make digests`` (cells, nets, wire length, guide digest and DEF digest of every stage database) gave:

.. list-table::
   :header-rows: 1

   * - Stages
     - P13 against P14
     - P14 against P15
   * - ``2_floorplan`` to ``10_detail_place``
     - identical
     - identical
   * - ``11_eco``
     - identical
     - one line: ``_125910_`` placed N in P14 and FN in P15
   * - ``12_clock_tree`` to ``15_global_route``
     - identical
     - identical
   * - ``16_detail_route``, ``17_fill``
     - identical (647,650.2 um, DEF ``d768a082743b`` and ``6409769af3ce``)
     - not run

The mirroring pass of the placement ECO stage still flips one cell between builds, the same cell that
parted P11 and P12 at ``13_setup_repair``. Now that no mirroring follows the tree, the tree stage's
legalization sets that cell's orientation again and every later database is equal, so the flow is
indifferent to that flip. P14's detailed router took the same passes as P13's (20,082, 2,641, 1,590, 24,
2, 2 and 0 violations, 77 min, 31.4 GB peak) and wrote the same routes, on another CPU set. At 12 threads
the flow therefore repeats through the filled layout, and the filled layout's timing was P13's to the
last figure::

   worst func FF setup 262.3 hold -17.2
   worst func SS setup 11.6 hold -1.8
   worst func TT setup 178.6 hold -9.0

DRT-1231 repeats too. The first routing attempt of the ECO's first round stopped in both builds, after
7,477 and about 405 violations, on the same pin::

   [ERROR DRT-1231] Pin injector.generators\[0\].generator.shifted_left\[10\]_reg/SE does not have access point

The second attempt, with that flop's nets routed again, routed clean in both (7,492, 403, 196, 3 and 0 in
P14). The stop is a fixed property of this layout and edit, not chance, so the retry stays and costs one
attempt (19 min) in every build.

Slow clock leaves routed again
------------------------------

The first round found the two leaf nets of P13's record over 55 ps at TT (seven register clock pins, worst
59.4 ps at ``injector.stage_data[25]_reg``), destroyed their wires with those of the round's 92 changed
cells, and the router took them again from the same guides. They came out longer:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst clock pin slew at TT
     - Pins over 55 ps
     - Hold at FF
   * - ``17_fill``
     - 59.4 ps
     - 7
     - -17.2 ps
   * - ``18_eco_1`` (P13's round 1, no leaf routed again)
     - 58.8 ps
     - 6
     - +4.3 ps
   * - ``18_eco_1`` (P14)
     - 60.7 ps
     - 9
     - +4.6 ps
   * - ``18_eco_2`` (P14, the two leaves alone routed again)
     - 63.4 ps
     - 10
     - +3.9 ps

Setup (+11.6 ps at SS) and hold were met after round 1, so rounds 2 and 3 ran for slew alone, which
f581a26 allowed for a pin over 60 ps. Round 2 changed 8 cells (slew repair) and routed 473 nets in 29 min.
Each new route of the injector leaf ended longer than the one before, so a further round would not have
brought it under 60 ps, and P14 was stopped in round 3, before its GDS and sign-off. It has no verdict.

Commit 8fe872e takes the second route of slow leaves out of the routed ECO. The timing sessions still list
every clock pin over 55 ps at TT, the stage's last message counts them and those over 60 ps, and later
rounds run only while setup or hold misses. With that, the ECO scripts do on this layout what P13's did, so
a build of 8fe872e is expected to give P13's ``18_eco_1``, but that rests on the repeat above and has to
be shown by the build itself. Run P16, a clean build of 8fe872e, and a second sign-off run on P13's
database both ended with their machine before a verdict; their build folders are lost, so the
comparison falls to run P17.

What was not run
----------------

- P14 has no GDS, views, sign-off run or own checks.
- P15 stopped after global routing by plan, since its commit gives P14's failing layout. Its stages are
  kept only for the digest comparison.
- The leaf's length was not traced to its cause in the global router's guides.
