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

No area recovery step was applied. The breakdown shows repair buffers at 5.1%
and hold cells at 0.6% of the placed logic, and the die goal was met at 63.5%
logic density in the free band area, under the 68 to 70% that we take as
routable, with no overflow and met timing. Each recovery step would trade
timing margin for area that the goal does not need, so none was tried.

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
