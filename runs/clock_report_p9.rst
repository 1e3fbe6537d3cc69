Clock report
============

Database ``build/karakul_fec/17_fill.odb``, parasitics extracted. Arrivals are the late rising arrivals of core_clk with the constraint derates, in ps from the corner pin. An offset is the mean arrival of the registers that write or read a macro less the arrival at its clock pin.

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
     - 275.5
     - 321.1
     - 45.6
     - ``aligner.marker_period[6]_reg/CLK``
   * - FF
     - 9689
     - 192.9
     - 224.8
     - 31.9
     - ``config_unit.register_read_data[18]_reg/CLK``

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
     - 69.7
     - 46.7
     - read into ``analyzer.log_read_data[4]_reg/D``
     - 752.2
     - 128.0
     - write from 252 registers
     - 215.5
     - 20.1
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 69.0
     - 45.6
     - read into ``analyzer.log_read_data[131]_reg/D``
     - 743.6
     - 128.3
     - write from 237 registers
     - 214.4
     - 11.0
   * - ``injector.masks[0].ram.macro/clk``
     - 71.0
     - 39.6
     - read into ``config_unit.mask_rdata[38]_reg/D``
     - 571.5
     - 135.6
     - write from 153 registers
     - 386.1
     - 53.5
   * - ``injector.masks[1].ram.macro/clk``
     - 71.0
     - 39.4
     - read into ``config_unit.mask_rdata[38]_reg/D``
     - 574.9
     - 147.4
     - write from 153 registers
     - 390.3
     - 53.5
   * - ``injector.masks[2].ram.macro/clk``
     - 75.2
     - 45.3
     - read into ``config_unit.mask_rdata[19]_reg/D``
     - 605.1
     - 132.7
     - write from 153 registers
     - 477.2
     - 41.0
   * - ``injector.masks[3].ram.macro/clk``
     - 77.1
     - 46.7
     - read into ``config_unit.mask_rdata[63]_reg/D``
     - 606.9
     - 138.3
     - write from 153 registers
     - 434.5
     - 40.3
   * - ``injector.masks[4].ram.macro/clk``
     - 72.6
     - 59.7
     - read into ``config_unit.mask_rdata[15]_reg/D``
     - 577.1
     - 108.7
     - write from 153 registers
     - 456.2
     - 32.2
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 50.3
     - 21.9
     - read into ``aligned_data[1]_reg/D``
     - 263.9
     - 159.7
     - write from 321 registers
     - 398.3
     - 30.4
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 50.7
     - 22.3
     - read into ``aligned_data[98]_reg/D``
     - 262.8
     - 156.9
     - write from 321 registers
     - 324.5
     - 36.8
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 49.6
     - 21.7
     - read into ``aligned_data[134]_reg/D``
     - 293.0
     - 164.4
     - write from 321 registers
     - 339.9
     - 28.2
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 49.4
     - 21.4
     - read into ``aligned_data[96]_reg/D``
     - 315.0
     - 165.1
     - write from 321 registers
     - 314.6
     - 27.4
