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
     - 74.2
     - 49.2
     - ``aligner.reader[0].lane_reader.pointer_sync.rst_reg/QN`` to ``analyzer.logger_unit.log_half[0].ram.macro/addr_in[2]``
     - 296.3
     - ``analyzer.logger_unit.entry_positions[46]_reg/QN`` to ``analyzer.logger_unit.log_half[0].ram.macro/wd_in[110]``
     - 22.1
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 73.1
     - 48.0
     - ``aligner.reader[0].lane_reader.pointer_sync.rst_reg/QN`` to ``analyzer.logger_unit.log_half[1].ram.macro/addr_in[2]``
     - 295.1
     - ``analyzer.logger_unit.entry_positions[79]_reg/QN`` to ``analyzer.logger_unit.log_half[1].ram.macro/wd_in[15]``
     - 23.2
   * - ``injector.masks[0].ram.macro/clk``
     - 76.6
     - 48.0
     - ``injector.access_macro[0]_reg/QN`` to ``injector.masks[0].ram.macro/ce_in``
     - 375.2
     - ``config_unit.mask_rdata[14]_reg/QN`` to ``injector.masks[0].ram.macro/wd_in[14]``
     - 61.0
   * - ``injector.masks[1].ram.macro/clk``
     - 76.1
     - 47.9
     - ``injector.access_macro[0]_reg/QN`` to ``injector.masks[1].ram.macro/ce_in``
     - 349.8
     - ``config_unit.mask_rdata[14]_reg/QN`` to ``injector.masks[1].ram.macro/wd_in[14]``
     - 60.6
   * - ``injector.masks[2].ram.macro/clk``
     - 85.2
     - 50.6
     - ``injector.access_macro[1]_reg/QN`` to ``injector.masks[2].ram.macro/ce_in``
     - 460.9
     - ``config_unit.mask_rdata[29]_reg/QN`` to ``injector.masks[2].ram.macro/wd_in[29]``
     - 36.2
   * - ``injector.masks[3].ram.macro/clk``
     - 84.2
     - 49.8
     - ``injector.access_macro[0]_reg/QN`` to ``injector.masks[3].ram.macro/ce_in``
     - 406.0
     - ``config_unit.mask_rdata[37]_reg/QN`` to ``injector.masks[3].ram.macro/wd_in[37]``
     - 34.1
   * - ``injector.masks[4].ram.macro/clk``
     - 79.9
     - 48.8
     - ``injector.access_macro[2]_reg/QN`` to ``injector.masks[4].ram.macro/ce_in``
     - 449.8
     - ``config_unit.mask_rdata[57]_reg/QN`` to ``injector.masks[4].ram.macro/wd_in[57]``
     - 32.4
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 53.4
     - 21.7
     - ``receive[0].deskew_ram.register_file/rdata_out[19]`` to ``aligned_data[108]_reg/D``
     - 253.5
     - ``aligner.ram_read_address[0]_reg/QN`` to ``receive[0].deskew_ram.register_file/raddr_in[0]``
     - 33.3
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 54.8
     - 22.6
     - ``receive[1].deskew_ram.register_file/rdata_out[0]`` to ``aligned_data[98]_reg/D``
     - 265.1
     - ``aligner.ram_read_address[9]_reg/QN`` to ``receive[1].deskew_ram.register_file/raddr_in[2]``
     - 31.7
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 59.8
     - 28.2
     - ``receive[2].deskew_ram.register_file/rdata_out[25]`` to ``aligned_data[154]_reg/D``
     - 295.2
     - ``aligner.ram_read_address[16]_reg/QN`` to ``receive[2].deskew_ram.register_file/raddr_in[2]``
     - 36.7
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 61.5
     - 28.7
     - ``aligner.ram_read_address[8]_reg/QN`` to ``receive[3].deskew_ram.register_file/ren_in``
     - 302.5
     - ``aligner.ram_read_address[23]_reg/QN`` to ``receive[3].deskew_ram.register_file/raddr_in[2]``
     - 33.2
