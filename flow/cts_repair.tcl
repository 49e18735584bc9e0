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

# INPUT BUFFERS AT THE PINS
# buffer_ports leaves an input alone when an earlier repair has buffered it already, and setup repair may
# then remove that buffer or move it off towards the loads (smp_valid and scan_in[7] of release 1.0). So
# an input whose only load is not a buffer within port_buffer_reach of its pin gets a buffer of its own at
# the core edge beside the pin. Once repair_design has sized them, the input buffers are kept in place.
set core [[block] getCoreArea]
set input_buffers {}
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match $port_buffer_ignored [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set load [lindex $loads 0]
  lassign [$load getLocation] x y
  if {[llength $loads] == 1 && [string match $port_buffer_masters [[$load getMaster] getName]]
      && abs($x - $pin_x) + abs($y - $pin_y) <= [dbu $port_buffer_reach]} {
    lappend input_buffers [$load getName]
    continue
  }
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location [list [um $x] [um $y]] \
    -buffer_name port_buffer
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match $port_buffer_masters [[[$iterm getInst] getMaster] getName]]} {
      lappend input_buffers [[$iterm getInst] getName]
    }
  }
}

# SETUP AND HOLD
repair_design
foreach name $input_buffers {
  set_dont_touch [get_cells $name]
}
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
