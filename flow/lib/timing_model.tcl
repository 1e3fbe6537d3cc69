source $::env(FLOW_DIR)/lib/common.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# ONE CORNER ALONE
# Each model is written in a session with only its own corner loaded, because with several corners the fast
# model takes the slow clock-to-output and hides hold misses at the top.
read_corner_libraries $corner
read_db $::env(VIEWS_DB)

# PARASITICS AND CONSTRAINTS
read_spef $views_dir/$design.spef
set ::clock_tree_built 1
set ::timing_model_view 1               ;# func.sdc then sets no port drivers
read_constraints
set_propagated_clock [all_clocks]

# TIMING MODEL
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
