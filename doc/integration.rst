Integration notes
=================

The block ``pna`` is delivered as one hard macro, 2206.68 x 1387.26 um with
its lower-left corner at the origin. ``make handoff`` collects the hand-off
from the routed database of the sign-off run: the GDS, the LEF abstract, a
Liberty timing model for each mode and corner, the routed netlist, the SPEF of
each corner, the constraints of each mode, these notes and a manifest of their
SHA-256 sums. ``make handoff RELEASE=1.1`` does the same for release 1.1, the
ECO of 1.0 that adds the dropped-pulse interrupt, and the manifest names the
release. Release 1.1 keeps the outline, pins, port list, macros, power grid
and every placed cell of 1.0. ``make handoff RELEASE=1.2`` collects the speed
grade ``pna_150``, laid out afresh for clk_wb at 150 MHz on the same die, pins
and pin order, so its LEF footprint and pin table are those of 1.0. ``make
handoff RELEASE=1.3`` collects the power-recovered level ``pna_lp``, the
function of 1.1 at the clocks of 1.0 laid out afresh on the same die, pins and
pin order. ``make handoff RELEASE=1.4`` collects the compact derivative
``pna_compact`` and ``make handoff RELEASE=1.5`` its metal-only ECO
``pna_compact_eco1``, which adds the clock switch interrupt in the metal and
via layers of the routed 1.4 database (section Clock switch interrupt of
release 1.5). Every level is handed off as rebuilt with the reset mends, which
gave release 1.0 a new die and new pin places on the same edges (release
notes, section Reset mends in every level). The pins, clock, hold, scan and
power figures below are those of the hand-off: its routed databases and the
sign-off runs that the release notes name there.

Views
-----

=============================  ===========  =================================
File                           Mode         Use
=============================  ===========  =================================
pna.gds                        all          layout, top cell ``pna``, with
                                            the ten SRAM macros referenced
pna.lef                        all          abstract for placement and
                                            routing
pna_wideband_{slow,fast}.lib   wideband     timing model, clk_core from
                                            clk_wb
pna_precision_{slow,fast}.lib  precision    timing model, clk_core from
                                            clk_nb
pna_shift_{slow,fast}.lib      shift        timing model, scan_clk on every
                                            flop
pna_MODE.sdc                   each mode    the block's own constraints as
                                            the sign-off timing reads them
pna.v, pna_{slow,fast}.spef    all          flat timing of the top with the
                                            block's netlist
=============================  ===========  =================================

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C. Each
Liberty model was written in a session with its corner alone, from the mode's
constraints without driving cells, so that no arc holds the slow corner's
delays at the fast corner or the block's own input drivers. ``make
check-views`` compares every view with the layout and with flat timing of the
routed netlist. Its port slacks agree with flat timing within 10 ps at the
inputs, and at the outputs within 10 ps plus the early-to-late spread of the
reference register (the release notes derive the tolerance).

Pins
----

Signal pins are on the die edge, on Metal3 on the east and west edges and on
Metal2 on the north and south edges. The table is written by
``scripts/pin_table`` from the routed DEF of the hand-off. Positions run along
the edge from the die's lower-left corner (y on the east and west edges, x on
the north and south edges).

================  =========  =====  ======  ==================  ============
Pin               Direction  Edge   Layer   Position (um)       Order
================  =========  =====  ======  ==================  ============
apb_paddr[11:0]   input      east   Metal3  2.10 to 1383.90     by placement
apb_penable       input      east   Metal3  1384.74
apb_prdata[31:0]  output     east   Metal3  159.18 to 227.22    by placement
apb_pready        output     east   Metal3  230.58
apb_psel          input      east   Metal3  237.30
apb_pslverr       output     east   Metal3  226.38
apb_pstrb[3:0]    input      east   Metal3  154.98 to 183.54    by placement
apb_pwdata[31:0]  input      east   Metal3  145.74 to 202.86    by placement
apb_pwrite        input      east   Metal3  219.66
clk_nb            input      west   Metal3  664.02
clk_sys           input      south  Metal2  2055.84
clk_wb            input      west   Metal3  664.86
irq               output     east   Metal3  231.42
pclk              input      east   Metal3  299.46
presetn           input      east   Metal3  255.78
rst_n             input      west   Metal3  280.14
scan_clk          input      west   Metal3  665.70
scan_en           input      west   Metal3  1384.74
scan_in[7:0]      input      west   Metal3  262.92 to 1119.72   by placement
scan_mode         input      west   Metal3  821.94
scan_out[7:0]     output     west   Metal3  120.54 to 1360.80   bit 0 first
smp_data[63:0]    input      west   Metal3  780.78 to 1059.66   by placement
smp_gate          input      west   Metal3  837.90
smp_valid         input      west   Metal3  839.58
sys_rst_n         input      south  Metal2  2056.80
trc_in[135:0]     input      south  Metal2  2063.04 to 2192.64  bit 0 first
trc_out[135:0]    output     north  Metal2  2063.04 to 2192.64  bit 0 first
================  =========  =====  ======  ==================  ============

The trace bus runs straight through the corridor at the east end of the die:
``trc_in[k]`` on the south edge and ``trc_out[k]`` on the north edge share the
same x, bit 0 westmost, at a pitch of 0.96 um. The top can route the bus
from the acquisition block to its consumer without crossing it. The APB pins
and scan pins are ordered by the placement of the registers behind them, so the
top should take their places from the LEF.

Clocks
------

clk_core is made inside the block. clk_wb and clk_nb each pass an AND gate
behind an enable flop of the glitch-free clock mux, the two gated sources are
ORed, and a test mux puts scan_clk in their place under scan_mode. clk_sys and
pclk each pass only a test mux ahead of their trees. The block's trees were
built in the layout, so the top balances against the latencies below and
builds nothing inside.

Each release's trees were built in its own layout. The table gives, in ns,
the insertion delay (latest register) and skew from the clock pins of the
routed layout (``make clock-figures``), and the mean clock arrival at the
block's port registers, which the port budgets count from (sign-off's own
extraction and timing). A top that writes its own constraints for the block's
ports should take these arrivals as the clock latency of each clock at the
block. ``make handoff-figures`` writes the table from the routed builds and
the sign-off runs of the hand-off (release notes, section Reset mends in every
level).

========  =========  =======  =======  =====  =======  =====  =======  =======
Clock     Mode       Release  Slow     Slow   Fast     Fast   Arrival  Arrival
                              insert.  skew   insert.  skew   slow     fast
========  =========  =======  =======  =====  =======  =====  =======  =======
clk_core  wideband   1.0      2.672    0.331  1.072    0.127  2.471    1.078
clk_core  wideband   1.1      2.672    0.331  1.072    0.127  2.471    1.078
clk_core  wideband   1.2      2.470    0.248  1.004    0.114  2.341    1.000
clk_core  wideband   1.3      2.537    0.277  1.037    0.123  2.387    1.045
clk_core  wideband   1.4      2.536    0.281  1.039    0.126  2.382    1.026
clk_core  wideband   1.5      2.536    0.281  1.039    0.126  2.382    1.026
clk_core  wideband   1.6      2.432    0.364  0.974    0.136  2.215    0.940
clk_core  precision  1.0      2.554    0.331  1.023    0.127  2.360    1.029
clk_core  precision  1.1      2.555    0.331  1.023    0.127  2.360    1.029
clk_core  precision  1.2      2.460    0.248  1.000    0.114  2.332    0.997
clk_core  precision  1.3      2.439    0.277  0.994    0.123  2.292    1.001
clk_core  precision  1.4      2.275    0.281  0.936    0.126  2.136    0.928
clk_core  precision  1.5      2.275    0.281  0.936    0.126  2.136    0.928
clk_core  precision  1.6      2.338    0.364  0.932    0.136  2.125    0.899
clk_sys   both       1.0      0.818    0.047  0.339    0.019  0.778    0.349
clk_sys   both       1.1      0.818    0.047  0.339    0.019  0.778    0.349
clk_sys   both       1.2      0.931    0.038  0.384    0.011  0.893    0.405
clk_sys   both       1.3      1.161    0.044  0.492    0.030  1.111    0.488
clk_sys   both       1.4      0.941    0.035  0.397    0.018  0.911    0.414
clk_sys   both       1.5      0.941    0.035  0.397    0.018  0.912    0.414
clk_sys   both       1.6      0.896    0.040  0.370    0.017  0.863    0.383
pclk      both       1.0      -        -      -        -      0.951    0.427
pclk      both       1.1      -        -      -        -      0.954    0.428
pclk      both       1.2      -        -      -        -      1.258    0.543
pclk      both       1.3      -        -      -        -      1.004    0.448
pclk      both       1.4      -        -      -        -      0.989    0.446
pclk      both       1.5      -        -      -        -      0.991    0.447
pclk      both       1.6      -        -      -        -      1.135    0.505
scan_clk  shift      1.0      -        -      -        -      2.195    0.955
scan_clk  shift      1.1      -        -      -        -      2.196    0.955
scan_clk  shift      1.2      -        -      -        -      2.129    0.912
scan_clk  shift      1.3      -        -      -        -      2.179    0.947
scan_clk  shift      1.4      -        -      -        -      1.923    0.839
scan_clk  shift      1.5      -        -      -        -      1.923    0.839
scan_clk  shift      1.6      -        -      -        -      2.076    0.888
========  =========  =======  =======  =====  =======  =====  =======  =======

The registers of every port group lie within sign-off's port skew of these
arrivals: 0.083 ns in 1.0 and 1.1, 0.098 ns in 1.2, 0.188 ns in 1.3,
0.112 ns in 1.4 and 1.5, and 0.216 ns in 1.6. The ECO of release 1.1 joined
its nine flops to leaves of their own ungated branches, so its trees are those
of 1.0 within 3 ps. In 1.6, scan_clk and pclk pass a root buffer beside their
pins, since their trees start more than 100 um from them.

The SRAM clock pins lead the mean register arrival of clk_core by 0.07 to
0.22 ns at the slow corner (the flow's estimate when the tree is built), which
gives the read paths the lead and the SRAM inputs hold margin. From release
1.2 on, the clock mux's enable flops take clk_wb and clk_nb from near the
source roots (0.41 to 0.50 ns at the slow corner, the same estimate), because
they launch on the falling edge into the gating check at the mux's AND gates;
in 1.0 and 1.1 the tree builder delays them towards the clk_core arrival.

The budgets are:

* smp_data, smp_valid and smp_gate arrive at most 45% of the core period after
  the clk_core edge (3.272 ns in wideband, 3.0 ns in wideband for pna_150,
  4.5 ns in precision), and at least 0.3 ns after it. The downconverter must launch them on the clock that
  CLOCK_SELECT has chosen.
* APB inputs arrive at most 8 ns after the pclk edge, and the outputs are
  valid 8 ns after it (50 MHz).
* trc_in arrives at most 4.0 ns after the clk_sys edge, and trc_out leaves
  within 8.0 - 4.4 ns of it.
* In the functional modes scan_in has 2.909 ns (2.666 ns for pna_150), and in
  shift mode the functional ports are bounded at 40 ns without clock latency.

The hold slack that the block keeps at its inputs at the fast corner is, in
every release, at least 0.275 ns for the sample inputs, 0.118 ns
for APB and 0.093 ns for the trace inputs (``make hold-report`` on each
hand-off build). No hold buffer sits on a sample or APB input path, so the
sample inputs hold by their minimum budget of 0.3 ns alone.

Clock select
------------

Normal switching: wait until STATUS shows the block idle, write CLOCK_SELECT,
and poll STATUS until the switch pending bit is clear and only the new source's
bit is set. A switch takes about 12 pclk cycles. Writes to CLOCK_SELECT while a
run is active are refused with PSLVERR. No clk_core phase is shorter than the
shorter phase of the two sources: the switch simulation on the routed netlist
gave a shortest phase of 3.640 ns over 200 switches, and 3.330 ns for pna_150
at clk_wb 6.66 ns.

A stopped source: if the selected source has stopped, the mux cannot see it
turn off. Hold rst_n low for at least 200 ns with pclk running. After 4 pclk
cycles the block forces the stopped source off. Write CLOCK_SELECT while rst_n
is still low (APB writes to it are accepted while the core is in reset), then
release rst_n. The core starts on the selected source. A write that lands
while rst_n is low is kept; one that lands before rst_n falls is cleared to
clk_wb.

From release 1.5 the host need not poll: with IRQ_ENABLE bit 2 set, ``irq``
rises when clk_core runs on the selected source. A switch gives no interrupt
while the new source stays stopped, so the driver keeps a timeout (interface specification,
section Clock switch interrupt of release 1.5).

Resets
------

==========  ==========================  ==============  =====================
Reset       Clears                      Minimum length  Clock that must run
==========  ==========================  ==============  =====================
rst_n       datapath, sequencer, clock  200 ns          pclk
            mux and select
presetn     APB registers               80 ns           pclk
sys_rst_n   trace pass-through          24 ns           clk_sys
==========  ==========================  ==============  =====================

The resets are asynchronous, active low and independent, and each releases
through a synchronizer in the domains that it clears, so they may rise in any
order. At power-up all three are held low together until pclk and clk_sys
run. The clock sources need not run by then: a selected source that starts
after rst_n has risen starts clk_core. A core access in the first pclk cycles after rst_n rises ends with
PSLVERR until clk_core has restarted. The specification gives the outcome of a
reset in each cycle of a clock switch and of a start (section Resets and
crossings). The reset lengths are the same in releases 1.1 and 1.2.

Interrupt
---------

``irq`` is a level from a pclk register and stays high until the host clears
its source. In release 1.0 its one source is IRQ_STATUS.done. Release 1.1 adds
IRQ_STATUS.dropped, set for every pulse that the core drops, and IRQ_ENABLE
bit 1, so ``irq`` is high while either enabled bit is set. Each bit is cleared
by writing 1 to it in IRQ_STATUS, and the other bit is unchanged. A drop sets
the bit at most 4 pclk cycles after it happens when no other drop notice is in
flight (specification, section Drop notice). The pin, its place and its timing
are unchanged, so a top can take either release without other changes than its
interrupt handler.

Release 1.5 adds IRQ_STATUS.switched and IRQ_ENABLE bit 2. The bit is set
whenever clk_core starts running on the selected source, at the end of a
switch and at the start of clk_core after rst_n, so after power-up it reads 1
if presetn ends before clk_core starts. A driver clears it (write 0x4 to
IRQ_STATUS) before it sets IRQ_ENABLE bit 2. A driver that writes all ones to
IRQ_ENABLE, or that clears IRQ_STATUS by writing all ones, now takes the new
source too. The pin, its place and its timing are those of release 1.4.

Scan
----

Shift mode holds scan_mode and scan_en high and clocks every flop from
scan_clk (25 MHz). There are eight chains from ``scan_in[k]`` to
``scan_out[k]``:

=====  ============  ============  ============  ============  =======
Chain  Flops (1.0)   Flops (1.1)   Flops (1.2)   Flops (1.3)   Lockups
=====  ============  ============  ============  ============  =======
0      833           838           844           838           3
1      833           833           844           838           1
2      833           837           843           838           0
3      833           833           843           838           0
4      832           832           843           837           0
5      832           832           843           837           0
6      832           832           843           837           0
7      832           832           843           837           0
=====  ============  ============  ============  ============  =======

In release 1.1 the five new pclk flops are in chain 0 and the four new clk_core
flops in chain 2, each between two flops of its own clock branch, so no
lockup latch was added. The chains of 1.2 were stitched afresh between the
scan pins that 1.0 placed, so the same scan_in and scan_out pins serve chains
of other flops, and so were those of 1.3.

Four lockup latches (sg13g2_dllrq_1) join the clock domains within chains 0
and 1. Chains 0 and 1 begin with a falling-edge flop, so their scan_in is
taken on the falling edge of scan_clk. Each scan_out is ANDed with scan_mode,
so it is low in function. rst_n must be low while scan_mode falls, so that the
clock mux restarts from a cleared state. The scan shift simulation on the
routed netlist shifts every chain by its length and checks clk_core after the
exit.

Power
-----

The block has one supply, VDD and VSS. Its power pins are vertical TopMetal1
straps, 33 for each net, 2.2 um wide at a pitch of 75.6 um. The SRAMs are fed
by Metal5 straps over them, joined to TopMetal1. TopMetal2 is free for the
top. We assume the top's horizontal TopMetal2 straps at a pitch of 150 um for
each net, VDD first at 75 um above the die's lower edge and VSS half a pitch
above it, and joined to ours where they cross. The static drop within the
block is judged with the supply applied at those crossings on the workload
run, in wideband at the typical corner. Every release has the same grid:

=======  ================  ==============  ===============  ======================
Release  Level             Workload power  Static drop      Run
=======  ================  ==============  ===============  ======================
1.0      pna               79.5 mW         0.39% (4.73 mV)  signoff-14
1.1      pna_eco1          79.5 mW         0.39% (4.74 mV)  eco1-signoff-10
1.2      pna_150           88.1 mW         0.39% (4.65 mV)  grade-signoff-9
1.3      pna_lp            43.3 mW         0.39% (4.69 mV)  lp-signoff-8
1.4      pna_compact       43.5 mW         0.47% (5.69 mV)  compact-signoff-6
1.5      pna_compact_eco1  43.5 mW         0.47% (5.70 mV)  compact-eco1-signoff-6
1.6      pna_sp            42.7 mW         0.26% (3.18 mV)  sp-signoff-5
=======  ================  ==============  ===============  ======================

The requirements allow 3% for the rail, so at least 2.45% remains for the top's
own grid and package with any release.

Routing over the block
----------------------

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole die but for
pin access. The top may route signals on TopMetal2 over the block, beside its
own supply straps. The block's clock and reset inputs expect the drive of a
sg13g2_buf_4 and sg13g2_buf_2 at the pin (the constraints' driving cells).

Compact derivative
------------------

Release 1.4 (level ``pna_compact``) is a smaller block with the port list,
modes, constraints and views of release 1.3. Its die is 2043.00 x 1273.86 um
(2,602,496 um2, 1.604 : 1), 15.2% smaller than the first layout of release 1.0
and 14.99% smaller than the rebuilt one. The core is
2020.32 x 1251.18 um, 11.52 um from the west edge, 11.16 um from the east edge
and 11.34 um from the north and south edges.

Every pin keeps its edge, layer, shape and place in the order of its edge. The
trace pins, clk_sys and sys_rst_n keep their pitch and lie 163.68 um further
west than in 1.0, so the corridor stays at the east end. The west and east
pins are spaced again over the shorter edge, and a pin that 1.0 has in its die
margin beyond the core lands on the nearest track of this core.

================  =========  =====  ======  ==================  ============
Pin               Direction  Edge   Layer   Position (um)       Order
================  =========  =====  ======  ==================  ============
apb_paddr[11:0]   input      east   Metal3  11.34 to 1261.68    by placement
apb_penable       input      east   Metal3  1262.52
apb_prdata[31:0]  output     east   Metal3  147.00 to 209.58    by placement
apb_pready        output     east   Metal3  212.52
apb_psel          input      east   Metal3  218.40
apb_pslverr       output     east   Metal3  208.74
apb_pstrb[3:0]    input      east   Metal3  143.64 to 169.68    by placement
apb_pwdata[31:0]  input      east   Metal3  134.40 to 187.32    by placement
apb_pwrite        input      east   Metal3  202.44
clk_nb            input      west   Metal3  609.84
clk_sys           input      south  Metal2  1892.16
clk_wb            input      west   Metal3  610.68
irq               output     east   Metal3  213.36
pclk              input      east   Metal3  275.52
presetn           input      east   Metal3  235.62
rst_n             input      west   Metal3  257.88
scan_clk          input      west   Metal3  611.52
scan_en           input      west   Metal3  1262.52
scan_in[7:0]      input      west   Metal3  241.92 to 1027.74   by placement
scan_mode         input      west   Metal3  754.74
scan_out[7:0]     output     west   Metal3  111.30 to 1248.66   bit 0 first
smp_data[63:0]    input      west   Metal3  716.94 to 972.72    by placement
smp_gate          input      west   Metal3  769.44
smp_valid         input      west   Metal3  770.70
sys_rst_n         input      south  Metal2  1893.12
trc_in[135:0]     input      south  Metal2  1899.36 to 2028.96  bit 0 first
trc_out[135:0]    output     north  Metal2  1899.36 to 2028.96  bit 0 first
================  =========  =====  ======  ==================  ============

The power pins are 27 TopMetal1 straps for each net, 2.2 um wide at a pitch
of 75.6 um, VSS from x = 25.12 um and VDD from x = 62.92 um, as in 1.0 and cut
at the new east edge. The static drop is judged with the same TopMetal2
straps of the top (150 um for each net, VDD first at 75 um), so the supply
sources of pna_compact are its own (``signoff/pna_compact_power.toml``, from
its routed DEF).

The die carries 86 groups of spare cells on a grid of 150 um (8 rows by 13
columns, 18 points left out under the macro rows), 1,032 cells and
13,887 um2 in all. Each group holds a scan flop with reset, NAND, NOR, AND, OR,
XOR, a 2:1 mux, two inverters, a buffer and its two ties, named
``spare_ROW_COLUMN_KIND``. Their inputs are tied and their outputs unloaded, so
a fix in the metal layers cuts the ties it needs. The spare flops are on no
scan chain. The chains hold 838, 838, 838, 838, 837, 837, 837 and 837 flops
with the lockup latches of 1.3.

The trees of pna_compact were built again on the new die; their figures are in
section Clocks.

Single-port derivative
----------------------

Release 1.6 (level ``pna_sp``) has the port list, modes, constraints, register
map and function of release 1.5, and the same kinds of views. What a top sees
differently is the die, the places of the pins and the power pins; nothing
else. Its die is 2033.88 x 1232.28 um (2,506,310 um2, 1.6505 : 1), 3.7%
smaller than release 1.4's. The core is 2011.20 x 1209.60 um, 11.52 um from
the west edge, 11.16 um from the east edge and 11.34 um from the north and
south edges.

Every pin keeps its edge, layer, shape and place in the order of its edge, as
in 1.4. The trace pins, clk_sys and sys_rst_n keep their pitch and lie
172.80 um further west than in 1.0, and the west and east pins are spaced
again over the shorter edge (ratio 0.8864, at least 0.84 um apart).

================  =========  =====  ======  ==================  ============
Pin               Direction  Edge   Layer   Position (um)       Order
================  =========  =====  ======  ==================  ============
apb_paddr[11:0]   input      east   Metal3  11.34 to 1220.10    by placement
apb_penable       input      east   Metal3  1220.94
apb_prdata[31:0]  output     east   Metal3  143.22 to 202.86    by placement
apb_pready        output     east   Metal3  205.80
apb_psel          input      east   Metal3  211.68
apb_pslverr       output     east   Metal3  202.02
apb_pstrb[3:0]    input      east   Metal3  139.86 to 165.90    by placement
apb_pwdata[31:0]  input      east   Metal3  130.62 to 181.86    by placement
apb_pwrite        input      east   Metal3  196.14
clk_nb            input      west   Metal3  590.10
clk_sys           input      south  Metal2  1883.04
clk_wb            input      west   Metal3  590.94
irq               output     east   Metal3  206.64
pclk              input      east   Metal3  266.70
presetn           input      east   Metal3  228.06
rst_n             input      west   Metal3  249.48
scan_clk          input      west   Metal3  591.78
scan_en           input      west   Metal3  1220.94
scan_in[7:0]      input      west   Metal3  234.36 to 993.72    by placement
scan_mode         input      west   Metal3  729.96
scan_out[7:0]     output     west   Metal3  107.94 to 1207.50   bit 0 first
smp_data[63:0]    input      west   Metal3  693.42 to 940.80    by placement
smp_gate          input      west   Metal3  744.24
smp_valid         input      west   Metal3  745.50
sys_rst_n         input      south  Metal2  1884.00
trc_in[135:0]     input      south  Metal2  1890.24 to 2019.84  bit 0 first
trc_out[135:0]    output     north  Metal2  1890.24 to 2019.84  bit 0 first
================  =========  =====  ======  ==================  ============

The power pins are TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um: 27 for
VSS from x = 25.12 um and 26 for VDD from x = 62.92 um, as in 1.0 and cut at
the new east edge, and two short VDD segments at x = 35.66 um beside the west
ends of ACR and REC0. The supply sources that the static drop is judged with
are the crossings with the same TopMetal2 straps of the top (150 um for each
net, VDD first at 75 um), in ``signoff/pna_sp_power.toml`` from its routed
DEF.

The die carries 87 groups of spare cells on the grid of 150 um, of the kinds
of 1.4 (870 cells and their 174 ties, 14,049 um2). The eight scan chains hold
833, 833, 833, 833, 832, 832, 832 and 832 flops. Its clock figures are in
section Clocks.
