First routed layouts
====================

Runs route-1 (commit 697e333, constraints of that commit) and route-2 (commit
2325d01, from a clean checkout) took the placed block through clock trees,
repair at both corners in all three modes, global and detailed route, fill, GDS
and views, with m = 2. Run route-3 (commit 7947520, from a clean checkout) is
the first with m = 1 and is the one that the README's figures come from.

Supply shorts at the stacked macro rows
---------------------------------------

The first detailed route of the DL1 and ACI row abutting the record row gave
99 short markers at y = 641.71 um. The SRAMs' Metal4 supply pins run to the
macro edges, so VDD of one macro touched VSS of the other. A 40 um channel now
separates the two rows, and the router reports no marker.

Ports without buffers
---------------------

The first sign-off electrical check failed on 318 ports that reached logic
with no buffer. The repair stage now buffers every port (261 inputs, 179
outputs), and the check passes.

Figures
-------

WNS, TNS and worst hold in ns, from the flow's own timing in one session with
both corners (route-2):

===============  ==============  ==============  ==================
Scene            After the tree  Global route    Routed, extracted
===============  ==============  ==============  ==================
wideband slow    0.555 / 0.139   0.553 / 0.193   0.511 / 0.190
wideband fast    2.211 / 0.100   2.213 / 0.100   2.240 / 0.031
precision slow   1.829 / 0.139   1.842 / 0.193   1.819 / 0.190
precision fast   2.780 / 0.100   2.789 / 0.100   2.920 / 0.031
shift slow       2.057 / 0.340   2.143 / 0.302   2.126 / 0.317
shift fast       2.477 / 0.101   2.537 / 0.100   2.543 / 0.102
===============  ==============  ==============  ==================

TNS is zero in every scene. Route-1 gave a wideband slow WNS of 0.379 ns
routed, and sign-off's own timing of that layout (slack, electrical and clocks
only) read 0.468 ns setup and 0.049 ns hold at the fast corner.

Global route ends 906 tracks above the adjusted capacity on 486 gcell edges
(700 of them on Metal2, 203 on Metal4), with no edge short of real tracks::

    [INFO GRT-9010] 476 gcell edges exceed the adjusted capacity by 873 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2174.6, 532.8) (2203.4, 561.6) um: 110% of what detailed routing can fill

Detailed route then left no marker, no antenna violation and no wiring fault,
with 100,637 fill cells. The tightest area is at the east end of the record
row, beside the trace corridor.

Clock figures (scripts/clock_figures, route-2, ns):

=========  ======  ==============  ===================  =============  ==================
Mode       Corner  clk_core skew   clk_core insertion   clk_sys skew   clk_sys insertion
=========  ======  ==============  ===================  =============  ==================
wideband   slow    0.299           2.435                0.022          1.131
wideband   fast    0.126           0.997                0.024          0.496
precision  slow    0.299           2.391                0.022          1.131
precision  fast    0.126           0.984                0.024          0.496
=========  ======  ==============  ===================  =============  ==================

m = 1
-----

With one multiplier the standard cells shrink from 925,373 to 888,655 um2, the
core from 2209.92 x 1383.48 to 2184.48 x 1368.36 um, and placed instances from
63,633 to 61,177. At placement, before the trees, wideband reads -0.258 ns
(TNS -0.618 ns) on the fit's V2 product of channel 0, within the 0.36 ns that
this stage allows, precision +2.317 ns and shift +2.391 ns. Routed and
extracted, the flow's own timing reads:

===============  ===========  =============
Scene            WNS (ns)     Worst hold
===============  ===========  =============
wideband slow    0.425        0.192
wideband fast    2.189        0.067
precision slow   1.675        0.192
precision fast   2.906        0.067
shift slow       2.092        0.186
shift fast       2.502        0.041
===============  ===========  =============

Global route ends 1 track over the adjusted capacity on one edge, against 906
at m = 2, with the tightest area at the east edge (106%). Detailed route leaves
no marker, antenna violation or wiring fault. Clock figures (slow, fast):
clk_core skew 0.287 and 0.156 ns, insertion 2.478 and 1.033 ns; clk_sys skew
0.080 and 0.035 ns, insertion 0.914 and 0.383 ns.

Still open: hold in shift at the fast corner has 41 ps of margin, and the east
edge beside the trace corridor is the tightest routing area.
