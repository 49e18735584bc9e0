source [file join [file dirname [info script]] load.tcl]

# TYPICAL CORNER
# The power estimate is taken where the specification states the workload power.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $mission_sdc
source $rc_script
estimate_parasitics -placement

# ACTIVITY
# Toggle rates from the testbench's workload run on the RTL, given to the register outputs, the gated clock
# pins and the inputs; the rest follows through the logic.
set rates [dict create]
set table [open $::env(POWER_ACTIVITY)]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] name rate duty
  dict set rates $name [list $rate $duty]
}
close $table

set annotated 0
set missed 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$inst getName]
  set register [string map {\\ {}} [regsub {\$.*$} $name ""]]
  if {![dict exists $rates $register]} {
    incr missed
    continue
  }
  lassign [dict get $rates $register] rate duty
  # The database keeps bus bits escaped, as the patterns below need them.
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "direction == output"] {
    set_power_activity -pins $pin -density $rate -duty $duty
  }
  incr annotated
}

set gated 0
foreach inst [[block] getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock_net [string map {\\ {}} [regsub {\.u_gate$} $name ""]].gated_clk
  if {![dict exists $rates $clock_net]} {
    puts "no activity for the gated clock of $name"
    continue
  }
  lassign [dict get $rates $clock_net] rate duty
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set_power_activity -pins $pin -density $rate -duty $duty
  }
  incr gated
}

set inputs 0
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && [dict exists $rates $name]} {
    lassign [dict get $rates $name] rate duty
    set_power_activity -input_ports $port -density $rate -duty $duty
    incr inputs
  }
}

set out $::env(POWER_REPORT)
set file [open $out w]
puts $file "registers with activity $annotated, without $missed, gated clocks $gated, inputs $inputs"
close $file
report_power -digits 4 >> $out
report_power -highest_power_instances 30 -digits 4 >> $out
