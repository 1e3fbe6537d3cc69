Closure run P10
===============

Run P10 is the frozen RTL rebuilt from an empty checkout at commit bcbd3c6 with ``make -j4 signoff
THREADS=12 CPUS=0-11 SIGNOFF_ARGS=--record``, with a fix for each miss that P9 left. Stages 1 to 11 are
unchanged from P9 and gave the same figures at every stage (core_clk -21.5 ps at detailed placement,
+0.2 ps after the SLVT swap, 19,376 um2).

Fixes by class
--------------

Routed ECO (DRT-1231)
   In P8 and twice in P9 the router stopped in its second optimization pass of the ECO on a flop's scan
   input whose net the ECO had not touched. The ECO is now two stages. The first makes the edits, routes
   globally and saves ``18_eco_edit.odb``. The second destroys the wires of every net on the cell of each
   pin in a list, routes, fills and saves ``18_eco.odb``. Make runs the second stage up to four times, and
   after each stop on DRT-1231 it adds the pin named in the log to the list. A stop without a new pin
   fails. The loop was tried with a stand-in for OpenROAD that stops twice and then passes, and with one
   that stops on the same pin twice, which must fail.

Hold on the configuration inputs (``slack``)
   The configuration budgets are given against the register nearest the mean clock arrival, which the
   sign-off helper picks as the constraints are read. Sign-off reads its SPEF first. The flow's FF session
   read the constraints first and picked its register from timing without parasitics. On P9's filled
   layout, sign-off took ``tx_fifo.entries[13].data[131]_reg/CLK`` (176.2 ps at FF), while the capture
   register ``config_unit.beat_data[40]_reg`` is clocked at 203.4 ps::

      0.2160   data required time
     -0.2085   data arrival time
     -0.0075   slack (VIOLATED)

   The flow's hold list had no configuration input. Every session that reads back parasitics now reads them
   ahead of the constraints (the hold list, the ECO and the final reports).

Slew on ``scan_en`` (``electrical``)
   The worst pins were the ``SE`` pins of the copies of the FIFO entry gates, all on one net of 100 loads
   from a BUFx24 at (91, 134) um across x 84 to 159 um, with 33.5 fF of wire. The tree stage makes those
   copies, and each joins its gate's ``scan_en`` branch after the repair at placement had sized it, while
   the repair after the tree held ``scan_en`` by case analysis. That repair now frees ``scan_en`` and keeps
   the 10% slew margin of the routed ECO on every net. It found 79 slew violations and inserted 150 buffers
   in 76 nets. Of P9's 201 pins over the limit at SS, 107 were FIFO data inputs and 48 these gate inputs.

Clock pin slew (``clocks``)
   P9's worst leaf, ``clock_leaf_391`` (BUFx12f at (115, 158) um), drove 18 registers of FIFO entry 15 in
   two columns, at x 89 to 91 um and 115 to 119 um. The far column saw 64 to 65 ps at TT, the near one 30
   to 42 ps, with 21 ps at the driver. Leaves now hold 16 registers: 630 leaf buffers and 257 taps, against
   538 and 235.

Utilization
   Not addressed in this run. The die is held to the die-area goal, and each fix above adds cells.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS (ps)
     - Note
   * - tree built, before repair
     - -191.2
     - 277 endpoints (P9 -166.4 on 209)
   * - setup repair at SS
     - +1.9
     - 19,694 um2
   * - hold repair at FF
     - worst hold +4.0
     - 4,167 hold buffers, 20,119 um2 (P9 4,054, 20,046 um2)
   * - global route
     - +0.7
     - no overflow, 773,583 um
   * - detailed route, read-back SPEF
     - +7.8
     - 0 violations, 634,694 um, 903,540 vias

The router's violations by pass were 19,692, 2,387, 1,662, 39, 1, 1 and 0, in 52 minutes at a 31.7 GB
peak.

The hold list at FF on the filled layout now holds seven endpoints under 2 ps, two of them configuration
inputs (``config_unit.beat_data[15]_reg/D`` at -7.3 ps, the worst). The ECO found 23 slew violations with
its margin (44 buffers in 23 nets), no setup violation, and put a delay cell ahead of each of the seven
endpoints. With 51 cells changed it routed 1,965 nets again.

The first routing attempt rerouted those nets, went from 4,773 to 304 violations and stopped in the
second optimization pass::

   [ERROR DRT-1231] Pin injector.generators\[15\].generator.state\[17\]_reg/SI does not have access point

The flop was untouched again. Make added the pin to the list, and the second attempt destroyed the wires
of the three nets on that flop, passed the same point and ended with 0 violations after 32 minutes (4,779,
then 157, 8, 1, 1 and 0). It then stopped at the fill step, because the new routing stage had not read the
block's routing settings, which hold the filler list. That was fixed at commit 02d3891, the routing stage
was run again by hand with the same pin list and thread count, so that it repeated the second attempt, and
``make -j4 signoff`` went on in the same checkout from the GDS.

Sign-off
--------

The whole ``signoff run --record`` on ``18_eco.odb`` and its GDS ended in::

   SIGNOFF PASS karakul_fec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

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
     - +7.9
     - +193.8
     - +275.3
     - +18.0
     - +8.5
     - +0.9
   * - scan_shift
     - +3,773.4
     - +4,120.0
     - +4,295.7
     - +18.0
     - +8.5
     - +0.9

The flow's final reports, one session per mode and corner on read-back SPEF, gave the same figures at SS
and FF (+7.9 ps setup at SS, +0.9 ps hold at FF in both modes). The worst hold path at FF is now
``cfg_in_data[15]`` to ``config_unit.beat_data[15]_reg/D``, one of the endpoints that the ECO gave a delay
cell, which took it from -7.3 ps to +0.9 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - P9 (filled layout, no ECO)
     - P10 (after the routed ECO)
   * - worst hold at FF
     - -7.5 ps on seven configuration inputs
     - +0.9 ps
   * - worst hold at TT
     - -2.6 ps
     - +8.5 ps
   * - slew over 320 ps at SS
     - 201 pins (437.7 ps on ``scan_en`` branches)
     - none, worst 307.4 ps
   * - clock pin slew at TT
     - 65.0 ps on 5 pins
     - 57.7 ps worst, none over 60 ps
   * - setup at SS
     - +7.7 ps
     - +7.9 ps
   * - core_clk insertion at SS
     - 275.5 to 321.1 ps
     - 283.3 to 327.0 ps
   * - skew at SS and FF
     - 45.6 and 31.9 ps
     - 43.8 and 32.2 ps
   * - SRAM clock offsets at SS
     - 49.4 to 77.1 ps early
     - 53.4 to 85.2 ps early
   * - hold buffers
     - 4,054 (3.33%)
     - 4,174 (3.40%)
   * - SLVT share
     - 1.14%
     - 1.26%
   * - cell area in sign-off
     - 12,433.5 um2
     - 12,512.1 um2
   * - utilization
     - 0.527
     - 0.529
   * - VDD drop
     - 1.67%
     - 1.67%
   * - power on the workload at TT
     - 96.7 mW
     - 97.2 mW, 77.5 mW of it the SRAMs

The project's own checks on the same database: the scan shift through all 16 chains, the reset check,
the clock report (table in ``clock_report_p10.rst``, offsets with their paths in ``offsets_p10.rst``), the
hold-buffer share, the SLVT share and the views check (502 pins, 42 ports, models within 0.01 ps of the
block at SS, TT and FF) passed, and each refused its bad input. The floorplan check failed on
utilization, 0.529 against 0.520 with a 0.005 allowance, and stays in the pending list.

``signoff run signoff/karakul_fec.toml --release`` on the same database, in a folder of its own, ended
in::

   SIGNOFF PASS karakul_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Not run: ``make signoff`` in one go at the signed-off sources. The run stopped once at the ECO's fill
step, and its routing stage was repeated by hand before make went on.
