source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_scenes $build_dir/grt.odb $repair_modes
set_routing_layers -signal $route_layers -clock $clock_route_layers

# FILL
# The fill cells go in ahead of the router, so that it sees their Metal1 rails.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -or_seed $route_seed -verbose 1
set antennas [check_antennas -report_file $report_dir/route_antennas.txt]
set wiring [wiring_fault_count]

# SUMMARY
set markers 0
set file [open $report_dir/route_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $file
set fillers 0
foreach inst [[block] getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    incr fillers
  }
}
set summary [open $report_dir/route_summary.txt w]
puts $summary "router_violations $markers"
puts $summary "antenna_violations $antennas"
puts $summary "wiring_faults $wiring"
puts $summary "fill_cells $fillers"
close $summary

save_stage route
