Rebuild run P13
===============

Run P13 is the first rebuild of the release 1.2 flow, from a fresh clone of commit 6a36be0 with an empty
``HOME``, at the Makefile's 12 threads. It ran in two make calls: the stages up to global routing on cores
0 to 14 while run P12 was still routing, and from detailed routing on, once P12's router had finished,
``make signoff SIGNOFF_ARGS=--record CPUS=0-14``, because two detailed routers (31 GB each) do not fit in
memory together. The CPU set does not change the results, only the thread count does.

What changed against P11
------------------------

- Every gated bank has a copy of its gate for each leaf of 16 registers, so no gate drives leaf buffers.
- The lane and transmit buffers that drive registers stand at the centre of their registers, and the tree
  stage stops if those trees exceed 45 ps of clock pin slew at TT on placement wires.
- No mirroring after the tree.
- The routed ECO works in rounds and times the layout again after each.

Tree and placement
------------------

The tree stage printed::

   clock tree: 631 taps, 452 gate copies, 75 leaf buffers, 1197 registers without a gate
   clock tree: 85 nodes, trunk of 2 buffers over 218 um
   clock tree: 48 lane and transmit leaf buffers moved to their registers
   clock tree: round 4, errors from -18.1 to 13.4 ps, step 20.9 ps, 14 delay cells changed

and the slew stage::

   core_clk     55.6 ps  aligned_index[29]_reg/CLK
   rx_clk0      11.0 ps  ram_write_address[0]_reg/CLK
   tx_clk       21.0 ps  tx_data0[32]_reg/CLK

.. list-table::
   :header-rows: 1

   * - Stage
     - P11
     - P13
   * - tree, core_clk insertion at SS on placement wires
     - 323.0 to 355.7 ps, skew 32.7 ps
     - 317.9 to 343.6 ps, skew 25.7 ps
   * - worst clock pin slew at TT on placement wires
     - core 43.3 ps, tx 34.5 ps
     - core 55.6 ps, tx 21.0 ps, rx 11.3 ps
   * - setup repair, core_clk WNS at SS
     - +1.3 ps
     - -0.0 ps (one endpoint), +0.3 ps after the SLVT swap at global route
   * - hold repair at FF
     - 1,363 hold buffers on 1,215 endpoints
     - 1,148 hold buffers on 989 endpoints
   * - global route
     - +0.1 ps, 775,872 um
     - +0.3 ps, 787,371 um (+1.5%, no mirroring after the tree)
   * - detailed route
     - 19,035 to 0 violations in 7 passes, 70 min, +7.2 ps at SS
     - 20,082, 2,641, 1,590, 24, 2, 2 and 0, 81 min, 31.6 GB peak, +11.6 ps at SS

The insertion figures of both trees come from the clock report on their ``12_clock_tree.odb`` (P13's tree
was taken from a run of the same stage on P11's placement at 3 threads, which printed the same tree).

Filled layout
-------------

The routed ECO's first round timed ``17_fill.odb`` in both modes at SS, TT and FF::

   worst func FF setup 262.3 hold -17.2
   worst func SS setup 11.6 hold -1.8
   worst func TT setup 178.6 hold -9.0

Nine endpoints were under the 2 ps margin, the worst ``config_unit.beat_data[15]_reg/D`` (-17.2 ps at
FF, the configuration input that also lost most over routing in P11 and P12), then ``beat_data[7]``,
``[8]`` and ``[10]`` and two ``injected_data`` inputs. The round put 10 delay cells on them, changed 92
cells and routed 3,096 nets again.

Clock pin slew at TT on the filled layout, read back:

.. list-table::
   :header-rows: 1

   * - Clock
     - P11
     - P13
   * - tx_clk
     - 51.9 ps (``tx_data2[26]_reg``)
     - 21.9 ps
   * - rx_clk0 to rx_clk3
     - 9.0 to 15.8 ps
     - 9.0 to 10.9 ps
   * - core_clk
     - 46.2 ps
     - 59.4 ps (``injector.stage_data[25]_reg``), 7 pins over 55 ps

The transmit and lane trees now have wide margin. The core tree lost it, on two kinds of leaf. The gated
leaves of the transmit FIFO and the aligner are now driven by the clock gate itself (ICGx5), which is
weaker than the BUFx12f leaf buffer that drove them in P11: 57.0 ps at ``tx_fifo.entries[8].data[125]``
against 25.0 ps. The injector's plain leaves have the same buffer and registers as in P11, but their net
was routed longer: 78.6 um for a 42.6 um box against 61.5 um in P11, and 59.4 ps against 29.1 ps.
The injector leaf buffer's own output has 12.7 ps of slew at TT in P13 (17.4 ps in P11) with the same input
slew (13.6 and 13.4 ps), so the 59.4 ps at the registers is made on the routed net alone.

Neither kind of leaf fails the 60 ps limit on this layout, but the margin is 0.6 ps, and the router can
take it. Two fixes were tried after this run:

- Gate-driven leaves of at most 12 registers, on P11's placement at 3 threads: 823 taps instead of 631
  took the node tree one level deeper (305 nodes instead of 85) and added 131 um2 of cells, which the
  utilization bound (0.004 of room) cannot take, for an estimated worst core slew of 52.0 ps instead of
  55.6 ps. It was not kept.
- Each round of the routed ECO now lists, at TT, every register clock pin over 55 ps, and routes the
  wires of those leaf nets again from their guides. On P13's filled layout the edit found the two leaf nets
  above (``clock_leaf_63_clock`` and the net of ``tx_fifo.entries[8]``'s fifth gate copy), destroyed their
  wires and kept their 67 and 77 guides. Pins still over 55 ps after the last round are left to sign-off,
  whose limit lies above the target, while a setup or hold miss stops the flow. The routing of this edit
  has not been run.

Routed ECO, first round
-----------------------

The first routing attempt of the round stopped in its third pass (7,466 and 406 violations before it)::

   [ERROR DRT-1231] Pin injector.generators\[0\].generator.shifted_left\[10\]_reg/SE does not have access point

This time the pin is a scan enable, not a scan input. The flop (SDFHx1, MX) stands 16.8 um from the
nearest of the round's 92 changed cells (a new ``load_slew`` buffer), and its four nets still had their
wires in ``18_eco_edit_1.odb``. So the stop does not come from a changed neighbour. It fits the idea that
the router takes the access points of all like instances again from one changed place, though that is not
shown. The round added the pin to its list and started the second attempt, which destroys the wires of
that flop's nets.

The second attempt routed clean (7,477, 402, 200, 3 and 0 violations). The round's timing of the result,
``18_eco_1.odb`` on read-back parasitics, met setup and hold in both modes at every corner, so the ECO
ended after one round::

   worst func FF setup 263.1 hold 4.3
   worst func SS setup 11.6 hold 11.9
   worst func TT setup 180.0 hold 9.3
   worst scan_shift FF setup 4276.2 hold 4.3

Clock pin slew at TT on that layout, read back: core_clk 58.8 ps at worst
(``injector.stage_data[25]_reg``, six pins over 55 ps), tx_clk 21.7 ps and rx_clk0 to 3 at most 11.0 ps.
P13 was built before the routed ECO learnt to route slow leaf nets again, so its leaf kept its long route.

.. list-table::
   :header-rows: 1

   * - Routed layout after the ECO
     - P11
     - P13
   * - setup at SS (flow, read back)
     - +6.9 ps
     - +11.6 ps
   * - hold at FF, TT and SS
     - +4.9, +13.4, +24.9 ps (sign-off)
     - +4.3, +9.3, +11.9 ps (flow, both modes)
   * - hold buffers before the ECO
     - 1,363
     - 1,148, and 10 delay cells in the ECO
   * - worst clock pin slew at TT
     - 52.0 ps (tx)
     - 58.8 ps (core), 21.7 ps (tx)

Not finished
------------

P13 went on to the GDS, the views and the sign-off run. The run had passed size, structure, design, bench,
coverage, placement, equiv and crossings when it ended with the build session, 6 minutes in, so P13 has no
verdict and its own checks did not run. Its lock check was N/A, because the clone had no locked limits
beside it.

The next rebuild, run P14 at commit f581a26 on cores 0 to 11, repeated P13 exactly up to global routing:
cells, nets, the guides' digest and the DEF digest of every stage from ``2_floorplan`` to
``15_global_route`` are equal (``make digests``). With no mirroring after the tree, the placement stages
now repeat between builds and CPU sets at 12 threads.
