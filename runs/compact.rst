Release 1.4 compact derivative
==============================

The level ``pna_compact`` is the function of release 1.3 (the power-recovered
copy, ``make lp-source``) laid out afresh on a die 15% smaller than release
1.0's, with every pin on its edge and in its order of the routed 1.0 DEF.
``make compact-flow`` runs the flow in ``build/pna_compact`` with
``flow/settings_compact.tcl`` and the constraints of release 1.3. The runs below
are in runs/runs.csv. Flow figures are the flow's own timing at the slow corner
in wideband unless named otherwise.

Breakdown of pna_lp
-------------------

Run compact-breakdown-1 ran ``scripts/area_breakdown`` (the script behind ``make
area-breakdown``) on the routed pna_lp database as make rebuilt it from the 1.3
sources at the start of this release. Cells without a hierarchical name are charged to the unit
of the named registers and macros that their outputs reach. The specification
gives the tables. In short:

==========================================  ===========  ===========
Figure                                      pna_lp       Share
==========================================  ===========  ===========
Placed logic, fill left out                 958,852 um2  100%
Scan flops                                  425,203 um2  44.3%
Other combinational logic                   446,001 um2  46.5%
Repair buffers and inverters                48,880 um2   5.1%
Clock tree                                  21,069 um2   2.2%
Hold cells                                  5,906 um2    0.6%
Tie cells                                   11,678 um2   1.2%
The two fit units                           378,985 um2  39.5%
Core                                        2,989,155    100%
Macros                                      661,637 um2  22.1%
Halos and stack channel                     396,115 um2  13.3%
Trace corridor (135.36 um)                  177,270 um2  5.9%
Free band area                              1,751,720    58.6%
Logic density in the free band area         50.6%
==========================================  ===========  ===========

The halos of 40 um on every side are 0.40 mm2, as large as the trace corridor
and the throat together. Every macro has its signal pins on its north or south
edge, and the supply pins of the stacked rows face each other across the stack
channel, so the east and west halo sides carry nothing that needs 40 um.

First floorplan
---------------

Run compact-grt-1 took the die from the goal: the widest die of 1.6 : 1 under
2,609,700 um2 on whole sites and rows, 2043.00 x 1273.86 um (2,602,496 um2,
1.604 : 1), with a core of 2020.32 x 1251.18 um. It kept the macro rows, the
throat and the 135.36 um corridor of 1.0, with halos of 40 um north and south
and 10 um east and west. The pins were placed from the 1.0 DEF as the
specification gives. Placed timing was +0.040 ns. Global route left 52 tracks
of overflow on 48 gcell edges, 43 of them on Metal2::

    Metal2   173955   65069   37.41%   0 /  2 / 43
    Metal4   417557  104741   25.08%   0 /  1 /  9
    Tightest area (1958.4, 432.0) (1987.2, 460.8) um: 103% of what detailed routing can fill

Every overflowing edge lay in the corridor beside the east end of the record
row, between y = 430 and 500 um, and the congestion report named the first
trace stage (``u_trace.first_stage``) with cross-spectrum nets in each. East of
the throat, that strip is the only way between the two bands, and the 136 trace
bits share it. In 1.0, the record row left 283 um spare at the west; here it
left 119 um.

Wider corridor
--------------

Run compact-grt-2 moved the record row, and with it the columns aligned to the
throat, 55 um west. The corridor became 190.56 um wide and the west spare 63.76
um, above the 50 um that the floorplan rule keeps. The clock root region became
100 um square, 20 um above the die's middle, clear of the record row's halo.
No cell area changed, only where the rows left room for the band crossing.

==============================  ===============  ===============
Figure                          compact-grt-1    compact-grt-2
==============================  ===============  ===============
Corridor                        135.36 um        190.56 um
Overflow after global route     52 tracks        0
Tightest area                   103%             107%
Timing after global route       +0.384 ns        +0.413 ns
==============================  ===============  ===============

The tightest area of compact-grt-2 is again in the corridor, beside ACI at y =
680 um, with 0.1% of the die above 100% and no overflow. Run compact-route-2
routed it with 0 router violations, 0 antenna violations and +0.385 ns, hold
+0.091 ns, after the routed repair.

Placed timing after legalization was -1.02 ns on the floorplan of compact-grt-2
(-1.05 ns, tns -6.0 ns, with the spare cells below), against +0.040 ns in
compact-grt-1. The worst paths run from the unwrappers
(band A, above DL1) to the first sums of the fit, which placement put partly in
band B below the record row, so one net crosses DL1 and the record row (0.20
pF). The pna_lp database as make rebuilds it shows -1.16 ns at the same point of
its flow. The repair after the tree took both to met timing, so the band share
was left at 0.55. A larger band A is a candidate for a later change.

Spare cells
-----------

Run compact-route-3 added the spare cells after scan stitching
(``flow/spare_cells.tcl``) and ran the flow to GDS and views:

* 86 groups on a 150 um grid (8 rows by 13 columns), 18 grid points left out
  because the macro rows and their halos are taller than a pitch, 25 groups moved
  to the nearest free spot within half a pitch;
* 1,032 cells, 13,887 um2 (161.48 um2 a group), every gate and tie dont-touch;
* the floorplan and scan check: 6,692 scan flops on the 8 chains, 86 spare flops
  off them and unloaded.

==================================  ===============  ===============
Figure                              compact-route-2  compact-route-3
==================================  ===============  ===============
Spare cells                         none             1,032 (86 groups)
Routed setup, wideband slow         +0.385 ns        +0.416 ns
Routed hold, functional fast        +0.091 ns        +0.089 ns
Router violations                   0                0
Logic density in the free band      62.6%            63.5%
Placed logic                        961,443 um2      974,991 um2
==================================  ===============  ===============

The project's checks on the routed netlist of compact-route-3 passed: the
clock figures (clk_core 0.259 ns skew and 2.222 ns insertion slow, clk_sys 0.053
and 0.945 ns), scan shift through the 8 chains (837, 837, 837, 837, 836, 836,
836, 836), the clock switch simulation (200 switches, 3.640 ns shortest phase),
the four-state run, the view check (133 passed, 0 failed) and the floorplan
check with its bad input.

Area recovery
-------------

Run compact-signoff-1 met the die goal with no recovery step (974,991 um2 of
placed logic, 63.5% of the free band area). Its breakdown showed where logic
area could come back: repair buffers and inverters 5.3%, tie cells 1.2%, hold
cells 0.6%. The synthesis estimate missed the clock by 1.45 ns (ideal clocks,
wires by fan-out), and the timing-driven global placement added 40,931 um2
(4.7%) to repair what synthesis left long. The runs below were made from the
working tree of commit e5ce504, committed as df71233 and 27ce19f, with four
threads; each was judged at global route against the layout of
compact-signoff-1 at the same point (flow timing, wideband slow; placed logic
without fill).

Synthesis alone first (runs compact-synth-1 to -3), by the synthesis estimate:

==================================  =========  ===========  ==========
Build                               Cells      Area (um2)   Worst slack
==================================  =========  ===========  ==========
As in release 1.3                   55,472     1,455,272    -1.455 ns
Longer search                       54,098     1,446,012    -1.740 ns
Area goal                           55,244     1,454,181    -1.279 ns
Longer search and area goal         53,886     1,443,903    -1.713 ns
==================================  =========  ===========  ==========

The areas include the 661,637 um2 of macros. Then the layouts to global route:

==================  ========================================  ===========  =========  ========
Run                 Change from compact-signoff-1             Placed       Slack      Overflow
==================  ========================================  ===========  =========  ========
compact-signoff-1   none (its own global route)               974,543 um2  +0.459 ns  0
compact-recovery-1  longer search                             963,953 um2  +0.422 ns  5
compact-recovery-2  ties shared, chains removed, lead 0.25    974,070 um2  +0.445 ns  0
compact-recovery-3  as -2 with the ties kept, longer search   952,829 um2  +0.447 ns  1
compact-recovery-4  as -3, and the area goal                  948,458 um2  +0.400 ns  0
compact-recovery-5  as -4, SRAM lead limit 0.4 ns             954,979 um2  +0.719 ns  0
==================  ========================================  ===========  =========  ========

Overflow is in tracks at the end of global route; hold at the fast corner was
+0.100 to +0.102 ns in every run.

* Tie cells. Electrical repair at placement gives each tied SRAM input (the
  test port, its bit masks and the data inputs of unused ports) a tie cell of
  its own: 1,616 of them, in place of 474 buffers behind two shared ties of the
  netlist. ``flow/tie_share.tcl`` lets neighbouring pins of one macro with the
  same constant share one tie again, at most 8 pins (the kit's fanout limit)
  within 20 um. In compact-recovery-2 it removed 1,229 ties, but the setup
  repair of the same stage split them again, so the shared ties and their nets
  are now dont-touch, as the spare cells' are. From compact-recovery-3 on the
  tie cells stay at 391 to 393 (2,838 to 2,852 um2, against 11,765 um2).
* Buffer chains. After the first repair behind the tree, a repair buffer that
  is the only load of another is taken out, and the repair runs again. Only 46
  (compact-recovery-2) and 25 (compact-recovery-4) buffers were found, and after
  the second repair 15 and 5 cells and 225 and 91 um2 were gone. Timing-driven
  placement and the repair at placement leave few chains at this stage; the 480
  buffers and inverters in chains of the routed compact-signoff-1 netlist are
  mostly inverter pairs and come from later repairs. The step stays, at its
  small gain.
* Synthesis. The longer search took 10,590 um2 off the layout at global route
  by itself (compact-recovery-1), and with the area goal 13,938 um2 off the
  combinational logic and 3,498 um2 off the repair buffers (compact-recovery-4
  against compact-signoff-1). The wideband slack at global route fell from
  +0.459 to +0.400 ns. The longer search alone left 5 tracks of overflow, and
  with the shared ties 1; with the area goal as well none.
* Sizing down. The power recovery of release 1.3 (cells made smaller on paths
  that keep 0.3 ns in hand) stays. It took 3,680 um2 in compact-signoff-1 (1,262
  cells smaller, 113 larger) and 4,823 um2 in compact-recovery-4. In
  compact-recovery-3 it found no change to make.
* SRAM clock lead. Of the 533 cells that hold repair added in
  compact-recovery-4, 326 sit at SRAM inputs (hold report). There a lead target
  of 0.25 ns moved no clock pin beyond where the target of 0.15 ns had left it
  (the tree of compact-recovery-6, without the new target, is the same byte for
  byte), as the nets above lead by more than the 0.3 ns limit; in
  compact-recovery-2 it moved two. With the limit at 0.4 ns
  (compact-recovery-5) the leads rose from 0.15 to 0.20 ns to 0.27 to 0.36 ns,
  but 443 hold cells stood at global route against 445, and the layout grew by
  6,521 um2. The lead of release 1.3 stays.

Run compact-recovery-4 went on to GDS and views with ``make ci-flow gds views
check-views clock-figures hold-report picture-route area-breakdown``: the flow
checks, equivalence of the stitched netlist and the floorplan check passed,
the view check 133 of 133, the clock figures (clk_core 0.292 ns skew and 2.293
ns insertion slow, clk_sys 0.049 and 0.869 ns), 0 router and antenna
violations, placed logic 949,006 um2 and 61.7% of the free band area. Sign-off's
timing and electrical checks on it (compact-recovery-4-slack, ``--only
slack,electrical``) passed: setup +0.445 ns, hold +0.083 ns.

Breakdown before and after, by ``make area-breakdown`` on the routed databases
of compact-signoff-1 and compact-signoff-2:

==================================  =================  =================
Figure                              compact-signoff-1  compact-signoff-2
==================================  =================  =================
Placed logic, fill left out         974,991 um2        949,006 um2
Scan flops                          425,203 um2        425,041 um2
Other combinational logic           448,139 um2        435,491 um2
Repair buffers and inverters        51,340 um2         46,567 um2
Clock tree and clock gates          18,384 um2         19,089 um2
Spare cells                         13,887 um2         13,887 um2
Tie cells                           11,765 um2         2,852 um2
Hold cells                          6,158 um2          5,962 um2
Fit, channel 0 and 1                384,823 um2        373,454 um2
Cross-spectrum                      136,006 um2        131,823 um2
CORDIC, channel 0 and 1             140,444 um2        137,802 um2
Transform engine                    77,263 um2         75,120 um2
Window writer                       47,690 um2         48,454 um2
Delay line                          39,251 um2         36,841 um2
Unwrappers                          34,733 um2         33,986 um2
Record buffers                      19,137 um2         16,700 um2
Others, spare cells included        95,646 um2         94,826 um2
Logic in the free band area         829,693 um2        805,429 um2
Logic density in the free band      63.5%              61.7%
Logic density in the corridor       61.0%              59.3%
Logic density in the throat         11.2%              34.1%
==================================  =================  =================

The regions are those of compact-signoff-1 (macros 661,637 um2, halos and stack
channel 314,000 um2, corridor 236,437 um2, free band area 1,306,169 um2). The
tie cells that drive SRAM pins carry the macro's name, so they count in the
unit that holds the macro (delay line, cross-spectrum, record buffers,
transform engine, window writer). compact-signoff-2's database is the same,
byte for byte, as that of compact-recovery-4.

Sign-off
--------

Run compact-trial-1 signed off the main build's database (commit 6ebf99d) and
passed every check that it reached, the record aside (pna_compact had no row
yet). Run compact-signoff-1, in the ``make signoff`` of a clean checkout of
commit 5498fb0, rebuilt the same database (its routed DEF equal to the trial's
byte for byte) and ended in SIGNOFF PASS, recorded::

    PASS  frozen       2 of 2 items passed, 333 s
    PASS  power        6 of 6 items passed, 1201 s
    PASS  slack        69 of 69 items passed, 2414 s
    PASS  drc          3 of 3 items passed, 2646 s
    PASS  mutants      2 of 2 items passed, 3007 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       4 of 4 items passed, 379 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pna_compact: 31 passed; not applicable: rebuilt, levels, record

The goals read a die of 2,602,496 um2 (at most 2,609,700), an aspect of 1.604
(1.5 to 1.7) and 41.92 mW (at most 68.8 mW). Setup slack is 0.467 ns in
wideband at the slow corner and hold slack 0.090 ns at the fast corner, the
static drop 0.44% (5.31 mV). Coverage is 99.1% of lines and 97.1% of branches,
and mutants 30 of 30 and 17 of 20 in control, as for pna_lp. The project's own
checks in the same make passed: the floorplan check (0 failed, with its bad
input), equivalence of the stitched netlist, the view check (133 passed, 0
failed), the clock figures, scan shift through the 8 chains, the clock switch
simulation (3.640 ns), the four-state run, the reset rule (91 inputs and
enables) and the reset runs from random starts.

Run release-6, ``signoff run signoff/pna_compact.toml --release`` on the same
database in the same checkout, ended in SIGNOFF PASS with 32 checks passed, the
faults (4 of 4) and the record (19 of 19) among them. By the description's bench
alone, which a release counts, coverage is 99.1% of lines and 97.1% of branches
and mutants 30 of 30 and 17 of 20 in control, so no release bar is missed.
``make handoff RELEASE=1.4 HANDOFF_RUN=compact-signoff-1`` on the clean
checkout ran the view check again (133 passed, 0 failed) and wrote the 15 files
with a manifest that names release 1.4, commit 5498fb0e1a51 and run
compact-signoff-1.

Sign-off after area recovery
----------------------------

Run compact-signoff-2, in the ``make signoff COMPACT_SIGNOFF_ARGS=--record`` of
a clean checkout of commit 27ce19f, rebuilt pna_compact with the recovery steps
(its routed DEF equal to that of compact-recovery-4 byte for byte) and ended in
SIGNOFF PASS, with the record renewed (committed as 485b665)::

    PASS  frozen       2 of 2 items passed, 401 s
    PASS  slack        69 of 69 items passed, 1616 s
    PASS  drc          3 of 3 items passed, 2318 s
    PASS  power        6 of 6 items passed, 2409 s
    PASS  ir           2 of 2 items passed, 2674 s
    PASS  mutants      2 of 2 items passed, 3028 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       4 of 4 items passed, 360 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pna_compact: 31 passed; not applicable: rebuilt, levels, record

=====================================  =================  =================
Figure (sign-off's own)                compact-signoff-1  compact-signoff-2
=====================================  =================  =================
Synthesized cells                      55,462             53,876
Placed cells                           65,081             61,447
Placed logic, fill left out            974,991 um2        949,006 um2
Utilization, routed                    64.7%              63.7%
Setup, wideband slow                   +0.467 ns          +0.445 ns
Hold, fast                             +0.090 ns          +0.083 ns
Workload power                         41.92 mW           42.44 mW
Clock group of the power               6.84 mW            7.40 mW
Static drop                            0.44% (5.31 mV)    0.45% (5.40 mV)
Wire length                            2.79 m             2.79 m
Die, aspect                            2,602,496 um2,     2,602,496 um2,
                                       1.604              1.604
=====================================  =================  =================

The workload power rose by 0.52 mW, all of it and more in the clock group
(+0.56 mW), whose tree has 19,089 um2 against 18,384 um2. Placed timing after
legalization is now +0.53 ns (-1.05 ns before the recovery), so the repair
ahead of the tree has no path left to mend.

The project's own checks in the same make passed on the routed netlist: the
floorplan check (utilization 61.0% at the floorplan and 62.6% after scan
stitching, 0 failed, with its bad input), equivalence of the stitched netlist,
the view check (133 passed, 0 failed), the clock figures (clk_core 0.292 ns
skew and 2.293 ns insertion slow, clk_sys 0.049 and 0.869 ns), scan shift
through the 8 chains (837, 837, 837, 837, 836, 836, 836, 836), the clock switch
simulation (200 switches, 3.640 ns shortest phase), the four-state run, the
reset rule (91 inputs and enables, none reached by an asynchronous clear) and
the reset runs from random starts (18 of 18).

``make handoff RELEASE=1.4 HANDOFF_RUN=compact-signoff-2``, in the same
checkout at commit 485b665, ran the view check again (133 passed, 0 failed)
and wrote the 15 files with a manifest that names release 1.4, commit
485b66560458 and run compact-signoff-2.

Run release-7, ``signoff run signoff/pna_compact.toml --release`` in the same
checkout at commit 485b665, on the same database, ended in SIGNOFF PASS with 32
checks passed, the faults (4 of 4) and the record (19 of 19) among them, in 35
minutes. By the description's bench alone, which a release counts, coverage is
99.1% of lines and 97.1% of branches and mutants 30 of 30 and 17 of 20 in
control, so no release bar is missed.
