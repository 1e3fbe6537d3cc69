Clock report
============

Written by ``scripts/clock_report.py`` for run P8. Database ``build/karakul_fec/17_fill.odb``, parasitics extracted. Arrivals are the late rising arrivals of core_clk with the constraint derates, in ps from the corner pin. An offset is the mean arrival of the registers that write or read a macro less the arrival at its clock pin.

.. list-table:: core_clk registers
   :header-rows: 1

   * - Corner
     - Registers
     - Earliest
     - Latest
     - Skew
     - Latest register
   * - SS
     - 9690
     - 280.0
     - 324.1
     - 44.1
     - ``tx_fifo.entries[8].data[142]_reg/CLK``
   * - FF
     - 9690
     - 190.3
     - 222.4
     - 32.1
     - ``tx_fifo.entries[7].data[33]_reg/CLK``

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
     - 75.5
     - 48.7
     - read into ``analyzer.log_read_data[11]_reg/D``
     - 758.7
     - 122.9
     - write from 252 registers
     - 293.1
     - 22.7
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 75.3
     - 48.5
     - read into ``analyzer.log_read_data[131]_reg/D``
     - 741.4
     - 123.9
     - write from 237 registers
     - 290.8
     - 17.6
   * - ``injector.masks[0].ram.macro/clk``
     - 63.3
     - 29.1
     - read into ``config_unit.mask_rdata[48]_reg/D``
     - 556.2
     - 148.1
     - write from 153 registers
     - 373.5
     - 39.7
   * - ``injector.masks[1].ram.macro/clk``
     - 64.6
     - 28.7
     - read into ``config_unit.mask_rdata[48]_reg/D``
     - 554.4
     - 142.3
     - write from 153 registers
     - 380.0
     - 38.6
   * - ``injector.masks[2].ram.macro/clk``
     - 74.2
     - 38.4
     - read into ``config_unit.mask_rdata[62]_reg/D``
     - 578.4
     - 126.2
     - write from 153 registers
     - 380.5
     - 23.9
   * - ``injector.masks[3].ram.macro/clk``
     - 72.6
     - 36.7
     - read into ``config_unit.mask_rdata[43]_reg/D``
     - 578.7
     - 129.4
     - write from 153 registers
     - 378.5
     - 21.9
   * - ``injector.masks[4].ram.macro/clk``
     - 58.7
     - 47.0
     - read into ``config_unit.mask_rdata[62]_reg/D``
     - 559.6
     - 120.4
     - write from 153 registers
     - 448.5
     - 18.8
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 68.1
     - 31.4
     - read into ``aligned_data[150]_reg/D``
     - 279.7
     - 150.3
     - write from 321 registers
     - 295.1
     - 41.8
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 68.8
     - 31.9
     - read into ``aligned_data[151]_reg/D``
     - 285.8
     - 148.7
     - write from 321 registers
     - 298.8
     - 46.9
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 71.7
     - 35.1
     - read into ``aligned_data[150]_reg/D``
     - 300.7
     - 146.9
     - write from 321 registers
     - 306.5
     - 32.9
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 74.2
     - 37.7
     - read into ``aligned_data[156]_reg/D``
     - 320.3
     - 146.8
     - write from 321 registers
     - 291.7
     - 46.7
