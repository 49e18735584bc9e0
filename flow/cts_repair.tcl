source [file join [file dirname [info script]] load.tcl]

# The constraints are read again behind the tree, so that every clock is propagated and the port budgets
# count from the mean arrival at the registers.
set ::clock_tree_built 1
load_scenes $build_dir/4_2_clock_tree.odb $repair_modes
estimate_parasitics -placement
report_scenes $report_dir/cts_timing_before_repair.txt

# PORT BUFFERS
# Every port that switches gets a buffer of its own. Clock inputs and ports held by case analysis are left
# out by buffer_ports.
buffer_ports -inputs -outputs

# SETUP AND HOLD
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement

estimate_parasitics -placement
report_scenes $report_dir/cts_timing.txt
foreach scene [scene_names] {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end >> $report_dir/cts_paths.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $report_dir/cts_paths.txt
}

save_stage cts
