include = ["signoff/pna_compact_eco1.limits.toml", "signoff/pna_compact_power.toml"]
design = "$copy/src/design.json"

[vars]
copy = "build/pna_compact_eco1"
def = "build/pna_compact_eco1/final.def"

[files]
synth = "$copy/synth/synth.v"
def = "$def"
gds = "$copy/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
# MODES
[[mode]]
name = "wideband"
sdc = ["constraints/pna_wideband.sdc"]

[[mode]]
name = "precision"
sdc = ["constraints/pna_precision.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pna_shift.sdc"]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = ["clk_wb", "clk_nb", "clk_sys", "pclk", "scan_clk"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

# SCAN PORTS
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in"]
modes = ["wideband", "precision"]
input_pct = [0.0, 40.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "sys_rst_n"]
modes = ["wideband", "precision"]
reason = "asserted at once and released through a two-flop synchronizer in each domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.core_ack"]
reason = "request and acknowledge of the four-phase core access handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage", "u_spectrum.u_sequencer.seq_idle", "u_spectrum.u_sequencer.seq_done", "activity_toggle"]
reason = "core reset, idle and done levels and the clk_core activity toggle, read in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.request_wb", "u_clock_mux.request_nb"]
reason = "clock select requests from pclk into the clock of each source"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.wb_enable", "u_clock_mux.nb_enable"]
reason = "each source's enable into the other source's clock and into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.wb_force", "u_clock_mux.nb_force"]
reason = "each source's force into its own clock, where it holds that source's enable low while set"

[[crossing]]
scheme = "synchroniser"
from = ["u_spectrum.u_sequencer.drop_request", "u_apb.drop_ack"]
reason = "request and acknowledge of the four-phase drop notice handshake, from release 1.1"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_address", "u_apb.held_write", "u_apb.held_data", "u_apb.held_strobe"]
reason = "held in pclk from the request until its acknowledge, and taken in clk_core behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
reason = "held in clk_core from the acknowledge until the request falls, and taken in pclk behind the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; scan_out is low in function, as the RTL ties it"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, and a transfer starts on any selected cycle with no response pending, so the access phase needs no enable"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# METAL-ONLY CHANGE
# Release 1.5 is built from the spare cells of the routed pna_compact database: every cell, spare cells and fill
# included, keeps its master and place, so only the metal and via masks change.
[frozen]
start = "build/pna_compact/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

# ECO SIZE
# No cell is added, removed, moved or resized. The connection plan eco/compact_eco1/pna_compact_eco1.plan
# touches 76 nets: 37 new nets of the spare outputs, 28 nets that gain a spare input, 9 spare tie nets and
# the two old D nets of irq and bit 2 of the read data. The router also moved two signal neighbours, which
# the routed neighbour check names, so 78 nets change.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 78

# GATING FAULTS
# The bench check and the gate simulation run the description's twelve runs, but none reaches the edge of a
# gated stretch. So each hazard of the dropped-pulse gating is written into the ECO's patched copy, and the runs
# of the gated stretches in Verilator, or the front end's unit testbench for the close stage under rst_n, must
# then fail.
[[fault]]
name = "close_without_count"
build = "make compact-eco-fault-build LP_FAULT=power_close_without_count"
command = "make compact-eco-gate-verilator SIM_THREADS=4"
says = "no end of the run"

[[fault]]
name = "open_late"
build = "make compact-eco-fault-build LP_FAULT=power_open_late"
command = "make compact-eco-gate-verilator SIM_THREADS=4"
says = "spectrum values differ from the model"

[[fault]]
name = "marks_gated"
build = "make compact-eco-fault-build LP_FAULT=power_marks_gated"
command = "make compact-eco-gate-verilator SIM_THREADS=4"
says = "PULSES_DROPPED reads"

[[fault]]
name = "close_survives_reset"
build = "make compact-eco-fault-build LP_FAULT=power_close_survives_reset"
command = "make compact-eco-front-unit SIM_THREADS=4"
says = "FAIL front_reset: under rst_n: closed 1"
