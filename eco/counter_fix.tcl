source $::env(ECO_SCRIPTS)/counter_common.tcl
set stage $::env(ECO_STAGE)
open_stage $stage $build_dir/$stage.spef
set block [ord::get_db_block]
set pins_before [net_pins]
set places_before [cell_places]
remove_fillers
global_route -start_incremental

# SETUP AT SS
# Cells on paths that miss setup take their SLVT twins, which have the same footprint, so nothing moves.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $synth_dont_use
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin_ps

# HOLD
# Every endpoint under the hold margin in any mode and corner gets delay cells ahead of it, one for each step
# that it lacks, as far as its setup slack at SS pays for them.
unset_dont_use [get_lib_cells */$eco_hold_cell]
set hold_slack {}
foreach report [glob $build_dir/reports/${stage}_timing_*.txt] {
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
set added 0
dict for {pin_name slack} $hold_slack {
  set pin [get_pins $pin_name]
  set setup_slack [get_property $pin slack_max]
  set needed [expr {int(ceil(($eco_hold_margin_ps - $slack) / $eco_hold_step_ps))}]
  set count [expr {min($needed, int(floor($setup_slack / $eco_hold_setup_room_ps)))}]
  if {$count < 1} {
    puts "counter ECO: $pin_name keeps its hold slack of $slack ps, setup slack $setup_slack ps"
    continue
  }
  for {set cell 0} {$cell < $count} {incr cell} {
    incr added
    set name ${stage}_hold_$added
    insert_buffer -load_pins $pin -buffer_cell [get_lib_cells */$eco_hold_cell] -buffer_name $name -net_name $name
  }
}
puts "counter ECO: $added delay cells for hold at [dict size $hold_slack] endpoints"

legalize_new $places_before
destroy_changed_wires $pins_before $places_before $build_dir/reports/$::env(ECO_NEXT)_rerouted_nets.txt
global_route -end_incremental -congestion_report_file $build_dir/reports/$::env(ECO_NEXT)_congestion.rpt

save_stage $::env(ECO_NEXT)
