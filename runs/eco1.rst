Release 1.1 ECO
===============

Release 1.1 adds the dropped-pulse interrupt (specification, section Drop
notice) as a functional ECO on the routed database of release 1.0. The build
rebuilds 1.0 first, applies ``eco/*.patch`` to a copy, synthesizes the copy
once, derives the change list against the routed 1.0 netlist, and runs the
stages ``eco1_apply``, ``eco1_extract`` and ``eco1_repair`` on
``build/pna/final.odb``. The final stages of 1.0 (extraction, timing, GDS,
views) then run on the result in ``build/pna_eco1``. Figures below are from
run eco1-signoff-1 (``make signoff`` on a clean checkout of commit c518180)
unless another run is named.

Change list
-----------

``eco/pna_eco1.changes`` is written by ``scripts/eco_change_list`` and
committed. The build derives it again and stops if the result differs.

==========================================  =====
Item                                        Count
==========================================  =====
New registers (RTL names kept)              9
Changed registers (irq, apb_prdata[1])      2
New gates (prefix ``eco1_``)                117
Cells added by the list                     126
Connections of new cells                    403
Moved D pins                                2
Dead 1.0 gates removed                      15
New nets                                    126
==========================================  =====

A cone joins the 1.0 netlist at register outputs, at ports behind their input
buffers, and at nets that reach a pin of an unchanged register through
buffers (the resets of the new flops join the reset nets of neighbouring
registers this way). The cone of bit 1 of the read data holds the whole read
mux of bit 1 and the address decode, which is most of the 117 gates. The dead
gates are the old cones of ``irq`` and of bit 1, with one hold buffer.

Which registers changed is given to the script, and the script fails unless
the registers and ports that feed each of them differ between the two
syntheses. A comparison of those supports over every register flagged three
more (``u_front.res_pos[9]``, ``res_pos[10]`` and a CORDIC output) whose RTL
did not change, so the test alone does not decide it. The sign-off equivalence
check then proves the ECO netlist equal to the resynthesized one.

Applying it
-----------

========================================  ===========
Figure (``reports/eco1_apply.txt``)       eco1-signoff-1
========================================  ===========
Cells added                               134
of which from the change list             126
of which clock leaf buffers               3
of which fanout buffers                   5
Cells removed                             15
Start cells moved or resized              0
Fill cells removed                        203
Nets routed again                         226
Global route, edges over capacity         2, by 2 tracks (as in 1.0)
Router violations, passes 0 to 3          95, 14, 4, 0
Antenna violations                        0
Wiring faults                             0
========================================  ===========

Each new cell takes the nearest run of abutting fill wide enough for it, so
the legalizer moved nothing (largest move from the first place, 41 um, for a
synchronizer flop beside the sequencer). The clock joins are in
``reports/eco1_clock_joins.txt``. Two flops joined existing leaves of their
own ungated branch, with 7 and 6 loads after the join. No other leaf with room
lay within 60 um, so three leaf buffers, twins of the nearest leaf driver under
the same parent, were added and took the other seven flops, at most 3 on each. The scan joins are in
``reports/eco1_scan_joins.txt``: the five pclk flops went into chain 0 and the
four clk_core flops into chains 1 and 2, each after a flop of its own branch.

Timing at the layout's own extraction, scaled to the corners, before any
repair (``reports/eco1_timing_before_repair.txt``), against the final flow
timing of 1.0 on the same scaling:

===============  ===============  ===============  ===============  ===============
Scene            1.0 setup (ns)   1.1 setup (ns)   1.0 hold (ns)    1.1 hold (ns)
===============  ===============  ===============  ===============  ===============
wideband slow    0.442            0.442            0.327            0.327
wideband fast    2.291            2.291            0.114            0.114
precision slow   2.002            2.002            0.327            0.327
precision fast   2.860            2.860            0.114            0.114
shift slow       2.266            2.266            0.376            0.376
shift fast       2.580            2.580            0.124            0.119
===============  ===============  ===============  ===============  ===============

TNS is 0 in every scene before and after. Every scene met the repair margins
(20 ps of setup, 50 ps of hold), so ``eco1_repair`` made no change and no
repair cell was added.

Margins
~~~~~~~

Repair times each corner on the layout's own extraction scaled by 1.12 and
0.88, as sign-off does, rather than at nominal extraction with a margin for the
RC factor. What is left is the difference between flow and sign-off. On the
routed 1.0 database that was 3 ps of setup (flow 0.442 ns, sign-off 0.445 ns)
and 1 ps of hold (0.114 against 0.113 ns). On run eco1-2 the new shift path
from ``drop_request`` into its pclk synchronizer read 0.092 ns of hold in the
flow and 0.067 ns in sign-off, so the hold margin is 50 ps and the setup margin
20 ps (``flow/eco1_settings.tcl``). In eco1-signoff-1 the same path read
0.119 ns in the flow and 0.085 ns in sign-off, a difference of 34 ps, which the
margin still covers. That the flow reads this path better than sign-off stays
an open point, since it was seen on this one path.

Targets of the ECO
~~~~~~~~~~~~~~~~~~

The configuration ``signoff/pna_eco1.toml`` sets the ECO's own goals from the
change list, with the cells that the ECO adds beyond it counted apart:

==============  =====  ===================================================
Figure          Bound  From
==============  =====  ===================================================
cells_added     134    126 of the list, 3 leaf buffers, 5 fanout buffers,
                       no repair cells
cells_removed   15     the dead gates of the list
cells_moved     0      every start cell locked
cells_resized   0      start cells kept from repair
==============  =====  ===================================================

The frozen check starts from ``build/pna/final.def`` and keeps ports, pins,
pin order, outline and placement. It excepts the 15 dead gates by name. Fill
is not counted by the check.

What failed on the way
----------------------

The rows eco1-1 to eco1-3 of runs/runs.csv give the flow's figures of each
trial, and eco1-2 sign-off's.

* eco1-1 (commit e8a8598). The first ECO met timing unrepaired, but the
  four-state run on its netlist read IRQ_STATUS as ``0000000X`` after the
  shortest resets. The core end of the drop notice was cleared synchronously,
  and clk_core is stopped while rst_n is low, so pclk sampled an unknown
  request once presetn had ended. The same run on the resynthesized netlist
  failed the same way. The RTL patch now clears the core end asynchronously
  (commit fbf8683).
* eco1-2 (commit fbf8683). Sign-off's electrical check failed on five start
  nets that the new loads took over the fanout limit of 8::

      rebuffer3211/X                            8     13     -5 (VIOLATED)
      input9960/X                               8     11     -3 (VIOLATED)
      input9958/X                               8     10     -2 (VIOLATED)
      u_apb.access_wait$_DFFE_PN0P_/Q           8     10     -2 (VIOLATED)
      u_spectrum.u_sequencer.owner[0][2]$_SDFFE_PP0P_/Q      8      9        (VIOLATED)

  The apply stage now gives such a net a buffer for its new loads (commit
  c465fc6). The same run passed DRC with the kit's extra rules in 1,634 s,
  and everything else that it ran.
* eco1-3 (commit c465fc6). Electrical and frozen passed. The legalizer had
  moved four new flops of eco1-2 by up to 248 um, because fill gave way only
  in the pieces nearest each cell's first place, too short for a flop, and
  eco1-3 placed the same way. Each cell now takes a run of fill wide enough
  for it (commit 9ec3b1e), and the legalizer moves nothing.
* The command check of CI read the arms of a ``switch`` in the apply stage as
  commands. The stage now reads the change list with plain conditions.

Sign-off
--------

eco1-signoff-1 ended in SIGNOFF PASS with 30 checks passed, and release-2
(``--release`` on the same database) in SIGNOFF PASS. The summaries and the
slack table against 1.0 are in runs/signoff.rst (section Release 1.1) and
runs/release.rst.
