Karakul-FEC scheduled clock offsets
===================================

Database ``build/karakul_fec/18_eco.odb``, parasitics extracted, one corner a session. An offset is how early the SRAM clock pin sees the rising edge of core_clk, against the mean late arrival of the core registers that write or read that SRAM, in ps. The paths are the worst setup path at SS and the worst hold path at FF that the pin launches or captures, with their slack in ps.

.. list-table:: Scheduled clock offsets
   :header-rows: 1

   * - Clock pin
     - Offset SS
     - Offset FF
     - Worst setup path
     - Setup slack SS
     - Worst hold path
     - Hold slack FF
   * - ``analyzer.logger_unit.log_half[0].ram.macro/clk``
     - 59.7
     - 41.8
     - ``aligner.reader[0].lane_reader.pointer_sync.rst_reg/QN`` to ``analyzer.logger_unit.log_half[0].ram.macro/addr_in[5]``
     - 259.6
     - ``analyzer.logger_unit.entry_positions[16]_reg/QN`` to ``analyzer.logger_unit.log_half[0].ram.macro/wd_in[80]``
     - 10.8
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 58.2
     - 41.0
     - ``aligner.reader[0].lane_reader.pointer_sync.rst_reg/QN`` to ``analyzer.logger_unit.log_half[1].ram.macro/addr_in[5]``
     - 258.2
     - ``analyzer.logger_unit.entry_positions[136]_reg/QN`` to ``analyzer.logger_unit.log_half[1].ram.macro/wd_in[72]``
     - 7.4
   * - ``injector.masks[0].ram.macro/clk``
     - 59.9
     - 36.5
     - ``injector.access_macro[1]_reg/QN`` to ``injector.masks[0].ram.macro/ce_in``
     - 365.8
     - ``config_unit.mask_rdata[55]_reg/QN`` to ``injector.masks[0].ram.macro/wd_in[55]``
     - 37.1
   * - ``injector.masks[1].ram.macro/clk``
     - 60.4
     - 36.7
     - ``injector.access_macro[0]_reg/QN`` to ``injector.masks[1].ram.macro/ce_in``
     - 378.3
     - ``config_unit.mask_rdata[55]_reg/QN`` to ``injector.masks[1].ram.macro/wd_in[55]``
     - 35.1
   * - ``injector.masks[2].ram.macro/clk``
     - 66.5
     - 43.5
     - ``injector.access_macro[1]_reg/QN`` to ``injector.masks[2].ram.macro/ce_in``
     - 432.5
     - ``config_unit.mask_rdata[21]_reg/QN`` to ``injector.masks[2].ram.macro/wd_in[21]``
     - 14.7
   * - ``injector.masks[3].ram.macro/clk``
     - 67.3
     - 43.9
     - ``injector.access_macro[1]_reg/QN`` to ``injector.masks[3].ram.macro/ce_in``
     - 376.6
     - ``config_unit.mask_rdata[21]_reg/QN`` to ``injector.masks[3].ram.macro/wd_in[21]``
     - 31.1
   * - ``injector.masks[4].ram.macro/clk``
     - 68.2
     - 57.4
     - ``injector.access_macro[2]_reg/QN`` to ``injector.masks[4].ram.macro/ce_in``
     - 422.6
     - ``config_unit.mask_rdata[14]_reg/QN`` to ``injector.masks[4].ram.macro/wd_in[14]``
     - 29.5
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 75.6
     - 40.7
     - ``aligner.ram_read_address[8]_reg/QN`` to ``receive[0].deskew_ram.register_file/ren_in``
     - 284.5
     - ``aligner.ram_read_address[3]_reg/QN`` to ``receive[0].deskew_ram.register_file/raddr_in[3]``
     - 51.5
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 77.5
     - 41.9
     - ``aligner.ram_read_address[8]_reg/QN`` to ``receive[1].deskew_ram.register_file/ren_in``
     - 285.0
     - ``aligner.ram_read_address[13]_reg/QN`` to ``receive[1].deskew_ram.register_file/raddr_in[6]``
     - 57.7
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 79.0
     - 43.8
     - ``aligner.ram_read_address[8]_reg/QN`` to ``receive[2].deskew_ram.register_file/ren_in``
     - 305.0
     - ``aligner.ram_read_address[14]_reg/QN`` to ``receive[2].deskew_ram.register_file/raddr_in[0]``
     - 47.3
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 50.2
     - 28.9
     - ``aligner.ram_read_address[8]_reg/QN`` to ``receive[3].deskew_ram.register_file/ren_in``
     - 321.9
     - ``aligner.ram_read_address[22]_reg/QN`` to ``receive[3].deskew_ram.register_file/raddr_in[1]``
     - 37.6
