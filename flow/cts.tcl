source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

load_scenes $build_dir/4_1_scan_clock.odb {wideband}

# FUNCTIONAL TREES
# One tree serves both functional modes, because the clk_core root sits behind the clock mux and the test
# mux. The mux-side flops of clk_wb and clk_nb get their own small trees in the same call.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -root_buf $cts_root_buffer -apply_ndr $cts_ndr \
  {*}[clock_tree_options $cts_max_skew]

# A clock of a few flops can be left without a tree, so each mux side is checked.
foreach root $small_clock_roots {
  set net [[[block] findInst $root] findITerm X]
  set net [$net getNet]
  if {[llength [clock_sinks $net]] > 0 && [llength [tree_cells $net]] == 0} {
    insert_buffer -net [$net getName] -buffer_cell $cts_root_buffer -buffer_name [string map {. _} $root]_tree
  }
}

# MUX-SIDE CLOCKS
# The tree builder delays the functional input of each source's test mux to the arrival of clk_core. That
# leaves the clock mux's enable flops, which launch on the falling edge, late for the gating check at the
# AND gates half a cycle later, and nothing else that they clock meets clk_core. Where the settings ask, the
# input moves up its branch while it arrives later than the limit.
proc port_above {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [cell_kind [$driver getInst]] ni {buffer inverter}} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

if {[info exists mux_side_arrival_max]} {
  estimate_parasitics -placement
  set lift_report [open $report_dir/mux_side_clocks.txt w]
  foreach root $small_clock_roots {
    foreach iterm [[[block] findInst $root] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "S"} {
        continue
      }
      set port [port_above [$iterm getNet]]
      if {$port eq "" || $port eq $scan_clock_port} {
        continue
      }
      set before [sink_arrival $iterm]
      while {[sink_arrival $iterm] > $mux_side_arrival_max} {
        set target [net_above $iterm]
        if {$target eq "NULL"} {
          break
        }
        move_load $iterm $target
        estimate_parasitics -placement
      }
      puts $lift_report [format "%s/%s from %s arrival_ns %.3f to %.3f" $root [[$iterm getMTerm] getName] $port \
        $before [sink_arrival $iterm]]
    }
  }
  close $lift_report
}

# SRAM CLOCK LEAD
# Each SRAM clock pin moves up its branch, above one buffer or two inverters at a time, while it leads the
# mean flop arrival of clk_core by less than the target, and as long as the net above does not lead by more
# than the limit. The read path from the macro gains the lead, and so does the hold at its inputs.
estimate_parasitics -placement
set core_root [[[block] findInst $core_root_cell] findITerm X]
set core_net [$core_root getNet]
set flop_sum 0.0
set flop_count 0
set sram_pins {}
foreach iterm [clock_sinks $core_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } else {
    set flop_sum [expr {$flop_sum + [sink_arrival $iterm]}]
    incr flop_count
  }
}
set flop_mean [expr {$flop_sum / $flop_count}]
set lead_report [open $report_dir/sram_clock_lead.txt w]
puts $lead_report [format "flop_mean_arrival_ns %.3f flops %d" $flop_mean $flop_count]
for {set round 0} {$round < $sram_lead_rounds} {incr round} {
  set moved 0
  foreach iterm $sram_pins {
    set lead [expr {$flop_mean - [sink_arrival $iterm]}]
    if {$lead >= $sram_lead_target} {
      continue
    }
    set target [net_above $iterm]
    if {$target eq "NULL"} {
      continue
    }
    set driver [driver_iterm $target]
    set above [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$flop_mean - [get_property $above arrival_max_rise] > $sram_lead_max} {
      continue
    }
    move_load $iterm $target
    incr moved
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach iterm $sram_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts $lead_report [format "%s net %s fanout %d lead_ns %.3f" $name [[$iterm getNet] getName] \
    [load_count [$iterm getNet]] [expr {$flop_mean - [sink_arrival $iterm]}]]
}
close $lead_report

# CLOCK PORT BUFFERS
# Only where the settings ask for it. The tree builder puts a clock's root buffer where its sinks balance,
# which can leave the port's net hundreds of microns long. Flat timing of the routed layout then sees the
# wire's resistance shield part of its capacitance from the driver at the port, while the hand-off timing
# model lumps the whole net onto its clock pin, so the model's clock arrives late and its input hold at that
# clock reads low. A clock input whose nearest load stands further than clock_port_reach from its pin gets a
# root buffer at the core edge beside the pin, which keeps the port's net short; the long wire then lies
# inside the block, where both views time it alike.
if {[info exists clock_port_reach]} {
  set core [[block] getCoreArea]
  set port_report [open $report_dir/clock_port_buffers.txt w]
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq {} || $nearest <= $clock_port_reach} {
      puts $port_report [format "%s nearest_load_um %s kept" [$bterm getName] $nearest]
      continue
    }
    set rule [$net getNonDefaultRule]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$net getName]] -location [list [um $x] [um $y]] \
      -buffer_name clock_port_buffer
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set tree_net [[output_iterm $inst] getNet]
      $tree_net setSigType CLOCK
      if {$rule ne "NULL"} {
        $tree_net setNonDefaultRule $rule
      }
      puts $port_report [format "%s nearest_load_um %.1f buffer %s net %s" [$bterm getName] $nearest \
        [$inst getName] [$tree_net getName]]
    }
  }
  close $port_report
}

detailed_placement -max_displacement $max_displacement
check_placement
report_cts -out_file $report_dir/cts.txt

save_stage 4_2_clock_tree
