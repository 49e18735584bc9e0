source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set out $::env(VIEW_OUT)/flat_${mode}_$corner
set_thread_count $::env(VIEW_THREADS)

# ONE MODE, ONE CORNER
read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [dict get [list slow [concat $std_lib_slow $macro_libs_slow] fast [concat $std_lib_fast $macro_libs_fast]] $corner] {
  read_liberty $lib
}
read_verilog $view_dir/$top.v
link_design $top
set ::clock_tree_built 1
read_sdc [dict get $mode_sdcs $mode]
read_spef $view_dir/${top}_$corner.spef

# CONSTRAINTS AS READ
# The context of the timing model is written from these, with each reference pin replaced by its arrival.
write_sdc -digits 6 $out.sdc
set figures [open $out.txt w]
set written [open $out.sdc]
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} [read $written]]]
close $written

foreach clock [all_clocks] {
  set sources {}
  foreach source [get_property $clock sources] {
    lappend sources [get_property $source full_name]
  }
  puts $figures [list clock [get_property $clock name] [get_property $clock period] \
    [get_property $clock is_generated] $sources]
}

# REFERENCE ARRIVALS
# Early and late arrival of each edge at the reference registers, in ns from the clock edge at time zero
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> name
  set pin [get_pins $name]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_property $clock name]
  }
  set arrivals {}
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    lappend arrivals [get_property $pin $property]
  }
  puts $figures [list reference $name $clocks {*}$arrivals]
}

# PORT SLACKS AND LOADS
file delete $out.nets
foreach port [get_ports *] {
  set name [get_property $port full_name]
  puts $figures [list port $name [get_property $port direction] [get_property $port slack_max] \
    [get_property $port slack_min]]
  report_net -digits 6 $name >> $out.nets
}

# CLOCK LATENCY
report_clock_latency -digits 6 > $out.latency

puts $figures [list worst [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $figures end
close $figures
