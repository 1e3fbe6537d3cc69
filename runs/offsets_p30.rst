Karakul-FEC scheduled clock offsets
===================================

Database ``build/karakul_fec_1100/18_eco.odb``, parasitics extracted, one corner a session. An offset is how early the SRAM clock pin sees the rising edge of core_clk, against the mean late arrival of the core registers that write or read that SRAM, in ps. The paths are the worst setup path at SS and the worst hold path at FF that the pin launches or captures, with their slack in ps.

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
     - 75.0
     - 49.4
     - ``aligner.reader[0].lane_reader.pointer_sync.rst_reg/QN`` to ``analyzer.logger_unit.log_half[0].ram.macro/ce_in``
     - 183.4
     - ``analyzer.logger_unit.entry_positions[39]_reg/QN`` to ``analyzer.logger_unit.log_half[0].ram.macro/wd_in[103]``
     - 20.8
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 69.1
     - 45.2
     - ``aligner.reader[0].lane_reader.pointer_sync.rst_reg/QN`` to ``analyzer.logger_unit.log_half[1].ram.macro/ce_in``
     - 183.7
     - ``analyzer.logger_unit.entry_positions[149]_reg/QN`` to ``analyzer.logger_unit.log_half[1].ram.macro/wd_in[85]``
     - 18.2
   * - ``injector.masks[0].ram.macro/clk``
     - 60.4
     - 37.2
     - ``injector.access_macro[2]_reg/QN`` to ``injector.masks[0].ram.macro/ce_in``
     - 320.6
     - ``config_unit.mask_rdata[7]_reg/QN`` to ``injector.masks[0].ram.macro/wd_in[7]``
     - 35.8
   * - ``injector.masks[1].ram.macro/clk``
     - 62.7
     - 39.4
     - ``injector.access_macro[0]_reg/QN`` to ``injector.masks[1].ram.macro/ce_in``
     - 314.9
     - ``config_unit.mask_rdata[7]_reg/QN`` to ``injector.masks[1].ram.macro/wd_in[7]``
     - 34.9
   * - ``injector.masks[2].ram.macro/clk``
     - 60.4
     - 36.8
     - ``injector.access_macro[1]_reg/QN`` to ``injector.masks[2].ram.macro/ce_in``
     - 378.0
     - ``config_unit.mask_rdata[7]_reg/QN`` to ``injector.masks[2].ram.macro/wd_in[7]``
     - 16.8
   * - ``injector.masks[3].ram.macro/clk``
     - 66.0
     - 43.6
     - ``injector.access_macro[0]_reg/QN`` to ``injector.masks[3].ram.macro/ce_in``
     - 333.9
     - ``config_unit.mask_rdata[7]_reg/QN`` to ``injector.masks[3].ram.macro/wd_in[7]``
     - 16.9
   * - ``injector.masks[4].ram.macro/clk``
     - 74.2
     - 65.0
     - ``injector.access_macro[2]_reg/QN`` to ``injector.masks[4].ram.macro/ce_in``
     - 369.4
     - ``config_unit.mask_rdata[51]_reg/QN`` to ``injector.masks[4].ram.macro/wd_in[51]``
     - 25.5
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 66.5
     - 29.2
     - ``receive[0].deskew_ram.register_file/rdata_out[23]`` to ``aligned_data[1]_reg/D``
     - 207.6
     - ``aligner.ram_read_address[4]_reg/QN`` to ``receive[0].deskew_ram.register_file/raddr_in[4]``
     - 41.9
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 65.8
     - 28.8
     - ``receive[1].deskew_ram.register_file/rdata_out[9]`` to ``aligned_data[69]_reg/D``
     - 209.8
     - ``aligner.ram_read_address[10]_reg/QN`` to ``receive[1].deskew_ram.register_file/raddr_in[3]``
     - 41.9
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 71.9
     - 34.8
     - ``receive[2].deskew_ram.register_file/rdata_out[22]`` to ``aligned_data[2]_reg/D``
     - 232.8
     - ``aligner.ram_read_address[16]_reg/QN`` to ``receive[2].deskew_ram.register_file/raddr_in[2]``
     - 33.7
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 74.6
     - 37.6
     - ``aligner.ram_read_address[9]_reg/QN`` to ``receive[3].deskew_ram.register_file/ren_in``
     - 236.3
     - ``aligner.ram_read_address[26]_reg/QN`` to ``receive[3].deskew_ram.register_file/raddr_in[5]``
     - 41.1
