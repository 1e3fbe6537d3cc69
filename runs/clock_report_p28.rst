.. Written by scripts/clock_report.py (make clock-report) on run P28's routed ECO database and copied here unchanged.

Clock report
============

Database ``build/eco/karakul_fec/18_eco.odb``, parasitics extracted. Arrivals are the late rising arrivals of core_clk with the constraint derates, in ps from the corner pin. An offset is the mean arrival of the registers that write or read a macro less the arrival at its clock pin.

.. list-table:: core_clk registers
   :header-rows: 1

   * - Corner
     - Registers
     - Earliest
     - Latest
     - Skew
     - Latest register
   * - SS
     - 9691
     - 283.6
     - 332.7
     - 49.0
     - ``config_unit.mask_entry[1]_reg/CLK``
   * - FF
     - 9691
     - 195.5
     - 235.3
     - 39.9
     - ``config_unit.mask_entry[1]_reg/CLK``

Every clock's registers at SS, with the worst slew at a register clock pin at TT. Lane and transmit arrivals count from their own clock ports.

.. list-table:: Register clocks
   :header-rows: 1

   * - Clock
     - Registers
     - Earliest SS
     - Latest SS
     - Skew SS
     - Worst slew TT
     - Pin
   * - core_clk
     - 9691
     - 283.6
     - 332.7
     - 49.0
     - 58.6
     - ``injector.stage_data[25]_reg/CLK``
   * - rx_clk0
     - 63
     - 92.2
     - 94.8
     - 2.6
     - 10.9
     - ``aligner.reader[0].lane_reader.pointer_sync.d[1]_reg/CLK``
   * - rx_clk1
     - 63
     - 89.1
     - 94.6
     - 5.5
     - 11.1
     - ``ram_write_data[53]_reg/CLK``
   * - rx_clk2
     - 63
     - 86.3
     - 88.4
     - 2.1
     - 10.0
     - ``ram_write_data[102]_reg/CLK``
   * - rx_clk3
     - 63
     - 89.8
     - 92.3
     - 2.5
     - 9.0
     - ``ram_write_data[129]_reg/CLK``
   * - tx_clk
     - 195
     - 98.7
     - 122.5
     - 23.9
     - 21.7
     - ``tx_data1[23]_reg/CLK``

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
     - 74.1
     - 48.3
     - read into ``analyzer.log_read_data[10]_reg/D``
     - 757.7
     - 122.5
     - write from 252 registers
     - 322.4
     - 24.2
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 70.2
     - 45.8
     - read into ``analyzer.log_read_data[130]_reg/D``
     - 748.7
     - 123.4
     - write from 237 registers
     - 321.6
     - 18.5
   * - ``injector.masks[0].ram.macro/clk``
     - 66.3
     - 32.7
     - read into ``config_unit.mask_rdata[12]_reg/D``
     - 549.0
     - 148.6
     - write from 153 registers
     - 396.5
     - 35.7
   * - ``injector.masks[1].ram.macro/clk``
     - 66.1
     - 32.9
     - read into ``config_unit.mask_rdata[12]_reg/D``
     - 550.6
     - 137.0
     - write from 153 registers
     - 383.1
     - 33.5
   * - ``injector.masks[2].ram.macro/clk``
     - 60.3
     - 42.6
     - read into ``config_unit.mask_rdata[39]_reg/D``
     - 574.7
     - 126.7
     - write from 153 registers
     - 474.1
     - 21.0
   * - ``injector.masks[3].ram.macro/clk``
     - 59.4
     - 42.0
     - read into ``config_unit.mask_rdata[57]_reg/D``
     - 577.0
     - 126.4
     - write from 153 registers
     - 429.2
     - 18.9
   * - ``injector.masks[4].ram.macro/clk``
     - 69.1
     - 60.2
     - read into ``config_unit.mask_rdata[17]_reg/D``
     - 565.7
     - 108.5
     - write from 153 registers
     - 447.4
     - 22.5
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 62.9
     - 27.9
     - read into ``aligned_data[11]_reg/D``
     - 280.6
     - 155.4
     - write from 321 registers
     - 362.6
     - 43.0
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 63.1
     - 28.1
     - read into ``aligned_data[22]_reg/D``
     - 284.6
     - 153.9
     - write from 321 registers
     - 289.8
     - 39.8
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 66.7
     - 31.1
     - read into ``aligned_data[134]_reg/D``
     - 312.3
     - 151.9
     - write from 321 registers
     - 307.1
     - 33.0
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 69.4
     - 33.5
     - read into ``aligned_data[96]_reg/D``
     - 335.0
     - 150.7
     - write from 321 registers
     - 283.3
     - 44.3
