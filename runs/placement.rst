First placement
===============

Run place-1 took the first full synthesis of the RTL (commit aa2de5b) through
the floorplan, scan swap, power grid, global placement, scan stitching and
detailed placement.

Size
----

======================================  =========
Figure                                  Value
======================================  =========
Synthesized cells, macros included      57,471
Registers                               6,922
Standard-cell area with scan flops      922,668 um2
Macro area                              661,637 um2
Core                                    2208.00 x 1383.48 um
Utilization at the floorplan            51.86%
Placed instances                        63,443
Record row, throat and corridor         1901.56 um, 306 um spare
======================================  =========

The plan expected about 32,500 synthesized cells. The front end alone has
30,090: each fit channel holds about 1,060 flops and three pipelined products
of up to 48 x 18 bits, and each CORDIC about 3,800 cells. About 1,600 placed
instances are tie cells of the SRAMs' BIST, mask and delay pins. The planned
size is corrected to the measured one. To bring the count nearest the plan, m is
set to 1: the same RTL synthesizes to 55,294 cells at m = 1 against 57,763 at
m = 2 (commit 2325d01). The engine still sets the interval between spectra
(4,667 cycles, against 4,608 + 1,024 = 5,632 at m = 1), and a cross-spectrum
pass takes 1,024 cycles in place of 512.

Timing
------

The slow corner, with scan flops, clock gates, 5% derates and uncertainty::

    wideband   worst -2.987 ns  tns -3.618 ns
    precision  worst -2.475 ns  tns -4.183 ns
    shift      worst +2.385 ns

The failing paths were scan chain links, one lockup latch from clk_sys into
clk_core above all. The timer keeps the setup check of a scan flop's SCD pin
whatever SCE holds, so chain links between clocks that never meet in function
were timed. With those links left out, wideband had +0.488 ns and precision
+2.201 ns. The constraints now disable the CLK to SCD checks in the functional
modes (scan_en is low there) and time them in shift alone. The shift mode also
had 202 unconstrained endpoints behind the functional inputs, which now carry a
zero input delay on scan_clk.

Changes from reading the layout
-------------------------------

* The clock mux had been pulled 2 mm east towards the APB logic. The clk_wb,
  clk_nb and scan_clk pins now sit halfway up the west edge, with the clock mux
  and the test muxes held beside them.
* Cells landed inside the macro halos and moved far in legalization. Hard
  blockages over the halos raised the wideband slack from +0.20 to +0.45 ns.
* Scan pins move to the height of the first and last flop of their chain, which
  removed a 15 ps shift miss at a falling-edge chain head.

Not checked at this stage: clock trees, routing and congestion beyond the
placer's estimate.
