source $::env(FLOW_DIR)/lib/common.tcl
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corners $::env(VIEWS_CORNERS)

# EVERY CORNER
# The port budgets count from a register clock pin that the mode's constraints pick near the mean arrival.
# All corners are loaded, each with its own parasitics, so that one pin serves every corner of the view.
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
read_lef $tech_lef
foreach flavor [lsort -unique [concat $vt_flavors $extra_flavors_allowed $driver_flavor]] {
  read_lef [cell_lef $flavor]
  foreach corner $corners {
    foreach lib [liberty_files $corner $flavor] {
      read_liberty -corner $corner $lib
    }
  }
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
  foreach corner $corners {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
read_db $::env(VIEWS_DB)

foreach corner $corners {
  read_spef -corner $corner $views_dir/$design.spef
}

# CONSTRAINTS
# Any warning while the mode is read stops the view, since the chip would read the same mistake. The one
# exception is STA-1010, which the search gives for the asynchronous clocks while arrivals are measured.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $block_dir/$mode.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {\[(WARNING|ERROR) (?!STA-1010\])[A-Z]+-\d+\]} $messages]} {
  error "$mode.sdc does not read cleanly"
}
set_propagated_clock [all_clocks]

# REFERENCE PINS
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
  set line "reference $label ($clock)"
  foreach corner $corners {
    set away [expr {[dict get $arrivals $clock $corner] - [dict get $means $corner]}]
    append line [format " %s %+.1f ps" $corner [sta::time_sta_ui $away]]
  }
  puts "$line from the mean"
}

write_sdc -no_timestamp $views_dir/$mode.sdc

# write_sdc gives the macros' derates in an order that changed between two builds of one database, so they
# are sorted to keep the view equal from build to build.
set handle [open $views_dir/$mode.sdc r]
set lines [split [read $handle] \n]
close $handle
set derates [lsearch -all -inline -regexp $lines {^set_timing_derate -cell_delay .*get_lib_cells}]
set first [lsearch -regexp $lines {^set_timing_derate -cell_delay .*get_lib_cells}]
if {$first >= 0} {
  set kept [lsearch -all -inline -not -regexp $lines {^set_timing_derate -cell_delay .*get_lib_cells}]
  set lines [linsert $kept $first {*}[lsort $derates]]
}
set handle [open $views_dir/$mode.sdc w]
puts -nonewline $handle [join $lines \n]
close $handle
