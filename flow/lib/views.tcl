source $::env(FLOW_DIR)/lib/common.tcl
set views_dir $::env(VIEWS_DIR)

read_libraries
read_db $::env(VIEWS_DB)

# ABSTRACT
set lef_file $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Nothing above the top signal layer is obstructed, because the chip grid lands on the M8 and M9 supply pins.
set top_obstruction [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getNumber]
set handle [open $lef_file r]
set lines [split [read $handle] \n]
close $handle
set kept {}
set in_obstructions 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set dropped 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    set dropped [expr {[[[ord::get_db_tech] findLayer $layer_name] getNumber] > $top_obstruction}]
  }
  if {!$dropped} {
    lappend kept $line
  }
}
set handle [open $lef_file w]
puts -nonewline $handle [join $kept \n]
close $handle

# NETLIST
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $views_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $views_dir/${design}_power.v

# PARASITICS
# A database that is placed but not yet routed can only be tried with estimates, and such views are never
# handed off. Extraction comes last, because it drops the router's patches from the session.
set spef_file $views_dir/$design.spef
file delete $spef_file
if {$::env(VIEWS_ESTIMATED)} {
  read_constraints
  estimate_parasitics -placement -spef_file $spef_file
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
}

# write_spef only warns when nothing was extracted, such as on a database without routes.
if {![file exists $spef_file]} {
  error "no parasitics were written to $spef_file"
}
