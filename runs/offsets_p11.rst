.. Written by scripts/clock_report.py --offsets (make views) on run P11's routed database and copied here unchanged.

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
     - 73.6
     - 48.7
     - ``aligner.reader[0].lane_reader.pointer_sync.rst_reg/QN`` to ``analyzer.logger_unit.log_half[0].ram.macro/addr_in[3]``
     - 305.2
     - ``analyzer.logger_unit.entry_positions[46]_reg/QN`` to ``analyzer.logger_unit.log_half[0].ram.macro/wd_in[110]``
     - 22.0
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 71.9
     - 46.9
     - ``aligner.reader[0].lane_reader.pointer_sync.rst_reg/QN`` to ``analyzer.logger_unit.log_half[1].ram.macro/addr_in[3]``
     - 304.6
     - ``analyzer.logger_unit.entry_positions[95]_reg/QN`` to ``analyzer.logger_unit.log_half[1].ram.macro/wd_in[31]``
     - 22.2
   * - ``injector.masks[0].ram.macro/clk``
     - 77.6
     - 48.6
     - ``injector.access_macro[0]_reg/QN`` to ``injector.masks[0].ram.macro/ce_in``
     - 389.7
     - ``config_unit.mask_rdata[14]_reg/QN`` to ``injector.masks[0].ram.macro/wd_in[14]``
     - 59.8
   * - ``injector.masks[1].ram.macro/clk``
     - 76.9
     - 48.1
     - ``injector.access_macro[0]_reg/QN`` to ``injector.masks[1].ram.macro/ce_in``
     - 364.4
     - ``config_unit.mask_rdata[14]_reg/QN`` to ``injector.masks[1].ram.macro/wd_in[14]``
     - 59.3
   * - ``injector.masks[2].ram.macro/clk``
     - 83.6
     - 49.3
     - ``aligned_valid_reg/QN`` to ``injector.masks[2].ram.macro/ce_in``
     - 457.1
     - ``config_unit.mask_rdata[29]_reg/QN`` to ``injector.masks[2].ram.macro/wd_in[29]``
     - 35.5
   * - ``injector.masks[3].ram.macro/clk``
     - 82.4
     - 48.1
     - ``injector.access_macro[0]_reg/QN`` to ``injector.masks[3].ram.macro/ce_in``
     - 414.2
     - ``config_unit.mask_rdata[29]_reg/QN`` to ``injector.masks[3].ram.macro/wd_in[29]``
     - 33.2
   * - ``injector.masks[4].ram.macro/clk``
     - 79.0
     - 47.8
     - ``injector.access_macro[2]_reg/QN`` to ``injector.masks[4].ram.macro/ce_in``
     - 459.4
     - ``injector.access_entry[2]_reg/QN`` to ``injector.masks[4].ram.macro/addr_in[2]``
     - 27.6
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 53.2
     - 21.7
     - ``receive[0].deskew_ram.register_file/rdata_out[19]`` to ``aligned_data[108]_reg/D``
     - 252.8
     - ``aligner.ram_read_address[5]_reg/QN`` to ``receive[0].deskew_ram.register_file/raddr_in[5]``
     - 30.5
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 54.2
     - 22.4
     - ``receive[1].deskew_ram.register_file/rdata_out[0]`` to ``aligned_data[98]_reg/D``
     - 260.9
     - ``aligner.ram_read_address[13]_reg/QN`` to ``receive[1].deskew_ram.register_file/raddr_in[6]``
     - 31.0
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 60.4
     - 28.8
     - ``receive[2].deskew_ram.register_file/rdata_out[25]`` to ``aligned_data[134]_reg/D``
     - 295.3
     - ``aligner.ram_read_address[14]_reg/QN`` to ``receive[2].deskew_ram.register_file/raddr_in[0]``
     - 38.9
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 61.3
     - 28.7
     - ``aligner.ram_read_address[7]_reg/QN`` to ``receive[3].deskew_ram.register_file/ren_in``
     - 308.6
     - ``aligner.ram_read_address[23]_reg/QN`` to ``receive[3].deskew_ram.register_file/raddr_in[2]``
     - 31.6
