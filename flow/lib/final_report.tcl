source $::env(FLOW_DIR)/lib/common.tcl
set ::clock_tree_built 1
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)

# ONE CORNER AND MODE
read_corner_libraries $corner
read_db $build_dir/18_eco.odb
read_spef $build_dir/18_eco.spef
read_constraints $mode

# SETUP AND HOLD
set report $build_dir/reports/19_${mode}_$corner.txt
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "setup\n[clock_summary]\n"
close $handle
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report
puts [exec cat $report]
