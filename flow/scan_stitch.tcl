source [file join [file dirname [info script]] load.tcl]

load_stage $build_dir/3_1_global_place.odb $mission_sdc

# CLOCK DOMAINS
# A flop's domain is the test clock mux at the root of its clock, found through buffers, inverters and
# clock gates. The number of inverters on the way gives its active edge.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list "port [[lindex [$net getBTerms] 0] getName]" $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::test_clock_mux_pattern [$inst getName]]} {
      return [list [$inst getName] $inversions]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "clock of [$iterm getInst] passes [$inst getName] ($master), which is no buffer, inverter or gate"
    }
  }
}

foreach inst [[block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [clock_root [$inst findITerm CLK]] root inversions
    set edge [expr {$inversions % 2 ? "fall" : "rise"}]
    lappend domain_flops($root,$edge) $inst
    set domains($root) 1
  }
}

# ORDER BY LOCATION
# Each domain snakes through horizontal bands, west to east and back.
proc snake {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([um $y] / $::scan_stripe_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Falling-edge flops open a chain, ahead of the rising-edge flops of their own domain, so that each
# keeps a whole shift cycle. Every other domain joins a common pool.
set heads {}
set pool {}
set pool_domains {}
foreach root [lsort [array names domains]] {
  set rising {}
  if {[info exists domain_flops($root,rise)]} {
    set rising [snake $domain_flops($root,rise)]
  }
  if {[info exists domain_flops($root,fall)]} {
    if {[llength $rising] == 0} {
      error "domain $root has only falling-edge flops, which no lockup latch can follow"
    }
    lappend heads [concat [snake $domain_flops($root,fall)] $rising]
  } else {
    lappend pool_domains [list [llength $rising] $rising]
  }
}
foreach item [lsort -integer -index 0 $pool_domains] {
  set pool [concat $pool [lindex $item 1]]
}
if {[llength $heads] > $scan_chain_count} {
  error "[llength $heads] domains with falling-edge flops for $scan_chain_count chains"
}

# STRIPS TO THE WEST EDGE
# Where the scan pins are kept on the west edge, the largest domain, which comes last in the pool, is laid
# out again in one horizontal strip for each chain's share of it. Each strip snakes through an even number
# of bands, so the chain leaves and returns near the edge that holds its pins.
proc location_key {inst index} {
  return [lindex [$inst getLocation] $index]
}

if {[info exists scan_pins_fixed] && $scan_pins_fixed && [llength $pool_domains] > 0} {
  set largest [lindex [lsort -integer -index 0 $pool_domains] end 1]
  set offset [expr {[llength $pool] - [llength $largest]}]
  set total [expr {[llength $pool] + [llength [join $heads]]}]
  set by_height {}
  foreach inst $largest {
    lappend by_height [list [location_key $inst 1] [location_key $inst 0] $inst]
  }
  set by_height [lsort -integer -index 0 [lsort -integer -index 1 $by_height]]
  set strips {}
  set start 0
  set used 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
    set take [expr {$length - [llength [lindex $heads $chain]]}]
    set share [expr {min($start + $take, [llength $pool]) - max($start, $offset)}]
    incr start $take
    if {$share <= 0} {
      continue
    }
    set strip [lrange $by_height $used [expr {$used + $share - 1}]]
    incr used $share
    set height [um [expr {[lindex $strip end 0] - [lindex $strip 0 0]}]]
    set bands [expr {2 * max(1, round($height / (2.0 * $scan_stripe_height)))}]
    for {set band 0} {$band < $bands} {incr band} {
      set first [expr {$band * [llength $strip] / $bands}]
      set last [expr {($band + 1) * [llength $strip] / $bands - 1}]
      set items {}
      foreach item [lrange $strip $first $last] {
        lappend items [list [lindex $item 1] [lindex $item 2]]
      }
      set order [expr {$band % 2 ? "-decreasing" : "-increasing"}]
      foreach item [lsort -integer $order -index 0 $items] {
        lappend strips [lindex $item 1]
      }
    }
  }
  if {[llength $strips] != [llength $largest]} {
    error "the strips hold [llength $strips] of [llength $largest] flops"
  }
  set pool [concat [lrange $pool 0 [expr {$offset - 1}]] $strips]
}

# BALANCED CHAINS
set total [expr {[llength $pool] + [llength [join $heads]]}]
set next 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
  set members [lindex $heads $chain]
  set take [expr {$length - [llength $members]}]
  if {$take < 0} {
    error "head domain of chain $chain is longer than a chain"
  }
  set members [concat $members [lrange $pool $next [expr {$next + $take - 1}]]]
  incr next $take
  set chains($chain) $members
}

# Neither the last flop of a chain nor the last flop ahead of a lockup latch is a synchronizer's first
# stage, so a first stage never drives anything but its second stage and a scan flop's SCD pin. Such a flop
# trades places with the nearest earlier rising-edge flop of its domain that is not one.
proc domain_of {inst} {
  return [lindex [clock_root [$inst findITerm CLK]] 0]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members $chains($chain)
  set last [expr {[llength $members] - 1}]
  for {set end 0} {$end <= $last} {incr end} {
    set domain [domain_of [lindex $members $end]]
    if {$end < $last && [domain_of [lindex $members [expr {$end + 1}]]] eq $domain} {
      continue
    }
    if {![string match $sync_first_stage_pattern [[lindex $members $end] getName]]} {
      continue
    }
    for {set i [expr {$end - 1}]} {$i >= 0 && [domain_of [lindex $members $i]] eq $domain} {incr i -1} {
      set candidate [lindex $members $i]
      set falling [expr {[lindex [clock_root [$candidate findITerm CLK]] 1] % 2}]
      if {!$falling && ![string match $sync_first_stage_pattern [$candidate getName]]} {
        lset members $i [lindex $members $end]
        lset members $end $candidate
        break
      }
    }
    if {$i < 0 || [domain_of [lindex $members $i]] ne $domain} {
      error "chain $chain can only leave domain $domain on a synchronizer's first stage"
    }
  }
  set chains($chain) $members
}

# KEPT SCAN PINS
# Where the scan pins stay where an earlier release put them, each chain takes the pair of scan_in and
# scan_out pins nearest its first and last flop, over all assignments of chains to pairs.
proc pin_center {name} {
  set box [[[block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst point} {
  lassign [$inst getLocation] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

if {[info exists scan_pins_fixed] && $scan_pins_fixed} {
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    for {set pair 0} {$pair < $scan_chain_count} {incr pair} {
      set cost($chain,$pair) [expr {[distance [lindex $chains($chain) 0] [pin_center "$scan_in_port\[$pair\]"]] \
        + [distance [lindex $chains($chain) end] [pin_center "$scan_out_port\[$pair\]"]]}]
    }
  }
  set best {}
  set best_cost {}
  foreach order [permutations [lsort -integer [array names chains]]] {
    set total_cost 0
    for {set pair 0} {$pair < $scan_chain_count} {incr pair} {
      incr total_cost $cost([lindex $order $pair],$pair)
    }
    if {$best_cost eq "" || $total_cost < $best_cost} {
      set best $order
      set best_cost $total_cost
    }
  }
  array set previous_chains [array get chains]
  for {set pair 0} {$pair < $scan_chain_count} {incr pair} {
    set chains($pair) $previous_chains([lindex $best $pair])
  }
}

# STITCHING
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master_name name near} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# Cells that drive nothing any more once the scan outputs are freed, such as their tie cells.
proc remove_dead_drivers {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# The nearest height on the west edge that is two tracks clear of every other pin there, so that a scan pin
# never lands on a pin that the pin placer put at the floorplan.
proc free_west_y {name y} {
  set edge [[[block] getDieArea] xMin]
  set taken {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getName] eq $name} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] == $edge} {
      lappend taken [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set clearance [expr {2 * $::track_pitch_y}]
  for {set step 0} {$step < 1000} {incr step} {
    foreach candidate [list [expr {$y + $step * $::track_pitch_y}] [expr {$y - $step * $::track_pitch_y}]] {
      set clear 1
      foreach other $taken {
        if {abs($other - $candidate) < $clearance} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "no free place on the west edge near $y for $name"
}

set report [open $report_dir/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set source [port_net "$scan_in_port\[$chain\]"]
  set previous NULL
  set chain_lockups 0
  set chain_domains {}
  foreach flop $chains($chain) {
    set domain [domain_of $flop]
    if {$previous ne "NULL" && $domain ne [domain_of $previous]} {
      # LOCKUP LATCH
      # Open while the launching clock is low, so the next domain takes the bit a half cycle late.
      set latch [new_cell $scan_lockup_cell "scan_lockup_${chain}_$chain_lockups" $previous]
      set tie [new_cell $scan_tie_high_cell "scan_lockup_${chain}_${chain_lockups}_tie" $previous]
      set tie_net [odb::dbNet_create [block] "scan_lockup_${chain}_${chain_lockups}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create [block] "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $source
      incr chain_lockups
    }
    [$flop findITerm SCD] connect $source
    set source [output_net $flop Q]
    set previous $flop
    if {[lsearch -exact $chain_domains $domain] < 0} {
      lappend chain_domains $domain
    }
  }

  set out_bterm [[block] findBTerm "$scan_out_port\[$chain\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    remove_dead_drivers $old_net
  }
  set out_net [odb::dbNet_create [block] "$scan_out_port\[$chain\]"]
  $out_bterm connect $out_net
  # Gate the chain's end with scan_mode, so in function the port is low as the RTL has it, and never carries
  # the value of a flop that no reset clears.
  set gate [new_cell $scan_out_gate "scan_out_gate_$chain" $previous]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect [port_net $scan_mode_port]
  [$gate findITerm X] connect $out_net

  # SCAN PINS
  # The chain's ports slide along the west edge to the height of its first and last flop, unless they are
  # kept. The head of a chain may be a falling-edge flop, which leaves scan_in half a shift cycle.
  if {![info exists scan_pins_fixed] || !$scan_pins_fixed} {
    set die [[block] getDieArea]
    lassign [[lindex $chains($chain) 0] getLocation] x y
    place_pin -pin_name "$scan_in_port\[$chain\]" -layer [lindex $pin_hor_layers 0] \
      -location [list [um [$die xMin]] [free_west_y "$scan_in_port\[$chain\]" [um $y]]] -force_to_die_boundary
    lassign [$previous getLocation] x y
    place_pin -pin_name "$scan_out_port\[$chain\]" -layer [lindex $pin_hor_layers 0] \
      -location [list [um [$die xMin]] [free_west_y "$scan_out_port\[$chain\]" [um $y]]] -force_to_die_boundary
  }

  incr lockups $chain_lockups
  puts $report "chain $chain length [llength $chains($chain)] lockups $chain_lockups first [[lindex $chains($chain) 0] getName] last [$previous getName]"
  if {[info exists scan_pins_fixed] && $scan_pins_fixed} {
    puts $report [format "chain %d pins_to_ends_um %.1f %.1f" $chain \
      [um [distance [lindex $chains($chain) 0] [pin_center "$scan_in_port\[$chain\]"]]] \
      [um [distance $previous [pin_center "$scan_out_port\[$chain\]"]]]]
  }
  puts $report "chain $chain domains [join $chain_domains {, }]"
}
foreach root [lsort [array names domains]] {
  foreach edge {rise fall} {
    if {[info exists domain_flops($root,$edge)]} {
      puts $report "domain $root $edge [llength $domain_flops($root,$edge)]"
    }
  }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set position 0
  foreach flop $chains($chain) {
    if {[lindex [clock_root [$flop findITerm CLK]] 1] % 2} {
      puts $report "falling_edge [$flop getName] chain $chain position $position"
    }
    incr position
  }
}
puts $report "flops $total"
puts $report "lockups $lockups"
close $report

# SPARE CELLS
if {[info exists spare_pitch]} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

# The lockup latches, their ties and the scan output gates join the supplies.
global_connect

save_stage 3_2_scan_stitch
write_verilog $build_dir/3_2_scan_stitch.v
