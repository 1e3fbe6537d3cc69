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
