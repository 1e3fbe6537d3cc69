source /opt/signoff/sdc.tcl

# CLOCKS
# Every clock pin is a scan clock at 100 MHz while shifting.
set shift_period 10000.0
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  create_clock -name $clock -period $shift_period [get_ports $clock]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# test_mode is held high, which drives each reset from its pin. scan_en is left free and timed against every
# chain clock like a scan input, so the step between shift and capture is checked at each of its scan and clock
# gate enables.
set_case_analysis 1 [get_ports test_mode]
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  set arrival [at_mean_arrival $clock]
  set_input_delay {*}$arrival -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$arrival -min 0 -add_delay [get_ports scan_en]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# SCAN CHAINS
# Chains 0 to 3 shift on the lane clocks, chain 4 on tx_clk and chains 5 to 15 on core_clk.
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 4 ? "rx_clk$chain" : ($chain == 4 ? "tx_clk" : "core_clk")}]
  set arrival [at_mean_arrival $clock]
  set_input_delay {*}$arrival -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$arrival -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$chain\]"]
}

# FUNCTIONAL PORTS
# The tester drives and samples the functional ports with their functional budgets, from the mean clock arrival.
foreach lane {0 1 2 3} {
  set lane_arrival [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$lane_arrival -max 600 [get_ports rx_data$lane*]
  set_input_delay {*}$lane_arrival -min 0 [get_ports rx_data$lane*]
}
set transmit_arrival [at_mean_arrival tx_clk]
set_output_delay {*}$transmit_arrival -max 750 [get_ports tx_data*]
set_output_delay {*}$transmit_arrival -min 0 [get_ports tx_data*]
set core_arrival [at_mean_arrival core_clk]
set configuration_inputs [get_ports {cfg_in_valid cfg_in_last cfg_in_data* cfg_out_ready}]
set configuration_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_last cfg_out_data*}]
set_input_delay {*}$core_arrival -max 400 $configuration_inputs
set_input_delay {*}$core_arrival -min 0 $configuration_inputs
set_output_delay {*}$core_arrival -max 400 $configuration_outputs
set_output_delay {*}$core_arrival -min 0 $configuration_outputs

# RESETS
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock tx_clk 0 [get_ports tx_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay -clock rx_clk$lane 0 [get_ports rx_rst_n$lane]
}
set resets [get_ports {core_rst_n rx_rst_n* tx_rst_n}]
# Reset pins are asynchronous to the scan clocks and are held inactive while shifting, so they get one period.
set_max_delay $shift_period -from $resets -ignore_clock_latency
# Held static during shift, so no hold relation exists.
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# Chains never mix clocks, so the functional crossings stay asynchronous in shift and keep their bound.
foreach {launch capture} {
  rx_clk0 core_clk  core_clk rx_clk0
  rx_clk1 core_clk  core_clk rx_clk1
  rx_clk2 core_clk  core_clk rx_clk2
  rx_clk3 core_clk  core_clk rx_clk3
  core_clk tx_clk   tx_clk core_clk
} {
  # Asynchronous crossing, bounded for pointer skew.
  set_max_delay $shift_period -from [get_clocks $launch] -to [get_clocks $capture] -ignore_clock_latency
  # Asynchronous crossing, so no hold relation exists.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
