Sign-off
========

Run signoff-4 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit a57d8a9: the flow to GDS with the routed ECO, the hand-off views and
their check, the project's checks on the routed netlist, and the sign-off
command over every check with the outline goal in force, recorded in
runs/signoff.csv. The layout differs from that of signoff-1 by the die at the
origin and the routed ECO (runs/closure.rst).

Result of signoff-4
-------------------

The project's checks before the command::

    views: 133 passed, 0 failed
    PASS case views_pin_moved (and the five other bad copies)
    PASS every clock figure within its limit
    87 SRAM inputs and gate enables checked, 0 reached by an asynchronous clear
    PASS sim-scan: 8 chains shifted by their lengths, clk_core phases at least 3.6 ns after scan exit
    PASS sim-clock-switch: 200 switches, clk_core phases at least 3.6 ns
    PASS sim-xcheck: apb_pready, apb_pslverr, irq, apb_prdata, trc_out and scan_out known after the resets

The shortest clk_core phase was 3.640 ns over 200 switches and after the scan
exit. The command's summary::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  placement    3 of 3 items passed, 47 s
    PASS  bench        19 of 19 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 53 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  crossings    11 of 11 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  parasitics   3 of 3 items passed, 169 s
    PASS  electrical   28 of 28 items passed, 170 s
    PASS  slack        69 of 69 items passed, 172 s
    PASS  corners      15 of 15 items passed, 172 s
    PASS  macros       19 of 19 items passed, 212 s
    PASS  routing      6 of 6 items passed, 333 s
    PASS  rtl          7 of 7 items passed, 363 s
    PASS  power        6 of 6 items passed, 389 s
    PASS  constrained  26 of 26 items passed, 405 s
    PASS  clocks       27 of 27 items passed, 405 s
    PASS  sdc          33 of 33 items passed, 406 s
    PASS  exceptions   3 of 3 items passed, 406 s
    PASS  gatesim      24 of 24 items passed, 511 s
    PASS  ir           2 of 2 items passed, 544 s
    PASS  lvs          13 of 13 items passed, 558 s
    PASS  drc          3 of 3 items passed, 607 s
    PASS  mutants      2 of 2 items passed, 613 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against signoff-1, from sign-off's own extraction and timing:

=================================  =============  =============  ========
Figure                             signoff-1      signoff-4      Change
=================================  =============  =============  ========
Setup, wideband slow (ns)          0.456          0.445          -0.011
Setup, precision slow (ns)         1.696          2.045          +0.349
Setup, shift slow (ns)             2.019          2.189          +0.170
Setup, wideband fast (ns)          2.189          2.287          +0.098
Hold, functional fast (ns)         0.063          0.113          +0.050
Hold, shift fast (ns)              0.080          0.123          +0.043
Hold, functional slow (ns)         0.179          0.314          +0.135
Placed instances                   63,106         63,756         +1.0%
Wire length (um)                   2,882,111      2,904,941      +0.8%
Cell area (um2)                    955,777        962,394        +0.7%
Die area (um2)                     3,070,248      3,070,248      0
Power, workload run (mW)           80.4           80.9           +0.6%
Static IR drop                     0.44%          0.49%          +0.06
                                   (5.2 mV)       (5.9 mV)
DRC, LVS, antenna, router          0, clean,      0, clean,
                                   0, 0           0, 0
Coverage, lines and branches       99.0%, 97.0%   99.0%, 97.0%
Mutants, all and control           29/30, 17/20   29/30, 17/20
=================================  =============  =============  ========

TNS is 0 in every mode and corner. The worst setup path still runs from the
rec0 read flops into the cross-spectrum lanes (read_data[9] to
g_lane[0].a_re[15], 0.445 ns), and the worst hold path is the window writer
into rec1 A_DIN[23] at 0.113 ns, with trc_in[62] at 0.115 ns (runs/hold.rst). The setup
slack is within the record's 2% of the period (0.145 ns) of signoff-1, which
signoff-3 was not. The 650 more instances are hold buffers of the routed ECO.
The kit's extra DRC rules were left out ([decks] extra_rules = false), as for
signoff-1.

Release 1.1 (signoff-5, eco1-signoff-1)
---------------------------------------

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 ECO_SIGNOFF_ARGS=--record`` from
a clean checkout of commit c518180 rebuilt release 1.0 and signed it off
without recording (signoff-5), so its record check compared every figure with
signoff-4. It then built the ECO of release 1.1 on that database and signed
off ``signoff/pna_eco1.toml``, recorded (eco1-signoff-1). The whole make took
51 minutes, 29 of them in the ECO's DRC with the kit's extra rules.

Summary of signoff-5::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pna: 30 passed; not applicable: frozen, rebuilt, levels, faults

Summary of eco1-signoff-1::

    PASS  bench        19 of 19 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  electrical   28 of 28 items passed, 196 s
    PASS  slack        69 of 69 items passed, 202 s
    PASS  frozen       6 of 6 items passed, 284 s
    PASS  coverage     3 of 3 items passed, 284 s
    PASS  clocks       27 of 27 items passed, 369 s
    PASS  rtl          7 of 7 items passed, 471 s
    PASS  lvs          13 of 13 items passed, 624 s
    PASS  ir           2 of 2 items passed, 660 s
    PASS  mutants      2 of 2 items passed, 748 s
    PASS  drc          3 of 3 items passed, 1760 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pna_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The DRC ran 862 rules of the kit's deck (590 without the extra rules in
signoff-5) and found no marker, so nothing needed a start cell moved and
signoff/pending stays empty.

Slack from sign-off's own extraction and timing (ns):

=========  ======  ==============  ==============  ==============  ==============
Mode       Corner  Setup 1.0       Setup 1.1       Hold 1.0        Hold 1.1
=========  ======  ==============  ==============  ==============  ==============
wideband   slow    0.445           0.445           0.314           0.314
wideband   fast    2.904           2.904           0.113           0.113
precision  slow    2.045           2.045           0.314           0.314
precision  fast    2.904           2.904           0.113           0.113
shift      slow    2.189           2.188           0.374           0.374
shift      fast    2.535           2.535           0.123           0.085
=========  ======  ==============  ==============  ==============  ==============

The one change is hold in shift mode at the fast corner, now on the new path
from ``u_spectrum.u_sequencer.drop_request`` into
``u_apb.u_drop_request_sync.first_stage``, between the clk_core and pclk
trees, which both carry scan_clk in shift. The flow read that path at
0.119 ns.

Other figures of eco1-signoff-1: static drop 0.494% on VDD (5.93 mV) and
0.371% on VSS, power 80.9 mW on the workload run, 55,208 synthesized cells,
coverage 99.1% of lines and 97.0% of branches, mutants 29 of 30 and 17 of 20,
cells added 134, removed 15, moved 0, resized 0.

Earlier runs
------------

Run signoff-1 is ``make signoff`` from a clean checkout of commit bc7a450 (m =
1): the flow to GDS and views, the project's checks on the routed netlist, and
the sign-off command over every check, recorded in runs/signoff.csv. An earlier
whole run on commit 2325d01 (m = 2) failed two checks, which the next section
covers.

Failures of the run at m = 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    FAIL  structure    6 of 7 items passed, 39 s
        fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
    FAIL  crossings    10 of 12 items passed, 94 s
        fail synchroniser/u_clock_mux.wb_enable: in mode precision, u_clock_mux.nb_enable to u_clock_mux.u_nb_on_in_wb.first_stage: stage 1 of 2 (u_clock_mux.u_nb_on_in_wb.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_1_0, u_clock_mux.u_nb_on_in_wb.second_stage, ...

* The APB slave stopped reading the enable and the two low address bits when it
  began to answer a transfer whose setup phase its reset synchronizer had hidden.
  They are listed as unread, with that reason.
* The scan chains of the clk_wb and clk_nb mux domains left their domain on a
  synchronizer's first stage, so that stage also drove a lockup latch. The
  stitching now moves such a flop away from the end of its domain's run.
* A crossing entry for the functional inputs in shift matched nothing and was
  dropped.

Every other check passed, DRC with the kit's extra rules included (1,707 s).

Result of signoff-1
~~~~~~~~~~~~~~~~~~~

The project's checks before the command::

    87 SRAM inputs and gate enables checked, 0 reached by an asynchronous clear
    PASS sim-scan: 8 chains shifted by their lengths, clk_core phases at least 3.6 ns after scan exit
    PASS sim-clock-switch: 200 switches, clk_core phases at least 3.6 ns
    PASS sim-xcheck: apb_pready, apb_pslverr, irq, apb_prdata, trc_out and scan_out known after the resets
    PASS every clock figure within its limit

The command's summary::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  bench        19 of 19 items passed, 21 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 50 s
    PASS  crossings    11 of 11 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  parasitics   3 of 3 items passed, 119 s
    PASS  electrical   28 of 28 items passed, 121 s
    PASS  corners      15 of 15 items passed, 122 s
    PASS  slack        69 of 69 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 123 s
    PASS  constrained  26 of 26 items passed, 270 s
    PASS  clocks       27 of 27 items passed, 271 s
    PASS  exceptions   3 of 3 items passed, 271 s
    PASS  sdc          33 of 33 items passed, 271 s
    PASS  macros       19 of 19 items passed, 274 s
    PASS  routing      6 of 6 items passed, 289 s
    PASS  gatesim      24 of 24 items passed, 314 s
    PASS  power        6 of 6 items passed, 330 s
    PASS  rtl          7 of 7 items passed, 371 s
    PASS  mutants      2 of 2 items passed, 372 s
    PASS  ir           2 of 2 items passed, 472 s
    PASS  drc          3 of 3 items passed, 522 s
    PASS  lvs          13 of 13 items passed, 538 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack from sign-off's own extraction and timing (ns):

=========  ============  =====  =====
Mode       Corner Setup  Hold
=========  ============  =====  =====
wideband   slow          0.456  0.179
wideband   fast          2.189  0.063
precision  slow          1.696  0.179
precision  fast          2.909  0.063
shift      slow          2.019  0.212
shift      fast          2.441  0.080
=========  ============  =====  =====

Other figures: static drop 0.44% (5.2 mV), power 80.4 mW on the workload run,
utilization 54.1% with the tree and repair cells, 63,106 placed cells,
coverage 99.0% of lines and 97.0% of branches, mutants 29 of 30 and 17 of 20.
The kit's extra DRC rules were left out of this run, as a release of this size
leaves them out ([decks] extra_rules = false); they passed at m = 2.

Release 1.2 (signoff-6, eco1-signoff-2, grade-signoff-1)
--------------------------------------------------------

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 GRADE_SIGNOFF_ARGS=--record``
from a clean checkout of commit 525052d rebuilt release 1.0 and signed it off
unrecorded (signoff-6), applied the ECO of release 1.1 and signed it off
unrecorded (eco1-signoff-2), then built the speed grade ``pna_150`` on the
outline of that 1.0 database and signed off ``signoff/pna_150.toml``, recorded
(grade-signoff-1). The whole make took 84 minutes, 29 of them in each DRC with
the kit's extra rules (1.1 and 1.2).

Summaries of signoff-6 and eco1-signoff-2, whose record checks compared every
figure with signoff-4 and eco1-signoff-1::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pna: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pna_eco1: 31 passed; not applicable: rebuilt, levels, faults

The project's checks on the speed grade's routed netlist and views, with its
period of 6.666 ns and phase limit of 3.3 ns::

    views: 133 passed, 0 failed
    PASS every clock figure within its limit
    PASS sim-scan: 8 chains shifted by their lengths, clk_core phases at least 3.300 ns after scan exit
    PASS sim-clock-switch: 200 switches, clk_core phases at least 3.300 ns
    PASS sim-xcheck: apb_pready, apb_pslverr, irq, apb_prdata, trc_out and scan_out known after the resets
    87 SRAM inputs and gate enables checked, 0 reached by an asynchronous clear

The shortest clk_core phase over 200 switches was 3.330 ns (the netlist
testbenches keep time to 10 ps, so clk_wb runs at 6.66 ns there). The reset
runs from random starts passed 36 of 36 (three runs, seeds 3, 17 and 101, both
simulators, at clk_wb 6.666 ns and 6.9 ns), with every clk_core phase at least
3.333 ns and 3.450 ns.

Summary of grade-signoff-1::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        19 of 19 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  electrical   28 of 28 items passed, 177 s
    PASS  slack        69 of 69 items passed, 179 s
    PASS  frozen       4 of 4 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 239 s
    PASS  clocks       27 of 27 items passed, 347 s
    PASS  rtl          7 of 7 items passed, 390 s
    PASS  ir           2 of 2 items passed, 496 s
    PASS  lvs          13 of 13 items passed, 691 s
    PASS  mutants      2 of 2 items passed, 746 s
    PASS  drc          3 of 3 items passed, 1760 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pna_150: 30 passed; not applicable: rebuilt, levels, faults, record

The DRC ran 862 rules of the kit's deck with the extra rules and found no
marker. The frozen check kept ports, pins, pin order and outline against the
routed 1.0 DEF that the same make had rebuilt. Nothing is pending.

Slack of pna_150 from sign-off's own extraction and timing (ns):

=========  ======  =====  =====
Mode       Corner  Setup  Hold
=========  ======  =====  =====
wideband   slow    0.493  0.223
wideband   fast    2.484  0.093
precision  slow    2.001  0.223
precision  fast    2.689  0.093
shift      slow    2.175  0.319
shift      fast    2.529  0.090
=========  ======  =====  =====

The flow's final timing read 0.418 ns of setup and 0.097 ns of hold, so the
flow is 75 ps pessimistic on setup and 4 to 7 ps optimistic on hold against
sign-off, inside the 50 ps hold margin of the routed repair. Other figures:
static drop 0.55% (6.59 mV) on VDD and 0.45% (5.43 mV) on VSS, power 88.0 mW
on the workload run, utilization 54.7% with the tree and repair cells,
64,273 placed cells, coverage 99.1% of lines and 97.0% of branches, mutants 29
of 30 and 17 of 20 in control, clk_core skew 0.337 ns and insertion 2.543 ns
at the slow corner.

Release 1.3 (signoff-7, eco1-signoff-3, grade-signoff-2, lp-signoff-1)
----------------------------------------------------------------------

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 SIM_THREADS=4
LP_SIGNOFF_ARGS=--record`` from a clean checkout of commit ac55df9 rebuilt
release 1.0 and signed it off unrecorded, now with the kit's extra DRC rules
(signoff-7), applied the ECO of release 1.1 (eco1-signoff-3), built the speed
grade (grade-signoff-2), and then built ``pna_lp`` on the outline of the same
1.0 database and signed off ``signoff/pna_lp.toml``, recorded (lp-signoff-1).
The whole make took 149 minutes, 29 to 32 of them in each of the four DRC runs.

The record checks of the first three compared every figure with signoff-4,
eco1-signoff-1 and grade-signoff-1::

    PASS  drc          3 of 3 items passed, 1719 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pna: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pna_eco1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pna_150: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0 thus passes the extra rules too (862 rules, no marker), as the trial
run signoff-drc-extra-1 had shown.

The project's checks on the routed netlist and views of pna_lp::

    views: 133 passed, 0 failed
    PASS every clock figure within its limit
    PASS sim-scan: 8 chains shifted by their lengths, clk_core phases at least 3.600 ns after scan exit
    PASS sim-clock-switch: 200 switches, clk_core phases at least 3.600 ns
    PASS sim-xcheck: apb_pready, apb_pslverr, irq, apb_prdata, trc_out and scan_out known after the resets
    91 SRAM inputs and gate enables checked, 0 reached by an asynchronous clear

The shortest clk_core phase over 200 switches was 3.640 ns. The reset rule
counts the four new gate enables. The reset runs from random starts passed 18
of 18 (three runs, seeds 3, 17 and 101, both simulators).

Summary of lp-signoff-1::

    OPEN  design       13 of 14 items passed, 2 s
            fail bench/runs: 15 runs (at most 12) [open: tool: the design check allows twelve bench runs ...]
    PASS  bench        22 of 22 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  slack        69 of 69 items passed, 240 s
    PASS  frozen       4 of 4 items passed, 302 s
    PASS  coverage     3 of 3 items passed, 303 s
    PASS  clocks       27 of 27 items passed, 437 s
    PASS  power        6 of 6 items passed, 701 s
    PASS  gatesim      30 of 30 items passed, 785 s
    PASS  ir           2 of 2 items passed, 913 s
    PASS  mutants      2 of 2 items passed, 1021 s
    PASS  drc          3 of 3 items passed, 1905 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pna_lp (not signed off): 29 passed; open: design; not applicable: rebuilt, levels, faults, record

Every check of pna_lp passed but the design check's limit on bench runs, which
stands in signoff/pending as a tool row. The bench check itself ran all 15 runs
in 22 items, the three runs of the gated stretches included, and gate
simulation and mutants ran them too. The power goal (68.8 mW at most) passed
with 42.84 mW. Mutants reached 30 of 30 and 17 of 20 in control, coverage
99.1% of lines and 97.1% of branches.

Slack of pna_lp from sign-off's own extraction and timing (ns):

=========  ======  =====  =====
Mode       Corner  Setup  Hold
=========  ======  =====  =====
wideband   slow    0.438  0.193
wideband   fast    2.768  0.062
precision  slow    1.815  0.193
precision  fast    2.804  0.062
shift      slow    2.371  0.297
shift      fast    2.621  0.084
=========  ======  =====  =====

The flow's final timing read 0.371 ns of setup and 0.056 ns of hold, so the
flow is 67 ps pessimistic on setup and 6 ps pessimistic on hold against
sign-off. Static drop 0.48% (5.74 mV), power 42.8 mW (clock 7.76, sequential
20.51, combinational 5.89, macro 8.69), 63,521 placed cells, 55,462
synthesized, 54.2% utilization.

Release 1.3 signed off
----------------------

The description of release 1.3 now holds the twelve runs of 1.1, and the three
runs of the gated stretches are the extra bench of the locked limits of pna_lp.
Each gating hazard is a fault of ``signoff/pna_lp.toml``. ``make signoff
FLOW_THREADS=8 SIM_THREADS=4`` from a clean checkout of commit b053b88 rebuilt
and signed off all four levels: release 1.0 (signoff-8), the ECO of release 1.1
(eco1-signoff-4), the speed grade (grade-signoff-3) and pna_lp (lp-signoff-2),
none recorded. The levels' layouts and own checks took 21 minutes one after
the other, and the four sign-off commands and the gated-stretch runs then ran
side by side, at most four at a time with three threads each, in 60 minutes
(82 minutes in all, against 149 for ac55df9 one level at a time). Memory peaked
at about 42 of 47 GB with four sign-off commands running, so four is the most
that this machine takes side by side.

::

    SIGNOFF PASS pna: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pna_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pna_150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pna_lp: 32 passed; not applicable: rebuilt, levels
    sign-off runs side by side: 3616 s, exit 0

Every record check passed (18 of 18 for each level), so no figure moved: the
four sign-off figure lines equal those of signoff-7, eco1-signoff-3,
grade-signoff-2 and lp-signoff-1, pna_lp at 42.844 mW, 0.43753 ns of setup and
0.0624 ns of hold. The part of lp-signoff-2 that changed::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 476 s
    PASS  coverage     3 of 3 items passed, 341 s
            note: lines: 99.1% by the design's own bench alone, which is what binds at a release
            note: branches: 97.1% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      24 of 24 items passed, 3039 s
    PASS  mutants      2 of 2 items passed, 3270 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  faults       4 of 4 items passed, 343 s
            pass close_without_count: the command exited with 2 and printed 'no end of the run'
            pass open_late: the command exited with 2 and printed 'spectrum values differ from the model'
            pass marks_gated: the command exited with 2 and printed 'PULSES_DROPPED reads'
            pass close_survives_reset: the command exited with 2 and printed 'FAIL front_reset: under rst_n: closed 1'

=========================  ===================  ===================
Check of pna_lp            lp-signoff-1         lp-signoff-2
=========================  ===================  ===================
Design                     open: 15 runs        pass, 12 runs
Bench (items)              22, all 15 runs      19, the 12 runs
Gate simulation (items)    30                   24, the 12 runs
Coverage, lines, branches  99.1%, 97.1%         99.1%, 97.1%
Mutants, all, control      30 of 30, 17 of 20   30 of 30, 17 of 20
Faults                     none                 4 of 4
Verdict                    SIGNOFF OPEN         SIGNOFF PASS
=========================  ===================  ===================

The project's checks on the four routed netlists passed as before: the view
check (133 passed, 0 failed each), the clock figures, scan shift, the clock
switch simulation (3.640 ns shortest phase, 3.330 ns for pna_150), the
four-state run, the reset rule (87 inputs and enables, 91 for pna_lp) and the
reset runs from random starts (18 of 18 each, pna_150 at both periods). The
three gated-stretch runs passed in Verilator and the four-state simulator on
the 1.3 copy and on the 1.1 copy.

Five levels
-----------

``make signoff FLOW_THREADS=8 SIM_THREADS=4 COMPACT_SIGNOFF_ARGS=--record``
from a clean checkout of commit 5498fb0 rebuilt all five levels. Their layouts
and own checks took 30 minutes one after the other. Then the sign-off commands
ran four at a time with three threads each, and the machine ran out of memory:
the kernel stopped the commands of the ECO (eco1-signoff-5) and of the speed
grade (grade-signoff-4) partway, each at about 6.6 GB, while four commands and
the bench builds were running. The other three ended in SIGNOFF PASS::

    SIGNOFF PASS pna: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pna_lp: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS pna_compact: 31 passed; not applicable: rebuilt, levels, record
    sign-off runs side by side: 4517 s, exit 2

Runs signoff-9 (1.0) and lp-signoff-3 (1.3) reproduced every recorded figure.
Run compact-signoff-1 wrote the figures of pna_compact to runs/signoff.csv. The
two stopped commands ran again in the same checkout, on the same databases,
with ``make signoff-eco1-run`` and ``make signoff-grade-run`` (eco1-signoff-5
and grade-signoff-4), two side by side with the compact release run. Both
ended in SIGNOFF PASS with 31 checks passed and every recorded figure (record
18 of 18). ``make signoff`` now runs three sign-off commands at a time, a
setting that has not yet run end to end.

Five levels, three at a time
----------------------------

``make signoff COMPACT_SIGNOFF_ARGS=--record`` from a clean checkout of commit
27ce19f rebuilt all five levels, pna_compact with its area recovery. The
layouts and the project's own checks took 36 minutes one after the other, with
a CI run and short layout runs beside them. The routed DEFs of releases 1.0 to
1.3 are the same, byte for byte, as those of the make of 5498fb0. Then the five
sign-off commands and the gated-stretch runs ran three at a time with three
threads each (113 minutes, 150 in all), and none ran out of the machine's 47
GB. Every command ended in SIGNOFF PASS::

    SIGNOFF PASS pna: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pna_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pna_150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pna_compact: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS pna_lp: 32 passed; not applicable: rebuilt, levels
    sign-off runs side by side: 6806 s, exit 0

Runs signoff-10, eco1-signoff-6, grade-signoff-5 and lp-signoff-4 reproduced
every recorded figure (record 18 of 18 each), and lp-signoff-4 caught its four
faults. Run compact-signoff-2 renewed the record of pna_compact
(runs/compact.rst, section Sign-off after area recovery). The gated-stretch
runs passed in Verilator and the four-state simulator on the 1.3 copy and on
the 1.1 copy. The project's checks on the five routed netlists passed as
before: the view check (133 passed, 0 failed each), the clock figures, scan
shift, the clock switch simulation (3.640 ns shortest phase, 3.330 ns for
pna_150), the four-state run, the reset rule and the reset runs from random
starts (18 of 18 each, pna_150 at both periods).

Six levels
----------

``make signoff`` from a clean checkout of commit e574e38 (build folder empty,
release run release-8 and the hand-off of 1.5 beside it for its first 30
minutes) rebuilt all six levels, the metal-only ECO of release 1.5 on the
rebuilt pna_compact database. The layouts and the project's own checks took
about 46 minutes one after the other. The routed DEFs of releases 1.0 to 1.4
are the same, byte for byte, as those of the make of 27ce19f, the placement of
pna_compact equals the committed digest of release 1.4, and the routed DEF of
1.5 is the same as that of compact-eco1-signoff-2. Then the six sign-off
commands and the gated-stretch runs ran three at a time with three threads
each (116 minutes, about 162 in all), within the machine's 47 GB. Every
command ended in SIGNOFF PASS::

    SIGNOFF PASS pna: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pna_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pna_150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pna_compact: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS pna_lp: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS pna_compact_eco1: 32 passed; not applicable: rebuilt, levels
    sign-off runs side by side: 6958 s, exit 0

Runs signoff-11, eco1-signoff-7, grade-signoff-6, lp-signoff-5,
compact-signoff-3 and compact-eco1-signoff-3 reproduced every recorded figure
(record 18 of 18 for releases 1.0 to 1.3, 19 of 19 for 1.4 and 1.5), and the
runs of 1.3, 1.4 and 1.5 caught their four faults each. The gated-stretch runs
passed in Verilator and the four-state simulator on the 1.3 copy and on the
1.1 copy. The project's checks on the six routed netlists passed: the view
check (133 passed, 0 failed each, with its six bad copies), the clock figures,
scan shift, the clock switch simulation (3.640 ns shortest phase, 3.330 ns for
pna_150; 200 settings of the new bit on 1.5), the four-state run, the reset
rule and the reset runs from random starts; on 1.5 also the placement digest
and its bad input, the plan against the committed plan, the routed neighbour
check (2 signal neighbours moved, no clock or trace net) and its bad input, the
scan flop check and the mask layer report (8 of 33 layers changed).

Seven levels
------------

``make signoff`` from a clean clone of commit f2f818a (build folder empty,
``SP_SIGNOFF_ARGS=--release``) rebuilt all seven levels, one after the other,
with the project's own checks, in about 66 minutes beside sp-signoff-2 and a
CI run. The routed DEFs of releases 1.0 to 1.5 are the same,
byte for byte, as those of the six-level make of e574e38, and that of pna_sp
is the one that sp-signoff-2 judged. Before its sign-off commands began, the
clone was moved on to commit a66e35c, which adds only the record of pna_sp
and documents, so that the release run of pna_sp could compare the record.
The seven commands and the gated-stretch runs then ran three at a time with
three threads each. The clone lies outside the project's work folder, where
no lock sits beside it, so the lock check was not applicable in these runs;
it passed in sp-signoff-2 and release-9::

    SIGNOFF PASS pna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pna_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS pna_150: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS pna_compact: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS pna_lp: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS pna_compact_eco1: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS pna_sp: 31 passed; not applicable: lock, rebuilt, levels
    sign-off runs side by side: 9279 s, exit 0

Runs signoff-12, eco1-signoff-8, grade-signoff-7, lp-signoff-6,
compact-signoff-4 and compact-eco1-signoff-4 reproduced every recorded figure
(record 18 of 18 for releases 1.0 to 1.3, 19 of 19 for 1.4 and 1.5), and the
runs of 1.3, 1.4 and 1.5 caught their four faults each. The gated-stretch runs
passed in Verilator and the four-state simulator on the 1.3 copy and on the
1.1 copy. The run of pna_sp there (sp-signoff-3, ``--release``) passed record
19 of 19 and its four faults. The make took 215 minutes in all.

Seven levels with the reset mends
---------------------------------

The reset mends changed the shared RTL, so every level was laid out again in
this checkout: ``make signoff-checks`` one level after the other, then each
level's sign-off command with ``--record`` and four threads, started as soon as
the next level's build had begun, at most three at a time, and the
gated-stretch runs of 1.3 (``make signoff-lp-bench``). runs/resets.rst gives
the causes, the gaps of the flow that the rebuild found, and the figures
before and after. Every command ended in SIGNOFF PASS::

    SIGNOFF PASS pna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pna_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS pna_150: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS pna_lp: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS pna_compact: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS pna_compact_eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS pna_sp: 31 passed; not applicable: rebuilt, levels, record

These are runs signoff-13, eco1-signoff-9 and grade-signoff-8 (commit
42128dd), lp-signoff-7 (f6072f5), and compact-signoff-5,
compact-eco1-signoff-5 and sp-signoff-4 (c0efa35); the commits between them
changed no input of the earlier levels. Each wrote its figures into
runs/signoff.csv, so its own record check was not applicable. The runs of 1.3,
1.4 and 1.5 caught their four faults each, and the gated-stretch runs passed in
Verilator and the four-state simulator on the 1.3 copy and on the 1.1 copy.

The project's own checks passed on every level but one item of 1.6: the view
check of pna_sp failed at shift slow, where the model's hold slack at all
eight scan inputs is 10.4 ps under flat timing against 10 ps allowed (131
passed, 1 failed). ``make signoff-sp-checks`` stops there, so the rest of its
recipe was run by hand and passed: the other flow targets with ``make -k``,
the netlist simulations and their bad inputs, the reset runs from random
starts, the m = 2 runs, the cycle comparison with 1.5, the bad inputs of the
single-port access, and the reset, presetn and held access rules.

The release runs of releases 1.4, 1.5 and 1.6 followed on the same databases
at commit 8bdf5e8, which adds only documents and records to c0efa35, three at a
time with four threads each::

    SIGNOFF PASS pna_compact: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS pna_compact_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS pna_sp: 32 passed; not applicable: rebuilt, levels

These are release-10, release-11 and release-12; each passed its record check
against the figures that compact-signoff-5, compact-eco1-signoff-5 and
sp-signoff-4 wrote.

Every level with the late_ack bench and the clock port buffers of 1.6
----------------------------------------------------------------------

One ``make signoff SIGNOFF_ARGS=--record SIGNOFF_LANE_THREADS=4`` on the build
of commit 2092136 passed the project's checks of all seven levels and ended in
SIGNOFF PASS seven times: signoff-14, eco1-signoff-10, grade-signoff-9,
lp-signoff-8, compact-signoff-6, compact-eco1-signoff-6 and sp-signoff-5.
Only pna_sp was laid out again, and only its figures moved in
runs/signoff.csv. ``--release`` on pna_sp followed (release-13). The cause of
1.6's view check miss, its mend and the runs are in runs/views.rst.
