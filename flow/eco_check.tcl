source flow/config.tcl
read_db $build_dir/eco_check.odb
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
