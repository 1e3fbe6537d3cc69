First routed tile and whole sign-off run (P8)
=============================================

Run P8 is the current RTL with the fixes of P7: 1.08 um between stacked mask RAMs, a buffer tree on
``scan_en`` and hold repair with ``scan_en`` free. Stages 1 to 15 ran on 8 threads, detailed routing,
fill, GDS and the views on 12. The whole ``signoff run signoff/karakul_fec.toml --record`` then ran on
the filled database (``17_fill.odb``) and its GDS.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS (ps)
     - Note
   * - tree built, before repair
     - -53.3
     - TNS -2,914.4 ps over 194 endpoints
   * - setup repair at SS
     - +2.0
     -
   * - hold repair at FF
     -
     - 3,975 hold buffers, 3,844 endpoints, shift paths included
   * - global route
     - +0.5
     - no overflow, 763,268 um
   * - detailed route, extracted
     - +95.9
     - 0 violations, 626,141 um, 893,145 vias

The router's violations by pass were 19,006, 2,487, 1,578, 64, 2, 2 and 0, so the gap between the mask
RAMs removed the three markers of P7. It took about an hour on 12 threads and peaked at 32 GB.

Sign-off
--------

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement,
macros, grid, power, drc, lvs, corners, parasitics, constrained, sdc, exceptions. Not applicable:
antenna (ASAP7 has no antenna rules), frozen, rebuilt. Failed::

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.002113 ns (at least 0), tx_fifo.entries[9].data[45]_reg/QN to
         tx_fifo.entries[5].data[81]_reg/SI; 2 of 21205 endpoints miss, by 0.002533 ns in all
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 94 pins over; worst analyzer.chien_unit.place_prefix[6][3]_reg/D 1.978 ns
   FAIL  clocks       38 of 40 items passed
         fail slew/func/TT: 73.865 ps (at most 60), tx_fifo.entries[0].data[68]_reg/CLK; 29 of 10137 pins over
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 2.9273 % (at most 2.5), 20.5 mV at clock_ram_tap_11 (66.42, 198.99)
   FAIL  rtl          5 of 6 items passed
         fail registers: 2925 of 10035 registers' next states differ from the RTL

Worst paths by mode and corner, from the run's ``timing/MODE/CORNER`` reports (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Worst setup path
     - Hold slack
     - Worst hold path
   * - func, SS
     - +0.0118
     - ``analyzer.tally_unit.counter[67]_reg`` to ``counter[83]_reg``
     - +0.0039
     - ``tx_fifo.entries[9].data[45]_reg`` to ``tx_fifo.entries[5].data[81]_reg/SI``
   * - func, TT
     - +0.1834
     - ``cfg_out_ready`` to ``config_unit.mask_entry[6]_reg``
     - +0.0006
     - the same shift path
   * - func, FF
     - +0.2639
     - ``cfg_out_ready`` to ``config_unit.mask_entry[6]_reg``
     - -0.0021
     - the same shift path
   * - scan_shift, SS
     - +5.6111
     - ``tx_fifo.entries[8].data[136]_reg`` to ``scan_out[15]``
     - +0.0039
     - the same shift path
   * - scan_shift, TT
     - +5.7068
     - the same
     - +0.0006
     - the same shift path
   * - scan_shift, FF
     - +5.7611
     - the same
     - -0.0021
     - the same shift path

The IR analysis fed VDD and VSS over their nine M9 pin shapes each. VSS passed, VDD dropped 20.5 mV
(2.93%) at its worst point, with 95.4 mW on the workload at TT, 77.5 mW of it the SRAMs' figures from
the specification.

Diagnosis:

- The 1.978 ns slew is on the net of the single TIELOx1 that synthesis maps every constant 0 to
  (``hilomap -singleton``). It has 264 loads from the deskew RAMs in the northwest to the Chien search in
  the east. Most of the other 93 pins are port buffers, clock gate enables and ``scan_en`` branches at 320
  to 403 ps, because slew was last repaired before the clock tree, on placement estimates.
- The two hold misses are shift paths between neighbouring FIFO flops whose clocks come from different
  gate copies.
- The clock slew misses are at the far registers of 32-register leaf buffers in the FIFO at TT.
- The drop is in the top row between the deskew RAMs, where the last M8 strap (y 194.8) is about 4 um
  away and the RAMs break the lower straps.
- ``rtl`` pairs the registers of two arrays under other names than synthesis gives them: the Chien
  location slots (named ``slot[0][0]`` to ``slot[0][149]`` by synthesis) and the transmit FIFO entries.
  Everything that they feed then differs. ``equiv`` (synthesis against layout) and ``gatesim`` (all 12
  bench runs on both netlists from four starts) pass, so the netlist itself is not in doubt.

Fixes:

- A routed ECO stage (``18_eco``) gives each tie load its own cell, repairs slew and capacitance at SS on
  the extracted parasitics, puts a delay cell ahead of each of the two scan inputs, legalizes only the new
  and resized cells and routes the changed nets again.
- The clock slew, the drop and the register names need a new tree, grid or synthesis, and stand in
  ``signoff/pending`` until then.

The first run of the ECO stage inserted 263 TIELO and 160 TIEHI cells and 29 repair buffers, and routed
474 nets again. The router went from 565 to 55 violations and then stopped::

   [ERROR DRT-1231] Pin injector.stage_data\[119\]_reg/SI does not have access point

That pin's net was not touched, but a new cell beside the flop took its access. The stage now also
routes again every net of a cell within 1 um of a new one. Its second run routed 2,436 nets again, with
violations by pass of 4,356, 235, 130 and 0, and took about 55 minutes on 12 threads. It added two delay
cells to the hold buffers (3,977 cells, 3.29% of 12,336.1 um2).

A second whole sign-off run started on ``18_eco.odb`` and its GDS at the end of the session. Before the
session ended it had reported ``slack`` with no hold miss left at FF in either mode (worst hold +0.6 ps
at FF in func), so the hold row left ``signoff/pending``, and it had passed lock, design, bench, coverage,
mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, power, lvs, drc, corners
and parasitics again. It then reported ``electrical`` with 12 pins over 320 ps at SS (worst 326.5 ps on
``scan_en`` branches into the FIFO clock gates, 16 pins at FF), ``clocks`` with 73.8 ps of clock slew at
TT on 31 pins, and ``ir`` unchanged at 2.93% on VDD. Its routing and rtl results were not read before the
session ended.

Own checks on ``17_fill.odb``
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/clock_report.py``
     - core registers 280.0 to 324.1 ps at SS (skew 44.1), 190.3 to 222.4 ps at FF (skew 32.1); SRAM
       offsets 58.7 to 75.5 ps early at SS, every offset path with positive slack; table in
       ``clock_report_p8.rst``
   * - ``scripts/hold_buffer_share.py``
     - 3,975 cells, 405.7 um2 of 12,314.7 um2, 3.29%
   * - ``scripts/slvt_share.py``
     - 573 of 82,491 cells, 0.69%
   * - ``scripts/check_floorplan.py``
     - utilization 0.510, core 196.56 x 198.72 um (aspect 1.011), 16 chains, pass
   * - ``make scan-check``
     - all 16 chains shift, pass

Each check's bad input was refused again (``test-`` targets).

The clock report first gave 158.8 to 201.4 ps at SS, and a write path into ``injector.masks[4]`` at
-11.4 ps of hold at FF, where sign-off put the mean core arrival at 279.4 ps and that path as met. The
report annotated its extraction directly in the session, and the wires then carried less capacitance
than the same extraction written to SPEF and read back, which is how sign-off reads it (a FIFO register
clock at FF: 100.4 ps against 184.8 ps). The report now writes and reads the SPEF, and the figures above
come from that version. The flow's own setup figure after detailed routing (+95.9 ps) was annotated the
same way and is optimistic against sign-off's +11.8 ps.
