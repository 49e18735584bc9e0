# SPARE CELL MASTERS
if {![info exists spare_group_cells] || ![info exists spare_tie_low_cell] || ![info exists spare_tie_high_cell]} {
  error "spare cells need spare_group_cells, spare_tie_low_cell and spare_tie_high_cell in the settings"
}
if {![string is double -strict $spare_pitch] || $spare_pitch <= 0} {
  error "spare_pitch $spare_pitch is no positive length"
}

set kinds {}
foreach {kind name} $spare_group_cells {
  if {$kind in {low_tie high_tie}} {
    error "spare_group_cells uses the kind $kind, which the tie cells take"
  }
  if {$kind in $kinds} {
    error "spare_group_cells names the kind $kind twice"
  }
  lappend kinds $kind
}

set missing {}
foreach {kind name} [list low_tie $spare_tie_low_cell high_tie $spare_tie_high_cell {*}$spare_group_cells] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    lappend missing $name
  } else {
    set spare_master($kind) $master
  }
}
if {[llength $missing] > 0} {
  error "spare cell masters missing from the libraries: [join [lsort -unique $missing] {, }]"
}

# Active-low set and reset pins go to the high tie, every other input to the low tie.
set spare_high_pins {RESET_B SET_B}
set spare_needs_high 0
foreach {kind name} $spare_group_cells {
  foreach mterm [$spare_master($kind) getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] in $spare_high_pins} {
      set spare_needs_high 1
    }
  }
}
set spare_cells [list low_tie $spare_tie_low_cell]
if {$spare_needs_high} {
  lappend spare_cells high_tie $spare_tie_high_cell
}
set spare_cells [concat $spare_cells $spare_group_cells]

set spare_group_width 0
set spare_group_area 0.0
foreach {kind name} $spare_cells {
  set master $spare_master($kind)
  incr spare_group_width [$master getWidth]
  set spare_group_area [expr {$spare_group_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend outputs [$mterm getName]
    }
  }
  set spare_output($kind) $outputs
}
foreach kind {low_tie high_tie} {
  if {[info exists spare_output($kind)] && [llength $spare_output($kind)] != 1} {
    error "tie cell [$spare_master($kind) getName] has [llength $spare_output($kind)] outputs, not one"
  }
}
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "the design already holds spare cells, such as [$inst getName]"
  }
}

# ROWS AND OBSTRUCTIONS
set core [[block] getCoreArea]
set first_row [lindex [[block] getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [$first_row getSpacing]
set row_base [$core yMax]
foreach row [[block] getRows] {
  set box [$row getBBox]
  lappend row_segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_base [expr {min($row_base, [$box yMin])}]
}
set row_count [expr {([$core yMax] - $row_base) / $row_height}]

# Soft blockages mark the channel mouths, which global placement keeps clear for the router, so spare
# groups stay out of them as well as out of the macros and their halos. Legalization moves every cell
# outside a region's group out of the region, so the regions are kept clear too.
set obstructions {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  lappend obstructions [list macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  set kind [expr {[$blockage isSoft] ? "channel mouth" : "halo"}]
  lappend obstructions [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [[block] getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstructions [list "region [$region getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# CELL AREA BY ROW
# Globally placed cells still overlap the rows unevenly, so each adds its overlap with every row and bin.
set bin_width [expr {10 * $site_width}]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
  set last [expr {min($row_count - 1, ([$box yMax] - 1 - $row_base) / $row_height)}]
  for {set row $first} {$row <= $last} {incr row} {
    set row_y [expr {$row_base + $row * $row_height}]
    set share [expr {double(min([$box yMax], $row_y + $row_height) - max([$box yMin], $row_y)) / $row_height}]
    set first_bin [expr {([$box xMin] - [$core xMin]) / $bin_width}]
    set last_bin [expr {([$box xMax] - 1 - [$core xMin]) / $bin_width}]
    for {set bin $first_bin} {$bin <= $last_bin} {incr bin} {
      set bin_x [expr {[$core xMin] + $bin * $bin_width}]
      set width [expr {min([$box xMax], $bin_x + $bin_width) - max([$box xMin], $bin_x)}]
      if {[info exists row_used($row,$bin)]} {
        set row_used($row,$bin) [expr {$row_used($row,$bin) + $width * $share}]
      } else {
        set row_used($row,$bin) [expr {$width * $share}]
      }
    }
  }
}

# Row length between x0 and x1 that no obstruction covers
proc spare_row_room {row x0 x1} {
  set y [expr {$::row_base + $row * $::row_height}]
  if {![info exists ::row_segments($y)]} {
    return 0
  }
  set covers {}
  foreach item $::obstructions {
    lassign $item kind bx0 by0 bx1 by1
    if {$by0 < $y + $::row_height && $y < $by1 && $bx0 < $x1 && $x0 < $bx1} {
      lappend covers [list [expr {max($bx0, $x0)}] [expr {min($bx1, $x1)}]]
    }
  }
  set room 0
  foreach segment $::row_segments($y) {
    lassign $segment sx0 sx1
    set start [expr {max($sx0, $x0)}]
    set end [expr {min($sx1, $x1)}]
    if {$end <= $start} {
      continue
    }
    incr room [expr {$end - $start}]
    set reach $start
    foreach cover [lsort -integer -index 0 $covers] {
      lassign $cover cx0 cx1
      set cx0 [expr {max($cx0, $reach)}]
      set cx1 [expr {min($cx1, $end)}]
      if {$cx1 > $cx0} {
        incr room [expr {$cx0 - $cx1}]
        set reach $cx1
      }
    }
  }
  return $room
}

# SPOT CHECK
# A group fits at a spot when its row runs under the whole span clear of macros, halos, channel mouths and
# other groups, and when the span widened by half a group on each side, in its row and the rows above and
# below, has free length for one more group. The answer is the orientation of the row, or the fault.
proc spare_spot {row x} {
  set y [expr {$::row_base + $row * $::row_height}]
  set x1 [expr {$x + $::spare_group_width}]
  foreach item $::obstructions {
    lassign $item kind bx0 by0 bx1 by1
    if {$by0 < $y + $::row_height && $y < $by1 && $bx0 < $x1 && $x < $bx1} {
      return [list {} $kind]
    }
  }
  set orient {}
  if {[info exists ::row_segments($y)]} {
    foreach segment $::row_segments($y) {
      lassign $segment sx0 sx1 segment_orient
      if {$sx0 <= $x && $x1 <= $sx1} {
        set orient $segment_orient
      }
    }
  }
  if {$orient eq ""} {
    return [list {} "no row"]
  }
  set first_bin [expr {($x - $::spare_group_width / 2 - [$::core xMin]) / $::bin_width}]
  set last_bin [expr {($x1 + $::spare_group_width / 2 - 1 - [$::core xMin]) / $::bin_width}]
  set wx0 [expr {[$::core xMin] + $first_bin * $::bin_width}]
  set wx1 [expr {[$::core xMin] + ($last_bin + 1) * $::bin_width}]
  set free 0.0
  for {set near [expr {$row - 1}]} {$near <= $row + 1} {incr near} {
    if {$near < 0 || $near >= $::row_count} {
      continue
    }
    set free [expr {$free + [spare_row_room $near $wx0 $wx1]}]
    for {set bin $first_bin} {$bin <= $last_bin} {incr bin} {
      if {[info exists ::row_used($near,$bin)]} {
        set free [expr {$free - $::row_used($near,$bin)}]
      }
    }
  }
  if {$free < $::spare_group_width} {
    return [list {} "no room"]
  }
  return [list $orient {}]
}

# GRID
set pitch [dbu $spare_pitch]
set half_pitch [expr {$pitch / 2}]
set grid_columns [expr {int(double([$core xMax] - [$core xMin]) / $pitch)}]
set grid_rows [expr {int(double([$core yMax] - [$core yMin]) / $pitch)}]
set placed_groups {}
set moved_groups {}
set left_out {}
set spare_insts {}
set keep_insts {}
set keep_nets {}

for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set point_x [expr {[$core xMin] + $half_pitch + $column * $pitch}]
    set point_y [expr {[$core yMin] + $half_pitch + $grid_row * $pitch}]

    # NEAREST SPOT
    # Spots lie on every row within half a pitch and every bin along it, nearest first. The grid point
    # itself is the first spot, so its fault is the reason for a move.
    set spots {}
    set row_low [expr {max(0, ($point_y - $half_pitch - $row_base) / $row_height)}]
    set row_high [expr {min($row_count - 1, ($point_y + $half_pitch - $row_base) / $row_height)}]
    for {set row $row_low} {$row <= $row_high} {incr row} {
      set dy [expr {$row_base + $row * $row_height + $row_height / 2 - $point_y}]
      for {set dx [expr {-($half_pitch / $bin_width) * $bin_width}]} {$dx <= $half_pitch} {incr dx $bin_width} {
        set reach [expr {hypot($dx, $dy)}]
        if {$reach <= $half_pitch} {
          lappend spots [list $reach $row $dx]
        }
      }
    }
    set found {}
    set point_fault {}
    foreach spot [lsort -real -index 0 $spots] {
      lassign $spot reach row dx
      set x [expr {$point_x + $dx - $spare_group_width / 2}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      lassign [spare_spot $row $x] orient fault
      if {$point_fault eq ""} {
        set point_fault [expr {$fault eq "" ? "none" : $fault}]
      }
      if {$orient ne ""} {
        set found [list $row $x $orient $reach]
        break
      }
    }
    if {$found eq ""} {
      lappend left_out [list $grid_row $column $point_fault]
      continue
    }
    lassign $found row x orient reach
    set y [expr {$row_base + $row * $row_height}]
    if {$point_fault ne "none"} {
      lappend moved_groups [list $grid_row $column [um [expr {round($reach)}]] $point_fault]
    }
    lappend placed_groups [list $grid_row $column $x $y]
    lappend obstructions [list "spare group" $x $y [expr {$x + $spare_group_width}] [expr {$y + $row_height}]]

    # CELLS ALONG THE ROW
    # Every cell takes its own sites, so that legalization has little to move.
    set prefix spare_${grid_row}_$column
    set cursor $x
    foreach {kind name} $spare_cells {
      set inst [odb::dbInst_create [block] $spare_master($kind) ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus PLACED
      incr cursor [$spare_master($kind) getWidth]
      set group_inst($kind) $inst
      lappend spare_insts $inst
    }

    # TIES
    # Reset released and the clock held low, so the spare flop never switches and waits for a fix.
    set spare_tie_net(low) [odb::dbNet_create [block] ${prefix}_tie_low]
    [$group_inst(low_tie) findITerm $spare_output(low_tie)] connect $spare_tie_net(low)
    lappend keep_nets ${prefix}_tie_low
    if {$spare_needs_high} {
      set spare_tie_net(high) [odb::dbNet_create [block] ${prefix}_tie_high]
      [$group_inst(high_tie) findITerm $spare_output(high_tie)] connect $spare_tie_net(high)
      lappend keep_nets ${prefix}_tie_high
    }
    foreach {kind name} $spare_cells {
      set inst $group_inst($kind)
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} {
          continue
        }
        set level [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}]
        $iterm connect $spare_tie_net($level)
      }
      if {![$spare_master($kind) isSequential]} {
        lappend keep_insts [$inst getName]
      }
    }
  }
}

if {[llength $placed_groups] == 0} {
  error "no spare group fits on the $grid_rows by $grid_columns grid of pitch $spare_pitch um"
}

# KEPT FROM REPAIR
# The flops stay free for the tree builder. The tie nets are kept too, or repair shares out their loads.
set_dont_touch $keep_insts
set_dont_touch $keep_nets

global_connect

# CONNECTION CHECK
# Inputs on their own group's ties, outputs open but for the ties, supply pins on the supplies.
set faults {}
foreach inst $spare_insts {
  regexp {^(spare_\d+_\d+)_} [$inst getName] -> prefix
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set pin [$inst getName]/[$mterm getName]
    if {[$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} {
      if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
        lappend faults "$pin is not on a supply"
      }
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set level [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}]
      set expected ${prefix}_tie_$level
    } elseif {[string match *_low_tie [$inst getName]]} {
      set expected ${prefix}_tie_low
    } elseif {[string match *_high_tie [$inst getName]]} {
      set expected ${prefix}_tie_high
    } else {
      set expected NULL
    }
    set actual [expr {$net eq "NULL" ? "NULL" : [$net getName]}]
    if {$actual ne $expected} {
      lappend faults "$pin is on $actual, not $expected"
    }
  }
}
foreach name $keep_nets {
  set net [[block] findNet $name]
  regexp {^(spare_\d+_\d+)_} $name -> prefix
  if {[llength [$net getBTerms]] > 0} {
    lappend faults "tie net $name reaches a port"
  }
  foreach iterm [$net getITerms] {
    if {![string match ${prefix}_* [[$iterm getInst] getName]]} {
      lappend faults "tie net $name reaches [[$iterm getInst] getName]"
    }
  }
}
if {[llength $faults] > 0} {
  error "[llength $faults] spare cell connection faults: [join [lrange $faults 0 9] {; }]"
}

# REPORT
set cell_count [llength $spare_insts]
set spare_report [open $report_dir/spare_cells.txt w]
puts $spare_report [format "pitch_um %.2f" $spare_pitch]
puts $spare_report "grid_rows $grid_rows"
puts $spare_report "grid_columns $grid_columns"
puts $spare_report "groups_placed [llength $placed_groups]"
puts $spare_report "groups_moved [llength $moved_groups]"
puts $spare_report "groups_left_out [llength $left_out]"
puts $spare_report "cells $cell_count"
puts $spare_report "cells_per_group [expr {[llength $spare_cells] / 2}]"
puts $spare_report [format "spare_area_um2 %.2f" [expr {$spare_group_area * [llength $placed_groups]}]]
puts $spare_report [format "group_area_um2 %.2f" $spare_group_area]
puts $spare_report [format "group_width_um %.2f" [um $spare_group_width]]
foreach item $left_out {
  puts $spare_report "left_out [lindex $item 0] [lindex $item 1] no spot within half a pitch, grid point: [lindex $item 2]"
}
foreach item $moved_groups {
  lassign $item grid_row column reach fault
  puts $spare_report [format "moved %d %d %.2f um, grid point: %s" $grid_row $column $reach $fault]
}
foreach item $placed_groups {
  lassign $item grid_row column x y
  puts $spare_report [format "group %d %d %.2f %.2f" $grid_row $column [um $x] [um $y]]
}
close $spare_report
puts "spare cells: [llength $placed_groups] groups of [expr {[llength $spare_cells] / 2}] cells placed,\
  [llength $left_out] left out, $cell_count cells"
