source $::env(FLOW_DIR)/lib/common.tcl
source $block_dir/route.tcl
set ::clock_tree_built 1
open_stage 17_fill

# EXTRACTED PARASITICS
# The parasitics come from a session of their own, because extraction here would drop the router's patches
# from the database that this stage saves.
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]
    }]]
  }
  return $pins
}
set before [net_pins]
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] 1
}

remove_fillers
global_route -start_incremental

# SLEW, CAPACITANCE AND SETUP AT SS
# Repair at placement leaves the long scan_en branches a few ps under the limit, and routing took 12 of them
# over it by up to 7 ps, so the routed repair keeps a margin.
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization $max_repair_utilization -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_repair_utilization

# HOLD AT FF
# The endpoints that missed hold at FF on the same parasitics each get one delay cell ahead of them (about
# 15 ps at FF), where the SS setup slack leaves room for one (about 40 ps at SS).
unset_dont_use [get_lib_cells */$eco_hold_cell]
set handle [open $::env(HOLD_ENDPOINTS) r]
set hold_pins [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set index 0
foreach line $hold_pins {
  lassign $line pin_name hold_slack
  set pin [get_pins $pin_name]
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $eco_hold_setup_room_ps} {
    puts "routed ECO: $pin_name keeps its hold miss of $hold_slack ps, setup slack $setup_slack ps"
    continue
  }
  incr index
  insert_buffer -load_pins $pin -buffer_cell [get_lib_cells */$eco_hold_cell] \
    -buffer_name eco_hold_$index -net_name eco_hold_$index
}
puts "routed ECO: $index delay cells for hold"

# LEGALIZATION
# Only new and resized cells move, so the routes of the other nets stay as they are.
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ROUTES OF THE CHANGED NETS
# The router also stops on untouched pins that lose their access beside a new cell (DRT-1231 on a flop's
# SI in the first try), so every net of a cell that touches a new one is routed again too.
set after [net_pins]
set reroute {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  dict set reroute $name $net
}
set bucket_size [expr {5 * [$block getDbUnitsPerMicron]}]
set margin [$block getDbUnitsPerMicron]
set buckets {}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} {
    lappend added $inst
  }
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend buckets [list [expr {[$box xMin] / $bucket_size}] [expr {[$box yMin] / $bucket_size}]] $inst
}
foreach inst $added {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $margin}]
  set right [expr {[$box xMax] + $margin}]
  set bottom [expr {[$box yMin] - $margin}]
  set top [expr {[$box yMax] + $margin}]
  for {set column [expr {$left / $bucket_size - 1}]} {$column <= $right / $bucket_size} {incr column} {
    for {set row [expr {$bottom / $bucket_size - 1}]} {$row <= $top / $bucket_size} {incr row} {
      if {![dict exists $buckets [list $column $row]]} continue
      foreach neighbour [dict get $buckets [list $column $row]] {
        set other [$neighbour getBBox]
        if {[$other xMax] < $left || [$other xMin] > $right || [$other yMax] < $bottom || [$other yMin] > $top} continue
        foreach iterm [$neighbour getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set reroute [$net getName] $net
          }
        }
      }
    }
  }
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set changed [dict size $reroute]
puts "routed ECO: $changed nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/18_congestion.rpt
detailed_route -output_drc $build_dir/reports/18_route_drc.rpt -verbose 1

# FILL
filler_placement [filler_masters]
check_placement -verbose
global_connect
check_gates

save_stage 18_eco
