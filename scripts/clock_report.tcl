source $::env(FLOW_DIR)/lib/common.tcl

set corner $::env(CLOCK_REPORT_CORNER)
set clock_name core_clk

# ONE CORNER
# Only the named corner's libraries are read, so no view of another corner leaks into the arrivals.
read_corner_libraries $corner
read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_constraints

# PARASITICS
# A routed database is extracted, a globally routed one estimated from its routes, and anything earlier from
# placement.
set clock_net [[[ord::get_db_block] findBTerm $clock_name] getNet]
if {[$clock_net getWire] ne "NULL"} {
  set spef_file [file join $::env(TMPDIR) clock_report_[pid].spef]
  read_extraction $spef_file
  file delete $spef_file
  puts "parasitics\textracted"
} elseif {[llength [$clock_net getGuides]]} {
  estimate_parasitics -global_routing
  puts "parasitics\tglobal routes"
} else {
  estimate_parasitics -placement
  puts "parasitics\tplacement"
}
sta::worst_slack_cmd max

# The rising arrival of a clock at a pin, early or late, from clock tags alone, since clock gates also pass
# data arrivals from their enables.
proc clock_arrival {pin side {clock_name core_clk}} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] || $clock ne $clock_name} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
      set found $arrival
    }
  }
  $paths finish
  return $found
}

proc is_macro {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

# The worst path of the core clock, with both its ends and its slack. Write paths of a two-clock macro on a
# lane clock are left out, since the core clock's offset does not serve them.
proc worst_path {args} {
  global clock_name
  foreach path [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
    if {[get_name [get_property $path endpoint_clock]] ne $clock_name} continue
    return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [format %.1f [get_property $path slack]]]
  }
  return [list none none ""]
}

# REGISTER SINKS
set late_of {}
set count 0
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  if {[is_macro $inst] || [string match ICG* [get_property $inst ref_name]]} continue
  set late [clock_arrival $pin max]
  if {$late eq ""} continue
  set early [clock_arrival $pin min]
  dict set late_of [get_full_name $inst] $late
  puts [format "sink\t%s\t%.2f\t%.2f" [get_full_name $pin] $early $late]
}

# LANE AND TRANSMIT CLOCKS
# At TT every register clock pin also gives its slew, on every clock.
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  if {[is_macro $inst] || [string match ICG* [get_property $inst ref_name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set pin_clock [get_name [lindex $clocks 0]]
  if {$corner eq "TT"} {
    puts [format "slew\t%s\t%s\t%.2f" $pin_clock [get_full_name $pin] [get_property $pin slew_max]]
  }
  if {$pin_clock eq $clock_name} continue
  set late [clock_arrival $pin max $pin_clock]
  if {$late eq ""} continue
  puts [format "local\t%s\t%s\t%.2f\t%.2f" $pin_clock [get_full_name $pin] [clock_arrival $pin min $pin_clock] $late]
}
if {$corner eq "TT"} {
  exit
}

# SCHEDULED OFFSETS
# Every macro clock pin on the core clock is an offset. It is measured against the registers that write the
# macro and those that take its output.
# The kit's macros name their clock pins clk, rclk and wclk.
foreach inst [get_cells *] {
  if {![is_macro $inst]} continue
  set inputs {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![string match *clk [get_property $pin lib_pin_name]]} {
      lappend inputs $pin
    }
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![string match *clk [get_property $pin lib_pin_name]]} continue
    set late [clock_arrival $pin max]
    if {$late eq ""} continue
    set early [clock_arrival $pin min]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set neighbours {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      lappend neighbours [get_full_name [$start instance]]
    }
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      lappend neighbours [get_full_name [$end instance]]
    }
    set times {}
    foreach name [lsort -unique $neighbours] {
      if {[dict exists $late_of $name]} {
        lappend times [dict get $late_of $name]
      }
    }
    set mean [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}]
    set paths [concat \
      [worst_path -from $pin -path_delay max] [worst_path -from $pin -path_delay min] \
      [worst_path -to $inputs -path_delay max] [worst_path -to $inputs -path_delay min]]
    puts [join [concat [list offset [get_full_name $pin] [format %.2f $early] [format %.2f $late] $mean [llength $times]] \
      $paths] \t]
  }
}
