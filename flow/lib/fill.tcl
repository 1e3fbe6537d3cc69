source $::env(FLOW_DIR)/lib/common.tcl
source $block_dir/route.tcl
set ::clock_tree_built 1
open_stage 16_detail_route

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
filler_placement [filler_masters]
check_placement -verbose
global_connect
check_gates

save_stage 17_fill
