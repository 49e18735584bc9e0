First routed layouts
====================

Runs route-1 (commit 697e333, constraints of that commit) and route-2 (commit
2325d01, from a clean checkout) took the placed block through clock trees,
repair at both corners in all three modes, global and detailed route, fill, GDS
and views.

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

Still open: hold at the fast corner has 31 ps of margin, and the congestion at
the east end of the record row should be relieved before the row or corridor
change.
