source $::env(FLOW_DIR)/lib/common.tcl
open_stage 8_scan_stitch

estimate_parasitics -placement
hold_gated_clocks 1

# FANOUT TREES
# ABC sizes its fanout trees without wires. The full move sequence stalled on the core reset tree, which every
# register shares, and left -70 ps after 1,200 passes, so the trees are sized alone first.
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap" -max_utilization $max_repair_utilization

# SCAN ENABLE
# The functional mode holds scan_en by case analysis, so port buffering and repair would pass over its 10,000
# loads. It is freed while the nets are repaired, so that it gets a buffer tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design -max_utilization $max_repair_utilization
report_checks -unconstrained -from [get_ports scan_en] -path_delay max -format end -digits 1
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_repair_utilization
hold_gated_clocks 0
global_connect
report_stage 9_repair

save_stage 9_repair
