source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_scenes $build_dir/route.odb $repair_modes
set_routing_layers -signal $route_layers -clock $clock_route_layers

# ECO ON THE ROUTED DATABASE
# The fill cells make way for new cells and come back once the changed nets are routed again.
remove_fillers
repair_routed $eco_setup_margin $hold_margin $rcx_rules $route_seed
filler_placement $fill_cells
global_connect
check_placement

extract_parasitics -ext_model_file $rcx_rules
report_scenes $report_dir/eco_timing.txt

save_stage eco
