Karakul-FEC scheduled clock offsets
===================================

Database ``build/karakul_fec/17_fill.odb``, parasitics extracted, one corner a session. An offset is how early the SRAM clock pin sees the rising edge of core_clk, against the mean late arrival of the core registers that write or read that SRAM, in ps. The paths are the worst setup path at SS and the worst hold path at FF that the pin launches or captures, with their slack in ps.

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
     - 69.7
     - 46.7
     - ``aligner.reader[0].lane_reader.pointer_sync.rst_reg/QN`` to ``analyzer.logger_unit.log_half[0].ram.macro/addr_in[2]``
     - 215.5
     - ``analyzer.logger_unit.entry_index[8]_reg/QN`` to ``analyzer.logger_unit.log_half[0].ram.macro/wd_in[8]``
     - 20.1
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 69.0
     - 45.6
     - ``aligner.reader[0].lane_reader.pointer_sync.rst_reg/QN`` to ``analyzer.logger_unit.log_half[1].ram.macro/addr_in[2]``
     - 214.4
     - ``analyzer.logger_unit.entry_positions[99]_reg/QN`` to ``analyzer.logger_unit.log_half[1].ram.macro/wd_in[35]``
     - 11.0
   * - ``injector.masks[0].ram.macro/clk``
     - 71.0
     - 39.6
     - ``injector.access_macro[2]_reg/QN`` to ``injector.masks[0].ram.macro/ce_in``
     - 386.1
     - ``config_unit.mask_rdata[37]_reg/QN`` to ``injector.masks[0].ram.macro/wd_in[37]``
     - 53.5
   * - ``injector.masks[1].ram.macro/clk``
     - 71.0
     - 39.4
     - ``injector.access_macro[0]_reg/QN`` to ``injector.masks[1].ram.macro/ce_in``
     - 390.3
     - ``config_unit.mask_rdata[37]_reg/QN`` to ``injector.masks[1].ram.macro/wd_in[37]``
     - 53.5
   * - ``injector.masks[2].ram.macro/clk``
     - 75.2
     - 45.3
     - ``injector.access_macro[1]_reg/QN`` to ``injector.masks[2].ram.macro/ce_in``
     - 477.2
     - ``config_unit.mask_rdata[29]_reg/QN`` to ``injector.masks[2].ram.macro/wd_in[29]``
     - 41.0
   * - ``injector.masks[3].ram.macro/clk``
     - 77.1
     - 46.7
     - ``injector.access_macro[0]_reg/QN`` to ``injector.masks[3].ram.macro/ce_in``
     - 434.5
     - ``config_unit.mask_rdata[29]_reg/QN`` to ``injector.masks[3].ram.macro/wd_in[29]``
     - 40.3
   * - ``injector.masks[4].ram.macro/clk``
     - 72.6
     - 59.7
     - ``injector.access_macro[2]_reg/QN`` to ``injector.masks[4].ram.macro/ce_in``
     - 456.2
     - ``config_unit.mask_rdata[60]_reg/QN`` to ``injector.masks[4].ram.macro/wd_in[60]``
     - 32.2
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 50.3
     - 21.9
     - ``receive[0].deskew_ram.register_file/rdata_out[24]`` to ``aligned_data[1]_reg/D``
     - 263.9
     - ``aligner.ram_read_address[5]_reg/QN`` to ``receive[0].deskew_ram.register_file/raddr_in[5]``
     - 30.4
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 50.7
     - 22.3
     - ``receive[1].deskew_ram.register_file/rdata_out[0]`` to ``aligned_data[98]_reg/D``
     - 262.8
     - ``aligner.ram_read_address[9]_reg/QN`` to ``receive[1].deskew_ram.register_file/raddr_in[2]``
     - 36.8
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 49.6
     - 21.7
     - ``receive[2].deskew_ram.register_file/rdata_out[25]`` to ``aligned_data[134]_reg/D``
     - 293.0
     - ``aligner.ram_read_address[19]_reg/QN`` to ``receive[2].deskew_ram.register_file/raddr_in[5]``
     - 28.2
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 49.4
     - 21.4
     - ``aligner.ram_read_address[8]_reg/QN`` to ``receive[3].deskew_ram.register_file/ren_in``
     - 314.6
     - ``aligner.ram_read_address[26]_reg/QN`` to ``receive[3].deskew_ram.register_file/raddr_in[5]``
     - 27.4
