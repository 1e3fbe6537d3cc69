Karakul-FEC integration notes
=============================

Karakul-FEC is hardened once as one flat ASAP7 tile and placed eight times on the tester chip, one tile
for each port. These notes give what the chip needs to place, power, clock, time and test the tile. The
ports and registers are in the Karakul-FEC interface, and the structure in the Karakul-FEC plan.

Hand-off views
--------------

``make gds views`` builds every view from the routed database. Nothing below is committed, since the
views follow from the scripts.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/karakul_fec``
     - Notes
   * - layout
     - ``karakul_fec.gds``
     - the SRAM and register-file macros are empty cells, since the kit ships no layout for them
   * - abstract
     - ``views/karakul_fec.lef``
     - pins and obstructions on M1 to M7, supply pins on M8 and M9
   * - timing models
     - ``views/karakul_fec_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one session per corner, from the extracted parasitics, without port drivers
   * - netlist
     - ``views/karakul_fec.v``, ``views/karakul_fec_power.v``
     - without fill and tap cells, the second with supply connections
   * - parasitics
     - ``views/karakul_fec.spef``
     - extracted with the platform's rules, one set for all corners
   * - constraints
     - ``views/func.sdc``, ``views/scan_shift.sdc``
     - copies of the block constraints, in ps and fF

The constraints source ``/opt/signoff/sdc.tcl`` from the installed sign-off command for the port delays,
which count from the mean clock arrival at the port registers once the tree is built. A chip flow
without that command must replace those lines by delays with ``-reference_pin``. The timing models carry
the cell and wire delays of their corner, but no derate, port delay or clock source latency. Each one
gives the whole cell area of the tile as its area, not the outline.

Outline and pins
----------------

The die is 200.88 x 203.04 um, with the core inset by 2.16 um on every side. Signal pins are on M5 along
the north and south edges and on M4 along the east and west edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north, west half
     - ``rx_clk0`` to ``rx_clk3``, ``rx_rst_n0`` to ``rx_rst_n3``, ``rx_data0`` to ``rx_data3``
   * - north, east half
     - ``tx_clk``, ``tx_rst_n``, ``tx_data0`` to ``tx_data3``
   * - east
     - ``cfg_in_*`` and ``cfg_out_*``
   * - west, within 10 um of the southwest corner
     - ``core_clk``, ``core_rst_n``
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``

Power
-----

``VDD`` and ``VSS`` are the M8 and M9 straps of the tile's grid, 1.6 um wide at a 21.6 um pitch, and the
chip grid lands on the M9 straps. No signal uses M8 or M9. The static drop limit of 2.5% is the tile's
own, from its M9 pins to the cell rails, and the chip grid's drop comes on top of it.

Clocks
------

``core_clk`` must arrive at the pin near the southwest corner, where the spine leaf lands. The tile's
tree takes it from there to every core register, and its insertion delay at SS is held at 350 ps or less
so that neighbouring tiles on the same spine see the same latency. The receive and transmit clocks have
local trees near the north edge. The SRAM clock pins are tapped early on purpose, and the table of those
offsets, with the path that each serves and its slack at SS and FF, is written by ``make clock-report``.

Every clock is asynchronous to the others, and every crossing is inside the tile, so the chip needs no
timing exception between the tile's clocks.

Test
----

All flops are in 16 scan chains, each in one clock domain. ``scan_en`` high shifts and ``test_mode``
high drives every reset from its pin. SDFH scan flops have only an inverted output, so most chains invert.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``
     - 63 each
   * - 4
     - ``tx_clk``
     - 195
   * - 5 to 15
     - ``core_clk``
     - 880 or 881

The chains are stitched by placement, so their order is in ``reports/scan_chains.txt`` of the build, not
in the RTL. Shifting is timed at 100 MHz on every clock.
