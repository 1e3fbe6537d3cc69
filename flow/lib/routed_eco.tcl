source $::env(FLOW_DIR)/lib/common.tcl
source $block_dir/route.tcl
set ::clock_tree_built 1
# The parasitics come from a session of their own, because extraction here would drop the router's patches
# from the database that this stage saves.
set base $::env(ECO_BASE)
set round $::env(ECO_ROUND)
open_stage $base $build_dir/$base.spef
set block [ord::get_db_block]

# A cell swapped to another Vt flavor keeps its layout, so it counts as unchanged for placement and routes.
proc layout_master {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return $name
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getInst] getLocation] [layout_master [$iterm getInst]]
    }]]
  }
  return $pins
}
set before [net_pins]
proc cell_place {inst} {
  return [list [layout_master $inst] [$inst getLocation]]
}
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [cell_place $inst]
}

remove_fillers
global_route -start_incremental

# SLEW, CAPACITANCE AND SETUP AT SS
# Repair at placement leaves the long scan_en branches a few ps under the limit, and routing took 12 of them
# over it by up to 7 ps, so the routed repair keeps a margin.
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization $max_repair_utilization -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports scan_en]

# Setup misses go to SLVT twins first, up to a margin, because a twin changes no placement or route. A
# resized or buffered cell reroutes its neighbours, and in run P44 that took the worst path 4.5 to 7 ps below
# the repair's own estimate in each round.
set routed_vt_margin_ps 10
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $synth_dont_use
repair_timing -setup -sequence vt_swap -setup_margin $routed_vt_margin_ps
restrict_cells
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_repair_utilization

# SLEW ON ROUTED WIRES
# repair_design buffers a net by its own Steiner estimate, which can pass over a net whose routed wires are
# much slower. Where a block sets a target, the signal pins still above it on the extracted parasitics get
# one buffer per net, at their centre, which takes them off the long net. A net whose pins have less setup
# slack at SS than routed_slew_setup_room_ps keeps its wires, since the buffer's own delay comes on top: in
# run P36 the step buffered 23 nets and the Chien search's count gate enable lost 24 ps.
if {[info exists routed_slew_target_ps]} {
  unset_case_analysis [get_ports scan_en]
  set slow_pins {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin slew_max] <= $routed_slew_target_ps} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict lappend slow_pins [$net getName] $pin
  }
  set_case_analysis 0 [get_ports scan_en]
  set index 0
  dict for {net_name pins} $slow_pins {
    set setup_slack [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    if {$setup_slack < $routed_slew_setup_room_ps} {
      puts "routed ECO: $net_name keeps [llength $pins] pins over $routed_slew_target_ps ps, setup slack [format %.1f $setup_slack] ps"
      continue
    }
    set boxes [lmap pin $pins {[[sta::sta_to_db_pin $pin] getInst] getBBox}]
    set micron [$block getDbUnitsPerMicron]
    set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0 / $micron}]
    set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2.0 / $micron}]
    incr index
    insert_buffer -load_pins $pins -buffer_cell [get_lib_cells */$routed_slew_buffer] -location [list $x $y] \
      -buffer_name eco_slew_${round}_$index -net_name eco_slew_${round}_$index
    puts "routed ECO: $net_name gives [llength $pins] pins over $routed_slew_target_ps ps a buffer at ($x, $y)"
  }
  puts "routed ECO: $index buffers for slew on routed wires"
}

# HOLD
# Every endpoint under the hold margin in either mode at any corner gets delay cells ahead of it, one for each
# step that it lacks at FF, as far as its setup slack at SS pays for them (about 40 ps a cell).
unset_dont_use [get_lib_cells */$eco_hold_cell]
set hold_slack {}
foreach report [glob $build_dir/reports/${base}_timing_*.txt] {
  set handle [open $report r]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] ne "hold"} continue
    lassign $line kind pin_name slack
    if {![dict exists $hold_slack $pin_name] || $slack < [dict get $hold_slack $pin_name]} {
      dict set hold_slack $pin_name $slack
    }
  }
  close $handle
}
set index 0
dict for {pin_name slack} $hold_slack {
  set pin [get_pins $pin_name]
  set setup_slack [get_property $pin slack_max]
  set needed [expr {int(ceil(($eco_hold_margin_ps - $slack) / $eco_hold_step_ps))}]
  set count [expr {min($needed, int(floor($setup_slack / $eco_hold_setup_room_ps)))}]
  if {$count < 1} {
    puts "routed ECO: $pin_name keeps its hold slack of $slack ps, setup slack $setup_slack ps"
    continue
  }
  for {set cell 0} {$cell < $count} {incr cell} {
    incr index
    insert_buffer -load_pins $pin -buffer_cell [get_lib_cells */$eco_hold_cell] \
      -buffer_name eco_hold_${round}_$index -net_name eco_hold_${round}_$index
  }
}
puts "routed ECO: $index delay cells for hold at [dict size $hold_slack] endpoints"

# LEGALIZATION
# Only new and resized cells move, so the routes of the other nets stay as they are. A resized cell kept
# in place overlapped its neighbours, and the router then found no access to a flop's SI beside it (DRT-1231).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [cell_place $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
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
# The router also stops on untouched pins that lose their access beside a new, resized or moved cell
# (DRT-1231 on a flop's SI), so every net of a cell that touches one of those is routed again too.
set after [net_pins]
set reroute {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  dict set reroute $name $net
}
set bucket_size [expr {5 * [$block getDbUnitsPerMicron]}]
set buckets {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne [cell_place $inst]} {
    lappend changed_cells $inst
  }
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend buckets [list [expr {[$box xMin] / $bucket_size}] [expr {[$box yMin] / $bucket_size}]] $inst
}

proc neighbour_nets {inst margin} {
  global buckets bucket_size
  set nets {}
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
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set margin [$block getDbUnitsPerMicron]
foreach inst $changed_cells {
  set reroute [dict merge $reroute [neighbour_nets $inst $margin]]
}

destroy_wires $reroute
puts "routed ECO: [llength $changed_cells] cells changed, [dict size $reroute] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/18_congestion_$round.rpt

save_stage 18_eco_edit_$round
