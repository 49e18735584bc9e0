source [file join [file dirname [info script]] load.tcl]

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $build_dir/views
file mkdir $view_dir

# ONE CORNER
# With several corners in one session the fast view would take the slow clock-to-output.
read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set libraries [dict get [list slow [concat $std_lib_slow $macro_libs_slow] fast [concat $std_lib_fast $macro_libs_fast]] $corner]
foreach lib $libraries {
  read_liberty $lib
}
read_db $build_dir/final.odb

# CONSTRAINTS WITHOUT DRIVERS
# The model would count the driving cell of each clock port into every arc, so the views are written from a
# copy of the mode's constraints without set_driving_cell.
set sdc [dict get $mode_sdcs $mode]
set source [open $sdc]
set stripped $view_dir/input_$mode.sdc
set target [open $stripped w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $stripped
source $rc_script
read_spef $build_dir/final_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${top}_${mode}_$corner $view_dir/${top}_${mode}_$corner.lib

# The abstract is written once. Every layer that the block uses is blocked over the whole die but for the
# pins, so the top routes only on TopMetal2 above it.
if {$corner eq "slow" && $mode eq [lindex $repair_modes 0]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}
file delete $stripped
