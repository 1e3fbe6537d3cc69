Detailed routing of P7
======================

Run P7 is the current RTL from synthesis through detailed routing, with the clock tree stage that takes
its register target again once the SRAM taps load the tree. It reached a routed design but was stopped
before the database was written, and it found two faults that P8 corrects.

Before routing
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS (ps)
     - TNS (ps)
     - Note
   * - ECO after detailed placement
     - +0.5
     - 0.0
     - as P5, the SLVT swap clears the 44 tally endpoints
   * - tree built, before repair
     - -129.1
     - -3,326.7
     - key equation, tally, configuration and the stream gate
   * - setup repair at SS
     - -1.0
     - -2.8
     - 8 tally endpoints
   * - hold repair at FF
     -
     -
     - 3,957 hold buffers
   * - global route
     - +0.5
     - 0.0
     - no overflow, 761,887 um of wire

``scripts/clock_report.py`` on the hold-repaired database (placement parasitics) put the core registers
between 313.9 and 347.7 ps at SS and 214.6 and 243.5 ps at FF, so skew 33.8 and 28.9 ps. The insertion
is within the 350 ps limit that P6 missed by 2.2 ps, and every SRAM clock pin is 66 to 77 ps early.

Router
------

The router took 1 hour 41 minutes on 12 threads and peaked at 33 GB::

   violations by pass: 20959 2767 1633 69 21 8 9 3 3 3 3 3 ...
   [INFO DRT-0199]   Number of violations = 3.
   Viol/Layer          M4
   Metal Spacing        3

The last three markers stayed through pass 64, one at each joint of two stacked mask RAMs::

   violation type: Metal Spacing
     srcs: inst:injector.masks\[4\].ram.macro net:injector.masks\[3\].ram.rdata\[0\]
     bbox = (131.0000, 116.8800) - (131.0240, 116.9280) on Layer M4

The lowest M4 pin of the upper RAM lies closer to the obstruction of the abutted lower RAM than the
spacing rule allows, so no wire into that pin can be legal. The floorplan now leaves 1.08 um between
stacked mask RAMs.

Antenna check
-------------

After the router, ``check_antennas`` ran for over 40 minutes on one thread, inside
``ant::findNodesWithIntersection``, and the run was stopped there, before the database was saved. The
net was ``scan_en``, with 10,275 pins and no buffer. Both modes hold ``scan_en`` by case analysis, so
``buffer_ports`` and ``repair_design`` passed over it. The repair stage now frees ``scan_en`` while the
nets are repaired, which gives it a buffer tree. The flow's own antenna check was dropped, because the
ASAP7 technology LEF has no antenna rules and the sign-off command runs its own.

Hold repair had also timed the scan inputs only with ``scan_en`` held at 0. It now frees ``scan_en`` in
its session, so that the shift paths are repaired for hold at FF in the same pass.

Not run
-------

No routed database of P7 was written, so fill, GDS, sign-off and the checks on the routed design did not
run on it.
