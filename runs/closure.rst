Closure on the frozen outline
=============================

These runs moved the router's own commands behind the tool layer, put the die
at the origin for the hand-off and recovered the setup slack that the move
cost with a routed ECO. The RTL stayed at commit 9d61362 throughout: the new
reset runs found no fault in it.

Tool layer (route-4, signoff-2)
-------------------------------

Commit 115e64b moved the placer's seed, the tree builder's skew options, the
wiring check and the routed repair into procedures of the tool layer, and gave
the floorplan its die and core as boxes, which OpenROAD's
``initialize_floorplan`` takes, in place of the router's row and site counts.
The boxes reproduce the die of signoff-1 exactly, including its corner at
x = 0.18 um. One trial with the die at the origin stopped in global routing::

    [WARNING GRT-0031] At least 2 pins in position (0.00um, 916.76um), layer Metal3, port scan_out[4].
    [ERROR GRT-0080] Invalid pin placement.

The scan stitching had slid ``scan_out[4]`` to the height of its last flop,
onto ``smp_data[3]``. It now takes the nearest height two tracks clear of every
other pin on the west edge. On the old die this moved ``scan_in[5]`` by
0.84 um, and the routed DEF differs from that of signoff-1 in that pin and in
one buffer with its fill cells. ``make signoff`` on a clean checkout of
115e64b (signoff-2) passed all 30 checks, the outline goal included:

==============================  ===============  ===============  =======
Figure                          signoff-1        signoff-2        Change
==============================  ===============  ===============  =======
Placed instances                63,106           63,106           0
Wire length                     2,882,110.97 um  2,882,110.13 um  -0.00%
Vias                            464,444          464,440          -0.00%
Die area                        3,070,248 um2    3,070,248 um2    0
Power, workload run             80.42 mW         80.42 mW         0.00%
Static IR drop                  0.436%           0.436%           0
Setup, wideband slow            0.4557 ns        0.4557 ns        0
Setup, precision slow           1.6958 ns        1.6958 ns        0
Setup, shift slow               2.0191 ns        2.0191 ns        0
Hold, wideband fast             0.0634 ns        0.0634 ns        0
Hold, shift fast                0.0802 ns        0.0802 ns        0
Hold, wideband slow             0.1791 ns        0.1790 ns        -0.08%
==============================  ===============  ===============  =======

Every figure is within the record's 2%.

Die at the origin (route-5, signoff-3)
--------------------------------------

The abstract that ``write_abstract_lef`` writes starts at the origin, so with
the die at x = 0.18 um it was 2207.34 um wide against a die of 2207.16 um, its
pins were 0.18 um off, and its footprint (3,070,498 um2) exceeded the outline
goal. Commit 1013894 puts the die at the origin with the core where it was.
The west margin is then 11.52 um and the east one 11.16 um, since the rows
start on the site grid counted from the origin. The placer reads the die, so
the placement changed:

==============================  ========  ========
Flow timing, ns                 route-4   route-5
==============================  ========  ========
Setup, wideband slow            0.425     0.263
Hold, functional fast           0.067     0.055
Hold, shift fast                0.041     0.023
==============================  ========  ========

``make signoff`` on a clean checkout of bac39c6 (signoff-3) passed every check
but the record::

    FAIL  record       17 of 18 items passed, 0 s
        fail setup_slack_ns: 0.29124, recorded as 0.45568 (within 0.145)
    SIGNOFF FAIL pna (not signed off): 29 passed; failed: record

The worst path ran from the rec0 read flops to the cross-spectrum lanes. The
launching flop is a sg13g2_sdfrbpq_1 with 182 fF on its output (0.94 ns slew,
1.00 ns delay) and a nand2_1 drives 140 fF further on (1.29 ns slew). Repair
ahead of routing had left the path alone with 0.3 ns in hand. The slow
corner's RC, 1.12 times nominal, then took 0.36 ns from it: the flow read
0.619 ns at nominal extraction and 0.263 ns at the slow corner.

Routed ECO (eco-1)
------------------

The routed database now passes through the ECO stage (commit c76db4d), whose
repair works on nominal extraction. Its setup margin is 0.7 ns, the 0.3 ns
kept ahead of routing plus the 0.36 ns of the slow corner's RC, and its hold
margin the 0.1 ns of the earlier repairs. A first try with 0.4 ns left setup
alone (0.243 ns at the slow corner), since nominal extraction already read
0.619 ns. The stage took 40 s on 8 threads and ended with no router or antenna
violation::

    [INFO RCX-0911] Round 1 kept: setup slack 0.719, total 0.000, hold slack 0.122, pins at or over limits 0.

==============================  ========  ========
Flow timing, ns                 route-5   eco-1
==============================  ========  ========
Setup, wideband slow            0.263     0.442
Setup, precision slow           2.004     2.002
Hold, functional fast           0.055     0.114
Hold, shift fast                0.023     0.124
Hold buffers                    427       813
==============================  ========  ========

The sign-off of this layout is run signoff-4 (runs/signoff.rst). Where the
hold buffers went is in runs/hold.rst.
