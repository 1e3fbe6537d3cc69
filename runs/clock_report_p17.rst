.. Written by scripts/clock_report.py (make clock-report) on run P17's routed database and copied here unchanged.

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
     - 283.0
     - 329.1
     - 46.1
     - ``analyzer.chien_unit.place_last_reg/CLK``
   * - FF
     - 9689
     - 194.9
     - 232.7
     - 37.8
     - ``analyzer.chien_unit.place_last_reg/CLK``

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
     - 9689
     - 283.0
     - 329.1
     - 46.1
     - 58.8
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
     - 88.2
     - 93.8
     - 5.5
     - 11.0
     - ``ram_write_data[53]_reg/CLK``
   * - rx_clk2
     - 63
     - 86.2
     - 88.3
     - 2.1
     - 10.0
     - ``ram_write_data[102]_reg/CLK``
   * - rx_clk3
     - 63
     - 89.8
     - 92.2
     - 2.5
     - 9.0
     - ``ram_write_data[129]_reg/CLK``
   * - tx_clk
     - 195
     - 98.8
     - 122.6
     - 23.8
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
     - 73.8
     - 48.2
     - read into ``analyzer.log_read_data[10]_reg/D``
     - 757.7
     - 122.8
     - write from 252 registers
     - 320.0
     - 23.6
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 70.1
     - 45.8
     - read into ``analyzer.log_read_data[130]_reg/D``
     - 748.6
     - 123.5
     - write from 237 registers
     - 319.0
     - 18.7
   * - ``injector.masks[0].ram.macro/clk``
     - 65.3
     - 31.9
     - read into ``config_unit.mask_rdata[12]_reg/D``
     - 547.3
     - 148.7
     - write from 153 registers
     - 399.3
     - 35.5
   * - ``injector.masks[1].ram.macro/clk``
     - 64.9
     - 32.0
     - read into ``config_unit.mask_rdata[12]_reg/D``
     - 548.9
     - 137.2
     - write from 153 registers
     - 389.9
     - 33.2
   * - ``injector.masks[2].ram.macro/clk``
     - 59.1
     - 41.6
     - read into ``config_unit.mask_rdata[39]_reg/D``
     - 569.3
     - 127.0
     - write from 153 registers
     - 473.0
     - 20.8
   * - ``injector.masks[3].ram.macro/clk``
     - 58.3
     - 41.2
     - read into ``config_unit.mask_rdata[63]_reg/D``
     - 577.3
     - 126.8
     - write from 153 registers
     - 436.4
     - 18.6
   * - ``injector.masks[4].ram.macro/clk``
     - 67.0
     - 58.6
     - read into ``config_unit.mask_rdata[17]_reg/D``
     - 567.4
     - 111.2
     - write from 153 registers
     - 452.1
     - 22.1
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 62.8
     - 27.8
     - read into ``aligned_data[108]_reg/D``
     - 278.0
     - 155.4
     - write from 321 registers
     - 363.5
     - 43.2
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 63.0
     - 28.1
     - read into ``aligned_data[22]_reg/D``
     - 283.0
     - 153.7
     - write from 321 registers
     - 289.4
     - 40.0
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 66.6
     - 31.1
     - read into ``aligned_data[134]_reg/D``
     - 311.9
     - 151.9
     - write from 321 registers
     - 307.1
     - 32.9
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 69.2
     - 33.5
     - read into ``aligned_data[96]_reg/D``
     - 335.6
     - 150.7
     - write from 321 registers
     - 282.9
     - 44.0
