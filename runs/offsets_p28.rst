.. Written by scripts/clock_report.py --offsets (make views) on run P28's routed ECO database and copied here unchanged.

Karakul-FEC scheduled clock offsets
===================================

Database ``build/eco/karakul_fec/18_eco.odb``, parasitics extracted, one corner a session. An offset is how early the SRAM clock pin sees the rising edge of core_clk, against the mean late arrival of the core registers that write or read that SRAM, in ps. The paths are the worst setup path at SS and the worst hold path at FF that the pin launches or captures, with their slack in ps.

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
     - 74.1
     - 48.3
     - ``aligner.reader[0].lane_reader.pointer_sync.rst_reg/QN`` to ``analyzer.logger_unit.log_half[0].ram.macro/addr_in[2]``
     - 322.4
     - ``analyzer.logger_unit.entry_index[21]_reg/QN`` to ``analyzer.logger_unit.log_half[0].ram.macro/wd_in[21]``
     - 24.2
   * - ``analyzer.logger_unit.log_half[1].ram.macro/clk``
     - 70.2
     - 45.8
     - ``aligner.reader[0].lane_reader.pointer_sync.rst_reg/QN`` to ``analyzer.logger_unit.log_half[1].ram.macro/addr_in[2]``
     - 321.6
     - ``analyzer.logger_unit.entry_positions[84]_reg/QN`` to ``analyzer.logger_unit.log_half[1].ram.macro/wd_in[20]``
     - 18.5
   * - ``injector.masks[0].ram.macro/clk``
     - 66.3
     - 32.7
     - ``injector.access_macro[2]_reg/QN`` to ``injector.masks[0].ram.macro/ce_in``
     - 396.5
     - ``config_unit.mask_rdata[14]_reg/QN`` to ``injector.masks[0].ram.macro/wd_in[14]``
     - 35.7
   * - ``injector.masks[1].ram.macro/clk``
     - 66.1
     - 32.9
     - ``injector.access_macro[0]_reg/QN`` to ``injector.masks[1].ram.macro/ce_in``
     - 383.1
     - ``config_unit.mask_rdata[25]_reg/QN`` to ``injector.masks[1].ram.macro/wd_in[25]``
     - 33.5
   * - ``injector.masks[2].ram.macro/clk``
     - 60.3
     - 42.6
     - ``injector.access_macro[2]_reg/QN`` to ``injector.masks[2].ram.macro/ce_in``
     - 474.1
     - ``config_unit.mask_rdata[25]_reg/QN`` to ``injector.masks[2].ram.macro/wd_in[25]``
     - 21.0
   * - ``injector.masks[3].ram.macro/clk``
     - 59.4
     - 42.0
     - ``injector.access_macro[0]_reg/QN`` to ``injector.masks[3].ram.macro/ce_in``
     - 429.2
     - ``config_unit.mask_rdata[25]_reg/QN`` to ``injector.masks[3].ram.macro/wd_in[25]``
     - 18.9
   * - ``injector.masks[4].ram.macro/clk``
     - 69.1
     - 60.2
     - ``injector.access_macro[2]_reg/QN`` to ``injector.masks[4].ram.macro/ce_in``
     - 447.4
     - ``config_unit.mask_rdata[63]_reg/QN`` to ``injector.masks[4].ram.macro/wd_in[63]``
     - 22.5
   * - ``receive[0].deskew_ram.register_file/rclk``
     - 62.9
     - 27.9
     - ``receive[0].deskew_ram.register_file/rdata_out[24]`` to ``aligned_data[11]_reg/D``
     - 280.6
     - ``aligner.ram_read_address[3]_reg/QN`` to ``receive[0].deskew_ram.register_file/raddr_in[3]``
     - 43.0
   * - ``receive[1].deskew_ram.register_file/rclk``
     - 63.1
     - 28.1
     - ``receive[1].deskew_ram.register_file/rdata_out[25]`` to ``aligned_data[22]_reg/D``
     - 284.6
     - ``aligner.ram_read_address[9]_reg/QN`` to ``receive[1].deskew_ram.register_file/raddr_in[2]``
     - 39.8
   * - ``receive[2].deskew_ram.register_file/rclk``
     - 66.7
     - 31.1
     - ``aligner.ram_read_address[8]_reg/QN`` to ``receive[2].deskew_ram.register_file/ren_in``
     - 307.1
     - ``aligner.ram_read_address[16]_reg/QN`` to ``receive[2].deskew_ram.register_file/raddr_in[2]``
     - 33.0
   * - ``receive[3].deskew_ram.register_file/rclk``
     - 69.4
     - 33.5
     - ``aligner.ram_read_address[8]_reg/QN`` to ``receive[3].deskew_ram.register_file/ren_in``
     - 283.3
     - ``aligner.ram_read_address[26]_reg/QN`` to ``receive[3].deskew_ram.register_file/raddr_in[5]``
     - 44.3
