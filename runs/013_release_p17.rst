Release runs P17 and P18
========================

Run P17 is a fresh clone of commit 368ff6b (the flow of 8fe872e, later commits change only documents)
with the lock beside it and an empty ``HOME``, built by one call of ``make signoff SIGNOFF_ARGS=--record``
with no layout arguments, so at the Makefile's 12 threads on cores 0 to 11. It started at 11:25 and ended
at 13:24 (1 h 59 min), with every stage, the GDS, the views, the sign-off command and the own checks in
that one call::

   SIGNOFF PASS karakul_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, and each refused its bad input. ``record`` was not compared, since the run wrote
``runs/signoff.csv``, which this landing commits.

Repeat of earlier builds
------------------------

``make digests`` on P17's build folder gives the same cells, nets, wire length, guide digest and DEF
digest at every stage as P13 and P14, up to the filled layout (``16_detail_route`` DEF ``d768a082743b``,
``17_fill`` DEF ``6409769af3ce``, 647,650.2 um). The detailed router took the same passes::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:04:46, elapsed time = 00:28:20, memory = 27525.99 (MB), peak = 31287.45 (MB)

It ran in 28 min here against 77 min for P14 on the machine of that run, with the same routes.

Routed ECO
----------

The filled layout left nine hold endpoints under 2 ps at FF, the same as in P13::

   hold config_unit.beat_data[15]_reg/D -17.2
   hold config_unit.beat_data[7]_reg/D -6.1
   ...
   worst func FF setup 262.3 hold -17.2
   worst func SS setup 11.6 hold -1.8

Round 1 added 10 delay cells at those endpoints, changed 92 cells in all and routed 3,096 nets again.
The first routing attempt stopped on DRT-1231 at ``injector.generators[0].generator.shifted_left[10]_reg/SE``,
the pin of P13 and P14, and the second attempt, with the wires of that pin's 4 nets destroyed, routed with
no violation. The stage then ended::

   routed ECO: setup and hold met on 18_eco_1 after 1 rounds, 12 clock pins over the slew target, 0 over the limit

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - P11 (release 1.1)
     - P13 (6a36be0, flow's own timing)
     - P17 (368ff6b, sign-off)
   * - setup, SS
     - +6.9 ps
     - +11.6 ps
     - +11.6 ps (scan_shift +3,738.4 ps)
   * - hold at FF, TT, SS
     - +4.9, +13.4, +24.9 ps
     - +4.3, +9.3, +11.9 ps
     - +4.3, +9.3, +11.9 ps
   * - clock pin slew at TT
     - 52.0 ps
     - 58.8 ps
     - 58.8 ps (``injector.stage_data[25]_reg/CLK``)
   * - core_clk insertion at SS
     - 283.4 to 338.1 ps
     - not recorded
     - 283.0 to 329.1 ps
   * - skew at SS, FF
     - 54.7, 38.3 ps
     - not recorded
     - 46.1, 37.8 ps
   * - hold buffers
     - 1.14% (1,364 cells)
     - 1,148 and 10 ECO delay cells
     - 0.96% (1,158 cells, 117.7 um2 of 12,241.6 um2)
   * - SLVT share
     - 1.30%
     - not recorded
     - 1.08% (877 of 81,217 cells)
   * - wire length
     - 639,662 um
     - 647,588 um
     - 646,728 um (sign-off extraction)
   * - sign-off verdict
     - PASS
     - none, the run ended with its machine
     - PASS

The lane and transmit trees are at 11.0 ps of clock pin slew at TT at most, against 52 ps at P11. The core
leaf that feeds ``injector.stage_data`` keeps the 1.2 ps of margin to the 60 ps limit that P13 had, since
the layout is the same. The clock report (``clock_report_p17.rst``) and the offset table
(``offsets_p17.rst``) are copies of the run's own.

Second build, run P18
---------------------

Run P18 is a second fresh clone of 368ff6b with an empty ``HOME``, built after P17 by the same command on
the same cores (14:13 to 16:07, 1 h 54 min)::

   SIGNOFF PASS karakul_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed. Its stage digests equal P17's at every database from ``2_floorplan`` to
``18_eco`` (``18_eco`` DEF ``5ba26493eccb``), its ``runs/signoff.csv`` equals P17's, and of the 119
figures in the two sign-off reports only the RTL simulation's run time differs (2.95 s and 2.75 s). The
routed ECO stopped on DRT-1231 at the same pin and routed clean on its second attempt, as in P17.

What was not run
----------------

- ``signoff run --release`` was not run on P17's or P18's database.
- The long route of the injector leaf is not traced to its cause in the global router's guides.
