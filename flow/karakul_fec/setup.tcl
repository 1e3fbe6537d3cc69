# DESIGN
set design_top karakul_fec
# Twelve positions would save 1,100 of 76,000 cells, but at the core-rate input a codeword then waits for
# the Chien search and misses the 92-cycle counter bound, so the tile keeps the planned 16.
set chien_positions 16
if {[info exists ::env(CHIEN_POSITIONS)] && $::env(CHIEN_POSITIONS) ne ""} {
  set chien_positions $::env(CHIEN_POSITIONS)
}
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram_256x128}

# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set slow_corner SS
set vt_flavors {L}                        ;# flops and clock buffers take the first
set extra_flavors_allowed {SL}            ;# freed only by the ECO, on failing paths
set driver_flavor R                       ;# port driver named by the limits
set slvt_cell_share_max 0.35

# SYNTHESIS
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the flow and the RTL. The platform bars
# the xp cells to ease routing, which also keeps the HB delay cells for hold repair alone.
set synth_period_ps 1000
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# FLOORPLAN
# The tile keeps the slots of release 1.3 on the chip, so its die, pins and macro places are that release's
# and are not derived from each synthesis.
set die_width 197.856
set die_height 200.880
set core_margin 2.16
set released_abstract releases/1.3/views/karakul_fec.lef
set macro_halo 2.0
set core_utilization 0.52                 ;# cells with taps plus macros, over the core
set growth_after_synthesis 0.05           ;# repair, tree and hold buffers after placement, 5% in run P8

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.8 pitch 21.6 offset 4.0}
set m8_strap {width 1.6 spacing 0.8 pitch 21.6 offset 4.0}
set m9_strap {width 1.6 spacing 0.8 pitch 21.6 offset 4.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 1.0}

# TAPS
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# PLACEMENT AND REPAIR
set place_density 0.60
set setup_margin_ps 0
set max_repair_utilization 70
set repair_slew_margin 10                 ;# percent

# ROUTING LAYERS
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# SCAN
set reset_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 tx_rst_n}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_domains {
  rx_clk0  {0}
  rx_clk1  {1}
  rx_clk2  {2}
  rx_clk3  {3}
  tx_clk   {4}
  core_clk {5 6 7 8 9 10 11 12 13 14 15}
}
