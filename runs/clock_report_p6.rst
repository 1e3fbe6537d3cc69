Clock report
============

Written by ``scripts/clock_report.py`` for run P6. Database ``build/karakul_fec/14_hold_repair.odb``, parasitics placement. Arrivals are the late rising arrivals of core_clk with the constraint derates, in ps from the corner pin. An offset is the mean arrival of the registers that write or read a macro less the arrival at its clock pin.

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
     - 320.8
     - 352.2
     - 31.4
     - ``analyzer.chien_unit.place_cycle[5]_reg/CLK``
   * - FF
     - 9689
     - 220.1
     - 242.6
     - 22.6
     - ``analyzer.chien_unit.place_cycle[5]_reg/CLK``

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
     - 77.1
     - 48.5
     - read into ``analyzer.log_read_data[8]_reg/D``
     - 759.6
     - 123.7
     - write from 252 registers
     - 228.1
     - 26.5
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 75.3
     - 46.9
     - read into ``analyzer.log_read_data[134]_reg/D``
     - 753.4
     - 123.9
     - write from 237 registers
     - 225.6
     - 16.6
   * - ``injector.masks[0].ram.macro/clk``
     - 68.1
     - 33.6
     - read into ``config_unit.mask_rdata[50]_reg/D``
     - 569.2
     - 140.5
     - write from 153 registers
     - 415.9
     - 49.6
   * - ``injector.masks[1].ram.macro/clk``
     - 65.0
     - 31.1
     - read into ``config_unit.mask_rdata[59]_reg/D``
     - 567.5
     - 142.4
     - write from 153 registers
     - 388.9
     - 47.6
   * - ``injector.masks[2].ram.macro/clk``
     - 70.6
     - 37.4
     - read into ``config_unit.mask_rdata[60]_reg/D``
     - 579.5
     - 134.6
     - write from 153 registers
     - 451.9
     - 30.6
   * - ``injector.masks[3].ram.macro/clk``
     - 69.3
     - 36.0
     - read into ``config_unit.mask_rdata[50]_reg/D``
     - 578.8
     - 130.3
     - write from 153 registers
     - 439.2
     - 27.5
   * - ``injector.masks[4].ram.macro/clk``
     - 76.8
     - 42.9
     - read into ``config_unit.mask_rdata[59]_reg/D``
     - 578.2
     - 137.1
     - write from 153 registers
     - 461.5
     - 18.6
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 42.2
     - 11.7
     - read into ``aligned_data[159]_reg/D``
     - 259.2
     - 168.4
     - write from 321 registers
     - 293.9
     - 35.8
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 42.6
     - 12.0
     - read into ``aligned_data[150]_reg/D``
     - 255.0
     - 168.7
     - write from 321 registers
     - 307.3
     - 25.6
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 46.3
     - 16.7
     - read into ``aligned_data[154]_reg/D``
     - 276.1
     - 167.4
     - write from 321 registers
     - 317.3
     - 25.6
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 46.1
     - 16.6
     - read into ``aligned_data[154]_reg/D``
     - 292.9
     - 171.8
     - write from 321 registers
     - 305.6
     - 37.5
