source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(VIEW_MODE)
set out $::env(VIEW_OUT)/sdc_$mode
set_thread_count $::env(VIEW_THREADS)

# BOTH CORNERS, AS THE FLOW TIMES THEM
read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set slow [concat $std_lib_slow $macro_libs_slow]
set fast [concat $std_lib_fast $macro_libs_fast]
foreach lib [concat $slow $fast] {
  read_liberty $lib
}
read_verilog $::env(VIEW_DIR)/$top.v
link_design $top
puts "VIEW SDC START"
read_sdc -mode $mode $::env(VIEW_SDC)
puts "VIEW SDC END"
read_spef -name slow $::env(VIEW_DIR)/${top}_slow.spef
read_spef -name fast $::env(VIEW_DIR)/${top}_fast.spef
define_scene ${mode}_slow -mode $mode -liberty $slow -spef slow
define_scene ${mode}_fast -mode $mode -liberty $fast -spef fast

# WORST SLACKS AND CLOCKS
set figures [open $out.txt w]
foreach name [list ${mode}_slow ${mode}_fast] {
  set scene [sta::find_scene $name]
  puts $figures [list scene $name [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
foreach clock [all_clocks] {
  set sources {}
  foreach source [get_property $clock sources] {
    lappend sources [get_property $source full_name]
  }
  puts $figures [list clock [get_property $clock name] [get_property $clock period] \
    [get_property $clock is_generated] $sources]
}
puts $figures end
close $figures
