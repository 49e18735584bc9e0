source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]

set ::clock_tree_built 1
load_scenes $build_dir/eco1_apply.odb $repair_modes \
  [list slow $build_dir/eco1_apply_slow.spef fast $build_dir/eco1_apply_fast.spef]
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# TIMING AT THE SLOW CORNER'S EXTRACTION
# The parasitics are this layout's own, scaled to each corner as sign-off scales them, so the margins cover
# only what flow and sign-off were measured to differ by.
report_scenes $report_dir/eco1_timing_before_repair.txt
set worst_setup 1e9
set worst_hold 1e9
foreach name [scene_names] {
  set scene [sta::find_scene $name]
  set worst_setup [expr {min($worst_setup, [sta::worst_slack_scene $scene max] * 1e9)}]
  set worst_hold [expr {min($worst_hold, [sta::worst_slack_scene $scene min] * 1e9)}]
}
set repair_report [open $report_dir/eco1_repair.txt w]
puts $repair_report [format "before setup %.3f hold %.3f margins %.3f %.3f" $worst_setup $worst_hold \
  $eco1_setup_margin $eco1_hold_margin]

# REPAIR OF NEW CELLS
# Start cells are kept from sizing and buffering and locked in place, so only new cells change.
if {$worst_setup < $eco1_setup_margin || $worst_hold < $eco1_hold_margin} {
  set start_status [dict create]
  foreach inst [[block] getInsts] {
    if {![string match eco1_* [$inst getName]] && ![string match *drop_* [$inst getName]]} {
      $inst setDoNotTouch 1
      dict set start_status [$inst getName] [$inst getPlacementStatus]
    }
  }
  set before [llength [[block] getInsts]]
  global_route -start_incremental
  remove_fillers
  repair_timing -setup -hold -setup_margin $eco1_setup_margin -hold_margin $eco1_hold_margin
  foreach name [dict keys $start_status] {
    [[block] findInst $name] setPlacementStatus LOCKED
  }
  detailed_placement -max_displacement [list $max_displacement $max_displacement]
  foreach {name status} $start_status {
    set inst [[block] findInst $name]
    $inst setPlacementStatus $status
    $inst setDoNotTouch 0
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco1_repair_drc.rpt -or_seed $route_seed -verbose 1
  puts $repair_report "repair cells [expr {[llength [[block] getInsts]] - $before}] (fill included)"
} else {
  puts $repair_report "no repair: every scene meets the margins"
}
close $repair_report

# SCAN CHAINS
# Traced from each scan input through buffers to the next scan data pin, and through lockup latches, so
# the report shows the chains as the database now holds them.
proc chain_next {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      }
      if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        return [list lockup $inst]
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

set report [open $report_dir/scan_chains.txt w]
set total 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[[block] findBTerm "$scan_in_port\[$chain\]"] getNet]
  set length 0
  set lockups 0
  set visited {}
  while {1} {
    set next [chain_next $net]
    if {$next eq {}} {
      break
    }
    lassign $next kind inst
    if {[lsearch -exact $visited $inst] >= 0} {
      error "scan chain $chain loops at [$inst getName]"
    }
    lappend visited $inst
    if {$kind eq "flop"} {
      incr length
    } else {
      incr lockups
    }
    set net [[$inst findITerm Q] getNet]
  }
  puts $report "chain $chain length $length lockups $lockups last [$inst getName]"
  incr total $length
}
puts $report "flops $total"
close $report

save_stage eco1_repair
