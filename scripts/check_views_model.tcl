source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)/model_${mode}_$corner
set_thread_count $::env(VIEW_THREADS)

# MODEL IN ITS CONTEXT
# The standard cells are read for the ports' driving cells only.
read_liberty [dict get [list slow $std_lib_slow fast $std_lib_fast] $corner]
read_liberty $::env(VIEW_LIBERTY)
read_verilog $::env(VIEW_CONTEXT)
link_design pna_context
puts "VIEW SDC START"
read_sdc $out.sdc
puts "VIEW SDC END"

# MODEL PORTS AND PORT SLACKS
set figures [open $out.txt w]
foreach pin [get_lib_pins */$top/*] {
  puts $figures [list libport [get_property $pin name] [get_property $pin direction] [get_property $pin capacitance]]
}
foreach port [get_ports *] {
  puts $figures [list port [get_property $port full_name] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
puts $figures end
close $figures
