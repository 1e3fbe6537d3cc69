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
     - 9691
     - 293.7
     - 342.4
     - 48.7
     - ``injector.stage_data[34]_reg/CLK``
   * - FF
     - 9691
     - 204.0
     - 240.4
     - 36.5
     - ``injector.stage_data[34]_reg/CLK``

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
     - 293.7
     - 342.4
     - 48.7
     - 38.2
     - ``analyzer.syndrome_unit.beat_count[1]_reg/CLK``
   * - rx_clk0
     - 63
     - 90.6
     - 93.7
     - 3.1
     - 11.8
     - ``aligner.reader[0].lane_reader.pointer_sync.d[4]_reg/CLK``
   * - rx_clk1
     - 63
     - 88.9
     - 93.6
     - 4.7
     - 11.1
     - ``ram_write_data[71]_reg/CLK``
   * - rx_clk2
     - 63
     - 85.6
     - 87.7
     - 2.1
     - 10.0
     - ``ram_write_data[112]_reg/CLK``
   * - rx_clk3
     - 63
     - 90.8
     - 92.0
     - 1.2
     - 9.8
     - ``ram_write_address[25]_reg/CLK``
   * - tx_clk
     - 199
     - 97.3
     - 113.7
     - 16.4
     - 21.9
     - ``tx_data3[31]_reg/CLK``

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
     - 59.7
     - 41.8
     - read into ``analyzer.log_read_data[22]_reg/D``
     - 741.1
     - 125.7
     - write from 252 registers
     - 259.6
     - 10.8
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 58.2
     - 41.0
     - read into ``analyzer.log_read_data[185]_reg/D``
     - 739.6
     - 129.3
     - write from 237 registers
     - 258.2
     - 7.4
   * - ``injector.masks[0].ram.macro/clk``
     - 59.9
     - 36.5
     - read into ``analyzer.syndrome_unit.beat_data[10]_reg/D``
     - 470.7
     - 142.8
     - write from 185 registers
     - 365.8
     - 37.1
   * - ``injector.masks[1].ram.macro/clk``
     - 60.4
     - 36.7
     - read into ``analyzer.syndrome_unit.beat_data[43]_reg/D``
     - 476.3
     - 137.0
     - write from 185 registers
     - 378.3
     - 35.1
   * - ``injector.masks[2].ram.macro/clk``
     - 66.5
     - 43.5
     - read into ``analyzer.syndrome_unit.beat_data[93]_reg/D``
     - 444.7
     - 126.9
     - write from 185 registers
     - 432.5
     - 14.7
   * - ``injector.masks[3].ram.macro/clk``
     - 67.3
     - 43.9
     - read into ``analyzer.syndrome_unit.beat_data[119]_reg/D``
     - 439.3
     - 126.4
     - write from 185 registers
     - 376.6
     - 31.1
   * - ``injector.masks[4].ram.macro/clk``
     - 68.2
     - 57.4
     - read into ``analyzer.syndrome_unit.beat_data[142]_reg/D``
     - 474.1
     - 117.5
     - write from 185 registers
     - 422.6
     - 29.5
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 75.6
     - 40.7
     - read into ``aligned_data[12]_reg/D``
     - 295.6
     - 147.7
     - write from 321 registers
     - 284.5
     - 51.5
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 77.5
     - 41.9
     - read into ``aligned_data[7]_reg/D``
     - 318.9
     - 144.2
     - write from 321 registers
     - 285.0
     - 57.7
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 79.0
     - 43.8
     - read into ``aligned_data[68]_reg/D``
     - 331.1
     - 143.5
     - write from 321 registers
     - 305.0
     - 47.3
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 50.2
     - 28.9
     - read into ``aligned_data[112]_reg/D``
     - 328.9
     - 158.6
     - write from 321 registers
     - 321.9
     - 37.6
