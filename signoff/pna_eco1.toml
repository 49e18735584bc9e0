include = ["signoff/pna_eco1.limits.toml", "signoff/pna_power.toml"]
design = "$eco/src/design.json"

[vars]
eco = "build/pna_eco1"

[files]
synth = "$eco/synth/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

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

# FROZEN START
[frozen]
start = "build/pna/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The gates of the old cones of irq and of bit 1 of the read data, left unread once their D pins moved, as
# the change list eco/pna_eco1.changes names them
except = ["_050017_", "_050018_", "_050019_", "_050020_", "_050021_", "_050022_", "_050023_", "_050024_", "_050025_", "_050026_", "_050027_", "_073107_", "_073943_", "_073985_"]
reason = "release 1.1 is an ECO on the routed database of release 1.0; the excepted gates are the dead 1.0 gates that the ECO removes"

# ECO SIZE
# From the change list: 120 new cells (9 registers, 111 gates), 14 dead gates removed. Counted apart: two
# leaf buffers of the clock joins, six buffers that keep start nets within the fanout limit, and no repair
# cell, since the new paths met the margins unrepaired.
[[goal]]
figure = "cells_added"
max = 128

[[goal]]
figure = "cells_removed"
max = 14

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
