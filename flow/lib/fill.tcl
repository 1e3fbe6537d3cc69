source $::env(FLOW_DIR)/lib/common.tcl
source $block_dir/route.tcl
set ::clock_tree_built 1
open_stage 16_detail_route

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Each row gap
# takes a filler of its neighbours' implant, so the fillers come in every flavor that is placed.
set fillers {}
foreach flavor [lsort -unique [concat $vt_flavors $extra_flavors_allowed]] {
  foreach cell $fill_cells {
    lappend fillers [regsub {_[A-Z]+$} $cell _$flavor]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_gates

save_stage 17_fill
