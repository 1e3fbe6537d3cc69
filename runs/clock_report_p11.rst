.. Written by scripts/clock_report.py (make clock-report) on run P11's routed database and copied here unchanged.

Clock report
============

Database ``build/karakul_fec/18_eco.odb``, parasitics extracted. Arrivals are the late rising arrivals of core_clk with the constraint derates, in ps from the corner pin. An offset is the mean arrival of the registers that write or read a macro less the arrival at its clock pin.

.. list-table:: core_clk registers
   :header-rows: 1

   * - Corner
     - Registers
     - Earliest
     - Latest
     - Skew
     - Latest register
   * - SS
     - 9689
     - 283.4
     - 338.1
     - 54.7
     - ``tx_fifo.entries[8].data[59]_reg/CLK``
   * - FF
     - 9689
     - 194.8
     - 233.1
     - 38.3
     - ``tx_fifo.entries[8].data[59]_reg/CLK``

.. list-table:: Scheduled clock offsets
   :header-rows: 1

   * - Clock pin
     - Offset SS
     - Offset FF
     - Read path
     - Setup SS
     - Hold FF
     - Write path
     - Setup SS
     - Hold FF
   * - ``analyzer.logger_unit.log_half[0].ram.macro/clk``
     - 73.6
     - 48.7
     - read into ``analyzer.log_read_data[7]_reg/D``
     - 751.9
     - 126.0
     - write from 252 registers
     - 305.2
     - 22.0
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 71.9
     - 46.9
     - read into ``analyzer.log_read_data[131]_reg/D``
     - 745.3
     - 127.0
     - write from 237 registers
     - 304.6
     - 22.2
   * - ``injector.masks[0].ram.macro/clk``
     - 77.6
     - 48.6
     - read into ``config_unit.mask_rdata[38]_reg/D``
     - 579.4
     - 125.1
     - write from 153 registers
     - 389.7
     - 59.8
   * - ``injector.masks[1].ram.macro/clk``
     - 76.9
     - 48.1
     - read into ``config_unit.mask_rdata[38]_reg/D``
     - 581.7
     - 133.3
     - write from 153 registers
     - 364.4
     - 59.3
   * - ``injector.masks[2].ram.macro/clk``
     - 83.6
     - 49.3
     - read into ``config_unit.mask_rdata[39]_reg/D``
     - 600.6
     - 122.5
     - write from 153 registers
     - 457.1
     - 35.5
   * - ``injector.masks[3].ram.macro/clk``
     - 82.4
     - 48.1
     - read into ``config_unit.mask_rdata[63]_reg/D``
     - 604.4
     - 124.3
     - write from 153 registers
     - 414.2
     - 33.2
   * - ``injector.masks[4].ram.macro/clk``
     - 79.0
     - 47.8
     - read into ``config_unit.mask_rdata[15]_reg/D``
     - 599.3
     - 140.4
     - write from 153 registers
     - 459.4
     - 27.6
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 53.2
     - 21.7
     - read into ``aligned_data[108]_reg/D``
     - 252.8
     - 162.6
     - write from 321 registers
     - 391.1
     - 30.5
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 54.2
     - 22.4
     - read into ``aligned_data[98]_reg/D``
     - 260.9
     - 161.9
     - write from 321 registers
     - 317.5
     - 31.0
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 60.4
     - 28.8
     - read into ``aligned_data[134]_reg/D``
     - 295.3
     - 152.7
     - write from 321 registers
     - 333.8
     - 38.9
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 61.3
     - 28.7
     - read into ``aligned_data[96]_reg/D``
     - 317.6
     - 151.1
     - write from 321 registers
     - 308.6
     - 31.6
