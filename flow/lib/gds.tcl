source $::env(FLOW_DIR)/lib/common.tcl
source $block_dir/route.tcl

# DEF OF THE FILLED LAYOUT
read_db $build_dir/18_eco.odb
set def_file $build_dir/18_eco.def
write_def $def_file

# STREAM
# KLayout reads the DEF with the kit's LEF abstracts and layer map, then takes each cell's layout from the
# kit's GDS. The LEF paths are given whole, because relative ones count from the DEF's folder.
set lef_files [list $tech_lef]
set gds_files {}
foreach flavor [lsort -unique [concat $vt_flavors $extra_flavors_allowed]] {
  lappend lef_files [cell_lef $flavor]
  lappend gds_files {*}[glob $platform_dir/gds/asap7sc7p5t_28_${flavor}_*.gds]
}
foreach macro $macro_masters {
  lappend lef_files $platform_dir/lef/$macro.lef
}
exec klayout -zz -r $flow_dir/lib/gds.py -rd top=$design_top -rd def_file=$def_file \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lef_files=[join $lef_files ,] -rd gds_files=[join $gds_files ,] \
  -rd empty_cells=$gds_empty_cells -rd out_file=$build_dir/$design.gds >@ stdout 2>@ stderr
