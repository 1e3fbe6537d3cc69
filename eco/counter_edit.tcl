source $::env(ECO_SCRIPTS)/counter_common.tcl
open_stage 19_counter_base
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# START CELLS
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

set pins_before [net_pins]
set places_before [cell_places]

# Fill is taken out so that the new cells find free sites, and put back afterwards where it still fits.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# EDIT
proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_cell {master_name name connections} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "counter ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [find_object Net $net_name]
  }
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_object Inst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_object Net $net_name]
}

proc eco_remove {inst_name} {
  odb::dbInst_destroy [find_object Inst $inst_name]
}

source $::env(ECO_EDIT)
global_connect

# NEW REGISTERS ON THE TREE AND THE CHAINS
# Each new flop is hung on the ungated core_clk leaf of the nearest chain flop and follows that flop in its
# chain, so that no shift step crosses leaves.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ungated_core_leaf {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc connected_centre {inst {outputs_only 0}} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {$outputs_only && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}

# First places come from the connected cells that already have one, pass after pass until every new cell
# has one, so that a cell between new ones lands among them. A new flop goes where its loads are, since its
# paths into the counters are the long ones.
for {set pass 1} {$pass <= 8} {incr pass} {
  set unplaced 0
  foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    set centre [connected_centre $inst [string match SDFH* [[$inst getMaster] getName]]]
    if {$centre eq ""} {
      incr unplaced
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {$unplaced == 0} break
}
if {$unplaced > 0} {
  error "counter ECO: $unplaced new cells have no placed neighbour"
}

set chain_report [open $::env(ECO_BASE_CHAINS) r]
set chain_lines [split [string trim [read $chain_report]] \n]
close $chain_report
set sinks {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_cells [$inst getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} continue
  lappend sinks $inst
}
set leaf_cache {}
set added_flops {}
foreach inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach sink $sinks {
    lassign [$sink getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set clock_net [[$sink findITerm CLK] getNet]
    set name [$clock_net getName]
    if {![dict exists $leaf_cache $name]} {
      dict set leaf_cache $name [ungated_core_leaf $clock_net]
    }
    if {![dict get $leaf_cache $name]} continue
    # The following flop must take this one's output directly, so that the new one can go between them.
    set output [[$sink findITerm QN] getNet]
    set follows 0
    foreach load [$output getITerms] {
      if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
        set follows 1
      }
    }
    if {!$follows && [llength [$output getBTerms]] == 0} continue
    set best $sink
    set best_distance $distance
  }
  if {$best eq ""} {
    error "counter ECO: no chain flop on an ungated core_clk leaf for [$inst getName]"
  }

  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set previous [[$best findITerm QN] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach load [$previous getITerms] {
    if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
      $load disconnect
      $load connect $output
    }
  }
  set last 0
  foreach bterm [$previous getBTerms] {
    $bterm disconnect
    $bterm connect $output
    set last 1
  }
  [$inst findITerm SI] connect $previous
  $inst setLocation {*}[$best getLocation]
  lappend added_flops [list [$inst getName] [$best getName] [[$best findITerm CLK] getNet] $last]
  puts "counter ECO: [$inst getName] follows [$best getName] on [[[$best findITerm CLK] getNet] getName]"
}

# CHAIN REPORT
# The chain of each new flop is found by following the shift path, through buffers and delay cells, from the
# flop it follows to a chain output.
proc shift_successor {net depth} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      return [list chain $chain]
    }
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || [$load getMTerm] eq "NULL"} continue
    if {[[$load getMTerm] getName] eq "SI"} {
      return [list flop [$load getInst]]
    }
  }
  if {$depth < 8} {
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      set found [shift_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_of {inst} {
  for {set step 0} {$step < 100000} {incr step} {
    set next [shift_successor [[$inst findITerm QN] getNet] 0]
    if {$next eq ""} {
      error "counter ECO: the shift path after [$inst getName] ends without a chain output"
    }
    lassign $next kind value
    if {$kind eq "chain"} {
      return $value
    }
    set inst $value
  }
  error "counter ECO: the shift path after [$inst getName] does not end"
}
set grown {}
foreach flop $added_flops {
  lassign $flop name follows clock_net last
  set chain [chain_of [find_object Inst $name]]
  dict lappend grown $chain [list $name $last]
}
file mkdir $build_dir/reports
set handle [open $build_dir/reports/scan_chains.txt w]
foreach line $chain_lines {
  if {![regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> chain domain length first last_flop]} {
    error "counter ECO: unread line in the base's chain report: $line"
  }
  if {[dict exists $grown $chain]} {
    foreach item [dict get $grown $chain] {
      lassign $item name last
      incr length
      if {$last} {
        set last_flop $name
      }
    }
  }
  puts $handle "chain $chain $domain $length $first $last_flop"
}
close $handle
puts [exec cat $build_dir/reports/scan_chains.txt]

# PLACEMENT
# The global placer places the new cells with every start cell locked, so that each copied cone is placed
# as a whole between its sources and its register. Dropped at the mean place of their neighbours, the
# gates of the copied range check were strung out over 19 long wires (run P24).
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_placement -skip_initial_place -density $place_density
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
legalize_new $start_cells

# NEW LOADS ON START NETS
# A new gate that reads a start cell's net takes the nearest copy of that net in the base's buffer tree, and
# the new loads of each copy go behind a buffer of their own, so that the start cell's driver keeps its load.
# In run P25 the copied gates read the core reset synchronizer's own output, whose slew rose to 686 ps on
# every reset path of the block. The buffer stands beside the copy's pin nearest to its loads, because at
# the loads' centre its input wire took start flops' outputs over the slew limit in run P26.
proc buffer_copies {net} {
  global start_cells
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![dict exists $start_cells [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend copies $output
      lappend queue $output
    }
  }
  return $copies
}

proc start_pin_places {net} {
  global start_cells
  set places {}
  foreach iterm [$net getITerms] {
    if {[dict exists $start_cells [[$iterm getInst] getName]]} {
      lappend places [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend places [list [$box xMin] [$box yMin]]
  }
  return $places
}

set taps 0
set direct 0
set tap_direct_limit [expr {10 * $units}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [driver_of $net]
  if {$driver ne ""} {
    if {![dict exists $start_cells [[$driver getInst] getName]]} continue
  } elseif {[llength [$net getBTerms]] == 0} {
    continue
  }
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $start_cells [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} continue
    lappend new_loads $iterm
  }
  if {[llength $new_loads] == 0} continue

  set copies [buffer_copies $net]
  set groups {}
  foreach load $new_loads {
    lassign [[$load getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach copy $copies {
      foreach place [start_pin_places $copy] {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
    }
    dict lappend groups $best [list $load $best_distance]
  }
  dict for {copy members} $groups {
    if {[llength $members] == 1 && [lindex $members 0 1] <= $tap_direct_limit} {
      set load [lindex $members 0 0]
      $load disconnect
      $load connect $copy
      incr direct
      continue
    }
    incr taps
    set tap_net [odb::dbNet_create $block eco_counter_tap_net_$taps]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] eco_counter_tap_$taps]
    [$tap findITerm A] connect $copy
    [$tap findITerm Y] connect $tap_net
    set x 0
    set y 0
    foreach member $members {
      set load [lindex $member 0]
      $load disconnect
      $load connect $tap_net
      lassign [[$load getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set best ""
    set best_distance 0
    foreach place [start_pin_places $copy] {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $place
        set best_distance $distance
      }
    }
    $tap setLocation {*}$best
    $tap setPlacementStatus PLACED
  }
}
puts "counter ECO: $taps tap buffers on start nets, $direct new loads moved to a nearer copy"
global_connect
legalize_new $start_cells

# REPAIR OF THE NEW NETS
# Start cells keep their size and the nets between start cells keep their wires. The new nets span the
# configuration unit, the injector and the tally, and the copied gates come with the drive strengths of
# the patched synthesis, so the new nets are buffered to half the slew and capacitance limits and the new
# gates sized up or swapped to SLVT for setup. Setup repair inserts no buffers here, because it strung 40
# on the HOLD flop's own feedback path in run P20.
# A start cell that a new net loads stays free, because buffering that net must reconnect its pin.
set loads_new_net {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      dict set loads_new_net [[$load getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![dict exists $loads_new_net [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
# Only nets that a new cell drives are repaired. A start cell's net keeps its wires even where it gained a
# new load, since buffering it would reconnect start cells.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set new 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $start_cells [[$iterm getInst] getName]]} {
      set new 1
      break
    }
  }
  if {$new} {
    incr touched
  } else {
    $net setDoNotTouch 1
  }
}
puts "counter ECO: [llength $new_cells] new cells drive $touched nets"
estimate_parasitics -placement
repair_design -max_utilization $max_repair_utilization -slew_margin 50 -cap_margin 50
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
repair_timing -setup -sequence "sizeup,vt_swap" -setup_margin $setup_margin_ps -max_utilization $max_repair_utilization
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Every start cell must keep its footprint, so only a swap between threshold voltages may have happened.
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} continue
  set before [lindex [dict get $places_before $name] 0]
  set after [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[A-Z]+$} $before {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $after {}]} {
    lappend resized "$name $before $after"
  }
}
if {[llength $resized] > 0} {
  error "counter ECO: repair changed the size of [llength $resized] start cells: [lindex $resized 0]"
}

legalize_new $start_cells

# FILL LIST
# The base's fill goes back after routing wherever no new cell stands.
set handle [open $build_dir/reports/20_counter_base_fill.txt w]
foreach filler $fillers {
  puts $handle $filler
}
close $handle
set handle [open $build_dir/reports/20_counter_base_cells.txt w]
puts $handle [join [dict keys $start_cells] \n]
close $handle

# ROUTES
destroy_changed_wires $pins_before $places_before $build_dir/reports/20_counter_rerouted_nets.txt
global_route -end_incremental -congestion_report_file $build_dir/reports/20_counter_congestion.rpt

save_stage 20_counter_edit
