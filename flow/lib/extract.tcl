source $::env(FLOW_DIR)/lib/common.tcl

read_libraries
read_db $build_dir/$::env(EXTRACT_STAGE).odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_STAGE).spef
