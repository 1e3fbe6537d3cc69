The leaf split by clusters routed, and the mended sources laid out, runs P43 and P44
=====================================================================================

P43: the leaf split by clusters on a routed layout
--------------------------------------------------

P41 signed nothing off because two transmit FIFO registers read 117.6 and 124.9 ps of clock pin slew at
TT, each 24 um from the gate copy that the count split had given it. Commit b07b040 cuts a wide gated
group into its two clusters instead, and P42 showed the effect at placement only. P43 routes it.

P43 is a fresh clone of commit 5d4cca4 (the flow of b07b040) at 12 threads on cores 0 to 11, with stages
1 to 11 copied from P41 (the same inputs in content), run through the filled layout with the clock report
on its extracted parasitics. Its routed ECO was stopped in its first routing attempt to free the memory
for P44, so P43 has no ECO figures.

The balance took four rounds against 341.7 ps (errors -18.9 to +17.9 ps), hold repair on global routes
found 1,117 endpoints and added 1,268 delay cells, global route met setup with 0.1 ps and no overflow,
and the router finished with no violation and 667,742 um of wire.

.. list-table::
   :header-rows: 1

   * - ``17_fill``
     - P41 (count split)
     - P43 (cluster split)
   * - insertion at SS
     - 339.2 ps
     - 316.6 ps (``analyzer.chien_unit.out_positions[30]_reg/CLK``)
   * - skew at SS and FF
     - 68.6 and 54.7 ps
     - 39.4 and 29.2 ps
   * - worst core_clk pin slew at TT
     - 124.9 ps
     - 42.9 ps (``analyzer.logger_unit.entry_positions[2]_reg/CLK``)
   * - worst setup at SS
     - -1.3 ps
     - +2.4 ps
   * - worst hold at FF
     - -15.4 ps, 16 endpoints
     - -1.2 ps (``config_unit.beat_data[47]_reg/D``)

The split by clusters keeps each gate copy beside its registers, and the whole tree is shorter for it, not
only the two leaves that P41 missed on.

The transmit FIFO after a cut codeword
--------------------------------------

A transmit reset of 1 to 3 ``tx_clk`` cycles followed 10 to 90 ns later by a reset of every lane can stop
the stream when the write side has written a codeword's start and up to 4 beats after it, below the start
level, so the read side has not begun. The run-opening flag of the next alignment belonged to the last
start written, not to its entry, so when the new run's first codeword was written the read side began at
the held start. The lanes sent the 8 us old beats glued to the new marker codeword, and the aligner's
burst filled the FIFO behind them to 15 of 16 entries, so ``tx_clk`` 0.3 to 1.4 ns late overflowed it.

The read side now learns of a stop from the aligner's run flag (two flops) and discards every entry that
it has not begun to send while the stream is stopped, start entries included. ``test=reset_tx`` gained 40
rounds of that sequence with 2 words of wander either way after each alignment start. Before the mend it
failed at seeds 1 to 8, in rounds 9 to 11::

   BENCH FAIL reset_tx: transmit started with a beat that begins no expected codeword after source 2669

After it the bench passed 20 of 20 items, with ``reset_tx`` at 13.9 s of 18.0 s of simulation. With
``+tx_wander_words=3`` the case passes at seeds 1 to 3, and with 4 it fails in its first rounds (5.99 and
5.87 ns late at seeds 1 and 3, a transmit mismatch at seed 2). The mismatch at 4 words, outside the
specified range, was not traced.

P44: the mended sources from an empty build
-------------------------------------------

P44 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit c438eec (the four mends and the
transmit FIFO's discard at a stopped stream) with an empty ``HOME``, at 12 threads on cores 0 to 11, from
synthesis. Synthesis gave 76,818 cells (10,797 um2), and the layout reached the tree at 51% utilization.

The balance took four rounds against 358.3 ps (errors -14.5 to +16.1 ps), with the SRAM clocks 52 to 70 ps
early. Hold repair on global routes found 1,209 endpoints and added 1,370 delay cells. Global route met
setup with 0.0 ps and no overflow, and the router finished with no violation and 660,129 um of wire. On the
filled layout:

.. list-table::
   :header-rows: 1

   * - ``17_fill``
     - P43
     - P44
   * - core_clk insertion at SS
     - 316.6 ps
     - 342.4 ps (``analyzer.syndrome_unit.beat_count[1]_reg/CLK``)
   * - skew at SS
     - 39.4 ps
     - 48.9 ps
   * - worst core_clk pin slew at TT
     - 42.9 ps
     - 38.2 ps
   * - worst setup at SS
     - +2.4 ps
     - -13.6 ps (``analyzer.syndrome_unit.beat_data[123]_reg/D``)
   * - worst hold at FF
     - -1.2 ps
     - -6.2 ps (``analyzer.chien_unit.term[122]_reg/SI``)

The routed ECO then missed setup on one path in all three rounds, and the stage stopped::

   setup analyzer.syndrome_unit.beat_data[123]_reg/D -6.9     (round 1)
   setup analyzer.syndrome_unit.beat_data[123]_reg/D -4.5     (round 2)
   setup analyzer.syndrome_unit.beat_data[123]_reg/D -6.9     (round 3)
   routed ECO: 1 endpoints of 18_eco_3 still miss setup or hold after 3 rounds, stopping

The path runs from the statistical generator's rate register ``injector.generators[0].generator.rate[1]``
through the rate compare and an XNOR into the analyzer's beat register, 912 ps of LVT logic, with a
121 ps slew at the XNOR, which drives 24.6 fF of net to the syndrome unit. In every round the
repair brought it to +0.07 ps by its own estimate, first by sizing two cells and then by swapping pins on
one, and every time the reroute of the changed cells' neighbours took it back below zero. Hold was met
after round 1 (+2.3 ps at FF).

Commit b47c6bf makes the routed ECO swap cells on paths under 10 ps of setup slack to their SLVT twins
before any other setup move. A twin has the same layout, so the stage counts a cell that only changed
flavor as unchanged, and neither moves it nor routes its nets again. On round 2's database the edit alone
swapped 5 cells and took the path to +10.2 ps by the repair's estimate. P44 then went on in the same
checkout, pulled to b47c6bf, from its own ``17_fill``: no input of stages 1 to 17 changed, so ``make``
began at the routed ECO.

After one round the routed ECO met setup and hold, with 25 cells swapped to SLVT, 38 slew buffers, 13
resized cells and one delay cell, and 1,274 nets routed again. The route stopped once on DRT-1231
(``aligner.reader[3].lane_reader.core_reset_echo_reg/D``, as in the first attempt) and passed on the
retry::

   worst func SS setup 12.3 hold 14.3
   worst func FF setup 266.7 hold 2.2
   routed ECO: setup and hold met on 18_eco_1 after 1 rounds, 0 clock pins over the slew target, 0 over the limit
   SIGNOFF PASS karakul_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, and each refused its bad input. The clock report reads 293.7 to 342.4 ps of
insertion at SS, 48.7 ps of skew at SS and 36.5 ps at FF, and 38.2 ps of clock pin slew at TT
(``clock_report_p44.rst``). The SRAM offsets are 50.2 to 79.0 ps early, with at least +258.2 ps of setup at
SS and +7.4 ps of hold at FF on their paths (``offsets_p44.rst``). Hold buffers are 1.14% of cell area and
SLVT cells 1.23% of cells.

.. image:: placement_p44.png
   :width: 360
   :alt: placement of karakul_fec by unit, run P44

``signoff run --release`` at commit bdc0302, in the same checkout with its own output folder, gave
``SIGNOFF PASS karakul_fec: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``rebuilt``
(7 of 7 views) and ``record`` passing.

Not checked: P44 is one checkout that moved from c438eec to b47c6bf before its routed ECO, so a rebuild of
the release commit from an empty build folder in one go has not been run. Insertion is 7.6 ps under its
limit (P43 left 33 ps), and hold at FF 2.2 ps over zero. The DRT-1231 retry came on the same pin in both
attempts.
