source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_scenes $build_dir/final.odb $repair_modes \
  [list slow $build_dir/final_slow.spef fast $build_dir/final_fast.spef]

report_scenes $report_dir/final_timing.txt
file delete $report_dir/final_paths.txt
foreach scene [scene_names] {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end >> $report_dir/final_paths.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $report_dir/final_paths.txt
}
report_checks -path_delay max -scenes wideband_slow -group_path_count 3 -fields {fanout capacitance slew} \
  >> $report_dir/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/final_paths.txt
