Continuous integration
======================

``bash .ci/run`` is the test command. It checks that the tools it needs are
installed, then runs its steps in three lanes side by side, each lane with a
third of ``THREADS`` rounded up (``THREADS`` is 8 unless set, so three threads
a lane). No step of one lane reads or writes a build folder of another. A lane
that stops before its last step fails, and the run fails on any failed step.

=====  ==================
Lane   Levels, in order
=====  ==================
a      1.0, 1.5
b      1.1, 1.2
c      1.3, 1.4, 1.6
=====  ==================

Each level's copy of the sources is built from the patches into its own build
folder, and 1.4 uses the copy of 1.3 in the same lane. The levels are grouped
so that the lanes' times come out close (see the times below).

Steps of each level
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Steps
   * - 1.0
     - model and its cases, the cases of 1.3 against their generator, sign-off lock, design, bench, coverage
       and mutants, command check, flow to global placement, which fails on an unconstrained endpoint, a
       constraint that matches nothing, an illegal macro or an unconnected supply, equivalence of its last
       netlist with the RTL and the floorplan and scan check, reset, presetn and held access rules, netlist simulations and their bad
       inputs, four-state bench, reset runs and their bad inputs, early sign-off
   * - 1.1
     - patched copy, its sign-off lock, design, bench, coverage and mutants, synthesis, four-state run and
       clock switch simulation of the synthesized netlist, reset, presetn and held access rules, bench, reset runs, bad
       inputs, early sign-off
   * - 1.2
     - grade copy, lock, design and bench checks, synthesis, reset, presetn and held access rules, bad inputs, early sign-off
   * - 1.3
     - copy, lock, design and bench checks, gated-stretch runs in Verilator, synthesis, reset, presetn and held access rules, gating
       bad inputs, early sign-off
   * - 1.4
     - lock and design checks, synthesis, early sign-off
   * - 1.5
     - ECO copy, its lock, design and bench checks (new-bit checks and the extra bench), the two bad inputs of
       the clock switch notice, synthesis, reset, presetn and held access rules, four-state run and clock switch simulation counting the
       new bit on the synthesized netlist, early sign-off
   * - 1.6
     - derivative copy, its lock, design and bench checks (TWIDDLE reset checks and the extra bench), the
       description's runs at m = 2, the cycle comparison with the copy of 1.5, the two bad inputs of the
       single-port access, synthesis, reset, presetn and held access rules, early sign-off

The layouts of releases 1.1 to 1.6 are not in CI: each starts from the routed
1.0 database (or, for 1.5, the routed 1.4 database), which only ``make
signoff`` builds. The model's own test is given the model's cases alone, and
the cases of release 1.3 are checked against their own generator
(``power/gen_cases.py --check``).

Times
-----

Idle runs of commits 42c83eb and 8e8da60
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` in a clean clone with an empty HOME, at the default ``THREADS``
(8, three threads a lane), on the 15-core machine with no other run: 52 of 52
steps passed in 923 s (15.4 minutes) for commit 42c83eb and in 973 s (16.2
minutes) for commit 8e8da60, which changes only the README and this record.
Both are under the aim of 20 minutes, and no step was cut or moved for them.
Times per level and lane, summed from the steps that each run printed:

=====  =====  ===============  ===============
Lane   Level  42c83eb (s)      8e8da60 (s)
=====  =====  ===============  ===============
a      1.0    706              762
a      1.5    217              211
b      1.1    700              746
b      1.2    185              180
c      1.3    369              409
c      1.4    153              175
c      1.6    304              307
=====  =====  ===============  ===============

The lanes took 923, 885 and 826 s for 42c83eb and 973, 926 and 891 s for
8e8da60: they are within 100 s of each other, and the total is the longest
lane, a. The 50 s between the two runs is their spread on the same steps.

In the run of 42c83eb the longest steps were the sign-off function checks with
mutants and coverage of 1.0 (326 s) and of the 1.1 copy (354 s), the early
sign-off of each level (115 to 179 s), the reset runs from random starts of
1.0 and 1.1 (119 s, 166 s) and the gated-stretch runs of 1.3 (182 s). The CI
of the landing of 42c83eb passed in 1044 s.

Earlier runs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Commit
     - Layout
     - Machine
     - Steps
     - Total
     - 1.0
     - 1.1
     - 1.2
     - 1.3
     - 1.4
     - 1.5
     - 1.6
   * - 62f8cfd
     - two lanes of four threads (1.0 and 1.5; 1.1 to 1.4)
     - idle
     - 41 of 41
     - 1089 s
     - 596 s
     - 587 s
     - 145 s
     - 356 s
     - 1 s
     - 85 s
     - \-
   * - a66e35c
     - two lanes, with the steps of 1.6 and the early sign-off of 1.4 and 1.5
     - loaded
     - 52 of 52
     - 1479 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - d69f991
     - three lanes at THREADS=6
     - loaded
     - 52 of 52
     - 1333 s
     - 1029 s
     - 981 s
     - 239 s
     - 469 s
     - 238 s
     - 304 s
     - 403 s
   * - 42c83eb
     - three lanes at THREADS=8
     - idle
     - 52 of 52
     - 923 s
     - 706 s
     - 700 s
     - 185 s
     - 369 s
     - 153 s
     - 217 s
     - 304 s
   * - 8e8da60
     - three lanes at THREADS=8
     - idle
     - 52 of 52
     - 973 s
     - 762 s
     - 746 s
     - 180 s
     - 409 s
     - 175 s
     - 211 s
     - 307 s
   * - c0efa35
     - three lanes at THREADS=6
     - loaded
     - 64 of 64
     - 1269 s
     - 1011 s
     - 963 s
     - 214 s
     - 583 s
     - 196 s
     - 258 s
     - 287 s
   * - f726fa3
     - three lanes at THREADS=6
     - loaded
     - 64 of 64
     - 974 s
     - 765 s
     - 731 s
     - 182 s
     - 382 s
     - 154 s
     - 209 s
     - 257 s

At 62f8cfd release 1.4 had only its lock and design checks; its synthesis and
early sign-off, and those of 1.5, came with a66e35c. With c0efa35 each level gained
the presetn crossing check and the held access check of its synthesized netlist
(1.0 with their bad inputs), 12 steps in all. The loaded runs shared the
machine with a sign-off make (at f726fa3, one release run of pna_sp at six
threads), so their times are not the aim's measure.

The durations of each ``make signoff`` are in the sign-off record
(runs/signoff.rst), with the runs that it made.
