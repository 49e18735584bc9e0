source [file join [file dirname [info script]] load.tcl]

set mode $::env(VIEW_MODE)
set view_dir $build_dir/views
file mkdir $view_dir

# CONSTRAINTS OF ONE MODE
# Read with the drivers and both corners' parasitics, as the final timing reads them, so that each port
# budget counts from the same reference register when the written file is read again.
set ::clock_tree_built 1
load_scenes $build_dir/final.odb [list $mode] \
  [list slow $build_dir/final_slow.spef fast $build_dir/final_fast.spef]
write_sdc $view_dir/${top}_$mode.sdc
