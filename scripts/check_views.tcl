source $::env(FLOW_DIR)/lib/common.tcl

set step $::env(CHECK_VIEWS_STEP)
set views_dir $::env(CHECK_VIEWS_DIR)

# A message that a command printed, or none.
proc first_message {messages} {
  foreach line [split $messages \n] {
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $line]} {
      return [string map {\t { }} $line]
    }
  }
  return ""
}

# OUTLINE AND PINS
if {$step eq "layout"} {
  read_db $::env(CHECK_VIEWS_DB)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  puts [join [list die $units [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts [join [list pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      }
    }
  }
}

# PORT TIMING AT ONE CORNER
# The block is timed as the model was written: no port delay, load, driver, derate or uncertainty, with input
# arrivals at the rising edge of the port's clock. An input's setup is then the period less the setup slack and
# its hold the negated hold slack, and an output's delay is the period less the setup slack.
if {$step eq "timing"} {
  read_corner_libraries $::env(CHECK_VIEWS_CORNER)
  read_db $::env(CHECK_VIEWS_DB)

  sta::redirect_string_begin
  read_spef $views_dir/$design.spef
  set message [first_message [sta::redirect_string_end]]
  if {$message ne ""} {
    puts "spef\t$message"
  }
  read_sdc $::env(CHECK_VIEWS_CONSTRAINTS)
  set_propagated_clock [all_clocks]

  set clock_of {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] $clock
    }
  }

  set handle [open $::env(CHECK_VIEWS_PORTS) r]
  set ports [split [string trim [read $handle]] \n]
  close $handle
  foreach line $ports {
    lassign $line direction port clock_port
    set clock [dict get $clock_of $clock_port]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }

  foreach line $ports {
    lassign $line direction port clock_port
    set clock [dict get $clock_of $clock_port]
    set period [get_property $clock period]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set checks [list setup max -${edge}_from hold min -${edge}_from]
      } else {
        set checks [list delay max -${edge}_to]
      }
      foreach {kind delay flag} $checks {
        if {$direction eq "input"} {
          set paths [find_timing_paths $flag [get_ports $port] -to $clock -path_delay $delay \
            -group_path_count 1 -sort_by_slack]
        } else {
          set paths [find_timing_paths -from $clock $flag [get_ports $port] -path_delay $delay \
            -group_path_count 1 -sort_by_slack]
        }
        set path [lindex $paths 0]
        if {$path eq ""} {
          puts [join [list arc $port $kind $edge none] \t]
          continue
        }
        set slack [get_property $path slack]
        set value [expr {$kind eq "hold" ? -$slack : $period - $slack}]
        puts [join [list arc $port $kind $edge [format %.3f $value]] \t]
      }
    }
  }
}

# CONSTRAINTS AGAINST THE NETLIST
if {$step eq "constraints"} {
  read_corner_libraries $::env(CHECK_VIEWS_CORNER)
  read_verilog $views_dir/$design.v
  link_design $design_top

  sta::redirect_string_begin
  read_sdc $::env(CHECK_VIEWS_CONSTRAINTS)
  set message [first_message [sta::redirect_string_end]]
  if {$message ne ""} {
    puts "message\t$message"
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set unconstrained [sta::redirect_string_end]
  if {[regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count]} {
    puts "unconstrained_count\t$count"
  }
  foreach line [split $unconstrained \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
      puts "unconstrained\t$endpoint"
    }
  }
  puts "checked\t$::env(CHECK_VIEWS_CONSTRAINTS)"
}
