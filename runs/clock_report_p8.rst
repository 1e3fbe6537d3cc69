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
     - 158.8
     - 201.4
     - 42.6
     - ``cfg_out_data[16]_reg/CLK``
   * - FF
     - 9690
     - 100.7
     - 122.4
     - 21.6
     - ``cfg_out_data[16]_reg/CLK``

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
     - 55.6
     - 34.5
     - read into ``analyzer.log_read_data[0]_reg/D``
     - 749.3
     - 139.5
     - write from 252 registers
     - 448.8
     - 1.2
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 55.3
     - 34.4
     - read into ``analyzer.log_read_data[128]_reg/D``
     - 749.3
     - 139.5
     - write from 237 registers
     - 448.8
     - 1.2
   * - ``injector.masks[0].ram.macro/clk``
     - 67.4
     - 40.3
     - read into ``config_unit.mask_rdata[48]_reg/D``
     - 651.4
     - 143.6
     - write from 153 registers
     - 565.5
     - 26.5
   * - ``injector.masks[1].ram.macro/clk``
     - 71.9
     - 42.6
     - read into ``config_unit.mask_rdata[48]_reg/D``
     - 652.4
     - 128.8
     - write from 153 registers
     - 571.9
     - 26.5
   * - ``injector.masks[2].ram.macro/clk``
     - 71.9
     - 42.5
     - read into ``config_unit.mask_rdata[51]_reg/D``
     - 657.8
     - 128.8
     - write from 153 registers
     - 549.0
     - 24.1
   * - ``injector.masks[3].ram.macro/clk``
     - 72.1
     - 42.6
     - read into ``config_unit.mask_rdata[52]_reg/D``
     - 657.8
     - 128.8
     - write from 153 registers
     - 547.4
     - 24.1
   * - ``injector.masks[4].ram.macro/clk``
     - 17.2
     - 14.6
     - read into ``config_unit.mask_rdata[51]_reg/D``
     - 605.1
     - 162.8
     - write from 153 registers
     - 594.2
     - -11.4
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 68.0
     - 41.1
     - read into ``aligned_data[144]_reg/D``
     - 401.8
     - 148.3
     - write from 321 registers
     - 464.4
     - 36.0
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 68.0
     - 41.1
     - read into ``aligned_data[0]_reg/D``
     - 400.0
     - 148.3
     - write from 321 registers
     - 466.8
     - 36.4
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 68.0
     - 41.1
     - read into ``aligned_data[93]_reg/D``
     - 388.4
     - 148.3
     - write from 321 registers
     - 466.8
     - 25.3
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 68.0
     - 41.1
     - read into ``aligned_data[144]_reg/D``
     - 398.7
     - 148.3
     - write from 321 registers
     - 466.9
     - 27.2
