# FLOORPLAN
# The die, rows and signal pins of the routed DEF of release 1.0, kept and fixed
set outline_def $::env(OUTLINE_DEF)

# SCAN
set scan_pins_fixed 1

# DETAILED PLACEMENT
set place_setup_margin 0.0      ;# placed paths repaired to zero slack ahead of the tree

# CLOCK TREE
set mux_side_arrival_max 0.5    ;# clock mux enable flops near clk_wb and clk_nb, not at the clk_core arrival

# TIMING REPAIR
set power_recover_margin 0.3    ;# cells made smaller only on paths that keep the margin held ahead of routing

# ROUTED REPAIR
set routed_setup_margin 0.05    ;# flow against sign-off, as measured on the routed databases of 1.0 and 1.1
set routed_hold_margin 0.05
