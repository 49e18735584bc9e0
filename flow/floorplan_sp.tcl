source [file join [file dirname [info script]] load.tcl]

read_libraries
read_verilog $build_dir/synth.v
link_design $top
read_sdc $mission_sdc
source $rc_script

# CELL AREA
# Flops are counted at the size of their scan twins, which replace them right after this stage.
set db [ord::get_db]
set std_area 0.0
set macro_area 0.0
set flop_count 0
set std_count 0
array set twin $scan_flop_twins
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists twin($name)]} {
    set master [$db findMaster $twin($name)]
    incr flop_count
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
    incr std_count
  }
}

# MACRO ROLES
proc find_macro {pattern} {
  set found {}
  foreach inst [macro_insts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}
foreach {role pattern} $macro_roles {
  set macro($role) [find_macro $pattern]
}
if {[llength [macro_insts]] != [llength [array names macro]]} {
  error "[llength [macro_insts]] macros in the netlist, [llength [array names macro]] roles"
}
proc macro_width {role} {
  return [um [[[set ::macro($role)] getMaster] getWidth]]
}
proc macro_height {role} {
  return [um [[[set ::macro($role)] getMaster] getHeight]]
}

# KEPT OUTLINE
# A speed grade keeps the die, rows and signal pins of a routed DEF of an earlier release, so only the
# header and the pins of that DEF are read.
proc read_outline {path} {
  set in [open $path]
  set outline [dict create rows {} pins {}]
  set pin {}
  set in_pins 0
  while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$first eq "UNITS"} {
      dict set outline unit [lindex $words 3]
    } elseif {$first eq "DIEAREA"} {
      dict set outline die [lmap i {2 3 6 7} {lindex $words $i}]
    } elseif {$first eq "ROW"} {
      dict lappend outline rows [lrange $words 3 11]
    } elseif {$first eq "PINS"} {
      set in_pins 1
    } elseif {$first eq "END" && [lindex $words 1] eq "PINS"} {
      break
    } elseif {$in_pins && $first eq "-"} {
      set pin [dict create name [lindex $words 1] special [expr {[lsearch $words SPECIAL] >= 0}]]
    } elseif {$in_pins && $first eq "+" && $pin ne ""} {
      set key [lindex $words 1]
      if {$key eq "LAYER"} {
        dict set pin layer [lindex $words 2]
        dict set pin box [lmap i {4 5 8 9} {lindex $words $i}]
      } elseif {$key in {PLACED FIXED}} {
        dict set pin origin [lmap i {3 4} {lindex $words $i}]
        dict set pin orient [lindex $words 6]
      }
    }
    if {$in_pins && $pin ne "" && [lindex $words end] eq ";"} {
      if {![dict get $pin special]} {
        dict lappend outline pins $pin
      }
      set pin {}
    }
  }
  close $in
  if {![dict exists $outline die] || [llength [dict get $outline rows]] == 0 || [llength [dict get $outline pins]] == 0} {
    error "$path has no die area, rows or signal pins"
  }
  return $outline
}

foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set core_site $found
  }
}
set site_width [um [$core_site getWidth]]
set row_height [um [$core_site getHeight]]
set record_row [expr {[macro_width REC0] + [macro_width REC1] + [macro_width REC2] + [macro_width REC3] \
  + $throat_width + $corridor_width}]

# The rows of a routed DEF are cut around its macros, so its core is their envelope.
proc outline_core {outline} {
  set unit [dict get $outline unit]
  set row_x0 {}
  set row_y0 {}
  set row_x1 {}
  set row_y1 {}
  foreach row [dict get $outline rows] {
    lassign $row x y orient do count by one step_word step
    lappend row_x0 $x
    lappend row_y0 $y
    lappend row_x1 [expr {$x + $count * $step}]
    lappend row_y1 [expr {$y + [$::core_site getHeight]}]
  }
  return [list [expr {[tcl::mathfunc::min {*}$row_x0] / double($unit)}] [expr {[tcl::mathfunc::min {*}$row_y0] / double($unit)}] \
    [expr {[tcl::mathfunc::max {*}$row_x1] / double($unit)}] [expr {[tcl::mathfunc::max {*}$row_y1] / double($unit)}]]
}

if {[info exists outline_def]} {
  set outline [read_outline $outline_def]
  set unit [dict get $outline unit]
  if {$unit != [[block] getDbUnitsPerMicron]} {
    error "$outline_def has $unit units per micron"
  }
  set die_box [lmap value [dict get $outline die] {expr {$value / double($unit)}}]
  lassign [outline_core $outline] core_x0 core_y0 core_x1 core_y1
  initialize_floorplan -site $site -die_area $die_box -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
} else {
  # CORE SIZE
  if {[info exists die_area_max]} {
    # The widest die of the aspect under the area goal, on whole sites and rows, so the core follows the die.
    set die_width [expr {sqrt($die_area_max * $die_aspect)}]
    set site_count [expr {int(floor(($die_width - 2 * $core_margin) / $site_width))}]
    set die_width [expr {$site_count * $site_width + 2 * $core_margin}]
    set row_count [expr {int(floor(($die_area_max / $die_width - 2 * $core_margin) / $row_height))}]
    if {$site_count * $site_width < $record_row + $row_spare_min} {
      error "a die of [format %.0f $die_area_max] um2 at $die_aspect : 1 leaves a core narrower than the record row"
    }
  } else {
    set core_area [expr {($std_area + $macro_area) / $target_utilization}]
    set core_width [expr {sqrt($core_area * $aspect_ratio)}]
    if {$core_width < $record_row + $row_spare_min} {
      set core_width [expr {$record_row + $row_spare_min}]
    }
    set site_count [expr {int(ceil($core_width / $site_width))}]
    set row_count [expr {int(ceil($core_area / ($site_count * $site_width) / $row_height))}]
  }
  # The die starts at the origin, so that the abstract and the GDS cell have the die's size. The rows start on
  # the site grid counted from there, so the west margin is rounded up to a whole site and the east margin is
  # the smaller by the difference.
  set core_x0 [expr {ceil($core_margin / $site_width - 1e-6) * $site_width}]
  set core_x1 [expr {$core_x0 + $site_count * $site_width}]
  set core_y1 [expr {$core_margin + $row_count * $row_height}]
  set die_box [list 0 0 [expr {$site_count * $site_width + 2 * $core_margin}] [expr {$core_y1 + $core_margin}]]
  initialize_floorplan -site $site -die_area $die_box -core_area [list $core_x0 $core_margin $core_x1 $core_y1]
}
source [file join [file dirname [info script]] tracks.tcl]

# the core snaps to whole rows, so its corners are read back
set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die [[block] getDieArea]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# MACRO PLACEMENT
proc snap_down {value} {
  return [expr {floor(($value - $::core_x0) / $::site_width + 1e-6) * $::site_width + $::core_x0}]
}
proc put_macro {role x y orientation} {
  set inst $::macro($role)
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set ::macro_box($role) [list $x $y [expr {$x + [macro_width $role]}] [expr {$y + [macro_height $role]}]]
}

# record row against the trace corridor at the east edge, the rest of the width to the west
set record_x0 [snap_down [expr {$core_x1 - $record_row - $site_width}]]
set throat_x0 [expr {$record_x0 + [macro_width REC0] + [macro_width REC1]}]
set throat_x1 [snap_down [expr {$throat_x0 + $throat_width + $site_width}]]
set record_east [expr {$throat_x1 + [macro_width REC2] + [macro_width REC3]}]

# The delay line's macros take the column west of the throat and face band A, where the front end is. The
# accumulators, the window and the twiddle table face band B from the south edge, where the cross-spectrum
# logic, the window writer and the transform engine meet the south pins of the record row.
set west_column [snap_down [expr {$throat_x0 - [macro_width DL0]}]]
set north_y [expr {$core_y1 - [macro_height DL0]}]
set south_top [expr {$core_y0 + max([macro_height ACR], [macro_height ACI], [macro_height WIN], [macro_height TW])}]
# The SRAMs' Metal4 supply pins run to their edges, so DL1 keeps a channel to the record row below it.
# Abutted, VDD of one row touches VSS of the other.
set stack_height [expr {[macro_height DL1] + max([macro_height REC0], [macro_height REC2]) + $stack_channel}]
set free_height [expr {$north_y - $south_top - $stack_height}]
set stack_top [expr {$north_y - $band_a_share * $free_height}]
set stack_top [expr {$core_y0 + round(($stack_top - $core_y0) / $row_height) * $row_height}]
set record_y [expr {$stack_top - $stack_height}]
set mirror_y [expr {$record_y + max([macro_height REC0], [macro_height REC2]) + $stack_channel}]

put_macro DL0 $west_column $north_y R0
put_macro DL1 $west_column $mirror_y MX
put_macro REC0 $record_x0 $record_y R0
put_macro REC1 [expr {$record_x0 + [macro_width REC0]}] $record_y R0
put_macro REC2 $throat_x1 $record_y R0
put_macro REC3 [expr {$throat_x1 + [macro_width REC2]}] $record_y R0

# south row: the accumulator pair west of the throat, the twiddle table and the window east of it
set aci_x [snap_down [expr {$throat_x0 - [macro_width ACI]}]]
put_macro ACI $aci_x $core_y0 MX
put_macro ACR [expr {$aci_x - [macro_width ACR]}] $core_y0 MX
put_macro TW $throat_x1 $core_y0 MX
put_macro WIN [expr {$throat_x1 + [macro_width TW]}] $core_y0 MX

# HALOS
# The rows are cut around every macro, so the halo holds no cell, buffers included. Global placement does
# not read cut rows, so each halo is also a hard blockage, or its cells land there and move far in legalization.
# Every macro has its pins on a north or south edge, and the stacked rows face each other across the stack
# channel, so a smaller halo on the east and west sides keeps the full one where pins and supply pins are.
if {![info exists macro_side_halo]} {
  set macro_side_halo $macro_halo
}
cut_rows -halo_width_x $macro_side_halo -halo_width_y $macro_halo
foreach role [array names macro_box] {
  lassign $macro_box($role) x0 y0 x1 y1
  create_blockage -region [list [expr {max($x0 - $macro_side_halo, $core_x0)}] [expr {max($y0 - $macro_halo, $core_y0)}] \
    [expr {min($x1 + $macro_side_halo, $core_x1)}] [expr {min($y1 + $macro_halo, $core_y1)}]]
}

# CHANNEL MOUTHS
# Channels between side-by-side macros are joined over their whole height before the mouths are blocked.
set channels {}
foreach {role_a box_a} [array get macro_box] {
  foreach {role_b box_b} [array get macro_box] {
    lassign $box_a ax0 ay0 ax1 ay1
    lassign $box_b bx0 by0 bx1 by1
    set gap [expr {$bx0 - $ax1}]
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$gap >= $channel_min && $gap <= 2 * ($channel_min + $macro_halo) && $y1 > $y0} {
      lappend channels [list $ax1 $y0 $bx0 $y1]
    }
  }
}
set merged {}
foreach channel [lsort -real -index 1 $channels] {
  lassign $channel x0 y0 x1 y1
  set joined 0
  for {set i 0} {$i < [llength $merged]} {incr i} {
    lassign [lindex $merged $i] mx0 my0 mx1 my1
    if {max($x0, $mx0) < min($x1, $mx1) && $y0 <= $my1 + 1.0} {
      lset merged $i [list [expr {max($x0, $mx0)}] $my0 [expr {min($x1, $mx1)}] [expr {max($y1, $my1)}]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend merged $channel
  }
}
foreach channel $merged {
  lassign $channel x0 y0 x1 y1
  if {$y0 > $core_y0 + 1.0} {
    create_blockage -region [list $x0 $y0 $x1 [expr {$y0 + $mouth_depth}]] -soft
  }
  if {$y1 < $core_y1 - 1.0} {
    create_blockage -region [list $x0 [expr {$y1 - $mouth_depth}] $x1 $y1] -soft
  }
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Each pin of a DEF takes its layer and box at an origin in database units, fixed.
proc fix_pin {pin x y source} {
  set bterm [[block] findBTerm [dict get $pin name]]
  if {$bterm eq "NULL"} {
    error "pin [dict get $pin name] of $source is no port of $::top"
  }
  if {[dict get $pin orient] ne "N"} {
    error "pin [dict get $pin name] of $source has orientation [dict get $pin orient]"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  lassign [dict get $pin box] x0 y0 x1 y1
  odb::dbBox_create $bpin [[$::db getTech] findLayer [dict get $pin layer]] \
    [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  $bpin setPlacementStatus FIRM
}

proc check_pin_count {kept source} {
  set signal_ports 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$kept != $signal_ports} {
    error "$source places $kept pins for $signal_ports signal ports"
  }
}

set clock_y [expr {($die_y0 + $die_y1) / 2.0}]
if {[info exists outline_def]} {
  # Each signal pin takes the layer and box that it has in the kept DEF, fixed.
  set kept 0
  foreach pin [dict get $outline pins] {
    fix_pin $pin {*}[dict get $pin origin] $outline_def
    incr kept
  }
  check_pin_count $kept $outline_def
} elseif {[info exists pin_source_def]} {
  # Every signal pin keeps the edge, layer and box that it has in the source DEF. The south and north pins
  # keep their pitch and move with the corridor at the east edge. The west and east pins keep their order
  # and are spaced again over the shorter edge, on the track grid and never closer than before.
  set source [read_outline $pin_source_def]
  if {[dict get $source unit] != [[block] getDbUnitsPerMicron]} {
    error "$pin_source_def has [dict get $source unit] units per micron"
  }
  lassign [dict get $source die] source_x0 source_y0 source_x1 source_y1
  lassign [lmap value [outline_core $source] {dbu $value}] source_core_x0 source_core_y0 source_core_x1 source_core_y1
  set pitch_x [dbu $track_pitch_x]
  set pitch_y [dbu $track_pitch_y]
  set pin_shift [expr {round(double([dbu $core_x1] - $source_core_x1) / $pitch_x) * $pitch_x}]
  set pin_scale [expr {double([dbu $core_height]) / ($source_core_y1 - $source_core_y0)}]
  set side_pins {west {} east {}}
  set kept 0
  foreach pin [dict get $source pins] {
    lassign [dict get $pin origin] x y
    if {$x <= $source_x0 + [dbu 1.0]} {
      dict lappend side_pins west [list $y $x $pin]
    } elseif {$x >= $source_x1 - [dbu 1.0]} {
      dict lappend side_pins east [list $y [expr {[dbu $die_x1] - ($source_x1 - $x)}] $pin]
    } elseif {$y <= $source_y0 + [dbu 1.0]} {
      fix_pin $pin [expr {$x + $pin_shift}] $y $pin_source_def
      incr kept
    } else {
      fix_pin $pin [expr {$x + $pin_shift}] [expr {[dbu $die_y1] - ($source_y1 - $y)}] $pin_source_def
      incr kept
    }
  }
  # A source pin in the die margin beyond the source core lands on the nearest track inside this core.
  set pin_y_min [expr {int(ceil(double([dbu $core_y0]) / $pitch_y)) * $pitch_y}]
  set pin_y_max [expr {int(floor(double([dbu $core_y1]) / $pitch_y)) * $pitch_y}]
  set pin_gap_min {}
  foreach side {west east} {
    set pins [lsort -integer -index 0 [dict get $side_pins $side]]
    set gap [expr {$pitch_y * 1000}]
    foreach a [lrange $pins 0 end-1] b [lrange $pins 1 end] {
      set gap [expr {min($gap, [lindex $b 0] - [lindex $a 0])}]
    }
    # Scaled onto this core's tracks, then spread upwards to the gap, and downwards again from the top of the
    # core where that overran it.
    set heights {}
    set previous ""
    foreach item $pins {
      set y [expr {round(([dbu $core_y0] + ([lindex $item 0] - $source_core_y0) * $pin_scale) / $pitch_y) * $pitch_y}]
      set y [expr {min(max($y, $pin_y_min), $pin_y_max)}]
      if {$previous ne "" && $y < $previous + $gap} {
        set y [expr {$previous + $gap}]
      }
      lappend heights $y
      set previous $y
    }
    set next ""
    for {set index [expr {[llength $heights] - 1}]} {$index >= 0} {incr index -1} {
      set limit [expr {$next eq "" ? $pin_y_max : $next - $gap}]
      lset heights $index [expr {min([lindex $heights $index], $limit)}]
      set next [lindex $heights $index]
    }
    if {[llength $heights] > 0 && [lindex $heights 0] < $pin_y_min} {
      error "the $side pins do not fit the edge at a spacing of [um $gap] um"
    }
    foreach item $pins y $heights {
      fix_pin [lindex $item 2] [lindex $item 1] $y $pin_source_def
      incr kept
    }
    lappend pin_gap_min $side [um $gap]
  }
  check_pin_count $kept $pin_source_def
} else {
  # trace pins in the corridor, trc_out above trc_in bit for bit
  set corridor_x0 $record_east
  set trace_span [expr {($trace_width - 1) * $trace_pin_pitch}]
  set track_x [expr {ceil(($corridor_x0 + $core_x1 - $trace_span) / 2.0 / $track_pitch_x) * $track_pitch_x + $track_offset_x}]
  for {set bit 0} {$bit < $trace_width} {incr bit} {
    set x [expr {$track_x + $bit * $trace_pin_pitch}]
    place_pin -pin_name "trc_in\[$bit\]" -layer $trace_pin_layer -location [list $x $die_y0] -force_to_die_boundary
    place_pin -pin_name "trc_out\[$bit\]" -layer $trace_pin_layer -location [list $x $die_y1] -force_to_die_boundary
  }

  set_io_pin_constraint -pin_names [port_names $pins_west_clock] \
    -region left:[expr {$clock_y - $clock_pin_span / 2.0}]-[expr {$clock_y + $clock_pin_span / 2.0}]
  set_io_pin_constraint -pin_names [port_names $pins_west] -region left:*
  set_io_pin_constraint -pin_names [port_names $pins_east] -region right:*
  set_io_pin_constraint -pin_names [port_names $pins_south] -region bottom:*
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
}

set_routing_layers -signal $signal_layers

# CLOCK ROOT
# The clock mux and the test muxes of clk_wb, clk_nb and clk_core are held next to their pins. Left free,
# the pclk logic pulls them to the far edge and both source clocks cross the die before the tree starts.
set region [odb::dbRegion_create [block] clock_root]
$region setRegionType INCLUSIVE
if {![info exists clock_root_offset]} {
  set clock_root_offset 0.0
}
set root_y [expr {$clock_y + $clock_root_offset}]
set region_box [list $core_x0 [expr {$root_y - $clock_root_size / 2.0}] \
  [expr {$core_x0 + $clock_root_size}] [expr {$root_y + $clock_root_size / 2.0}]]
foreach role [array names macro_box] {
  lassign $macro_box($role) mx0 my0 mx1 my1
  lassign $region_box rx0 ry0 rx1 ry1
  if {$rx0 < $mx1 + $macro_side_halo && $mx0 - $macro_side_halo < $rx1 && $ry0 < $my1 + $macro_halo && $my0 - $macro_halo < $ry1} {
    error "the clock root region meets the halo of $role"
  }
}
odb::dbBox_create $region {*}[lmap value $region_box {dbu $value}]
set group [odb::dbGroup_create $region clock_root]
set root_cells 0
foreach inst [[block] getInsts] {
  foreach pattern $clock_root_cells {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr root_cells
      break
    }
  }
}
if {$root_cells == 0} {
  error "no cell matches the clock root patterns"
}

# FIGURES
set figures [open $report_dir/floorplan.txt w]
puts $figures "standard_cells $std_count"
puts $figures "flops $flop_count"
puts $figures [format "standard_cell_area_um2 %.1f" $std_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "core_um %.2f %.2f" $core_width $core_height]
puts $figures [format "die_um %.2f %.2f" $die_x1 $die_y1]
puts $figures [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $figures [format "utilization %.4f" [expr {($std_area + $macro_area) / ($core_width * $core_height)}]]
puts $figures "clock_root_cells $root_cells"
puts $figures [format "record_row_um %.2f" $record_row]
puts $figures [format "row_spare_um %.2f" [expr {$core_width - $record_row}]]
puts $figures [format "throat_um %.2f" [expr {$throat_x1 - $throat_x0}]]
puts $figures [format "corridor_um %.2f" [expr {$core_x1 - $record_east}]]
puts $figures [format "die_area_um2 %.1f" [expr {$die_x1 * $die_y1}]]
puts $figures [format "die_aspect %.4f" [expr {$die_x1 / $die_y1}]]
puts $figures [format "macro_halo_um %.2f %.2f" $macro_side_halo $macro_halo]
if {[info exists pin_source_def]} {
  puts $figures [format "pin_shift_um %.2f" [um $pin_shift]]
  puts $figures [format "pin_scale %.4f" $pin_scale]
  foreach {side gap} $pin_gap_min {
    puts $figures [format "pin_gap_min_um %s %.2f" $side $gap]
  }
}
foreach role [lsort [array names macro_box]] {
  puts $figures "macro $role [$macro($role) getName] [$macro($role) getOrient] [lmap value $macro_box($role) {format %.2f $value}]"
}
close $figures

save_stage 2_1_floorplan
