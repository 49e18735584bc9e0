Integration notes
=================

The block ``pna`` is delivered as one hard macro with its GDS, LEF, a Liberty
timing model for each mode and corner, the netlist, SPEF and the constraints of
each mode. This note lists what the top must provide.

Pins and edges
--------------

=======  ==================================================================
Edge     Pins
=======  ==================================================================
West     smp_data[63:0], smp_valid, smp_gate, clk_wb, clk_nb, rst_n,
         scan_clk, scan_mode, scan_en, scan_in[7:0], scan_out[7:0]
East     pclk, presetn, apb_* (APB with strobes), irq
South    trc_in[135:0], clk_sys, sys_rst_n
North    trc_out[135:0], in the same order as trc_in
=======  ==================================================================

The trace pins lie in a corridor along the east edge, so the top can route the
bus straight from the acquisition block to its consumer. Signal pins are on
Metal2 to Metal5.

Clocks and modes
----------------

* clk_wb comes from the downconverter at 137.5 MHz and clk_nb from the
  reference-locked precision ADC clock at 100 MHz. The block's clock mux selects
  one of them as clk_core under the CLOCK_SELECT register. The sample ports are
  timed on clk_core, so the downconverter must launch them on the selected
  clock.
* clk_core insertion from the block pin through the muxes is at most 3.0 ns and
  the skew at most 0.6 ns. clk_sys insertion is at most 2.7 ns with at most
  0.5 ns of skew.
* Port budgets count from the mean clock arrival at the block's registers. The
  sample inputs arrive at 45% of the mode's period (3.27 ns or 4.5 ns), at least
  0.3 ns after the edge. APB ports have 8 ns on each side, trace inputs 4.0 ns and
  trace outputs 4.4 ns.
* Modes: wideband, precision and shift. In the two functional modes scan_mode
  and scan_en must be held low. In shift mode both are high and scan_clk at
  25 MHz clocks every flop.
* rst_n must be low while scan_mode falls, so the clock mux restarts from a
  cleared state.

Resets
------

rst_n, presetn and sys_rst_n are asynchronous, active low, and independent.
Their minimum lengths are 200 ns, 80 ns and 24 ns. A block whose selected
source has stopped is moved to the other source by holding rst_n low, writing
CLOCK_SELECT, and releasing rst_n.

Power
-----

The block has one supply, VDD and VSS. Its power pins are vertical TopMetal1
straps, 2.2 um wide at a pitch of 75.6 um. TopMetal2 is free for the top. We
assume the top's horizontal TopMetal2 straps at a pitch of 150 um for each net,
VDD first at 75 um above the die's lower edge and VSS half a pitch above it, and
joined to ours where they cross. The static drop within the block is judged
with the supply applied at those crossings (266 points on VDD, 265 on VSS), and reads 0.44%
(5.2 mV) on the workload run. The top's own drop adds to this, so the 3% limit
is shared between the levels.
