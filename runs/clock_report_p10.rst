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
     - 283.3
     - 327.0
     - 43.8
     - ``tx_fifo.entries[4].data[2]_reg/CLK``
   * - FF
     - 9689
     - 194.1
     - 226.3
     - 32.2
     - ``tx_fifo.entries[4].data[2]_reg/CLK``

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
     - 74.2
     - 49.2
     - read into ``analyzer.log_read_data[7]_reg/D``
     - 752.6
     - 125.0
     - write from 252 registers
     - 296.3
     - 22.1
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 73.1
     - 48.0
     - read into ``analyzer.log_read_data[131]_reg/D``
     - 747.8
     - 125.2
     - write from 237 registers
     - 295.1
     - 23.2
   * - ``injector.masks[0].ram.macro/clk``
     - 76.6
     - 48.0
     - read into ``config_unit.mask_rdata[38]_reg/D``
     - 570.4
     - 128.2
     - write from 153 registers
     - 375.2
     - 61.0
   * - ``injector.masks[1].ram.macro/clk``
     - 76.1
     - 47.9
     - read into ``config_unit.mask_rdata[38]_reg/D``
     - 571.7
     - 134.0
     - write from 153 registers
     - 349.8
     - 60.6
   * - ``injector.masks[2].ram.macro/clk``
     - 85.2
     - 50.6
     - read into ``config_unit.mask_rdata[8]_reg/D``
     - 608.8
     - 120.7
     - write from 153 registers
     - 460.9
     - 36.2
   * - ``injector.masks[3].ram.macro/clk``
     - 84.2
     - 49.8
     - read into ``config_unit.mask_rdata[57]_reg/D``
     - 596.5
     - 123.0
     - write from 153 registers
     - 406.0
     - 34.1
   * - ``injector.masks[4].ram.macro/clk``
     - 79.9
     - 48.8
     - read into ``config_unit.mask_rdata[14]_reg/D``
     - 600.5
     - 136.1
     - write from 153 registers
     - 449.8
     - 32.4
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 53.4
     - 21.7
     - read into ``aligned_data[108]_reg/D``
     - 253.5
     - 163.1
     - write from 321 registers
     - 394.0
     - 33.3
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 54.8
     - 22.6
     - read into ``aligned_data[98]_reg/D``
     - 265.1
     - 160.7
     - write from 321 registers
     - 313.8
     - 31.7
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 59.8
     - 28.2
     - read into ``aligned_data[154]_reg/D``
     - 295.2
     - 153.3
     - write from 321 registers
     - 328.4
     - 36.7
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 61.5
     - 28.7
     - read into ``aligned_data[96]_reg/D``
     - 318.2
     - 151.4
     - write from 321 registers
     - 302.5
     - 33.2
