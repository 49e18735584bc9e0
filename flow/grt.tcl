source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_scenes $build_dir/cts.odb $repair_modes

# GLOBAL ROUTE
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes $report_dir/grt_timing_before_repair.txt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement

estimate_parasitics -global_routing
report_scenes $report_dir/grt_timing.txt
foreach scene [scene_names] {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end >> $report_dir/grt_paths.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $report_dir/grt_paths.txt
}
report_checks -path_delay max -scenes wideband_slow -group_path_count 3 -fields {fanout capacitance slew} \
  >> $report_dir/grt_paths.txt

save_stage grt
