source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_scenes $build_dir/$::env(FINAL_SOURCE).odb $repair_modes
global_connect

# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells $netlist_skip_cells $build_dir/final.v

# EXTRACTION
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final_nominal.spef
