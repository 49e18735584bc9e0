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

# SCAN INPUT BUFFERS
# buffer_ports leaves a port alone when an earlier repair has buffered it already, and that slew buffer sits
# near the loads. Where a chain's first flop lies across the die, its scan input then drives a wire of a
# millimetre or more, whose delay the block's timing model misses by over 10 ps. Such an input gets a buffer
# of its own at the core edge beside its pin, as the other inputs have, which repair may not move.
set core [[block] getCoreArea]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [[block] findBTerm "$scan_in_port\[$chain\]"]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne {} && $nearest > [dbu $scan_input_reach]} {
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    set buffer [insert_buffer -buffer_cell $scan_input_buffer -net [get_nets [[$bterm getNet] getName]] \
      -location [list [um $x] [um $y]] -buffer_name scan_input_$chain]
    set_dont_touch $buffer
  }
}

# SETUP AND HOLD
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement

# BUFFER CHAINS
# Only where the settings ask for it. A repair buffer whose input net has no other load than itself, driven
# by another repair buffer, is the second of a chain: the first can drive its loads. These are removed, and
# slew, setup and hold are repaired again after, so that the repair puts back only the buffers it needs.
proc repair_buffer {inst} {
  if {[$inst isDoNotTouch] || ![string match $::repair_buffer_master [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pattern $::repair_buffer_names {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc placed_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

if {[info exists remove_buffer_chains] && $remove_buffer_chains} {
  set chain_buffers {}
  foreach inst [[block] getInsts] {
    if {![repair_buffer $inst]} {
      continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [repair_buffer [$iterm getInst]]} {
        lappend chain_buffers [$inst getName]
      }
    }
  }
  set area_before [placed_area]
  set cells_before [llength [[block] getInsts]]
  if {[llength $chain_buffers] > 0} {
    remove_buffers {*}$chain_buffers
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement -max_displacement $max_displacement
    check_placement
  }
  puts [format "buffer chains: %d buffers removed, cells %d to %d, placed area %.1f to %.1f um2" \
    [llength $chain_buffers] $cells_before [llength [[block] getInsts]] $area_before [placed_area]]
}

# POWER RECOVERY
# Only where the settings ask for it. Cells on paths with more setup slack than the margin are made smaller
# in every mode at once; slew and hold are repaired again after, and the changed cells are counted.
if {[info exists power_recover_margin]} {
  estimate_parasitics -placement
  set masters [dict create]
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  report_scenes $report_dir/cts_timing_before_recovery.txt
  set recovery_area_before [placed_area]
  repair_timing -recover_power 100 -setup_margin $power_recover_margin
  repair_design
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement -max_displacement $max_displacement
  check_placement

  set file [open $report_dir/power_recovery.txt w]
  set smaller 0
  set larger 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      continue
    }
    set before [dict get $masters $name]
    set after [[$inst getMaster] getName]
    if {$before eq $after} {
      continue
    }
    set width_before [[[ord::get_db] findMaster $before] getWidth]
    if {[[$inst getMaster] getWidth] < $width_before} {
      incr smaller
    } else {
      incr larger
    }
    puts $file "$name $before $after"
  }
  close $file
  puts "power recovery: $smaller cells made smaller, $larger larger, [llength [[block] getInsts]] cells"
  puts [format "power recovery: placed area %.1f to %.1f um2" $recovery_area_before [placed_area]]
}

estimate_parasitics -placement
report_scenes $report_dir/cts_timing.txt
foreach scene [scene_names] {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end >> $report_dir/cts_paths.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $report_dir/cts_paths.txt
}

save_stage cts
