source /opt/signoff/sdc.tcl

# CLOCKS
set core_period 909.0
set lane_period 1505.8
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period $lane_period [get_ports rx_clk$lane]
}
create_clock -name tx_clk -period $lane_period [get_ports tx_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# Functional operation holds both test controls low, which also keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY
# Timing models get no drivers, because write_timing_model counts the clock port's driver into every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# RECEIVE LANES
foreach lane {0 1 2 3} {
  set_input_delay -clock rx_clk$lane -max 600 [get_ports rx_data$lane*]
  set_input_delay -clock rx_clk$lane -min 0 [get_ports rx_data$lane*]
}

# TRANSMIT LANES
set_output_delay -clock tx_clk -max 750 [get_ports tx_data*]
set_output_delay -clock tx_clk -min 0 [get_ports tx_data*]

# CONFIGURATION CHANNEL
set core_arrival [at_mean_arrival core_clk]
set configuration_inputs [get_ports {cfg_in_valid cfg_in_last cfg_in_data* cfg_out_ready}]
set configuration_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_last cfg_out_data*}]
set_input_delay {*}$core_arrival -max 400 $configuration_inputs
set_input_delay {*}$core_arrival -min 0 $configuration_inputs
set_output_delay {*}$core_arrival -max 400 $configuration_outputs
set_output_delay {*}$core_arrival -min 0 $configuration_outputs

# RESETS
# Each reset pin is launched on its own domain clock so that the timer follows it, and then bounded below.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock tx_clk 0 [get_ports tx_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay -clock rx_clk$lane 0 [get_ports rx_rst_n$lane]
}
set resets [get_ports {core_rst_n rx_rst_n* tx_rst_n}]
# Reset pins are asynchronous and land on two-flop synchronizers, so they are bounded to one core period.
set_max_delay $core_period -from $resets -ignore_clock_latency
# The synchronizer makes the hold check at its first stage meaningless.
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# Lane, core and transmit clocks are asynchronous to each other. Each crossing passes a synchronizer, or a
# FIFO entry that is read only after its synchronized Gray pointer. One core period of delay keeps the bits
# of a pointer within one capture cycle.
foreach {launch capture} {
  rx_clk0 core_clk  core_clk rx_clk0
  rx_clk1 core_clk  core_clk rx_clk1
  rx_clk2 core_clk  core_clk rx_clk2
  rx_clk3 core_clk  core_clk rx_clk3
  core_clk tx_clk   tx_clk core_clk
} {
  # Asynchronous crossing, bounded for pointer skew.
  set_max_delay $core_period -from [get_clocks $launch] -to [get_clocks $capture] -ignore_clock_latency
  # Asynchronous crossing, so no hold relation exists.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# SCAN PORTS
# Outside shift the chain ports are plain registered ports of their chain clock, with the configuration budget.
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 4 ? "rx_clk$chain" : ($chain == 4 ? "tx_clk" : "core_clk")}]
  set arrival [at_mean_arrival $clock]
  set_input_delay {*}$arrival -max 400 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$arrival -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival -max 400 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$chain\]"]
}
