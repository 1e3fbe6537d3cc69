source $::env(ECO_SCRIPTS)/counter_common.tcl
set stage $::env(ECO_STAGE)
open_stage $stage
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# A pin that stopped an earlier attempt (DRT-1231) has the wires of every net on its cell routed again.
set cleared 0
set handle [open $::env(ECO_ACCESS_PINS) r]
foreach pin_name [split [read $handle] \n] {
  if {$pin_name eq ""} continue
  regexp {^(.*)/[^/]+$} $pin_name -> inst_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "counter ECO: no cell for pin $pin_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
close $handle
puts "counter ECO: wires of $cleared nets beside pins without access destroyed"

detailed_route -output_drc $build_dir/reports/${stage}_route_drc.rpt -verbose 1

# FILL
# The base's fill returns wherever no new cell stands, and new fill closes the gaps around the new cells.
set units [$block getDbUnitsPerMicron]
set bucket [expr {5 * $units}]
set handle [open $build_dir/reports/20_counter_base_cells.txt r]
set base_cells {}
foreach name [split [read $handle] \n] {
  dict set base_cells $name 1
}
close $handle
set buckets {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} continue
  set box [$inst getBBox]
  for {set column [expr {[$box xMin] / $bucket}]} {$column <= [$box xMax] / $bucket} {incr column} {
    dict lappend buckets [list $column [expr {[$box yMin] / $bucket}]] $box
  }
}
set restored 0
set left_out 0
set handle [open $build_dir/reports/20_counter_base_fill.txt r]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set top [expr {$y + [$master getHeight]}]
  set overlaps 0
  for {set column [expr {$x / $bucket}]} {$column <= $right / $bucket} {incr column} {
    if {![dict exists $buckets [list $column [expr {$y / $bucket}]]]} continue
    foreach box [dict get $buckets [list $column [expr {$y / $bucket}]]] {
      if {[$box xMin] < $right && [$box xMax] > $x && [$box yMin] < $top && [$box yMax] > $y} {
        set overlaps 1
      }
    }
  }
  if {$overlaps} {
    incr left_out
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $handle
puts "counter ECO: $restored fill cells of the base restored, $left_out left out beside new cells"
filler_placement [filler_masters]
check_placement -verbose
global_connect
check_gates

# Cells that the base does not have, for the ECO's figures and picture
set handle [open $build_dir/reports/${stage}_routed_added_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $handle [$inst getName]
  }
}
close $handle

save_stage ${stage}_routed
