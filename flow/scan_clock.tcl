source [file join [file dirname [info script]] load.tcl]

load_scenes $build_dir/place.odb {shift}

# SCAN CLOCK TREE
# scan_clk meets the five test muxes, two of them beside the pclk and clk_sys pins at the far edge, so its
# net gets a tree of its own, balanced in shift against the trees behind the muxes. It goes first, because
# the functional trees that follow replace those behind the muxes and leave the scan_clk net alone.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -root_buf $cts_root_buffer -apply_ndr $cts_ndr

detailed_placement -max_displacement $max_displacement
check_placement

save_stage 4_1_scan_clock
