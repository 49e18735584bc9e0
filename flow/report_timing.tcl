source [file join [file dirname [info script]] load.tcl]

set mode $::env(TIMING_MODE)
load_stage $build_dir/place.odb [dict get $mode_sdcs $mode]
estimate_parasitics -placement

set out $report_dir/place_timing_$mode.txt
report_worst_slack -max -digits 3 > $out
report_tns -max -digits 3 >> $out
report_checks -path_delay max -group_path_count 20 -format end >> $out
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 >> $out

# FUNCTIONAL PATHS
# OpenSTA keeps the setup check of SCD whatever SCE holds, so the links of the scan chains are timed in the
# functional modes too, also across clocks that never meet there. This second figure leaves them out and
# stands beside the full one above, never in its place.
if {$mode ne "shift"} {
  set_false_path -to [get_pins */SCD]
  set file [open $out a]
  puts $file "\nfunctional paths, scan data inputs left out"
  close $file
  report_worst_slack -max -digits 3 >> $out
  report_tns -max -digits 3 >> $out
  report_checks -path_delay max -group_path_count 10 -format end >> $out
  report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3 >> $out
}
