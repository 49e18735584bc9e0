# FLOORPLAN
set die_area_max 2507900.0      ;# the 2,602,496 um2 of release 1.4 less the 94,557 um2 of macro area given back
set die_aspect 1.65
set pin_source_def $::env(OUTLINE_DEF)
set macro_side_halo 10.0        ;# east and west sides, which have no signal or facing supply pins
# The strip beside the record row's east end is the only way between the bands east of the throat, and the
# trace bits share it, so the corridor takes the width that the record row leaves beyond a 60 um west spare.
set corridor_width 184.0
# The front end fills band A and the spectrum units band B, so band A takes the larger part of the height.
set band_a_share 0.58
set macro_north_row {DL0}
set macro_south_row {ACR ACI TW WIN}
set clock_root_size 100.0
set clock_root_offset 20.0      ;# clear of the record row's halo below the clock pins

# GLOBAL PLACEMENT
set place_density 0.70

# SCAN
set scan_pins_fixed 1
set spare_pitch 150.0           ;# spare groups for metal-only fixes, grid in x and y
set spare_group_cells {
  flop       sg13g2_sdfrbpq_1
  nand       sg13g2_nand2_1
  nor        sg13g2_nor2_1
  and        sg13g2_and2_1
  or         sg13g2_or2_1
  xor        sg13g2_xor2_1
  mux        sg13g2_mux2_1
  inverter_0 sg13g2_inv_1
  inverter_1 sg13g2_inv_1
  buffer     sg13g2_buf_1
}
set spare_tie_low_cell sg13g2_tielo
set spare_tie_high_cell sg13g2_tiehi

# DETAILED PLACEMENT
set place_setup_margin 0.0      ;# placed paths repaired to zero slack ahead of the tree
# Electrical repair gives each tied SRAM pin a tie cell of its own; neighbouring pins of one macro with the
# same constant share one again, up to the kit's fanout limit of 8 within 20 um.
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set tie_group_size 8
set tie_group_span 20.0

# CLOCK TREE
set mux_side_arrival_max 0.5    ;# clock mux enable flops near clk_wb and clk_nb, not at the clk_core arrival
set clock_port_reach 100.0      ;# um from its pin that a clock input's nearest load may stand

# TIMING REPAIR
# Chains of repair buffers are taken out after the first repair, which then puts back only those it needs.
set remove_buffer_chains 1
set repair_buffer_master sg13g2_buf_*
set repair_buffer_names {rebuffer* fanout* split* load_slew* max_cap* wire*}
set power_recover_margin 0.3    ;# cells made smaller only on paths that keep the margin held ahead of routing

# ROUTED REPAIR
set routed_setup_margin 0.05    ;# flow against sign-off, as measured on the routed databases of 1.0 and 1.1
set routed_hold_margin 0.05
