source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]

set ::clock_tree_built 1
load_scenes $::env(ECO_START) $repair_modes
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set db [ord::get_db]

# Names in the database escape the brackets of bus bits.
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

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# START CELLS
# Every start cell keeps its place and status. The router's incremental mode is opened before any edit.
set start_status [dict create]
foreach inst [[block] getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# CHANGE LIST
set new_insts {}
set new_registers {}
set connections {}
set moves {}
set clock_joins {}
set removals {}
set list_file [open $::env(ECO_CHANGES)]
while {[gets $list_file line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split $line " "]
  set kind [lindex $words 0]
  if {$kind eq "add"} {
    lassign $words - name cell role
    lappend new_insts $name $cell
    if {$role eq "register"} {
      lappend new_registers $name
    }
  } elseif {$kind eq "connect"} {
    lappend connections [lrange $words 1 end]
  } elseif {$kind eq "move"} {
    lappend moves [lrange $words 1 end]
  } elseif {$kind eq "clock"} {
    lappend clock_joins [lindex $words 1] [lindex $words 3]
  } elseif {$kind eq "remove"} {
    lappend removals [lindex $words 1]
  } elseif {$kind ni {changed summary}} {
    error "unread line of the change list: $line"
  }
}
close $list_file
puts "change list: [expr {[llength $new_insts] / 2}] cells added, [llength $removals] removed,\
  [llength $connections] connections, [llength $moves] moved pins"

# NETS AND CELLS
proc eco_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
  }
  return $net
}

# A port's own net feeds only its buffer, so new loads take the buffer's output.
proc source_net {kind name} {
  if {$kind eq "net"} {
    return [eco_net $name]
  }
  if {$kind eq "pin"} {
    set slash [string last / $name]
    set net [[find_iterm [find_inst [string range $name 0 [expr {$slash - 1}]]] \
      [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} {
      error "pin $name has no net"
    }
    return $net
  }
  if {$kind eq "port"} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
    }
    return $net
  }
  error "unknown source $kind"
}

set touched_nets [dict create]
foreach {name cell} $new_insts {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  odb::dbInst_create [block] $master $name
}
foreach connection $connections {
  lassign $connection inst_name pin kind source
  set net [source_net $kind $source]
  [find_iterm [find_inst $inst_name] $pin] connect $net
  dict set touched_nets [$net getName] 1
}
foreach move $moves {
  lassign $move inst_name pin kind source
  set iterm [find_iterm [find_inst $inst_name] $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  dict set touched_nets [$old_net getName] 1
  set net [source_net $kind $source]
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

# DEAD GATES
# Their nets go with them where nothing else is left on them.
foreach name $removals {
  set inst [find_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
    } else {
      dict set touched_nets [$net getName] 1
    }
  }
}

# FANOUT
# A start net that the new loads take over the kit's fanout limit gets a buffer for its new loads, and for
# start loads as well where the buffer itself would leave it over.
set new_cell_names [dict keys [dict create {*}$new_insts]]
set fanout_buffers {}
foreach name [lsort [dict keys $touched_nets]] {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [string match eco1_* $name]} {
    continue
  }
  set loads {}
  set moved_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[lsearch -exact $new_cell_names [[$iterm getInst] getName]] >= 0} {
      lappend moved_loads $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] + [llength $moved_loads] <= $eco1_fanout_max || [llength $moved_loads] == 0} {
    continue
  }
  while {[llength $loads] + 1 > $eco1_fanout_max} {
    lappend moved_loads [lindex $loads end]
    set loads [lrange $loads 0 end-1]
  }
  set buffer_name eco1_fanout[llength $fanout_buffers]
  set buffer [odb::dbInst_create [block] [$db findMaster $eco1_fanout_buffer] $buffer_name]
  set buffered [odb::dbNet_create [block] ${buffer_name}_net]
  [input_iterm $buffer] connect $net
  [output_iterm $buffer] connect $buffered
  foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend new_insts $buffer_name $eco1_fanout_buffer
  lappend fanout_buffers $buffer_name
  dict set touched_nets ${buffer_name}_net 1
  puts "fanout buffer $buffer_name on $name for [llength $moved_loads] loads"
}

# INITIAL PLACES
# Each new cell starts at the mean of the cells that it connects to, start cells held, until the places
# settle. Ports count at their input buffers.
set new_names [dict keys [dict create {*}$new_insts]]
set anchor_fanout_max 40
set places [dict create]
foreach name $new_names {
  set inst [find_inst $name]
  set anchors {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] > $anchor_fanout_max} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend anchors [[$other getInst] getName]
      }
    }
  }
  dict set places $name [list 0 0 $anchors]
}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach name $new_names {
  foreach anchor [lindex [dict get $places $name] 2] {
    if {![dict exists $places $anchor]} {
      lassign [inst_center [[block] findInst $anchor]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
}
foreach name $new_names {
  dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lindex [dict get $places $name] 2]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach name $new_names {
    lassign [dict get $places $name] - - anchors
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach anchor $anchors {
      if {[dict exists $places $anchor]} {
        lassign [dict get $places $anchor] x y
      } else {
        lassign [inst_center [[block] findInst $anchor]] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $anchors]
    }
  }
}

# ROOM IN THE ROWS
# Each new cell, the largest first, takes the nearest run of abutting fill cells in one row that is at least
# as wide as the cell, and sits at its start in the row's orientation. The legalizer then only checks, with
# every start cell locked.
set fill_rows [dict create]
foreach inst [[block] getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
foreach row [dict keys $fill_rows] {
  dict set fill_rows $row [lsort -integer -index 0 [dict get $fill_rows $row]]
}
set search [dbu $eco1_fill_search]
set removed_fill 0

proc make_room {inst x y} {
  global fill_rows search removed_fill
  set master [$inst getMaster]
  set width [$master getWidth]
  set best {}
  set best_distance 0
  dict for {row fillers} $fill_rows {
    if {abs($row + [$master getHeight] / 2 - $y) > $search} {
      continue
    }
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $fillers $first 0]
      set distance [expr {abs($start + $width / 2 - $x) + abs($row + [$master getHeight] / 2 - $y)}]
      if {$best ne {} && $distance >= $best_distance} {
        continue
      }
      set reach [lindex $fillers $first 1]
      set last $first
      while {$reach - $start < $width && $last + 1 < $count && [lindex $fillers [expr {$last + 1}] 0] == $reach} {
        incr last
        set reach [lindex $fillers $last 1]
      }
      if {$reach - $start >= $width} {
        set best [list $row $first $last]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "no run of fill wide enough near [$inst getName]"
  }
  lassign $best row first last
  set fillers [dict get $fill_rows $row]
  set orient [[lindex $fillers $first 2] getOrient]
  set start [lindex $fillers $first 0]
  foreach filler [lrange $fillers $first $last] {
    odb::dbInst_destroy [lindex $filler 2]
    incr removed_fill
  }
  dict set fill_rows $row [lreplace $fillers $first $last]
  $inst setOrient $orient
  $inst setLocation $start $row
  $inst setPlacementStatus PLACED
}

set by_size {}
foreach name $new_names {
  set master [[find_inst $name] getMaster]
  lappend by_size [list [expr {[$master getWidth] * [$master getHeight]}] $name]
}
foreach entry [lsort -integer -decreasing -index 0 $by_size] {
  set name [lindex $entry 1]
  lassign [dict get $places $name] x y
  make_room [find_inst $name] $x $y
}
puts "fill cells removed: $removed_fill"
foreach inst [[block] getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement [list $max_displacement $max_displacement]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
set placement_report [open $report_dir/eco1_placement.txt w]
foreach name $new_names {
  lassign [dict get $places $name] x y
  lassign [inst_center [find_inst $name]] placed_x placed_y
  puts $placement_report [format "%s %s first %.1f %.1f placed %.1f %.1f moved %.1f" $name \
    [[[find_inst $name] getMaster] getName] [um $x] [um $y] [um $placed_x] [um $placed_y] \
    [um [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]]
}
close $placement_report

# CLOCK JOINS
# Each new flop joins a leaf of its own ungated branch: the root is found above the reference register
# through buffers alone, and the leaves below it through buffers alone, so no clock gate lies between.
proc branch_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [[input_iterm $driver] getNet]
  }
}

proc branch_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [[output_iterm $inst] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set leaf_reach [dbu $eco1_leaf_reach]
set clock_report [open $report_dir/eco1_clock_joins.txt w]
set new_leaf 0
foreach {name reference} $clock_joins {
  set flop [find_inst $name]
  set clock_pin [find_iterm $flop CLK]
  set root [branch_root [[find_iterm [find_inst $reference] CLK] getNet]]
  lassign [inst_center $flop] flop_x flop_y
  set best NULL
  set best_distance 0
  set leaf_distances {}
  foreach leaf [branch_leaves $root] {
    set driver [net_driver $leaf]
    lassign [inst_center $driver] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    lappend leaf_distances [list $distance $leaf]
    set loads [expr {[llength [$leaf getITerms]] - 1}]
    if {$loads + 1 > $eco1_leaf_loads_max} {
      continue
    }
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL" || $best_distance > $leaf_reach} {
    # A new leaf buffer, a twin of the nearest leaf's driver under the same parent, where that parent has room
    set driver NULL
    foreach candidate [lsort -real -index 0 $leaf_distances] {
      set candidate_driver [net_driver [lindex $candidate 1]]
      set parent [[input_iterm $candidate_driver] getNet]
      if {[llength [$parent getITerms]] - 1 < $eco1_fanout_max} {
        set driver $candidate_driver
        break
      }
    }
    if {$driver eq "NULL"} {
      error "no clock branch with room for a leaf buffer for $name"
    }
    incr new_leaf
    set buffer [odb::dbInst_create [block] [$driver getMaster] eco1_clock_leaf$new_leaf]
    set leaf [odb::dbNet_create [block] eco1_clock_leaf_net$new_leaf]
    [input_iterm $buffer] connect $parent
    [output_iterm $buffer] connect $leaf
    $leaf setSigType CLOCK
    make_room $buffer $flop_x $flop_y
    lappend new_names [$buffer getName]
    dict set touched_nets [$parent getName] 1
    set best $leaf
    puts $clock_report "new leaf [$buffer getName] under [$parent getName] for $name"
  }
  $clock_pin connect $best
  dict set touched_nets [$best getName] 1
  puts $clock_report "join $name to [$best getName] loads [expr {[llength [$best getITerms]] - 1}]\
    root [$root getName] distance [format %.1f [um $best_distance]]"
}
close $clock_report

# SCAN
# A new flop takes the scan enable of its nearest flop and goes into a chain right after the nearest flop of
# its own clock branch whose scan successor is a flop of the same branch.
proc scan_successor {flop} {
  set net [[find_iterm $flop Q] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return NULL
}

set scan_report [open $report_dir/eco1_scan_joins.txt w]
set flops {}
foreach inst [[block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [lsearch -exact $new_registers [$inst getName]] < 0} {
    lappend flops $inst
  }
}
foreach name $new_registers {
  set flop [find_inst $name]
  set root [branch_root [[find_iterm $flop CLK] getNet]]
  lassign [inst_center $flop] flop_x flop_y
  set best NULL
  set best_distance 0
  foreach other $flops {
    lassign [inst_center $other] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best ne "NULL" && $distance >= $best_distance} {
      continue
    }
    set successor [scan_successor $other]
    if {$successor eq "NULL"} {
      continue
    }
    if {[branch_root [[find_iterm $other CLK] getNet]] ne $root} {
      continue
    }
    if {[branch_root [[find_iterm [$successor getInst] CLK] getNet]] ne $root} {
      continue
    }
    set best $other
    set best_distance $distance
  }
  if {$best eq "NULL"} {
    error "no chain position for $name"
  }
  [find_iterm $flop SCE] connect [[find_iterm $best SCE] getNet]
  set successor [scan_successor $best]
  set best_q [[find_iterm $best Q] getNet]
  $successor disconnect
  [find_iterm $flop SCD] connect $best_q
  $successor connect [[find_iterm $flop Q] getNet]
  foreach net [list $best_q [[find_iterm $flop Q] getNet] [[find_iterm $best SCE] getNet]] {
    dict set touched_nets [$net getName] 1
  }
  lappend flops $flop
  puts $scan_report "insert $name after [$best getName] before [[$successor getInst] getName]\
    distance [format %.1f [um $best_distance]]"
}
close $scan_report

# PLACE THE LEAF BUFFERS, FILL AND SUPPLIES
foreach inst [[block] getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement [list $max_displacement $max_displacement]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
filler_placement $fill_cells
global_connect
check_placement

# ROUTING
# Changed nets lose their wires and are routed again; all other wiring stays.
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets routed again: $rerouted"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco1_route_drc.rpt -or_seed $route_seed -verbose 1
set antennas [check_antennas -report_file $report_dir/eco1_antennas.txt]
set wiring [wiring_fault_count]

# SUMMARY
set markers 0
set file [open $report_dir/eco1_route_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $file
set summary [open $report_dir/eco1_apply.txt w]
puts $summary "cells_added [llength $new_names]"
puts $summary "leaf_buffers $new_leaf"
puts $summary "fanout_buffers [llength $fanout_buffers]"
puts $summary "cells_removed [llength $removals]"
puts $summary "fill_removed $removed_fill"
puts $summary "nets_rerouted $rerouted"
puts $summary "router_violations $markers"
puts $summary "antenna_violations $antennas"
puts $summary "wiring_faults $wiring"
close $summary

save_stage eco1_apply
