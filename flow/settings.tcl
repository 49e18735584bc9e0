# SHARED
set top pna
set site CoreSite
set std_lib_slow $::env(STD_LIB_SLOW)
set std_lib_fast $::env(STD_LIB_FAST)
set macro_libs_slow $::env(MACRO_LIBS_SLOW)
set macro_libs_fast $::env(MACRO_LIBS_FAST)
set tech_lef $::env(TECH_LEF)
set std_lef $::env(STD_LEF)
set macro_lefs $::env(MACRO_LEFS)
set rc_script $::env(PLATFORM_DIR)/setRC.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $::env(BUILD_DIR)/reports
set sdc_dir $::env(SDC_DIR)
set mission_sdc $sdc_dir/pna_wideband.sdc
set mode_sdcs [list \
  wideband $sdc_dir/pna_wideband.sdc \
  precision $sdc_dir/pna_precision.sdc \
  shift $sdc_dir/pna_shift.sdc]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_sdf*}
set signal_layers Metal1-Metal5

# FLOORPLAN
set target_utilization 0.52     ;# standard cells with scan flops and macros over the core
set aspect_ratio 1.6            ;# width over height
set core_margin 11.34           ;# core to die, three rows
set row_spare_min 50.0          ;# core width left over beside the record row
set throat_width 100.0
set corridor_width 135.0
set macro_halo 40.0
set channel_min 40.0
set stack_channel 40.0          ;# between the record row and the DL1 and ACI row above it
set mouth_depth 30.0            ;# soft blockage at each end of a channel
set band_a_share 0.55           ;# band A's part of the height that the macro rows leave
set clock_root_cells {u_clock_mux.* u_wb_test_mux.* u_nb_test_mux.* u_core_test_mux.*}
set clock_root_size 150.0       ;# side of the region that holds them at the clock pins

# Macro roles by instance name. Each pattern must match exactly one macro.
set macro_roles {
  DL0  *u_delay_line.u_dl0.*
  DL1  *u_delay_line.u_dl1.*
  ACR  *u_cross.u_acr.*
  ACI  *u_cross.u_aci.*
  REC0 *u_record.u_rec0.*
  REC1 *u_record.u_rec1.*
  REC2 *u_record.u_rec2.*
  REC3 *u_record.u_rec3.*
  WIN  *u_window.u_win.*
  TW   *u_fft.u_tw.*
}

# PINS
set pins_west {smp_* rst_n scan_mode scan_en scan_in* scan_out*}
set pins_west_clock {clk_wb clk_nb scan_clk}
set clock_pin_span 60.0         ;# middle stretch of the west edge for the clock pins
set pins_east {pclk presetn apb_* irq}
set pins_south {clk_sys sys_rst_n}
set pin_hor_layers {Metal3}
set pin_ver_layers {Metal2}
set trace_pin_layer Metal2
set trace_pin_pitch 0.96        ;# two Metal2 tracks
set trace_width 136

# TRACKS
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# POWER GRID
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 12.0      ;# VDD every 12 um, so each 18.9 um array supply pin meets one

# GLOBAL PLACEMENT
set place_density 0.62
set place_seed 1

# SCAN
set scan_chain_count 8
set scan_flop_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_lockup_cell sg13g2_dllrq_1
set scan_tie_high_cell sg13g2_tiehi
set scan_out_gate sg13g2_and2_2
set scan_mode_port scan_mode
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stage_pattern *first_stage*
set test_clock_mux_pattern *_test_mux.u_mux
set scan_stripe_height 30.0     ;# height of the bands that the chains snake through

# DETAILED PLACEMENT
set max_displacement 200

# CLOCK TREE
set cts_cluster_size 8          ;# the kit's fanout limit, leaves included
set cts_max_skew 0.25           ;# flops of one clock, so that the SRAM lead fits under 0.6 ns
set cts_root_buffer sg13g2_buf_16
set cts_ndr half
set core_root_cell u_core_test_mux.u_mux
set small_clock_roots {u_wb_test_mux.u_mux u_nb_test_mux.u_mux}
set scan_clock_port scan_clk
set sram_lead_target 0.15       ;# SRAM clock pins behind this lead move up one level, which gives 0.1 to 0.15 more
set sram_lead_max 0.3
set sram_lead_rounds 3

# TIMING REPAIR
set setup_margin 0.3            ;# kept in hand at each repair ahead of detailed routing
set hold_margin 0.1             ;# hold into the SRAMs at the fast corner needs it
set port_buffer_cell sg13g2_buf_1
set port_buffer_masters sg13g2_buf_*
set port_buffer_ignored sg13g2_antenna*
set port_buffer_reach 100       ;# um from its pin that an input's buffer may stand
set repair_modes {wideband precision shift}

# GLOBAL ROUTE
set route_layers Metal2-Metal5  ;# Metal1 stays for the rails and the ways into pins
set clock_route_layers Metal3-Metal5
# Capacity taken off each layer. Metal2 carries the pin access of the dense rows and the trace corridor.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30           ;# percent below the ratios, as the router's later moves add metal

# DETAILED ROUTE
# Plain fill cells only, because the decap cells break rule M1.b next to some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_seed 1

# EXTRACTION
set rcx_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set netlist_skip_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# CLOCK FIGURES
set core_clock_ports {wideband clk_wb precision clk_nb}

# ECO
set eco_setup_margin 0.7        ;# the 0.3 ns kept ahead of routing, and 0.36 ns that the slow corner's RC takes off

# SPEED GRADE
# A speed grade's own settings follow and override those above.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
