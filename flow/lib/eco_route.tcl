source $::env(FLOW_DIR)/lib/common.tcl
source $block_dir/route.tcl
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
open_stage 18_eco_edit_$round
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# The router can stop in an optimization pass with DRT-1231 on a pin whose net was not touched by the ECO.
# Each such pin from an earlier attempt has the wires of every net on its cell destroyed, and those nets are
# routed again from their guides.
set access_pins {}
if {[file exists $::env(ECO_ACCESS_PINS)]} {
  set handle [open $::env(ECO_ACCESS_PINS) r]
  set access_pins [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
}
set cleared 0
foreach pin_name $access_pins {
  regexp {^(.*)/[^/]+$} $pin_name -> inst_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "routed ECO: no cell for pin $pin_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
puts "routed ECO: [llength $access_pins] pins without access, wires of $cleared nets destroyed"

detailed_route -output_drc $build_dir/reports/18_route_drc_$round.rpt -verbose 1

# FILL
filler_placement [filler_masters]
check_placement -verbose
global_connect
check_gates

save_stage 18_eco_$round
