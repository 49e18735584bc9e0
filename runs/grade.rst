Release 1.2 speed grade
=======================

The speed grade ``pna_150`` is the function of release 1.1 laid out afresh for
clk_wb at 6.666 ns on the die, rows and pins of the routed 1.0 DEF
(specification, section Speed grade of release 1.2). ``make grade-source``
builds its copy of the RTL and testbench from the 1.0 sources with
``eco/*.patch`` and then ``speed/*.patch``, and ``make grade-flow`` runs the
1.0 flow on it in ``build/pna_150`` with ``constraints/pna_150`` and
``flow/settings_150.tcl``. Routed repair at each corner's own extraction is its
final stage. The runs below are in runs/runs.csv. Flow figures are the flow's
own timing at the slow corner in wideband unless named otherwise.

First placement
---------------

Run grade-place-1 placed the copy with the 1.1 RTL alone, on the working tree
ahead of commit 34aaf75, with the placement stage of 1.0 (electrical repair,
no setup repair). Synthesis gave 56,019 cells. The placed timing with ideal
clocks, scan flops, clock gates, 5% OCV and 0.2 ns uncertainty::

    wideband worst slack max -1.512
    wideband tns max -2.814
    u_front.u_unwrap_center0.unwrapped[24]$_DFFE_PP_/D    6.06    7.58   -1.51 (VIOLATED)
    u_front.u_unwrap_center0.unwrapped[23]$_DFFE_PP_/D    5.92    7.12   -1.20 (VIOLATED)
    u_front.u_fit0.center_previous[15]$_DFFE_PP_/D        6.07    6.16   -0.09 (VIOLATED)
    u_front.u_unwrap_center0.unwrapped[17]$_DFFE_PP_/D    6.09    6.10   -0.01 (VIOLATED)

Only four endpoints failed. The worst path is the unwrapper's 25-bit
compare-and-add, which placement had left with single-drive gates on long
nets::

     2    0.076    1.006    0.812    4.678 ^ _088610_/Y (sg13g2_a22oi_1)
     2    0.074    0.970    0.844    5.741 ^ _091364_/Y (sg13g2_a21oi_1)
     1    0.067    0.771    0.996    6.737 v _094391_/Y (sg13g2_nand2_1)

The path from the record to the lanes met with ideal clocks, but only just, and
its first net crosses the die from REC0::

    Startpoint: u_spectrum.u_record.u_rec0.read_data[16]$_DFF_P_
    Endpoint: u_spectrum.u_cross.g_lane[0].b_im[15]$_DFFE_PP_
     3    0.117    0.743    0.797    0.797 ^ u_spectrum.u_record.u_rec0.read_data[16]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                     5.824   data arrival time
                                     0.278   slack (MET)

In sign-off of release 1.0 the same path was the worst after routed repair
had sized it (6.61 ns of 7.054 ns). With the clock tree and the routed wire
still to come, 0.28 ns is not enough, and sizing is spent. Two fixes went into
the next run together:

* a setup repair at placement, to zero slack, for the grade only
  (``place_setup_margin``), so that placed timing shows the paths that the
  layout cannot mend rather than unrepaired nets;
* the record data stage (``speed/rtl.patch``, commit eb5fcbf), which registers
  the record words once more in the gated clock ahead of the lanes.

Runs to routing
---------------

==========================  ==============  ==============  ==============  ==============
Figure                      grade-route-1   grade-route-2   grade-route-3   grade-route-4
==========================  ==============  ==============  ==============  ==============
Synthesized cells           56,145          56,145          56,145          56,145
Placed instances            61,717          61,453          61,478          61,478
Placed WNS (ns)             -0.175          -0.27           -0.28           -0.28
After the tree, WNS (ns)    0.249           0.385           0.099           0.467
Global route overflow       1 on 1 edge     169 on 132      1 on 1 edge     8 on 7 edges
Router violations           0               0               0               0
Routed WNS, before repair   0.190           0.345           0.085           0.418
Routed hold, before repair  0.054           -0.010          0.030           0.037
Repair cells (with fill)    0               40              71              104
Final WNS, hold (ns)        0.190, 0.054    0.345, 0.096    0.085, 0.088    0.418, 0.097
==========================  ==============  ==============  ==============  ==============

The placed WNS is 2.6% to 4.2% of the period, inside the 5% that we allow
before the tree. Routed figures are at the layout's own extraction scaled by
1.12 and 0.88, as sign-off scales it, and the repair margins are 50 ps of
setup and hold. Overflow is in tracks on global-route edges. Hold is that of
the fast corner.

* grade-route-1 (commit 096bbb7) met every target in a trial sign-off run
  (setup 0.217 ns and hold 0.054 ns in sign-off's own timing), and every
  check of the command passed but the record, which an unrecorded first run
  cannot pass. The view check failed on one port::

      FAIL timing shift slow scan input setup: 8 of 8 ports timed, worst flat 1.983 model 1.990 ns,
        differences -0.010 (scan_in[6]) to +0.008 (scan_in[4]) ns, allowed -0.010 to +0.010, 1 outside

  The chains had been cut from one snake over the whole die, so with the scan
  pins kept where 1.0 has them, a chain's first or last flop lay up to
  2,068 um from its pin. The timing model does not follow a wire that long
  within 10 ps. The chains of the largest clock domain now run in one
  horizontal strip each, and each chain takes the pair of pins nearest its
  ends.
* grade-route-2 (working tree ahead of commit 74f4c6d) ran each strip east
  through its lower half and back west
  through its upper half. The pins were at most 282 um from the chain ends,
  but global routing left 169 tracks of overflow on 132 edges, most of it in
  the margin east of the core beside the APB pins (x 2196 to 2207 um, y 547
  to 600 um), on clk_sys and APB nets. The router still finished clean.
* grade-route-3 (working tree ahead of commit 74f4c6d) snakes each strip
  through an even number of bands of about
  30 um, as 1.0 snakes the whole die, so chains leave and return on the west
  edge with short hops. Overflow fell to one track and the pins are at most
  204 um from the chain ends. Setup after routing was 0.085 ns, on the gating
  check of the clk_wb AND gate::

      Startpoint: u_clock_mux.wb_enable$_SDFF_NP0_ (clocked by clk_wb')
                          3.33    3.33   clock clk_wb' (rise edge)
                          2.61    5.94   clock network delay (propagated)
                                  6.55   data arrival time
                          0.15    6.82   clock network delay (propagated)
                                  0.08   slack (MET)

  The enable flop launches on the falling edge, half a cycle ahead of the
  check, and the tree builder had delayed its clock by 2.4 ns, to the
  clk_core arrival, through a chain of buffers ahead of the clk_wb test mux.
  The same chain stands in 1.0, where the half period is 0.3 ns longer.
  Nothing else that the mux-side flops clock meets clk_core (no path runs
  between clk_wb and clk_core registers in either direction), so the flow now
  moves the functional input of each source's test mux up its branch until it
  arrives within 0.5 ns (``mux_side_arrival_max``).
* grade-route-4 (commit 74f4c6d) moved the clk_wb input from 1.913 ns to
  0.419 ns and the clk_nb input from 1.690 ns to 0.398 ns. The gating check
  has 1.536 ns and the worst data path 0.418 ns. Its view check passed 133 of
  133. Overflow rose to 8 tracks on 7 edges east of the record row
  (x 2066 to 2102 um), which the router cleared.

Budgets on the routed layout
----------------------------

The slow-corner budgets of the specification against the flow's timing of
grade-route-4, worst path of each group in wideband. The routed DEF of
grade-signoff-1 is byte for byte that of grade-route-4.

==================================  ==========  ==========================================
Group                               Slack (ns)  Worst path
==================================  ==========  ==========================================
SRAM read, REC0 to REC3             0.513       u_rec0 A_DOUT[31] to read_data[31]
SRAM read, TW                       0.552       u_tw A_DOUT[30] to read_data[30]
SRAM read, WIN                      0.943       u_win A_DOUT[7] to read_data[7]
SRAM read, DL0 and DL1 (two-port)   0.515       u_dl0 B_DOUT[6] to b_read_data[6]
SRAM read, ACR and ACI (two-port)   0.529       u_acr A_DOUT[8] to a_read_data[8]
Record data stage                   3.845       record select to bank0_data[14]
Lane operands                       0.465       live_bank to g_lane[0].b_im[15]
Unwrappers                          0.481       newest_word[0] to unwrapped[23]
Fit sums                            0.518       unwrapped[1] to u_fit0.sum1[24]
Sample inputs                       1.912       smp_gate to sample_gate
Gating check, clk_wb AND gate       1.536       wb_enable to u_and_wb/B
==================================  ==========  ==========================================

Every SRAM read has its capture flop at the DOUT pin with no logic between,
and the SRAM clock pins lead the mean flop arrival, so the reads keep 0.5 ns
or more. After the record data stage the lanes start from registers beside
them, and the path from the record into the new stage has 3.8 ns to spare.

Frozen outline
--------------

The frozen check of ``signoff/pna_150.toml`` ran on the floorplan DEF of
grade-route-1 before placement::

    signoff run signoff/pna_150.toml --only frozen -D def=build/pna_150/2_1_floorplan.def
    PASS  frozen       4 of 4 items passed, 44 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes

The floorplan stage has not changed since. The floorplan check of the grade
(``make ci-flow`` in the grade's build) compares the die, the core and all
450 signal pins with the routed 1.0 DEF at the floorplan and after scan
stitching, and reports the utilization, 52.2% at the floorplan and 53.2%
after stitching. A copy of the 1.0 DEF with a wider die and one pin moved by
a track fails it (``tests/cases/outline_moved.py``).

Sign-off
--------

Run grade-signoff-1 is the ``make signoff`` of a clean checkout of commit
525052d, which rebuilt 1.0 and 1.1 first and built the speed grade on the
rebuilt 1.0 DEF (runs/signoff.rst, section Release 1.2). It ended in SIGNOFF
PASS with 30 checks passed, the kit's extra DRC rules included, and the
project's own checks passed on the routed netlist.

============================================  ===============  ===============
Figure (sign-off's own timing)                grade-route-4    grade-signoff-1
                                              (flow)
============================================  ===============  ===============
Setup, wideband slow (ns)                     0.418            0.493
Setup, precision slow / shift slow (ns)       1.986 / 2.208    2.001 / 2.175
Hold, functional fast / shift fast (ns)       0.097 / 0.105    0.093 / 0.090
clk_core skew / insertion, slow (ns)          0.337 / 2.543    0.337 / 2.543
clk_sys skew / insertion, slow (ns)           0.064 / 1.196    0.064 / 1.196
Static drop, VDD                              -                0.55% (6.59 mV)
Power, workload run (mW)                      -                88.0
Placed cells                                  -                64,273
============================================  ===============  ===============

The clock figures are those of ``make clock-figures`` on the same database in
both columns. Against release 1.1 the speed grade has 398 more placed cells
(the record data stage's 77 flops, the deeper repair at 6.666 ns), 7.1 mW more
power at the faster clock, and 0.66 mV more drop.

What failed or was not checked
------------------------------

* grade-route-1 failed the view check on scan_in[6] by its model's 10 ps, and
  grade-route-2 overflowed in global routing. Both are described above.
* The grade's flow through placement (its constraint and layout checks, the
  equivalence of the stitched netlist with the RTL, and the floorplan check
  with its bad outline) needs the routed 1.0 DEF, so CI does not run it. It
  ran on grade-route-4's build: every check passed, the equivalence proof
  ended EQUIVALENT, and the bad outline failed as expected after its expected
  lines were corrected (commit fc2c5f7) to name the die after scan stitching
  too.
* The flow reads setup 75 ps worse than sign-off and hold up to 7 ps better.
  The hold margin of 50 ps covers that, but it was measured on this database
  alone.
