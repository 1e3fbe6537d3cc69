source $::env(FLOW_DIR)/lib/common.tcl
set ::clock_tree_built 1
open_stage 12_clock_tree

# SETUP AT SS
estimate_parasitics -placement

# The tree copies the gates of large branches, and each copy joins its gate's scan_en branch, so those
# branches are repaired again with scan_en free. Routing took 201 pins over the slew limit at SS in run P9,
# so every net keeps the routed ECO's margin.
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization $max_repair_utilization -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_repair_utilization

# Paths that sizing and buffering leave short get SLVT twins of the same size, as in the ECO stage.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $synth_dont_use
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin_ps

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_gates
report_stage 13_setup_repair

save_stage 13_setup_repair
