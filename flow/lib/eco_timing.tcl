source $::env(FLOW_DIR)/lib/common.tcl
source $block_dir/route.tcl
set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)

# ONE CORNER AND MODE
# Each corner is timed in a session of its own with the parasitics read back, as sign-off times it.
read_corner_libraries $corner
read_db $build_dir/$stage.odb
read_spef $build_dir/$stage.spef
read_constraints $mode

# ENDPOINTS
# Every hold endpoint under the margin, and at SS every setup miss, one line each with its worst slack.
set report $build_dir/reports/${stage}_timing_${mode}_$corner.txt
set handle [open $report w]
set hold_count 0
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin_ps -group_path_count 100000 \
  -endpoint_path_count 1] {
  puts $handle [format "hold %s %.1f" [get_full_name [$path pin]] [get_property $path slack]]
  incr hold_count
}
set setup_count 0
if {$corner eq $slow_corner} {
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    puts $handle [format "setup %s %.1f" [get_full_name [$path pin]] [get_property $path slack]]
    incr setup_count
  }
}
# CLOCK PIN SLEW
# At TT every register clock pin over the target is listed, with the slew in place of a slack, because a
# leaf net that the router took a long way round came within 0.6 ps of the limit in run P13.
set slew_count 0
if {$corner eq "TT"} {
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $eco_clock_slew_ps} {
      puts $handle [format "slew %s %.1f" [get_full_name $pin] $slew]
      incr slew_count
    }
  }
}

set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $handle [format "worst %s %s setup %.1f hold %.1f" $mode $corner $worst_setup $worst_hold]
close $handle
puts [format "%s %s %s: setup %.1f ps (%d misses), hold %.1f ps (%d under %s ps), %d clock pins over %s ps" \
  $stage $mode $corner $worst_setup $setup_count $worst_hold $hold_count $eco_hold_margin_ps $slew_count \
  $eco_clock_slew_ps]
