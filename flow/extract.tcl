source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(STAGE)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/$::env(STAGE).spef
