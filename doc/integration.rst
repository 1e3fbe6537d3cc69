Karakul-FEC integration notes
=============================

Karakul-FEC is hardened once as one flat ASAP7 tile and placed eight times on the tester chip, one tile
for each port. These notes give what the chip needs to place, power, clock, time and test the tile. The
ports and registers are in the Karakul-FEC interface, and the structure in the Karakul-FEC plan.

Hand-off views
--------------

``make gds views`` builds every view from the routed database, and ``make check-views`` holds the views
to that database. The GDS, netlists and SPEF are not committed. The abstract, timing models, constraints
and offset table of each release are kept under ``releases/`` (release 1.5 in ``releases/1.5/views``).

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
     - one session per corner, from the extracted parasitics, without port drivers or loads
   * - netlist
     - ``views/karakul_fec.v``, ``views/karakul_fec_power.v``
     - without fill and tap cells, the second with supply connections
   * - parasitics
     - ``views/karakul_fec.spef``
     - extracted with the platform's rules, one set for all corners
   * - constraints
     - ``views/func.sdc``, ``views/scan_shift.sdc``
     - the block constraints of each mode as resolved on the routed database, in ps and fF
   * - clock offsets
     - ``views/karakul_fec_offsets.rst``
     - every scheduled SRAM clock offset, with the paths it serves (see Clocks)

The block constraints count their port delays from the mean clock arrival at the registers, which the
installed sign-off command computes for them. The constraint views need no such help. Each one is written
by ``write_sdc`` from a session that loads SS, TT and FF with the extracted parasitics and reads the mode's
block constraints, so every port delay carries a ``-reference_pin`` on one register clock pin of its
clock. That register is the one nearest the mean arrival at all three corners, and on run P11 each one
was within 0.5 ps of its mean at every corner. It changes with each routed run, so the constraint views go
only with the netlist and parasitics of the same run. The views keep the block's port driver
(``BUFx4_ASAP7_75t_R``) and its 10 fF output load. They lose the comments, and the reason for each
exception is given in the block constraints.

The timing models carry the cell and wire delays of their corner, but no derate, port delay, port load or
clock source latency. A clock-to-output arc is taken with no load on the port and grows along its own
load table. Each model gives the whole cell area of the tile as its area, not the outline.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` fails on any of these differences from the routed database:

- the abstract's outline, or the name, direction, layer or rectangles of any pin;
- a port missing from a timing model, or a model pin that the database lacks;
- a setup, hold or clock-to-output value in a timing model that is more than 3 ps from the block's own
  timing at that corner;
- a constraint view that sources or names a file, holds a command that the check does not know, reads
  with a warning in OpenSTA against the netlist view, or leaves an endpoint unconstrained.

The block's own timing comes from a session of one corner on the routed database with the parasitics
view, in the conditions of the model: func mode with no port delay, load, driver, derate or uncertainty.
It is taken at three ports of each bus (the first, middle and last bit) and at each single data port.
Clock pins, ports under case analysis and the reset pins are left out, because a reset pin's arc is the
bound of an exception rather than a register check. ``make test-check-views`` gives the check a copy of
the views with a pin moved, the SS arcs in the FF model, a constraint view that sources the sign-off
command's helper and one without the transmit output delays, and requires each finding.

On run P11's routed and filled layout the check passed with 502 pins in the abstract and 42 ports
timed at each corner, where the models and the block agreed to within 0.01 ps. Both constraint views
read cleanly and left no endpoint unconstrained. The check's first run, on models written with the 10 fF output load still in place, found
every clock-to-output arc late:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock-to-output arcs, model less block
     - After the loads were cleared
   * - SS
     - +22.6 to +29.6 ps
     - 0.0 ps
   * - TT
     - +16.1 to +19.2 ps
     - 0.0 ps
   * - FF
     - +12.1 to +13.8 ps
     - 0.0 ps

Outline and pins
----------------

The die is 197.86 x 200.88 um, with the core inset by 2.16 um on every side. Signal pins are on M5 along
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
chip grid lands on the M9 straps. M8 has one more pair 4 um below the north edge. No signal uses M8 or
M9.

The specification's 2.5% static drop limit per rail is shared between the tile and the chip grid, since
their drops add. The tile itself takes the figures below, measured by the sign-off IR check from the M9
pins to the cell rails on the workload at TT. The chip grid may spend the rest of the 2.5%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile's own drop
     - Left for the chip grid
   * - ``VDD``
     - 11.7 mV (1.67%)
     - 0.83%, 5.8 mV at 0.7 V
   * - ``VSS``
     - 11.2 mV (1.60%)
     - 0.90%, 6.3 mV at 0.7 V

The sign-off power takes the SRAMs at the specification's per-macro figures on top of their Liberty
models' own power, which in run P11 came to 77.5 mW against the specification's 40 mW for the eleven
macros, so the tile's drop is a pessimistic estimate. The figures above are from the sign-off run of run
P11 on its routed and filled layout.

Clocks
------

``core_clk`` must arrive at the pin near the southwest corner, where the spine leaf lands. The tile's
tree takes it from there to every core register, and its insertion delay at SS is held at 350 ps or less
so that neighbouring tiles on the same spine see the same latency. The receive and transmit clocks have
local trees near the north edge.

The figures below are from ``make clock-report`` on the routed and filled layout of run P11, with the
constraint derates, on parasitics read back from SPEF.

.. list-table:: ``core_clk`` insertion from the corner pin to the core registers
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
     - Skew
   * - SS
     - 283.4 ps
     - 338.1 ps
     - 54.7 ps
   * - FF
     - 194.8 ps
     - 233.1 ps
     - 38.3 ps

Port timing
-----------

Every data port is registered inside the tile. The budgets below are the block's constraints, and the
timing models give each port's own setup, hold and clock-to-output arcs at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``rx_data0`` to ``rx_data3``
     - ``rx_clk0`` to ``rx_clk3`` at the pin
     - 600 ps input delay
   * - ``tx_data0`` to ``tx_data3``
     - ``tx_clk`` at the pin
     - 750 ps output delay
   * - ``cfg_in_*``, ``cfg_out_*``
     - ``core_clk`` at the mean register clock
     - 400 ps input and output delay
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
     - chain clock at the mean register clock, shift mode
     - 4 ns input and output delay
   * - ``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``, ``tx_rst_n``
     - their own domain clock
     - one core period to the first synchronizer stage

Resets
------

Each reset pin is active low, asynchronous to every clock, and synchronized by two flops into its own
domain (``core_rst_n`` to ``core_clk``, ``rx_rst_nN`` to ``rx_clkN``, ``tx_rst_n`` to ``tx_clk``). The core
reset then passes one more register, which carries it across the tile. A pin is sampled only on rising
edges of its own clock, so the chip must hold each reset pin low across at least two rising edges of its
running domain clock. A shorter pulse, or one while that clock is stopped, can be missed. What a reset of
one domain alone does is in the Karakul-FEC interface, section Resets.

With ``test_mode`` at 1 the lane and transmit resets act straight from their pins, without their
synchronizers. The core reset skips its synchronizer but still passes its one register, so it acts from
the first ``core_clk`` edge after its pin.

Every clock is asynchronous to the others, and every crossing is inside the tile, so the chip needs no
timing exception between the tile's clocks.

Scheduled clock offsets
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM clock pins on ``core_clk`` are clocked early on purpose, because the mask reads feed the
outgoing symbol register, the deskew reads the lane mux and the log reads the read-back register, each in
the same cycle. The tree builds these offsets itself. Every SRAM clock pin gets a leaf buffer of its own
beside it, fed from the nearest trunk or node net that arrives early enough, and delay cells then bring
the pin to 70 ps ahead of the register target. The clock tree stage stops if an offset falls outside 0
to 100 ps. The write clocks of the deskew register files are lane clocks and carry no offset.

``make views`` writes the offset table of the routed database. For every SRAM clock pin on ``core_clk``
it gives the offset at SS and at FF, taken against the mean late arrival of the core registers that write
or read that SRAM. It also gives the worst setup path at SS and the worst hold path at FF among the paths
that the pin launches or captures, with both ends and the slack. Each corner is timed in a session of its
own on parasitics that are extracted, written to SPEF and read back, with the func constraints and their
derates. Run P11 gave these figures on its routed and filled layout (``runs/offsets_p11.rst`` holds the
whole table):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P11
     - Where
   * - offset at SS
     - 53.2 to 83.6 ps early
     - ``receive[0]`` read clock to ``injector.masks[2]``
   * - offset at FF
     - 21.7 to 49.3 ps early
     - ``receive[0]`` read clock to ``injector.masks[2]``
   * - worst setup slack at SS
     - +252.8 ps
     - read data of ``receive[0].deskew_ram`` into ``aligned_data[108]_reg``
   * - worst hold slack at FF
     - +22.0 ps
     - write data of ``analyzer.logger_unit.log_half[0]`` from ``entry_positions[46]_reg``

The offsets lie inside the tile and the timing models include them, so the chip adds no constraint for
them. The chip must keep what they were balanced for:

- The tile is placed as a hard block, so the chip's clock tools never rebuild or resize its tree, with
  the SRAM taps and their delay cells.
- The tile's netlist is timed with propagated clocks, as the constraint views set them. With an ideal
  ``core_clk`` inside the tile the offsets vanish, and the SRAM paths show slacks that the tile does not
  have.
- Flat timing at the top reads hold inside a block a few ps worse than the block alone. The smallest hold
  slack on an offset path is the margin for that, and a chip that adds hold uncertainty beyond the tile's
  10 ps must check it against that figure.

Test
----

All flops are in 16 scan chains, each in one clock domain. ``scan_en`` high shifts and ``test_mode``
high bypasses every reset synchronizer (the core reset keeps its one register after the pin). SDFH scan flops have only an inverted output, so most chains invert.
The shift mode times ``scan_en`` like a scan input, with at most 4 ns of input delay and at least 0 ns
against the mean register clock of each chain clock, so the chip's test controller must meet that window
at the tile's pin. ``test_mode`` is held static.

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

The chains are stitched by placement and regrouped by clock leaf once the tree is built, so their order
is not in the RTL. The full order of every chain, from its scan input to its scan output, is written to
``reports/scan_order.txt`` of the build by the setup repair stage. Shifting is timed at 100 MHz on every
clock.

Speed grade at 1,100 MHz
------------------------

The 1,100 MHz grade (``karakul_fec_1100``) takes the same slots as the 1.0 GHz tile. Its die, pins, pin
shapes and layers, macro places, power pins and clock entry are those of release 1.3's abstract, which
``make grade-check-dropin`` compares with the grade's own. The cell keeps the name ``karakul_fec``, so a
chip uses one grade or the other. The grade's views are built under ``build/karakul_fec_1100`` by ``make
grade-gds grade-views``, with file names that carry the grade's name (``karakul_fec_1100.lef``,
``karakul_fec_1100_SS.lib`` and so on).

- ``core_clk`` is timed at 0.909 ns in ``func``. The lane and transmit clocks, the scan shift clock and
  every port budget are those of the 1.0 GHz tile.
- Both grades carry ``COUNTER_CONTROL``. The 1.0 GHz tile of release 1.5 has it in its RTL, and the grade
  from synthesis of release 1.2's RTL with the counter interval patch, without the mends of release 1.5.
- A verified marker stays usable for W + W/2 + W/8 core cycles in the grade, against 1.5 W in the
  1.0 GHz tile, so that the 96-word lane skew keeps its margin at the faster core clock.
- The IR-drop budget of the grade takes the macro powers 10% higher (4.4, 6.6 and 2.2 mW).
