source [file join [file dirname [info script]] load.tcl]

load_stage $build_dir/3_2_scan_stitch.odb $mission_sdc

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
if {[info exists tie_group_size]} {
  source [file join [file dirname [info script]] tie_share.tcl]
}
global_connect

# SETUP REPAIR
# Only where the settings ask for it, ahead of the tree, on paths that placement left long.
if {[info exists place_setup_margin]} {
  repair_timing -setup -setup_margin $place_setup_margin
  global_connect
}

# LEGALIZATION
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# CELL COUNT
set counts [open $report_dir/place_cells.txt w]
set placed 0
set buffers 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr placed
  set kind [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $kind]} {
    incr buffers
  }
  incr kinds($kind)
}
puts $counts "placed_instances $placed"
puts $counts "macros [llength [macro_insts]]"
puts $counts "buffers $buffers"
foreach kind [lsort [array names kinds]] {
  puts $counts "cell $kind $kinds($kind)"
}
close $counts

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
