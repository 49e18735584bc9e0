source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_scenes $::env(ECO_START) $repair_modes
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [[block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  return $iterm
}

# START
# Every cell keeps its master, place and orientation. The router's incremental mode opens before any edit.
set start_cells {}
foreach inst [[block] getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# PLAN
set plan [open $::env(ECO_PLAN)]
set lines [split [read $plan] "\n"]
close $plan

# Nets that lose a pin lose their wires. Nets that only gain one keep their wiring and get a branch, so that a
# clock net joined by a spare flop keeps its tree.
set touched {}
proc touch {net change} {
  if {![dict exists $::touched [$net getName]] || $change eq "lost"} {
    dict set ::touched [$net getName] $change
  }
}

# A spare input leaves its tie for the net that the plan gives.
proc join_pin {inst_name pin net} {
  set iterm [find_iterm [find_inst $inst_name] $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || ![string match "spare_*_tie_*" [$old getName]]} {
    error "$inst_name/$pin is not on a spare tie"
  }
  touch $old lost
  $iterm disconnect
  $iterm connect $net
  touch $net gained
}

# The spare cells and their ties are kept from repair: they are opened for the edit and kept again after it.
set spare_insts {}
set spare_ties {}
foreach line $lines {
  if {[lindex [split $line " "] 0] eq "cell"} {
    set inst [find_inst [lindex [split $line " "] 2]]
    lappend spare_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match "spare_*_tie_*" [$net getName]]} {
        dict set spare_ties [$net getName] $net
      }
    }
  }
}
unset_dont_touch $spare_insts
unset_dont_touch [dict values $spare_ties]

set new_nets {}
foreach line $lines {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [split $line " "]
  if {[lindex $words 0] eq "cell"} {
    lassign $words - item inst_name master output
    set inst [find_inst $inst_name]
    if {[[$inst getMaster] getName] ne $master} {
      error "$inst_name is no $master"
    }
    set net [odb::dbNet_create [block] eco_$item]
    [find_iterm $inst $output] connect $net
    dict set new_nets $item $net
    touch $net lost
  }
}

foreach line $lines {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [split $line " "]
  set kind [lindex $words 0]
  if {$kind eq "join"} {
    lassign $words - inst_name pin net_name
    join_pin $inst_name $pin [find_net $net_name]
  } elseif {$kind eq "connect"} {
    lassign $words - inst_name pin source
    if {[dict exists $new_nets $source]} {
      join_pin $inst_name $pin [dict get $new_nets $source]
    } else {
      join_pin $inst_name $pin [find_net $source]
    }
  } elseif {$kind eq "high"} {
    lassign $words - inst_name pin
    regexp {^(spare_\d+_\d+)_} $inst_name -> group
    join_pin $inst_name $pin [find_net ${group}_tie_high]
  } elseif {$kind eq "low"} {
    lassign $words - inst_name pin
    set net [[find_iterm [find_inst $inst_name] $pin] getNet]
    if {$net eq "NULL" || ![string match "spare_*_tie_low" [$net getName]]} {
      error "$inst_name/$pin is not on its low tie"
    }
  } elseif {$kind eq "drive"} {
    lassign $words - inst_name pin old source
    set iterm [find_iterm [find_inst $inst_name] $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [[find_net $old] getName]} {
      error "$inst_name/$pin is not on $old"
    }
    touch [$iterm getNet] lost
    $iterm disconnect
    $iterm connect [dict get $new_nets $source]
  } elseif {$kind ni {group cell}} {
    error "plan line not understood: $line"
  }
}

# The used cells and their nets are kept again, and no repair runs here.
set_dont_touch $spare_insts
set_dont_touch [concat [dict values $spare_ties] [dict values $new_nets]]
set changed_cells 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed_cells
  }
}
if {$changed_cells != 0 || [llength [[block] getInsts]] != [dict size $start_cells]} {
  error "$changed_cells cells changed or moved, against none allowed"
}

# ROUTING
# The router's incremental mode then routes every touched net; all other wiring stays.
set wires_destroyed 0
dict for {name change} $touched {
  set wire [[find_net $name] getWire]
  if {$change eq "lost" && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires_destroyed
  }
}
puts "nets touched: [dict size $touched], wires destroyed: $wires_destroyed"
global_route -end_incremental
detailed_route -output_drc $report_dir/spare_eco_route_drc.rpt -or_seed $route_seed -verbose 1
set antennas [check_antennas -report_file $report_dir/spare_eco_antennas.txt]
set wiring [wiring_fault_count]

# SUMMARY
set markers 0
set file [open $report_dir/spare_eco_route_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $file
set summary [open $report_dir/spare_eco.txt w]
puts $summary "spare_cells_used [dict size $new_nets]"
puts $summary "nets_touched [dict size $touched]"
puts $summary "nets_gaining_pins [llength [lsearch -all [dict values $touched] gained]]"
puts $summary "wires_destroyed $wires_destroyed"
puts $summary "router_violations $markers"
puts $summary "antenna_violations $antennas"
puts $summary "wiring_faults $wiring"
close $summary
set file [open $report_dir/spare_eco_nets.txt w]
dict for {name change} $touched {
  puts $file "$name $change"
}
close $file

save_stage spare_eco
