# TIE CELLS SHARED AT MACRO PINS
# Electrical repair gives every constant input pin of an SRAM (the test inputs and the delay selects) a tie
# cell of its own. Here neighbouring pins of one macro that take the same constant share one tie cell again,
# in groups of at most tie_group_size pins (the kit's fanout limit) spanning at most tie_group_span um
# along the macro's pin edge. The tie cell that stays is the one nearest the middle of its group; the others
# and their nets are removed; the shared ties and nets are kept from repair. Ties of the spare cells
# (dont-touch) and ties with more than one load are left.
# The report lists each group; the count and area before and after go to the log.
proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tie_groups [dict create]
set tie_cells_before 0
set tie_area_before 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $tie_cells [$master getName]] < 0} {
    continue
  }
  incr tie_cells_before
  set tie_area_before [expr {$tie_area_before + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst isDoNotTouch]} {
    continue
  }
  set out [tie_output $inst]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    continue
  }
  set net [$out getNet]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $out} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  if {![[$load_inst getMaster] isBlock]} {
    continue
  }
  lassign [pin_center $load] x y
  dict lappend tie_groups "[$load_inst getName] [$master getName]" [list $x $y $inst $load]
}

set report [open $report_dir/tie_share.txt w]
set shared_insts {}
set shared_nets {}
set removed 0
set group_count 0
set span_limit [dbu $tie_group_span]
dict for {key members} $tie_groups {
  lassign $key macro tie_master
  # Order along the longer extent of the pins, which lie on one edge of the macro.
  set xs [lmap m $members {lindex $m 0}]
  set ys [lmap m $members {lindex $m 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set members [lsort -integer -index $axis $members]
  set groups {}
  set group {}
  foreach member $members {
    if {[llength $group] > 0 && ([llength $group] >= $tie_group_size || \
      [lindex $member $axis] - [lindex [lindex $group 0] $axis] > $span_limit)} {
      lappend groups $group
      set group {}
    }
    lappend group $member
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  foreach group $groups {
    incr group_count
    set keep [lindex $group [expr {[llength $group] / 2}]]
    set keep_net [[tie_output [lindex $keep 2]] getNet]
    set names {}
    foreach member $group {
      set load [lindex $member 3]
      lappend names [[$load getMTerm] getName]
      if {$member eq $keep} {
        continue
      }
      set inst [lindex $member 2]
      set old_net [$load getNet]
      $load disconnect
      $load connect $keep_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
      incr removed
    }
    puts $report [format "%s %s %s pins %d: %s" $macro $tie_master [[lindex $keep 2] getName] [llength $group] \
      [join $names " "]]
    if {[llength $group] > 1} {
      lappend shared_insts [[lindex $keep 2] getName]
      lappend shared_nets [$keep_net getName]
    }
  }
}
close $report

# KEPT FROM REPAIR
# Repair would give each pin its own tie cell again, so the shared ties and their nets are kept from it.
if {[llength $shared_insts] > 0} {
  set_dont_touch $shared_insts
  set_dont_touch $shared_nets
}

set tie_cells_after 0
set tie_area_after 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $tie_cells [$master getName]] >= 0} {
    incr tie_cells_after
    set tie_area_after [expr {$tie_area_after + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "tie cells shared: %d groups, %d cells removed, tie cells %d (%.1f um2) before, %d (%.1f um2) after" \
  $group_count $removed $tie_cells_before $tie_area_before $tie_cells_after $tie_area_after]
