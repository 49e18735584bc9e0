source [file join [file dirname [info script]] load.tcl]

set mode $::env(CHECK_MODE)
load_stage $build_dir/3_2_scan_stitch.odb [dict get $mode_sdcs $mode]
set failures {}
set report [open $report_dir/flow_checks_$mode.txt w]

# UNCONSTRAINED ENDPOINTS
set listing $report_dir/unconstrained_$mode.txt
check_setup -verbose -unconstrained_endpoints > $listing
set endpoints 0
set in_list 0
set file [open $listing]
while {[gets $file line] >= 0} {
  if {[regexp {unconstrained endpoint} $line]} {
    set in_list 1
  } elseif {$in_list && [regexp {^\s+\S} $line]} {
    incr endpoints
  } else {
    set in_list 0
  }
}
close $file
puts $report "unconstrained_endpoints $endpoints"
if {$endpoints > 0} {
  lappend failures "$endpoints unconstrained endpoints ($listing)"
}

# MACROS
# Fixed, inside the core, on the site grid, in a pins-south or pins-north orientation, and apart.
set core [[block] getCoreArea]
set site_width [[lindex [[block] getRows] 0] getSpacing]
set macros [macro_insts]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend failures "macro $name is off the site grid"
  }
  if {[lsearch -exact {R0 MX} [$inst getOrient]] < 0} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$other getName] > $name && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
puts $report "macros [llength $macros]"

# SUPPLIES
# Every supply pin of every cell and macro is on VDD or VSS, and the grid is one piece on each net.
set open_pins 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open_pins
      if {$open_pins <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
puts $report "open_supply_pins $open_pins"
if {$open_pins > 20} {
  lappend failures "[expr {$open_pins - 20}] more open supply pins"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net is cut: $message"
  }
}

foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] flow checks failed in $mode"
}
puts "flow checks passed in $mode"
