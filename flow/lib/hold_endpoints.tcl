source $::env(FLOW_DIR)/lib/common.tcl
source $block_dir/route.tcl
set ::clock_tree_built 1

# FAST CORNER ALONE
read_corner_libraries $fast_corner
read_db $build_dir/17_fill.odb
read_spef $::env(ECO_SPEF)
read_constraints

# HOLD MISSES
free_scan_enable
set handle [open $::env(HOLD_ENDPOINTS) w]
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin_ps -group_path_count 10000 \
  -endpoint_path_count 1] {
  puts $handle [format "%s %.1f" [get_full_name [$path pin]] [get_property $path slack]]
  incr count
}
close $handle
puts "hold endpoints under $eco_hold_margin_ps ps at $fast_corner: $count"
report_worst_slack -min -digits 1
