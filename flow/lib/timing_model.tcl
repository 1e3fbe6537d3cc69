source $::env(FLOW_DIR)/lib/common.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# ONE CORNER ALONE
# Each model is written in a session with only its own corner loaded, because with several corners the fast
# model takes the slow clock-to-output and hides hold misses at the top.
read_corner_libraries $corner
read_db $::env(VIEWS_DB)

# CONSTRAINTS AND PARASITICS
# The output loads are cleared before the parasitics are read. With the SDC's 10 fF in place, every
# clock-to-output arc carried that load as well as its own load table (up to 30 ps late at SS on run P8),
# although write_timing_model sets the loads aside.
set ::clock_tree_built 1
set ::timing_model_view 1               ;# func.sdc then sets no port drivers
read_constraints
set_load 0 [all_outputs]
read_spef $views_dir/$design.spef
set_propagated_clock [all_clocks]

# TIMING MODEL
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner -cell_name $design_top $views_dir/${design}_$corner.lib
