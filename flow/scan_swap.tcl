source [file join [file dirname [info script]] load.tcl]

load_stage $build_dir/2_1_floorplan.odb $mission_sdc

# SCAN FLOP SWAP
# Each flop is rebuilt as its scan twin under the same name, nets and placement group. SCE goes to the scan
# enable port, SCD stays open until the chains are stitched after global placement.
set db [ord::get_db]
set scan_enable [[block] findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create [block] $scan_enable_port]
  [[block] findBTerm $scan_enable_port] connect $scan_enable
}
array set twin $scan_flop_twins
set swapped 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists twin($master_name)]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] [$db findMaster $twin($master_name)] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

set remaining 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]]
      && ![string match sg13g2_*lgcp* [$master getName]]} {
    puts "not swapped: [$inst getName] [[$inst getMaster] getName]"
    incr remaining
  }
}
if {$remaining > 0} {
  error "$remaining flops have no scan twin"
}
puts "scan flops: $swapped"

# UTILIZATION WITH SCAN FLOPS
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [[block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set figures [open $report_dir/scan_swap.txt w]
puts $figures "scan_flops $swapped"
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "utilization %.4f" [expr {$cell_area / $core_area}]]
close $figures

save_stage 2_2_scan_swap
