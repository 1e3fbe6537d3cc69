.. Written by scripts/clock_report.py --offsets (make views) on run P17's routed database and copied here unchanged.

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
     - 73.8
     - 48.2
     - ``aligner.reader[0].lane_reader.pointer_sync.rst_reg/QN`` to ``analyzer.logger_unit.log_half[0].ram.macro/addr_in[2]``
     - 320.0
     - ``analyzer.logger_unit.entry_index[30]_reg/QN`` to ``analyzer.logger_unit.log_half[0].ram.macro/wd_in[30]``
     - 23.6
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 70.1
     - 45.8
     - ``aligner.reader[0].lane_reader.pointer_sync.rst_reg/QN`` to ``analyzer.logger_unit.log_half[1].ram.macro/addr_in[2]``
     - 319.0
     - ``analyzer.logger_unit.entry_positions[84]_reg/QN`` to ``analyzer.logger_unit.log_half[1].ram.macro/wd_in[20]``
     - 18.7
   * - ``injector.masks[0].ram.macro/clk``
     - 65.3
     - 31.9
     - ``injector.access_macro[2]_reg/QN`` to ``injector.masks[0].ram.macro/ce_in``
     - 399.3
     - ``config_unit.mask_rdata[29]_reg/QN`` to ``injector.masks[0].ram.macro/wd_in[29]``
     - 35.5
   * - ``injector.masks[1].ram.macro/clk``
     - 64.9
     - 32.0
     - ``injector.access_macro[0]_reg/QN`` to ``injector.masks[1].ram.macro/ce_in``
     - 389.9
     - ``config_unit.mask_rdata[25]_reg/QN`` to ``injector.masks[1].ram.macro/wd_in[25]``
     - 33.2
   * - ``injector.masks[2].ram.macro/clk``
     - 59.1
     - 41.6
     - ``aligned_valid_reg/QN`` to ``injector.masks[2].ram.macro/ce_in``
     - 473.0
     - ``config_unit.mask_rdata[25]_reg/QN`` to ``injector.masks[2].ram.macro/wd_in[25]``
     - 20.8
   * - ``injector.masks[3].ram.macro/clk``
     - 58.3
     - 41.2
     - ``injector.access_macro[0]_reg/QN`` to ``injector.masks[3].ram.macro/ce_in``
     - 436.4
     - ``config_unit.mask_rdata[25]_reg/QN`` to ``injector.masks[3].ram.macro/wd_in[25]``
     - 18.6
   * - ``injector.masks[4].ram.macro/clk``
     - 67.0
     - 58.6
     - ``injector.access_macro[2]_reg/QN`` to ``injector.masks[4].ram.macro/ce_in``
     - 452.1
     - ``config_unit.mask_rdata[63]_reg/QN`` to ``injector.masks[4].ram.macro/wd_in[63]``
     - 22.1
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 62.8
     - 27.8
     - ``receive[0].deskew_ram.register_file/rdata_out[19]`` to ``aligned_data[108]_reg/D``
     - 278.0
     - ``aligner.ram_read_address[3]_reg/QN`` to ``receive[0].deskew_ram.register_file/raddr_in[3]``
     - 43.2
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 63.0
     - 28.1
     - ``receive[1].deskew_ram.register_file/rdata_out[25]`` to ``aligned_data[22]_reg/D``
     - 283.0
     - ``aligner.ram_read_address[9]_reg/QN`` to ``receive[1].deskew_ram.register_file/raddr_in[2]``
     - 40.0
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 66.6
     - 31.1
     - ``aligner.ram_read_address[8]_reg/QN`` to ``receive[2].deskew_ram.register_file/ren_in``
     - 307.1
     - ``aligner.ram_read_address[16]_reg/QN`` to ``receive[2].deskew_ram.register_file/raddr_in[2]``
     - 32.9
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 69.2
     - 33.5
     - ``aligner.ram_read_address[8]_reg/QN`` to ``receive[3].deskew_ram.register_file/ren_in``
     - 282.9
     - ``aligner.ram_read_address[26]_reg/QN`` to ``receive[3].deskew_ram.register_file/raddr_in[5]``
     - 44.0
