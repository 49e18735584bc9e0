Release 1.3 power recovery
==========================

The level ``pna_lp`` is the function of release 1.1 with dropped-pulse clock
gating in the front end (specification, section Power recovery of release 1.3),
laid out afresh on the die, rows and pins of the routed 1.0 DEF with the flow of
release 1.2 and the constraints of release 1.1. ``make lp-source`` builds its
copy from the 1.0 sources with ``eco/*.patch`` and then ``power/*.patch``, and
``make lp-flow`` runs the flow on it in ``build/pna_lp`` with
``flow/settings_lp.tcl``. The runs below are in runs/runs.csv. Flow figures are
the flow's own timing at the slow corner in wideband unless named otherwise.

Breakdown of release 1.1
------------------------

Run eco1-power-1 (commit 68da8fd) ran ``signoff run signoff/pna_eco1.toml
--only power`` on the 1.1 database as ``make signoff`` rebuilds it, and read
80.919 mW, the figure of eco1-signoff-1. The groups, the units and the macro
accesses are in the specification. In short, the front end's registers and
delay line take 33.4 mW. Its CORDICs, delay line and unwrappers are clocked in
every cycle of the workload run (123,633 cycles), and its fit in the 61.8% of
cycles in which the run is active, while the writer takes 16 of 116 pulses.

First placement
---------------

Run lp-place-1 placed the first version of the gating, whose data enable was
(NOT closed OR open) without the run. Synthesis gave 55,462 cells and placed
timing was 0.362 ns with no failing endpoint. The flow's power estimate (below)
read the activity of the workload run on that RTL and showed why it was not
enough::

    u_front.data_enable                 duty 0.548
    u_front.u_cordic0_gate.gated_clk    0.1505 toggles/ns against 0.2749 for clk_core

The data stages ran in 54.8% of the cycles. Outside a run the marks are
flushed, so no close ever comes and the gate stays open. The enable became run
AND (NOT closed OR open), which the fit's idle gate already had, and the data
stages then run in 16.6% of the cycles, as the fit does.

Flow power estimate
-------------------

``make power-estimate`` loads a stage's database with the typical Liberty,
gives every register output, gated clock pin and input the toggle rate and duty
of the workload run on the RTL (``make sim-activity``, a SAIF of the run), and
reports power. It is an estimate for judging changes. The combinational power
that it propagates from the registers is three to four times the sign-off
figure,
so only the differences count:

==========================  ===========  ==========  =============
Database                    Flow (mW)    Sign-off    Of which comb.
==========================  ===========  ==========  =============
1.1, routed                 122.9        80.9        55.7 (14.5)
pna_lp, placed (no tree)    41.9
pna_lp, after the tree      49.6
pna_lp, routed              49.7         42.8        19.1 (5.9)
==========================  ===========  ==========  =============

Runs to routing
---------------

Run lp-route-1 took the final RTL (commit 3bdf9c4 with the working tree's
settings) from synthesis to the routed database.

==========================  ===========
Figure                      lp-route-1
==========================  ===========
Synthesized cells           55,462
Placed instances            61,024
Placed WNS (ns)             0.362
After the tree, WNS (ns)    0.437
Global route overflow       1 on 1 edge
Router violations           0
Routed WNS, before repair   0.371
Routed hold, fast (ns)      0.056
Routed repair               none, every scene met the margins
==========================  ===========

The worst placed paths are the fit's a1 terms (0.36 ns), as in release 1.1. The
clock tree gave clk_core 0.315 ns of skew and 2.526 ns of insertion at the slow
corner, against 0.306 and 2.433 ns in 1.1. Each flop group has one gate, so no
clock passes two gates.

Power recovery
--------------

After the clock tree's repair, ``repair_timing -recover_power`` makes cells
smaller on paths that keep the 0.3 ns setup margin held ahead of routing, and
slew and hold are repaired again. In lp-route-1 it changed 1,080 cells: 955
became smaller and 125 larger. Run lp-norec-1 ran the same flow to the tree
without it. The flow's estimate after the tree was 49.786 mW without and
49.626 mW with it, a saving of 0.16 mW (0.3%), and the slow-corner WNS moved
from 0.494 to 0.437 ns. Most of the remaining power is in clock pins and
macros, which sizing does not change.

Trial sign-off
--------------

Run lp-trial-1 signed off the lp-route-1 database on the working tree, with the
testbench patch still being written. It read 42.84 mW (clock 7.76, sequential
20.51, combinational 5.89, macro 8.69), 29 checks passed, and two failed:

* design, ``bench/runs: 15 runs (at most 12)``. The sign-off takes twelve
  bench runs at most, and the plan puts three more into the description of
  release 1.3. This stood in signoff/pending as a tool row until the runs moved
  to the extra bench (below).
* record, as pna_lp had no row in runs/signoff.csv yet.

The 1.0 database was signed off with the kit's extra DRC rules for the first
time in run signoff-drc-extra-1 (``--only drc`` on the 1.0 GDS that make
rebuilds, 68da8fd with the rules turned on). All three DRC items passed in
1,491 s, so release 1.0 has no finding under those rules.

Extra bench and faults
----------------------

The sign-off command's own help gives twelve runs as a bench's limit and an
extra bench for further runs of the same top, so the limit was no fault of the
command, and the tool row left signoff/pending. The locked limits of pna_lp
now hold the three runs as an extra bench (``$lp/src/tb/pna_tb.sv``, top
pna_tb), ``power/design.patch`` is gone and the description holds the twelve
runs of 1.1. Each gating hazard is a fault of ``signoff/pna_lp.toml``: its build
(``make lp-fault-build LP_FAULT=CASE``) writes the case of tests/cases into the
copy, and its command runs the copy as it stands and must fail with the words
named. Run lp-faults-1 (``--only faults`` on the working tree of b053b88) passed
4 of 4 in 366 s, each after the clean copy had passed the same command.

====================  ==========================  =======================================
Fault                 Command                     Words
====================  ==========================  =======================================
close_without_count   ``make lp-gate-verilator``  no end of the run
open_late             ``make lp-gate-verilator``  spectrum values differ from the model
marks_gated           ``make lp-gate-verilator``  PULSES_DROPPED reads
close_survives_reset  ``make lp-front-unit``      FAIL front_reset: under rst_n: closed 1
====================  ==========================  =======================================

In sign-off run lp-signoff-2, as its report shows:

* the bench check ran the twelve runs of the description and no run of the
  extra bench (19 items);
* gate simulation ran the twelve runs alone (24 items);
* coverage ran both benches, the three extra runs each to BENCH PASS, and read
  99.1% of lines and 97.1% of branches, the same by the description's bench
  alone, which is what a release counts;
* mutants ran both benches and caught 30 of 30 and 17 of 20 in control, the
  same by the description's bench alone;
* the faults check ran all four faults, and it runs at a release too.

The three runs also ran in Verilator and the four-state simulator, on the 1.3
copy and on the 1.1 copy, in ``make signoff`` (``signoff-lp-bench``). CI runs
them in Verilator on the 1.3 copy (``make lp-sim-gate``) with the bad inputs
(``make lp-sim-cases``).
