source $::env(FLOW_DIR)/lib/common.tcl
source $block_dir/route.tcl
set ::clock_tree_built 1
open_stage 15_global_route

# DETAILED ROUTE
# Every fifth pass leaves its markers beside the final report, to follow a run that converges slowly.
detailed_route -output_drc $build_dir/reports/16_route_drc.rpt -drc_report_iter_step 5 -verbose 1
save_stage 16_detail_route

# SETUP AT SS
# Extraction comes after the save, because it drops the router's patches from the session.
read_extraction $build_dir/16_detail_route.spef
set report $build_dir/reports/16_detail_route.txt
set handle [open $report w]
puts $handle [clock_summary]
puts $handle \n[unit_summary]\n
close $handle
report_checks -path_delay max -group_path_count 1 -digits 1 >> $report
report_clock_skew -setup >> $report
puts [exec cat $report]
