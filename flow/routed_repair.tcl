source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_scenes $build_dir/route.odb $repair_modes \
  [list slow $build_dir/route_slow.spef fast $build_dir/route_fast.spef]
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# TIMING AT EACH CORNER'S EXTRACTION
# The parasitics are this layout's own, scaled to each corner as sign-off scales them, so the margins cover
# only what flow and sign-off differ by.
report_scenes $report_dir/routed_timing_before_repair.txt
set worst_setup 1e9
set worst_hold 1e9
foreach name [scene_names] {
  set scene [sta::find_scene $name]
  set worst_setup [expr {min($worst_setup, [sta::worst_slack_scene $scene max] * 1e9)}]
  set worst_hold [expr {min($worst_hold, [sta::worst_slack_scene $scene min] * 1e9)}]
}
set repair_report [open $report_dir/routed_repair.txt w]
puts $repair_report [format "before setup %.3f hold %.3f margins %.3f %.3f" $worst_setup $worst_hold \
  $routed_setup_margin $routed_hold_margin]

# REPAIR
if {$worst_setup < $routed_setup_margin || $worst_hold < $routed_hold_margin} {
  set before [llength [[block] getInsts]]
  global_route -start_incremental
  remove_fillers
  repair_timing -setup -hold -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin
  detailed_placement -max_displacement $max_displacement
  filler_placement $fill_cells
  global_connect
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/routed_repair_drc.rpt -or_seed $route_seed -verbose 1
  puts $repair_report "repair cells [expr {[llength [[block] getInsts]] - $before}] (fill included)"
  puts $repair_report "antenna_violations [check_antennas -report_file $report_dir/routed_repair_antennas.txt]"
  puts $repair_report "wiring_faults [wiring_fault_count]"
} else {
  puts $repair_report "no repair: every scene meets the margins"
}
close $repair_report

save_stage routed_repair
