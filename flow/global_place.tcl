source [file join [file dirname [info script]] load.tcl]

load_stage $build_dir/2_3_power_grid.odb $mission_sdc

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density {*}[global_placement_options $place_seed]

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
