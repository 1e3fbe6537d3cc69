source $::env(FLOW_DIR)/lib/common.tcl

read_libraries
read_verilog $build_dir/1_synth.v
link_design $design_top
restrict_cells

# FIXED OUTLINE
# A drop-in tile takes its die from the block setup, with the core inside the usual margin.
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
read_constraints
puts [format "outline: die %.3f x %.3f um, fixed" $die_width $die_height]

# MACROS AND KEEP-OUTS
source $block_dir/floorplan.tcl

save_stage 2_floorplan
