Clock report
============

Database ``build/karakul_fec_1100/18_eco.odb``, parasitics extracted. Arrivals are the late rising arrivals of core_clk with the constraint derates, in ps from the corner pin. An offset is the mean arrival of the registers that write or read a macro less the arrival at its clock pin.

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
     - 286.9
     - 334.4
     - 47.6
     - ``tx_fifo.entries[10].data[30]_reg/CLK``
   * - FF
     - 9691
     - 195.8
     - 238.2
     - 42.4
     - ``tx_fifo.entries[10].data[30]_reg/CLK``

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
     - 286.9
     - 334.4
     - 47.6
     - 60.8
     - ``tx_fifo.entries[0].data[122]_reg/CLK``
   * - rx_clk0
     - 63
     - 91.1
     - 95.3
     - 4.1
     - 10.6
     - ``ram_write_data[2]_reg/CLK``
   * - rx_clk1
     - 63
     - 88.6
     - 95.4
     - 6.8
     - 10.1
     - ``ram_write_data[64]_reg/CLK``
   * - rx_clk2
     - 63
     - 84.7
     - 88.2
     - 3.6
     - 10.2
     - ``ram_write_address[18]_reg/CLK``
   * - rx_clk3
     - 63
     - 90.1
     - 91.7
     - 1.6
     - 9.8
     - ``ram_write_data[130]_reg/CLK``
   * - tx_clk
     - 195
     - 101.2
     - 117.2
     - 16.0
     - 19.4
     - ``tx_data2[39]_reg/CLK``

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
     - 75.0
     - 49.4
     - read into ``analyzer.log_read_data[27]_reg/D``
     - 668.5
     - 122.0
     - write from 252 registers
     - 183.4
     - 20.8
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 69.1
     - 45.2
     - read into ``analyzer.log_read_data[142]_reg/D``
     - 663.8
     - 126.5
     - write from 237 registers
     - 183.7
     - 18.2
   * - ``injector.masks[0].ram.macro/clk``
     - 60.4
     - 37.2
     - read into ``config_unit.mask_rdata[50]_reg/D``
     - 459.3
     - 131.8
     - write from 153 registers
     - 320.6
     - 35.8
   * - ``injector.masks[1].ram.macro/clk``
     - 62.7
     - 39.4
     - read into ``config_unit.mask_rdata[6]_reg/D``
     - 471.9
     - 133.5
     - write from 153 registers
     - 314.9
     - 34.9
   * - ``injector.masks[2].ram.macro/clk``
     - 60.4
     - 36.8
     - read into ``config_unit.mask_rdata[50]_reg/D``
     - 480.6
     - 138.0
     - write from 153 registers
     - 378.0
     - 16.8
   * - ``injector.masks[3].ram.macro/clk``
     - 66.0
     - 43.6
     - read into ``config_unit.mask_rdata[50]_reg/D``
     - 481.9
     - 127.9
     - write from 153 registers
     - 333.9
     - 16.9
   * - ``injector.masks[4].ram.macro/clk``
     - 74.2
     - 65.0
     - read into ``config_unit.mask_rdata[1]_reg/D``
     - 488.3
     - 110.8
     - write from 153 registers
     - 369.4
     - 25.5
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 66.5
     - 29.2
     - read into ``aligned_data[1]_reg/D``
     - 207.6
     - 150.0
     - write from 321 registers
     - 241.4
     - 41.9
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 65.8
     - 28.8
     - read into ``aligned_data[69]_reg/D``
     - 209.8
     - 151.3
     - write from 321 registers
     - 243.8
     - 41.9
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 71.9
     - 34.8
     - read into ``aligned_data[2]_reg/D``
     - 232.8
     - 145.6
     - write from 321 registers
     - 250.8
     - 33.7
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 74.6
     - 37.6
     - read into ``aligned_data[81]_reg/D``
     - 247.3
     - 147.0
     - write from 321 registers
     - 236.3
     - 41.1
