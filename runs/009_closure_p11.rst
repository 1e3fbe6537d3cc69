Closure run P11
===============

Run P11 is the frozen RTL rebuilt from an empty checkout at commit 0f24e6b with ``make -j4 signoff
THREADS=12 CPUS=0-11 SIGNOFF_ARGS=--record``, in one go, in 4 h 7 min. It answers the one target that P10
left open, the utilization of the project's floorplan check. An earlier start of the same command at the
same commit was cut off by a machine stop during detailed routing and left nothing; P11 began again from
a new clone.

Cause
-----

P10 routed at 0.529 against the floorplan check's 0.520 with its 0.005 allowance. Its hold repair at FF
put 4,167 delay cells (HB4xp67, 425.3 um2) on 4,085 endpoints, 3,463 of them scan inputs. The chains are
stitched by placement before the clock tree exists, so consecutive flops of a chain often hang on
different clock leaves: on the tree of P10 and P11 (the same up to the tree stage) 5,815 shift steps
crossed from one leaf to another. A shift step has next to no data delay, so a step from an early leaf
to a later one is short by the difference in clock arrival and takes a delay cell at FF.

Fix
---

The setup repair stage, right after the tree, traces each chain from its scan input (looking through the
buffers that repair put on a chain net), groups its flops by clock leaf in the order in which the chain
first reaches each leaf, orders the flops of a leaf nearest first, and keeps each chain's first and last
flop. Chain lengths, clock domains and the rule that no chain ends on a synchronizer's first stage stay as
stitched. The stage rewires each scan input, removes a buffer left driving nothing, and writes the order
to ``reports/scan_order.txt``. In P11 it printed, summed over the 16 chains, 5,815 leaf changes before
and 1,101 after, and 24,110 um of shift links before and 30,048 um after.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS (ps)
     - Note
   * - tree built, before repair
     - -191.2
     - 277 endpoints, as in P10
   * - setup repair at SS, chains regrouped
     - +1.3
     - 19,694 um2
   * - hold repair at FF
     - worst hold +9.4
     - 1,363 hold buffers on 1,215 endpoints, 19,833 um2 (P10 4,167 and 20,119 um2)
   * - global route
     - +0.1
     - no overflow, 775,873 um (P10 773,583 um)
   * - detailed route, read-back SPEF
     - +7.2
     - 0 violations, 897,763 vias

The router's violations by pass were 19,035, 2,514, 1,575, 50, 5, 5 and 0, in 70 minutes at a 31.3 GB
peak. On the final layout the strings of hold buffers end on 585 scan inputs, 8 flop data inputs, one SRAM
write-data input and 784 inputs of logic cells, and 226 strings start on an input port net (counted on
``18_eco.odb`` by the resizer's names).

The hold list at FF on the filled layout held one endpoint under 2 ps, ``config_unit.beat_data[15]_reg/D``
at -8.7 ps (P10 seven, the worst this one at -7.3 ps). The routed ECO found 28 slew violations with its
margin (46 buffers in 26 nets), no setup violation, and put one delay cell ahead of that endpoint. With 52
cells changed it routed 1,819 nets again. The first attempt routed clean, 4,738, 287, 163, 5, 2, 2 and 0
violations, in 38 minutes at a 31.8 GB peak, without the DRT-1231 stop of P8 to P10.

Sign-off
--------

The whole ``signoff run --record`` on ``18_eco.odb`` and its GDS ended in::

   SIGNOFF PASS karakul_fec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Setup and hold by mode and corner (ps), sign-off and the flow's final reports
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, sign-off
     - +6.9
     - +192.3
     - +275.5
     - +24.9
     - +13.4
     - +4.9
   * - func, flow
     - +6.9
     - not run
     - +275.5
     - +24.9
     - not run
     - +4.9
   * - scan_shift, sign-off
     - +3,760.6
     - +4,108.6
     - +4,285.1
     - +24.9
     - +13.4
     - +4.9
   * - scan_shift, flow
     - +3,760.6
     - not run
     - +4,285.1
     - +24.9
     - not run
     - +4.9

The flow's final reports time one mode and corner a session on read-back SPEF, at SS and FF only. The
worst setup path at SS is ``config_unit.registers.stat_rate[1]_reg`` to ``injector.stage_data[47]_reg``;
the worst hold path at FF is ``cfg_in_data[15]`` to ``config_unit.beat_data[15]_reg/D``, the endpoint
that the ECO gave a delay cell (-8.7 to +4.9 ps).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - P10
     - P11
   * - hold buffers
     - 4,174 (425.7 um2, 3.40%)
     - 1,364 (139.2 um2, 1.14%)
   * - cell area in sign-off
     - 12,512.1 um2
     - 12,225.9 um2
   * - cells placed
     - 83,682
     - 80,875
   * - utilization, project check
     - 0.529, missed
     - 0.521, met (0.490 to 0.525)
   * - utilization, sign-off figure
     - 52.9%
     - 52.1%
   * - setup at SS
     - +7.9 ps
     - +6.9 ps
   * - hold at FF, TT, SS
     - +0.9, +8.5, +18.0 ps
     - +4.9, +13.4, +24.9 ps
   * - clock pin slew at TT
     - 57.7 ps
     - 52.0 ps (``tx_data2[26]_reg/CLK``)
   * - worst slew at SS
     - 307.4 ps
     - 292.6 ps (``tx_fifo.entries[13].entry_gate.gate_copy2/ENA``)
   * - core_clk insertion at SS
     - 283.3 to 327.0 ps
     - 283.4 to 338.1 ps
   * - skew at SS and FF
     - 43.8 and 32.2 ps
     - 54.7 and 38.3 ps
   * - SRAM clock offsets at SS
     - 53.4 to 85.2 ps early
     - 53.2 to 83.6 ps early
   * - SLVT share
     - 1.26%
     - 1.30% (1,053 of 80,875)
   * - wire length in sign-off
     - 634,616 um
     - 639,662 um
   * - VDD and VSS drop
     - 1.67% and 1.60%
     - 1.67% and 1.60%
   * - power on the workload at TT
     - 97.2 mW
     - 97.2 mW, 77.5 mW of it the SRAMs

The latest core register at SS is now ``tx_fifo.entries[8].data[59]_reg/CLK`` at 338.1 ps, 11.9 ps
inside the 350 ps limit. Its clock runs through the FIFO entry gate ``tx_fifo.entries[8].entry_gate.gate``
(ICGx5, 27.4 fF on four leaves, 66.6 ps of slew at SS) and leaf ``clock_leaf_536``, with 9.7 ps of wire
to the pin. P10's database is not at hand, so what moved this branch by 11 ps against P10's latest
register was not traced; the tree stage reported the same figures in both runs.

The project's own checks on the same database: the scan shift through all 16 chains, the reset check,
the clock report (``clock_report_p11.rst``, offsets with their paths in ``offsets_p11.rst``), the
hold-buffer share, the SLVT share, the floorplan check (utilization 0.521, aspect ratio 1.016, chains of
63, 195 and 880 or 881 flops) and the views check (502 pins, 42 ports, models within 0.01 ps of the block
at SS, TT and FF) passed, and all but one refused their bad input.

A miss: ``make signoff`` exited 1 on ``test-hold-buffer-share``. Its bad input swapped every hold buffer
for a BUFx24, which took P10's 4,174 buffers over 8% but took P11's 1,364 to 4.70% only, so the check
passed the copy. The case now also adds delay cells, named as the resizer names hold buffers, until they
take 10% (commit 76d2d2c). On P11's database it added 7,318 cells and the check refused the copy at
10.00%.

Release run
-----------

At commit 853e1fd (the case fixed, the run's figures recorded), on P11's database and in a folder of its
own, ``signoff run signoff/karakul_fec.toml --release`` ended in::

   SIGNOFF PASS karakul_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each check of the project's own was run again at that commit on the same database, with its bad input,
and all passed, the hold-buffer share case included. Not run: ``make signoff`` from an empty checkout at
that commit, which takes about four hours.
