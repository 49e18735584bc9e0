source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow clock_nets.tcl]

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

# ONE MODE, ONE CORNER
read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [dict get [list slow [concat $std_lib_slow $macro_libs_slow] fast [concat $std_lib_fast $macro_libs_fast]] $corner] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc [dict get $mode_sdcs $mode]
source $rc_script
read_spef $::env(CLOCK_SPEF)

# FIGURES
# Insertion counts from the clock port, through the clock mux and the test mux, to each flop or SRAM clock
# pin. Skew is the spread of those late arrivals.
proc port_arrival {name} {
  set arrival [get_property [get_ports $name] arrival_max_rise]
  if {$arrival eq ""} {
    return 0.0
  }
  return $arrival
}

# clk_core starts at the test mux that carries its definition. The tree builder copies the other test muxes
# into the tree, so clk_sys is followed from its port.
foreach {clock port} [list clk_core [dict get $core_clock_ports $mode] clk_sys clk_sys] {
  if {$clock eq "clk_core"} {
    set net [[[[block] findInst $core_root_cell] findITerm X] getNet]
  } else {
    set net [[[block] findBTerm $port] getNet]
  }
  set start [port_arrival $port]
  set latest -1e9
  set earliest 1e9
  set sram_latest -1e9
  set sram_earliest 1e9
  set count 0
  foreach iterm [clock_sinks $net] {
    set arrival [expr {[sink_arrival $iterm] - $start}]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set sram_latest [expr {max($sram_latest, $arrival)}]
      set sram_earliest [expr {min($sram_earliest, $arrival)}]
    }
    incr count
  }
  if {$count == 0} {
    error "no sinks found for $clock"
  }
  set line [format "FIGURE %s %s %s sinks %d skew %.3f insertion %.3f earliest %.3f" $mode $corner $clock \
    $count [expr {$latest - $earliest}] $latest $earliest]
  if {$sram_latest > -1e9} {
    append line [format " sram_earliest %.3f sram_latest %.3f" $sram_earliest $sram_latest]
  }
  puts $line
}
puts "FIGURES END"
