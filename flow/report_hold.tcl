source [file join [file dirname [info script]] load.tcl]

set mode $::env(HOLD_MODE)
set path_count 200

# ONE MODE AT THE FAST CORNER
read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat $std_lib_fast $macro_libs_fast] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc [dict get $mode_sdcs $mode]
source $rc_script
read_spef $build_dir/final_fast.spef

# ENDPOINT CLASSES
proc pin_class {pin start} {
  set inst [$pin instance]
  set start_name [get_full_name $start]
  if {$inst eq "NULL" || $inst eq ""} {
    return output_port
  }
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[string match "RM_IHPSG13_*" $master]} {
    return sram_pin
  }
  if {[string match "scan_lockup_*" $name]} {
    return lockup_latch
  }
  if {[string match "smp_*" $start_name]} {
    return sample_input
  }
  if {[string match "apb_*" $start_name] || [string match "*reset*" $start_name] || [string match "*rst*" $start_name]} {
    return apb_or_reset_input
  }
  if {[string match "trc_*" $start_name]} {
    return trace_input
  }
  if {[string match "scan_*" $start_name]} {
    return scan_input
  }
  return register
}

set out [open $report_dir/hold_paths_$mode.txt w]
puts $out [format "%-8s %-18s %8s  %-10s %-10s %s" mode class slack_ns start_clk end_clk "startpoint -> endpoint"]
set worst [dict create]
set counts [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  set class [pin_class $end $start]
  if {$class eq "register" && $start_clock ne $end_clock} {
    set class crossing
  }
  dict incr counts $class
  if {![dict exists $worst $class]} {
    dict set worst $class $slack
  }
  puts $out [format "%-8s %-18s %8.3f  %-10s %-10s %s -> %s" $mode $class $slack $start_clock $end_clock \
    [get_full_name $start] [get_full_name $end]]
}
puts $out ""
puts $out "endpoints by class, up to $path_count in each path group (class, endpoints, worst slack in ns):"
foreach class [lsort [dict keys $counts]] {
  puts $out [format "summary %-8s %-18s %4d %8.3f" $mode $class [dict get $counts $class] [dict get $worst $class]]
}
puts $out [format "summary %-8s %-18s %8.3f" $mode worst_hold [expr {[sta::worst_slack_cmd min] * 1e9}]]

# INPUT GROUPS AND SRAMS
# The worst hold path from each group of input ports, and into each SRAM, whether or not it is among the above.
puts $out ""
set input_groups {smp smp_* apb apb_* trc trc_in* scan {scan_in* scan_en}}
foreach {group pattern} $input_groups {
  set ports [get_ports -quiet $pattern]
  set paths [expr {[llength $ports] ? [find_timing_paths -from $ports -path_delay min -sort_by_slack] : {}}]
  if {[llength $paths] == 0} {
    puts $out [format "summary %-8s input_%-12s %8s" $mode $group none]
    continue
  }
  set path_end [lindex $paths 0]
  puts $out [format "summary %-8s input_%-12s %8.3f %s -> %s" $mode $group [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
set detail [open $report_dir/hold_detail_$mode.txt w]
close $detail
foreach pattern {smp_* trc_in*} {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports]} {
    report_checks -path_delay min -from $ports -format full_clock_expanded >> $report_dir/hold_detail_$mode.txt
  }
}
set sram_pins {}
foreach inst [macro_insts] {
  lappend sram_pins {*}[get_pins -quiet [$inst getName]/*]
}
report_checks -path_delay min -to $sram_pins -format full_clock_expanded >> $report_dir/hold_detail_$mode.txt
foreach inst [macro_insts] {
  set pins [get_pins -quiet [$inst getName]/*]
  set paths [find_timing_paths -to $pins -path_delay min -sort_by_slack]
  if {[llength $paths] == 0} {
    continue
  }
  set path_end [lindex $paths 0]
  puts $out [format "summary %-8s sram %-13s %8.3f %s" $mode [lindex [split [$inst getName] .] end-1] \
    [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
}

# HOLD BUFFERS
# The repair names its cells hold*. Each is followed downstream through further buffers to the pins it feeds.
if {$mode eq [lindex $repair_modes 0]} {
  set buffers [open $report_dir/hold_buffers.txt w]
  set by_class [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match "hold*" $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set sinks {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set next [$load getInst]
          if {[string match "hold*" [$next getName]]} {
            lappend queue $next
          } else {
            lappend sinks $load
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend sinks port
        }
      }
    }
    set classes {}
    set sram top
    foreach sink $sinks {
      if {$sink eq "port"} {
        lappend classes output_port
      } elseif {[[[$sink getInst] getMaster] isBlock]} {
        lappend classes sram_pin
        set sram [lindex [split [[$sink getInst] getName] .] end-1]
      } elseif {[string match "scan_lockup_*" [[$sink getInst] getName]]} {
        lappend classes lockup_latch
      } else {
        lappend classes register_or_logic
        set sram [join [lrange [split [[$sink getInst] getName] .] 0 end-1] .]
        if {$sram eq ""} {
          set sram top
        }
      }
    }
    set class [lindex [lsort -unique $classes] 0]

    # upstream through port and hold buffers to a port, if the path starts at one
    set current $inst
    for {set step 0} {$step < 50} {incr step} {
      set input NULL
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
        }
      }
      if {$input eq "NULL"} {
        break
      }
      set bterms [$input getBTerms]
      if {[llength $bterms] > 0} {
        set port [[lindex $bterms 0] getName]
        set class "input_[lindex [split $port _\[] 0]"
        break
      }
      set driver NULL
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^(hold|input)[0-9]+$} [$driver getName]]} {
        break
      }
      set current $driver
    }
    dict incr by_class $class
    dict incr by_class "$class $sram"
    puts $buffers [format "%-16s %-18s %-14s %-7s %9.2f %9.2f" $name [[$inst getMaster] getName] $class $sram \
      [um $x] [um $y]]
  }
  foreach class [lsort [dict keys $by_class]] {
    puts $buffers [format "summary hold_buffers %-18s %5d" $class [dict get $by_class $class]]
  }
  close $buffers
}
close $out
