source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_scenes $build_dir/route.odb $repair_modes
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/route_nominal.spef
