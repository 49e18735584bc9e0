Release run
===========

Run release-1 is ``signoff run signoff/pna.toml --release`` on the routed
database of signoff-4 (commit a57d8a9), in the same checkout after ``make
signoff``. The release bars leave nothing open, and the kit's extra DRC rules
are left out for a release of over 10,000 cells. The summary::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        19 of 19 items passed, 22 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  crossings    11 of 11 items passed, 88 s
    PASS  placement    3 of 3 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  antenna      1 of 1 items passed, 128 s
    PASS  parasitics   3 of 3 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  electrical   28 of 28 items passed, 175 s
    PASS  corners      15 of 15 items passed, 176 s
    PASS  slack        69 of 69 items passed, 176 s
    PASS  routing      6 of 6 items passed, 320 s
    PASS  constrained  26 of 26 items passed, 369 s
    PASS  clocks       27 of 27 items passed, 369 s
    PASS  sdc          33 of 33 items passed, 369 s
    PASS  exceptions   3 of 3 items passed, 369 s
    PASS  power        6 of 6 items passed, 445 s
    PASS  rtl          7 of 7 items passed, 487 s
    PASS  macros       19 of 19 items passed, 532 s
    PASS  gatesim      24 of 24 items passed, 539 s
    PASS  lvs          13 of 13 items passed, 545 s
    PASS  drc          3 of 3 items passed, 548 s
    PASS  ir           2 of 2 items passed, 606 s
    PASS  mutants      2 of 2 items passed, 614 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pna: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of signoff-4 (runs/signoff.rst), and the record check
compared them with the row that signoff-4 wrote.

Release 1.1 (release-2)
-----------------------

Run release-2 is ``signoff run signoff/pna_eco1.toml --release`` on the ECO
database of eco1-signoff-1 (commit c518180), in the same checkout after
``make signoff``. It compared the figures that eco1-signoff-1 recorded, and it
left out the kit's extra DRC rules, as a release of over 10,000 cells does;
they had run in eco1-signoff-1 with no marker. The summary::

    PASS  bench        19 of 19 items passed, 165 s
    PASS  electrical   28 of 28 items passed, 212 s
    PASS  slack        69 of 69 items passed, 216 s
    PASS  frozen       6 of 6 items passed, 292 s
    PASS  coverage     3 of 3 items passed, 366 s
    PASS  clocks       27 of 27 items passed, 397 s
    PASS  gatesim      24 of 24 items passed, 673 s
    PASS  lvs          13 of 13 items passed, 781 s
    PASS  drc          3 of 3 items passed, 789 s
    PASS  mutants      2 of 2 items passed, 831 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pna_eco1: 31 passed; not applicable: rebuilt, levels, faults

``make handoff RELEASE=1.1 HANDOFF_RUN=eco1-signoff-1`` in that checkout ran the
view check again (133 passed, 0 failed) and wrote the 15 files with a manifest
that names release 1.1.

Release 1.2 (release-3)
-----------------------

Run release-3 is ``signoff run signoff/pna_150.toml --release`` on the
database of grade-signoff-1 (commit 525052d), in the same checkout after
``make signoff``. The kit's extra DRC rules, which grade-signoff-1 ran, are
left out here as for every release of over 10,000 cells. The summary::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        19 of 19 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  electrical   28 of 28 items passed, 217 s
    PASS  slack        69 of 69 items passed, 219 s
    PASS  frozen       4 of 4 items passed, 266 s
    PASS  coverage     3 of 3 items passed, 267 s
    PASS  clocks       27 of 27 items passed, 401 s
    PASS  lvs          13 of 13 items passed, 596 s
    PASS  ir           2 of 2 items passed, 630 s
    PASS  mutants      2 of 2 items passed, 691 s
    PASS  drc          3 of 3 items passed, 691 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pna_150: 31 passed; not applicable: rebuilt, levels, faults

``make handoff RELEASE=1.2 HANDOFF_RUN=grade-signoff-1`` in that checkout ran
the view check again (133 passed, 0 failed) and wrote the 15 files with a
manifest that names release 1.2.

Release 1.3 (release-4)
-----------------------

Run release-4 is ``signoff run signoff/pna_lp.toml --release`` on the
database of lp-signoff-1 (commit ac55df9), in the same checkout after ``make
signoff``. At a release a pending row does not count, so the design check's
limit of twelve bench runs fails it, and it ends in SIGNOFF FAIL with every
other check passed. The record check compared every figure with the row that
lp-signoff-1 had just written. The summary::

    PASS  lock         3 of 3 items passed, 1 s
    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 15 runs (at most 12) [open: tool: ...]
    PASS  bench        22 of 22 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  slack        69 of 69 items passed, 191 s
    PASS  frozen       4 of 4 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  power        6 of 6 items passed, 566 s
    PASS  drc          3 of 3 items passed, 639 s
    PASS  mutants      2 of 2 items passed, 701 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL pna_lp (not signed off): 30 passed; failed: design; not applicable: rebuilt, levels, faults

``make handoff RELEASE=1.3 HANDOFF_RUN=lp-signoff-1`` on the clean checkout
ran the view check again (133 passed, 0 failed) and wrote the 15 files with a
manifest that names release 1.3 and commit ac55df9.

Release 1.3 signed off (release-5)
----------------------------------

Run release-5 is ``signoff run signoff/pna_lp.toml --release`` on the database
of lp-signoff-2 (commit b053b88), in the same checkout after ``make signoff``.
The description holds twelve runs, so the design check passes, and the gating
faults run at the release too. It ended in SIGNOFF PASS::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 780 s
    PASS  mutants      2 of 2 items passed, 1316 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 356 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pna_lp: 32 passed; not applicable: rebuilt, levels

A release counts coverage and mutants from the description's bench alone:

=====================  ===========================  ==========================
Figure                 lp-signoff-2 (both benches)  release-5 (own bench)
=====================  ===========================  ==========================
Lines                  99.1%                        99.1% (1,285 of 1,297)
Branches               97.1%                        97.1% (636 of 655)
Mutants, all           30 of 30                     30 of 30 (bar 85%)
Mutants, control       17 of 20                     17 of 20 (bar 70%)
=====================  ===========================  ==========================

No release bar is missed by the main bench alone. The three control survivors
are the same in both runs: 94 (``part_phase == 2'd3`` inverted in the
cross-spectrum lane), 96 (``u_apb.timeout_count`` never reset) and 100
(``u_spectrum.u_fft.host_access`` never reset), which tb/README.rst explains.

``make handoff RELEASE=1.3 HANDOFF_RUN=lp-signoff-2`` on the clean checkout
ran the view check again (133 passed, 0 failed) and wrote the 15 files with a
manifest that names release 1.3, commit b053b8875a0c and run lp-signoff-2.
