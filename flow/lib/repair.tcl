source $::env(FLOW_DIR)/lib/common.tcl
open_stage 8_scan_stitch

estimate_parasitics -placement

# SCAN ENABLE
# Both modes hold scan_en by case analysis, so port buffering and repair would pass over its 10,000 loads.
# It is freed while the nets are repaired, so that it gets a buffer tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design -max_utilization $max_repair_utilization
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_repair_utilization
global_connect
report_stage 9_repair

save_stage 9_repair
