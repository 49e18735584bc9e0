Releases
========

Every release is handed off as the routed database that ``make signoff``
builds with the reset mends of section Reset mends in every level, signed off
by the run that its table names. ``make handoff RELEASE=1.x HANDOFF_RUN=RUN``
rebuilds a release's hand-off into build/handoff/ with a manifest of the
SHA-256 sum, kind, mode and corner of each file, the commit and the run. The
section of each release gives how that level is made; figures there that name
an earlier run are those of the level's first layout.

Reset mends in every level
--------------------------

Every level carries two mends of the RTL that all releases share
(specification, sections Clock mux and Resets and crossings; runs/resets.rst):

* clk_core starts on the selected source when that source starts only after a
  lone ``rst_n`` or the power-up resets have ended, at any phase against pclk.
  Before, the clock mux could keep such a source forced off for good.
* ``presetn`` reaches the launch of a core access through one flop, the
  request, so a ``presetn`` that meets the launch edge gives no request or the
  whole access. The run settings, the select's written flag and the transfer
  state clear at the second pclk edge after ``presetn`` falls; the APB
  response, IRQ_ENABLE, IRQ_STATUS and ``irq`` still clear at once.

``make signoff`` built all seven levels again. Releases 1.0, 1.2, 1.3, 1.4 and
1.6 are new runs of their flows. Release 1.1 is the same ECO on the new 1.0
database (9 registers and 111 gates from the change list, 14 dead gates
removed, two clock leaf buffers and six fanout buffers, 225 nets routed
again), and release 1.5 the same metal-only change on the new 1.4 database (37
spare cells, 76 nets touched).

What the top sees besides the function:

* Release 1.0 has a new die, 2206.68 x 1387.26 um (3,061,239 um2, against
  2207.16 x 1391.04 um before), which the outline rule of 52% utilization
  gives for the new synthesis. Every pin keeps its edge, but at a new place,
  and the pin order of the west, east and south edges changed. Releases 1.1 to
  1.3 take that die and those pins, and releases 1.4 and 1.6 keep their own
  dies and take the new order on each edge.
* pna_compact's die of 2,602,496 um2 stays under its goal of 2,609,700 um2,
  which is 15% under the 3,070,248 um2 of the first 1.0 layout. Against the new
  1.0 die it is 14.99% smaller.
* The constraints give ``presetn`` pclk at zero input delay (constraints notes,
  section Exceptions). The port list, registers, clocks, modes and budgets are
  unchanged.

The sign-off runs of the hand-off are one ``make signoff SIGNOFF_ARGS=--record``
on the build of commit 2092136, which ran the project's checks of every level
and then the seven commands, three at a time:

========  =================  ========================  =========  ========================================
Release   Level              Run                       Commit     Result
========  =================  ========================  =========  ========================================
1.0       pna                signoff-14                2092136    SIGNOFF PASS, 29 passed, recorded
1.1       pna_eco1           eco1-signoff-10           2092136    SIGNOFF PASS, 30 passed, recorded
1.2       pna_150            grade-signoff-9           2092136    SIGNOFF PASS, 30 passed, recorded
1.3       pna_lp             lp-signoff-8              2092136    SIGNOFF PASS, 31 passed, recorded
1.4       pna_compact        compact-signoff-6         2092136    SIGNOFF PASS, 31 passed, recorded
1.5       pna_compact_eco1   compact-eco1-signoff-6    2092136    SIGNOFF PASS, 31 passed, recorded
1.6       pna_sp             sp-signoff-5              2092136    SIGNOFF PASS, 31 passed, recorded
========  =================  ========================  =========  ========================================

The databases of releases 1.0 to 1.5 are those of the runs before (signoff-13,
eco1-signoff-9, grade-signoff-8, lp-signoff-7, compact-signoff-5 and
compact-eco1-signoff-5), which gave the same figures; release 1.6 was laid out
again from its clock tree with root buffers at two clock pins (section
Tolerance of the model check).
``signoff run signoff/pna_sp.toml --release`` then passed on the new 1.6
database at commit dd3320b with 32 items and its record (release-13). Releases
1.4 and 1.5 passed it on their unchanged databases at commit 8bdf5e8, before
the testbench's late_ack change (release-10 and release-11). Releases 1.0 to
1.3 have not run it since the reset mends.

Contents
--------

==========================  ================================================
File                        Built by
==========================  ================================================
pna.gds                     KLayout merge of the routed DEF with the kit's
                            cell and SRAM layouts (``flow/gds.py``)
pna.lef                     ``write_abstract_lef -bloat_occupied_layers`` on
                            the routed database
pna_MODE_CORNER.lib (6)     ``write_timing_model`` in a session with one mode,
                            one corner and its parasitics, from the mode's
                            constraints without driving cells
pna_MODE.sdc (3)            ``write_sdc`` in a session with one mode and both
                            corners' parasitics, as the final timing reads it
pna.v                       the routed netlist without fill cells
pna_slow.spef,              extraction at nominal RC, scaled by 1.12 and 0.88
pna_fast.spef               for the slow and the fast corner
integration.rst             the integration notes
==========================  ================================================

How the views were checked
--------------------------

``make check-views`` (run by ``make signoff``) compares the views with the
layout and with flat timing of the routed netlist. On the hand-off databases
it passed every item, 133 for each of releases 1.0 to 1.5 and 132 for 1.6,
whose GDS holds one macro master fewer, and each of the six bad copies failed
as expected at every level.

* LEF: size equal to the DEF's die and the GDS top cell (2206.68 x 1387.26 um
  for 1.0), all 452 pins on the DEF's layers and places with the DEF's
  directions, VDD and VSS on TopMetal1 alone, nothing on TopMetal2, and Metal1
  to Metal5 blocked everywhere but within 2 um of a pin on the same layer.
* GDS: ``pna`` the only top cell, its box the die, and each SRAM master
  referenced as often as the DEF places it (ten instances of four masters, of
  three in 1.6).
* Liberty: each of the six models has every port with its direction, and each
  port's capacitance is within 0.5 fF of the routed net's load. The model is
  then placed as a black box in a context netlist that wires every port
  through, with the mode's port budgets on the context's ports, and its port
  slacks are compared with flat timing of the routed netlist at the same mode
  and corner, port by port, for the smp, apb, trc and scan groups.
* SDC: each written file loads with the netlist and both corners' SPEF in a new
  session with no object unmatched and the mode's clocks, and gives the flow's
  routed worst setup and hold slack of each corner within 1 ps.
* Six bad copies must add exactly their expected failures: a LEF pin moved,
  VDD moved to TopMetal2, an SRAM reference removed from the GDS, a setup arc
  removed from a model, a model with wrong ports, and a clock renamed in an SDC.

Tolerance of the model check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_core is generated inside the block, so the context sets its budgets on
the master clock's port (clk_wb in wideband, clk_nb in precision). A budget
counts from the register nearest the mean clock arrival, and the context gives
that register's arrival as a figure, the late one for ``-max`` and the early one
for ``-min``. We measured each term by which the model can differ from flat
timing:

* OCV derates add nothing. The model's delay arcs are nominal and take the
  context's 5% derates, and its check arcs were written with the derates in
  force (apb_pready at wideband slow: 1.540 ns in the context, 1.539 ns flat).
* For an input, flat timing credits no clock path common to the reference and
  the capturing register, so the reference figure reproduces it exactly.
* For an output, flat timing credits back the clock path that the launching
  register shares with the reference register, while the model's arc holds
  the whole launch latency. The model's slack can thus exceed flat timing by
  up to the early-to-late spread of the reference register's arrival (0.09 to
  0.12 ns for pclk and clk_sys and 0.21 to 0.23 ns for clk_core at the slow
  corner) and never falls below it.
* Table interpolation of slews and loads differed by -6 to +4 ps. We allow
  10 ps.
* A clock port's net is lumped in the model: its whole capacitance loads the
  port's driving cell at the model's clock pin, while flat timing sees the
  wire's resistance shield part of it. A port net that runs hundreds of
  microns to its tree puts the model's clock late: at shift slow the scan
  inputs' offset grew with scan_clk's port wire, from 2 ps at 9 fF (1.4) to
  8 ps at 48 fF (1.3) and 10.4 ps at 60 fF in 1.6's first hand-off. The flow
  of 1.6 puts a root buffer beside each clock pin whose tree starts more than
  100 um away (scan_clk and pclk), which leaves 4 fF and 1 ps. Releases 1.0
  to 1.5 keep their layouts without it.
* In shift mode the functional ports are bounded without clock latency, which
  a model cannot leave out of its arcs, so such a port may move by up to the
  latest clock arrival.

The check therefore allows -10 to +10 ps at the inputs and -10 ps to the
reference spread plus 10 ps at the outputs.

Not checked
-----------

* Timing of a top against the views: no top exists in this project. The model
  check stands in for it at the ports.
* The model check leaves out the resets, scan_en, scan_mode and the clock
  ports, which have no port budget, and judges the shift-mode bounds only
  against gross faults.
* Warnings while a model is read (pins without timing in a mode) are not
  judged.
* The SRAM models are the kit's. Their Liberty views are given at the slow and
  fast corners, and sign-off treats the macros as black boxes for DRC and LVS.

Known limits
------------

* Size: 63,756 placed instances and 55,284 synthesized cells, about twice
  the requirements' estimate of 32,000 (signoff-4). The fit channels and the
  CORDICs are most of the difference.
* Setup slack is 0.445 ns in wideband at the slow corner, on the path from the
  rec0 read flops into the cross-spectrum lanes (signoff-4).
* Hold slack is 0.113 ns at the fast corner, at the SRAM inputs, which need
  490 hold buffers (signoff-4, runs/hold.rst).
* Global routing leaves 2 tracks over the adjusted capacity on 2 edges, beside
  the trace corridor at the east edge (signoff-4).
* Static drop is 0.49% (5.9 mV) with sources only where the assumed TopMetal2
  straps of the top cross ours, at 150 um a net (signoff-4). Another strap
  pitch needs a new judgment.
* Four mutants survive where no port shows them (signoff-4, tb/README.rst).
* The clk_core phase probe of the reset runs runs outside the sign-off bench
  check, which refuses a testbench that reads an internal net.

Release 1.1
-----------

Release 1.1 adds the dropped-pulse interrupt: IRQ_ENABLE bit 1, IRQ_STATUS
bit 1 set for every dropped pulse, ``irq`` as the OR of both enabled sources,
and a four-phase request and acknowledge from clk_core to pclk for the notice
(specification, section Drop notice; interface, register map and the second
table of where requests meet). The outline, pins, port list, macros, power
grid and every placed cell of 1.0 are kept.

.. image:: pna_eco1.png
   :alt: The cells of release 1.1 in the corner of the APB registers and the sequencer

The picture shows the corner of the APB registers (right) and the sequencer
(left) after the ECO, 407 x 300 um, with 119 of the 128 new cells in red, the
1.0 cells in grey and fill in light grey. It is drawn by ``make picture-eco1``
from the database of run eco1-signoff-9.

Method
~~~~~~

The change is an ECO on the routed 1.0 database, which ``make`` rebuilds first
from the unchanged 1.0 sources and scripts (specification, section ECO of
release 1.1; runs/eco1.rst):

* ``eco/rtl.patch`` and ``eco/tb.patch`` are applied to a copy in
  build/pna_eco1/src, which has its own design description for sign-off.
* The copy is synthesized once. That netlist is the equivalence reference
  (``files.synth``) and the source of the change list.
* ``eco/pna_eco1.changes`` is derived against the routed 1.0 netlist and
  committed: 9 registers and 111 gates added, the D pins of ``irq`` and bit 1
  of the read data moved to their new cones, 14 dead gates removed.
* ``flow/eco1_apply.tcl`` applies it with every start cell locked, joins the
  new flops to leaves of their own ungated clock branch (two new leaf
  buffers), stitches them into the chains, buffers six start nets that the new
  loads would take over the fanout limit, and routes the 225 changed nets
  again. ``flow/eco1_repair.tcl`` times the result on its own extraction
  scaled to the corners and found nothing to repair.

Sign-off runs
~~~~~~~~~~~~~

============== ======== ==========================================================
Run            Commit   Result
============== ======== ==========================================================
signoff-5      c518180  ``make signoff``, release 1.0 rebuilt: SIGNOFF PASS, 30
                        passed, every recorded figure of signoff-4 reproduced
eco1-signoff-1 c518180  the same ``make signoff``, configuration
                        ``signoff/pna_eco1.toml`` (recorded): SIGNOFF PASS, 30
                        passed, with the kit's extra DRC rules
release-2      c518180  ``signoff run signoff/pna_eco1.toml --release`` on that
                        database: SIGNOFF PASS
============== ======== ==========================================================

What was checked
~~~~~~~~~~~~~~~~

* Sign-off of the ECO's configuration: the patched copy's testbench, gate
  simulation, coverage and mutants; equivalence of the routed netlist with the
  resynthesized one and with the patched RTL; crossings, with the drop notice's
  request and acknowledge as a synchronizer crossing of their own; the frozen
  check against the routed 1.0 DEF (ports, pins, pin order, outline and
  placement, the 14 dead gates excepted); the ECO's own goals (cells added at
  most 128, removed at most 14, moved and resized 0); timing, electrical,
  layout, drop, DRC with the extra rules (862 rules, no marker) and LVS.
* The project's own checks on the ECO's routed netlist and views: scan shift
  through all eight chains at their new lengths, the four-state run, the clock
  switch simulation (shortest clk_core phase 3.640 ns over 200 switches), the
  clock figures, the reset rule, and the view check (133 passed, 0 failed,
  every bad copy failing as expected).
* In CI, on every landing: the patched copy's function checks, its testbench
  in the four-state simulator, its reset runs from random starts in both
  simulators, five bad inputs of the new logic, and its synthesized netlist in
  the four-state and clock switch simulations.

Not checked in 1.1
~~~~~~~~~~~~~~~~~~

* The ECO's layout is not in CI, since it needs the routed 1.0 database.
* No top has been timed against the 1.1 views, as for 1.0.
* The change list's choice of changed registers (``irq`` and bit 1 of the read
  data) is given to the script from the RTL change. The script only checks
  that their inputs changed; the equivalence checks prove the result.
* The bench bounds the delay of a drop notice from isolated drops, because a
  drop's clk_core cycle is not seen at the ports (tb/README.rst of the patched
  copy).

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

* Hold in shift mode at the fast corner is 0.085 ns on the new path from the
  drop request into its pclk synchronizer, against 0.123 ns in 1.0
  (eco1-signoff-1). The flow reads that path 34 ps better than sign-off.
* The other limits of 1.0 stand, with 63,875 placed instances.

Release 1.2
-----------

Release 1.2 is the speed grade ``pna_150``: the function of release 1.1 for a
downconverter whose wideband ADC runs at 150 MHz, synthesized, placed and
routed afresh for clk_wb at 6.666 ns on the die, rows, pins and pin order of
release 1.0 (specification, section Speed grade of release 1.2). The top takes
it into the slot of 1.0 or 1.1 with a faster clk_wb and a sample budget of
0.3 to 3.0 ns in wideband (interface, section Speed grade of release 1.2).
Releases 1.0 and 1.1 are unchanged, and ``make signoff`` signs them off first.

.. image:: pna_150.png
   :alt: Routed layout of pna_150

The routed layout of pna_150, drawn by ``make grade-flow
GRADE_TARGET=picture-route`` from the database of run grade-signoff-8. The
macros stand where 1.0 has them.

Method
~~~~~~

* The sources are a copy in build/pna_150/src: the 1.0 RTL and testbench with
  ``eco/*.patch``, then ``speed/design.patch`` (the grade's own design
  description, clk_wb at 6.666 ns, the runs of 1.1), ``speed/rtl.patch`` (the
  record data stage ahead of the cross-spectrum lanes) and ``speed/tb.patch``
  (the clk_core probe's limit from the run's periods).
* The constraints are ``constraints/pna_150``, written by clock and interface
  as for 1.0 with the new period, uncertainty and input delays as numbers.
* The flow is that of 1.0 with ``flow/settings_150.tcl``: the floorplan keeps
  the die, rows and signal pins of the routed 1.0 DEF, the chains run between
  the fixed scan pins, placement gets a setup repair, the clock mux's enable
  flops are clocked near the source roots, and routed repair at each corner's
  own extraction is the final stage. runs/grade.rst gives the runs that
  decided these.

The views are built and checked as for 1.0 (sections Contents and How the
views were checked), from the grade's build, and ``make handoff RELEASE=1.2``
collects them with the release in the manifest.

Sign-off runs
~~~~~~~~~~~~~

=============== ======== =========================================================
Run             Commit   Result
=============== ======== =========================================================
signoff-6       525052d  ``make signoff``, release 1.0 rebuilt: SIGNOFF PASS, 30
                         passed, every recorded figure of signoff-4 reproduced
eco1-signoff-2  525052d  the same make, release 1.1 rebuilt: SIGNOFF PASS, 31
                         passed, every recorded figure of eco1-signoff-1
                         reproduced
grade-signoff-1 525052d  the same make, ``signoff/pna_150.toml`` (recorded):
                         SIGNOFF PASS, 30 passed, with the kit's extra DRC rules
release-3       525052d  ``signoff run signoff/pna_150.toml --release`` on that
                         database: SIGNOFF PASS, 31 passed
=============== ======== =========================================================

What was checked
~~~~~~~~~~~~~~~~

* Sign-off of ``signoff/pna_150.toml``: the grade's testbench at clk_wb
  6.666 ns (the bench log's period line reads 6.666), gate simulation,
  coverage and mutants; equivalence of the routed netlist with the grade's
  synthesized netlist and with its RTL; crossings, the drop notice's included;
  timing in all three modes at the slow and fast corners with the locked
  pna_150 limits; the frozen check against the rebuilt 1.0 DEF (ports, pins,
  pin order, outline); the die goal; electrical, layout, drop, DRC with the
  extra rules (862 rules, no marker) and LVS.
* The project's own checks on the routed netlist and views, with the period of
  6.666 ns and the phase limit of 3.3 ns: scan shift through all eight chains,
  the four-state run, the clock switch simulation (shortest clk_core phase
  3.330 ns over 200 switches), the clock figures, the reset rule, the view
  check (133 passed, 0 failed, every bad copy failing as expected), and the
  reset runs from random starts at 6.666 ns and 6.9 ns in both simulators.
* The frozen check on the floorplan DEF before placement (0 changes of ports,
  pins, pin order and outline), and the grade's floorplan check against the
  routed 1.0 DEF (runs/grade.rst).
* In CI, on every landing: the grade's lock, design and bench checks, its
  synthesis with the reset rule, the bad inputs of its bench patch and early
  sign-off on its synthesized netlist.

Not checked in 1.2
~~~~~~~~~~~~~~~~~~

* The grade's layout is not in CI, since its floorplan needs the routed 1.0
  DEF. Its flow checks, equivalence of the stitched netlist and floorplan check
  ran by hand on the same database (runs/grade.rst).
* No top has been timed against the 1.2 views, as for 1.0 and 1.1.
* The netlist testbenches keep time to 10 ps, so they run clk_wb at 6.66 ns
  for 6.666 ns (and 7.28 ns for 7.272 ns).
* The bench patch of 1.2 is not locked yet.

Known limits of 1.2
~~~~~~~~~~~~~~~~~~~

* Setup slack is 0.493 ns in wideband at the slow corner and hold slack
  0.090 ns in shift mode at the fast corner (grade-signoff-1).
* Size: 64,273 placed instances and 56,135 synthesized cells, with the 77
  flops of the record data stage.
* Global routing leaves 8 tracks over the adjusted capacity on 7 edges east of
  the record row, which the router clears.
* The scan pins stand where 1.0 put them, so a chain's end flop lies up to
  204 um from its pin.
* The other limits of 1.0 stand.

Release 1.3
-----------

Release 1.3 is the power-recovered level ``pna_lp``: the function of release
1.1 at the clocks of release 1.0, with the front end's data stages clock-gated
while the writer has dropped a pulse and while no run is active
(specification, section Power recovery of release 1.3). It is synthesized,
placed and routed afresh on the die, rows, pins and pin order of release 1.0,
so the top takes it into the same slot with the ports, budgets and register map
of 1.1. Its workload power is 42.8 mW against 80.9 mW for 1.1. Releases 1.0 to
1.2 are unchanged, and ``make signoff`` signs them off first.

.. image:: pna_lp.png
   :alt: Routed layout of pna_lp

The routed layout of pna_lp, drawn by ``make lp-flow
LP_TARGET=picture-route`` from the database of run lp-signoff-7. The macros
stand where 1.0 has them.

pna_lp is signed off by run lp-signoff-2 (``make signoff`` on a clean checkout
of commit b053b88) and run release-5 (``signoff run signoff/pna_lp.toml
--release`` on the same database). The three runs of the gated stretches are
the extra bench of its locked limits, and each gating hazard is a sign-off
fault. Runs lp-signoff-1 and release-4 of commit ac55df9 had failed only the
design check's limit of twelve bench runs, with all fifteen runs in the
description.

Method
~~~~~~

* The sources are a copy in build/pna_lp/src: the 1.0 RTL and testbench with
  ``eco/*.patch``, then ``power/rtl.patch`` (the gating) and ``power/tb.patch``
  (three runs of the gated stretches, no existing run changed). The copy's
  description holds the twelve runs of 1.1, and the locked limits hold the three
  runs as an extra bench. Their cases are ``tests/cases/power_*``, written with
  the model by ``power/gen_cases.py``, and the bench patch, its generator and its
  cases are locked.
* Each gating hazard is a fault of ``signoff/pna_lp.toml``: a build that writes
  it into the copy and a command that runs the gated-stretch runs in Verilator,
  or the front end's unit testbench, and must fail (runs/power.rst).
* The constraints are those of release 1.1 (``constraints/``), unchanged. The
  gating adds no exception.
* The flow is that of release 1.2 with ``flow/settings_lp.tcl``: the kept
  outline, the chains between the fixed scan pins, setup repair at placement,
  power recovery after the clock tree's repair, and routed repair at each
  corner's own extraction. runs/power.rst gives the runs that decided these.

The views are built and checked as for 1.0, from build/pna_lp, and ``make
handoff RELEASE=1.3`` collects them with the release in the manifest.

Sign-off runs
~~~~~~~~~~~~~

=============== ======== =========================================================
Run             Commit   Result
=============== ======== =========================================================
signoff-7       ac55df9  ``make signoff``, release 1.0 rebuilt, with the extra DRC
                         rules: SIGNOFF PASS, 30 passed, every recorded figure
eco1-signoff-3  ac55df9  the same make, release 1.1: SIGNOFF PASS, 31 passed,
                         every recorded figure
grade-signoff-2 ac55df9  the same make, release 1.2: SIGNOFF PASS, 31 passed,
                         every recorded figure
lp-signoff-1    ac55df9  the same make, ``signoff/pna_lp.toml`` (recorded):
                         SIGNOFF OPEN, 29 passed, open: design (run limit)
release-4       ac55df9  ``signoff run signoff/pna_lp.toml --release``: SIGNOFF
                         FAIL, 30 passed, failed: design (run limit) alone
signoff-8       b053b88  ``make signoff``, release 1.0: SIGNOFF PASS, 30 passed,
                         every recorded figure
eco1-signoff-4  b053b88  the same make, release 1.1: SIGNOFF PASS, 31 passed
grade-signoff-3 b053b88  the same make, release 1.2: SIGNOFF PASS, 31 passed
lp-signoff-2    b053b88  the same make, pna_lp with the extra bench and the
                         faults: SIGNOFF PASS, 32 passed, every recorded figure
release-5       b053b88  ``signoff run signoff/pna_lp.toml --release``: SIGNOFF
                         PASS, 32 passed, the faults included
=============== ======== =========================================================

What was checked
~~~~~~~~~~~~~~~~

* Sign-off of ``signoff/pna_lp.toml``: the description's twelve runs at 7.272
  ns and gate simulation on them, coverage and mutants with the extra bench of
  three, the four gating faults; equivalence of the routed netlist
  with the synthesized netlist and the RTL; crossings; timing in all three
  modes at the slow and fast corners; the frozen check against the rebuilt 1.0
  DEF (ports, pins, pin order, outline); the die and power goals; electrical,
  layout, drop, DRC with the extra rules and LVS.
* The project's own checks on the routed netlist and views: scan shift through
  all eight chains, the four-state run, the clock switch simulation (shortest
  clk_core phase 3.640 ns over 200 switches), the clock figures, the reset rule
  with the four new gate enables, the view check (133 passed, 0 failed) and the
  reset runs from random starts in both simulators (18 of 18).
* The three runs of the gated stretches in Verilator and the four-state
  simulator, on the 1.3 copy and on a 1.1 copy with the same bench, and the
  gating bad inputs (``make lp-sim-cases``): each hazard fails its run after
  the unchanged copy has passed it. The Verilator runs on the 1.3 copy and the
  bad inputs run in CI, and all of them in ``make signoff``.

Not checked in 1.3
~~~~~~~~~~~~~~~~~~

* A close that survives rst_n cannot be told apart at the ports, so its bad
  input and its sign-off fault run a unit testbench that looks at the gate
  state, not a run of the bench.
* The layout of pna_lp is not in CI, since its floorplan needs the routed 1.0
  DEF, and no top has been timed against its views.

Known limits of 1.3
~~~~~~~~~~~~~~~~~~~

* Setup slack is 0.438 ns in wideband at the slow corner and hold slack
  0.062 ns in the functional modes at the fast corner (lp-signoff-1).
* The data stages' stale contents stay in their flops while the gate is closed,
  so the gated flops are not a view of the last pulse after a drop.
* Power recovery in repair saved about 0.16 mW in the flow's estimate.
* The other limits of 1.1 stand.

Release 1.4
-----------

Release 1.4 is the compact derivative ``pna_compact``: the function of release
1.3 laid out afresh on a die of 2043.00 x 1273.86 um (2,602,496 um2, 15.2%
under release 1.0's 3,070,248 um2, 1.604 : 1), with the port list, clocks,
modes and constraints of 1.3 and every pin on its edge and in its order. The
die carries 86 groups of spare cells. Releases 1.0 to 1.3 are unchanged, and
``make signoff`` signs them off first.

.. image:: pna_compact.png
   :alt: Routed layout of pna_compact

The routed layout of pna_compact, drawn by ``make compact-flow
COMPACT_TARGET=picture-route`` from the database of run compact-signoff-5. The
corridor at the east end is 190.56 um wide.

Method
~~~~~~

* The sources are the copy of release 1.3 (``make lp-source``), unchanged, with
  its description of twelve runs and the locked extra bench of three.
* The constraints are those of release 1.3, unchanged. No exception is added.
* The flow is that of release 1.3 with ``flow/settings_compact.tcl``: the die
  from the area goal, halos of 40 um north and south and 10 um east and west, a
  corridor of 190.56 um, the pins from the routed 1.0 DEF in their edges and
  order, spare cells after scan stitching, and the repair settings of 1.3.
* Logic area is recovered where the breakdown of the first compact layout shows
  it: a longer synthesis search that weighs area more, tie cells shared at the
  SRAM pins, buffer chains taken out after the first repair, and the sizing
  down of 1.3. Placed logic fell from 974,991 to 949,006 um2. The
  specification (section Compact derivative of release 1.4) derives the sizes
  and gives what each step saved, and runs/compact.rst gives the runs that
  decided them.
* ``signoff/pna_compact.toml`` is that of pna_lp with its own supply sources
  (``scripts/ir_sources`` on its routed DEF at the top's strap pitch), the
  gating faults and the extra DRC rules, and ``[frozen]`` keeps the ports and
  the pin order of the routed 1.0 DEF.

The views are built and checked as for 1.0, from build/pna_compact, and ``make
handoff RELEASE=1.4`` collects them with the release in the manifest.

Sign-off runs
~~~~~~~~~~~~~

=================  ========  =======================================================
Run                Commit    Result
=================  ========  =======================================================
compact-trial-1    6ebf99d   ``signoff run signoff/pna_compact.toml`` on the main
                             build: every check passed but record (no row yet)
signoff-9          5498fb0   ``make signoff``, release 1.0: SIGNOFF PASS, 30 passed
eco1-signoff-5     5498fb0   the same make, release 1.1: stopped out of memory,
                             run again alone: SIGNOFF PASS, 31 passed
grade-signoff-4    5498fb0   the same make, release 1.2: stopped out of memory,
                             run again alone: SIGNOFF PASS, 31 passed
lp-signoff-3       5498fb0   the same make, release 1.3: SIGNOFF PASS, 32 passed
compact-signoff-1  5498fb0   the same make, ``signoff/pna_compact.toml``
                             (recorded): SIGNOFF PASS, 31 passed
release-6          5498fb0   ``signoff run signoff/pna_compact.toml --release``:
                             SIGNOFF PASS, 32 passed
signoff-10 to      27ce19f   ``make signoff``, releases 1.0 to 1.3, three commands
lp-signoff-4                 at a time: SIGNOFF PASS each, every recorded figure
compact-signoff-2  27ce19f   the same make, after the area recovery, record
                             renewed: SIGNOFF PASS, 31 passed
release-7          485b665   ``signoff run signoff/pna_compact.toml --release``:
                             SIGNOFF PASS, 32 passed, record 19 of 19
=================  ========  =======================================================

What was checked
~~~~~~~~~~~~~~~~

* Sign-off of ``signoff/pna_compact.toml``: the twelve runs of the description
  at 7.272 ns, gate simulation, coverage and mutants with the extra bench, the
  four gating faults, equivalence of the routed netlist with the synthesized
  netlist and the RTL, crossings, timing in all three modes at the slow and fast
  corners, the frozen ports and pin order against the rebuilt 1.0 DEF, the die
  area, die aspect and power goals, electrical, layout, drop, DRC with the extra
  rules and LVS.
* The project's own checks on the routed netlist and views: the floorplan and
  scan check with its bad input, equivalence of the stitched netlist with the
  RTL, scan shift through all eight chains, the four-state run, the clock switch
  simulation, the clock figures, the reset rule, the view check and the reset
  runs from random starts.

Not checked in 1.4
~~~~~~~~~~~~~~~~~~

* The spare cells have not been used in a fix, so no metal-only change has been
  tried on this die.
* The area recovery steps were judged at global route and, for the kept set,
  to GDS and sign-off; the effect of each step alone after routing was not
  measured.
* The layout of pna_compact is not in CI, since its pins come from the routed
  1.0 DEF, and no top has been timed against its views.

Known limits of 1.4
~~~~~~~~~~~~~~~~~~~

* Band A holds the fit units only in part. Placed timing after legalization is
  +0.53 ns since the area recovery (about -1 ns before).
* The tightest routing area is the corridor beside ACI (107% of what detailed
  routing can fill at global route, with no overflow).
* The workload power is 0.52 mW above the first compact layout's, in the clock
  group.
* The other limits of 1.3 stand.

Release 1.5
-----------

Release 1.5 is ``pna_compact_eco1``: the clock switch interrupt
(IRQ_ENABLE[2], IRQ_STATUS[2] and the third term of ``irq``) added to the
routed database of pna_compact as a metal-only change. Every cell of release
1.4, spare cells and fill included, keeps its master, place and orientation,
and the new logic takes 37 of the 860 spare cells of 1.4. The die, pins,
power grid, clocks, modes, constraints and every target of 1.4 are unchanged.
It is signed off by run compact-eco1-signoff-2 (commit c133516, recorded),
run release-8 (commit e574e38, ``--release``) and run compact-eco1-signoff-3
(the six-level ``make signoff`` of commit e574e38). Releases 1.0 to 1.4 are
unchanged.

.. image:: pna_compact_eco1.png
   :alt: The east end of pna_compact_eco1 with the used spare cells and the new wire segments

The east end of the die (x 1540 to 2043 um, y 40 to 580 um), drawn by ``make
picture-compact-eco`` from the routed ECO database that compact-eco1-signoff-5
judged: the 37 used spare cells in red and framed, the other cells in grey,
fill in light grey, SRAMs in blue, and in orange the 510 wire segments of the
ECO's nets that the routed DEF of 1.4 does not hold. The APB registers sit
at the east edge near y = 166 um.

Method
~~~~~~

* The sources are the copy of release 1.4 with the patches of
  ``eco/compact_eco1/`` on it: the RTL of the three new pclk flops and the
  new irq term, and the bench patch whose checks of the new bit sit in the
  runs single, precision, conflicts, clock_stop and resets and in the three
  gated-stretch runs. The model holds no registers and is unchanged.
* The constraints are those of release 1.4. No exception is added; the new
  flops are ordinary pclk flops.
* The start is the routed pna_compact database as make rebuilds it, held to
  the committed placement digest of release 1.4 (128,287 instances). The
  change list is mapped onto spare cells by ``scripts/spare_eco`` into a
  committed plan, and ``flow/spare_eco.tcl`` connects the spare pins, routes
  the changed nets incrementally and checks antennas. No cell is added,
  removed, moved or resized, and no repair runs. The specification (section
  Clock switch interrupt of release 1.5) gives the mapping, the spare cells
  used and left and the non-scan flops, and runs/compact_eco1.rst the routing
  runs that decided the method.
* ``signoff/pna_compact_eco1.toml`` is that of pna_compact with the ECO's
  copy as the bench and fault source, ``[frozen]`` against the routed DEF of
  1.4 (base layers, ports, pins, pin order, outline), and own goals of 0
  cells added, removed, moved and resized and at most 78 nets rerouted.

The views are built and checked as for 1.4, from build/pna_compact_eco1, and
``make handoff RELEASE=1.5`` collects them with the release in the manifest.
The LEF abstract is the same, byte for byte, as that of release 1.4. The
Liberty models differ from those of 1.4 only in the table values and indices
that the new routing and loads move.

Mask layers
~~~~~~~~~~~

``make compact-eco-layers`` (``scripts/gds_layers``) compares the GDS of the
ECO with that of pna_compact by an exclusive-or of every layer over the whole
hierarchy. Eight of the 33 layers in the files differ:

===========  =================  ===========================================
Layer        Differing area     Layers
===========  =================  ===========================================
changed      144.3 to 950.0     Metal2 (144.3 um2), Metal3 (485.0), Metal4
             um2                (876.5), Metal5 (950.0)
changed      2.7 to 8.6 um2     Via1 (2.7 um2), Via2 (8.6), Via3 (3.8),
                                Via4 (2.9)
unchanged    0                  Activ, GatPoly, Cont, pSD, NWell, Metal1,
                                TopVia1, TopMetal1, the pin, text and fill
                                datatypes, and the boundary
===========  =================  ===========================================

So the masks to remake are Via1 to Via4 and Metal2 to Metal5; the base layers
and Metal1 are those of release 1.4.

Sign-off runs
~~~~~~~~~~~~~

=======================  ========  ===============================================
Run                      Commit    Result
=======================  ========  ===============================================
compact-eco1-partial-1   c133516   ``--only logic,layout,timing,decks`` on the
                                   routed ECO: SIGNOFF PARTIAL, 23 of 23 passed
compact-eco1-signoff-1   c133516   the full command; stopped before it ended
compact-eco1-signoff-2   c133516   ``signoff run signoff/pna_compact_eco1.toml
                                   --record``: SIGNOFF PASS, 31 passed, 17
                                   figures written to runs/signoff.csv
release-8                e574e38   ``signoff run signoff/pna_compact_eco1.toml
                                   --release``: SIGNOFF PASS, 32 passed, record
                                   19 of 19
compact-eco1-signoff-3   e574e38   ``make signoff`` of all six levels from a
                                   clean checkout: SIGNOFF PASS, 32 passed,
                                   record 19 of 19; releases 1.0 to 1.4 passed
                                   in the same make with every recorded figure
=======================  ========  ===============================================

What was checked
~~~~~~~~~~~~~~~~

* Sign-off of ``signoff/pna_compact_eco1.toml`` (compact-eco1-signoff-2): the
  twelve runs of the description with the new-bit checks, gate simulation of
  the synthesized and the routed netlist, coverage (99.1% of lines, 97.1% of
  branches) and mutants (30 of 30, control 17 of 20) with the extra bench, the
  four gating faults on the ECO's copy, equivalence of the routed netlist with
  the synthesized patched copy and the RTL, crossings, timing in all three
  modes at the slow and fast corners (setup +0.445 ns, hold +0.083 ns), the
  frozen base layers, ports, pins, pin order and outline against the routed
  1.4 DEF, the own goals (0 cells added, removed, moved or resized, 78 nets
  rerouted), the die, aspect and power goals (42.45 mW), electrical, clocks,
  antenna, static drop (0.45%, 5.42 mV), DRC with the extra rules and LVS.
* The project's own checks on the routed ECO netlist and views (``make
  signoff-compact-eco1-checks``): the placement digest and its bad input, the
  plan against the committed plan, the routed neighbour check and its bad
  input, the scan flop check with its listed non-scan flops and bad input,
  scan shift of all eight chains, the four-state run, the clock switch
  simulation with 200 switches and 200 settings of IRQ_STATUS.switched
  (shortest clk_core phase 3.640 ns), the clock figures (clk_core 0.292 /
  2.293 ns, clk_sys 0.049 / 0.869 ns, slow), the reset rule, the reset runs
  from random starts (18 of 18), the supply sources against those of 1.4,
  the view check (133 passed, 0 failed) and its six bad copies.
* The two bad inputs of the clock switch notice (the previous-value register
  reset to 1, a clear winning over a setting) fail the runs resets and single.

Not checked in 1.5
~~~~~~~~~~~~~~~~~~

* The spare-cell method was tried on this one change only. The plan's wire
  estimate is Manhattan distance; the routed length of each new net was not
  compared with it.
* The GDS comparison of layers is a report for these notes, not a sign-off
  check; the frozen check's base_layers is the sign-off's judgement of a
  metal-only change.
* The layout of the ECO is not in CI, since it starts from the routed 1.4
  database; CI runs the patched copy's bench, bad inputs and synthesized
  netlist.
* No top has been timed against the views of 1.5.

Known limits of 1.5
~~~~~~~~~~~~~~~~~~~

* A switch gives no interrupt while the new source stays stopped; the driver
  needs its timeout (interface specification, section Clock switch
  interrupt of release 1.5).
* 823 spare cells remain, 83 of them flops; the plan names the four near the
  APB registers that lie under clock or trace wires.
* Two signal nets beside the ECO were rerouted by the router (``_000050_`` and
  ``net15396``, which the routed neighbour check names); timing with them is
  part of the sign-off.
* The other limits of 1.4 stand.

Release 1.6
-----------

Release 1.6 is ``pna_sp``: the function of release 1.5 with the accumulators
ACR and ACI and the twiddle table TW in the single-port 256x32 macro of the
record buffers, laid out afresh on a die of 2033.88 x 1232.28 um
(2,506,310 um2, 1.6505 : 1), 3.7% smaller than release 1.4's. The block has
three macro kinds instead of four and 94,557 um2 less macro area. The ports,
registers, clocks, modes and constraints are those of release 1.5, and every
pin keeps its edge and its place in the order of that edge in the routed 1.0
database. Releases 1.0 to 1.5 are unchanged.

.. image:: pna_sp_route.png
   :alt: Routed layout of pna_sp

The routed layout (``make picture-route`` on build/pna_sp). DL0 and DL1 face
band A, where the front end is; ACR, ACI, TW and WIN sit in the south row and
face band B with the record row; the trace corridor is at the east edge.

Memories
~~~~~~~~

==========  ================================  =================================
Instance    Macro of pna_sp                   Macro of releases 1.0 to 1.5
==========  ================================  =================================
DL0, DL1    RM_IHPSG13_2P_256x32_c2_bm_bist   the same
REC0..REC3  RM_IHPSG13_1P_256x32_c2_bm_bist   the same
ACR, ACI    RM_IHPSG13_1P_256x32_c2_bm_bist   RM_IHPSG13_2P_256x32_c2_bm_bist
TW          RM_IHPSG13_1P_256x32_c2_bm_bist   RM_IHPSG13_1P_64x64_c2_bm_bist
WIN         RM_IHPSG13_1P_256x16_c2_bm_bist   the same
==========  ================================  =================================

The accumulator schedule, the twiddle word and the refusal of m = 3 and 4 are
in the specification (section Single-port derivative of release 1.6).

Method
~~~~~~

* The sources are the copy of release 1.5 with the patches of ``sp/`` on it:
  ``memory.patch`` (the accumulator port, the twiddle word, the refusal of
  m = 3 and 4, the file and macro lists of the description) and ``tb.patch``
  (a TWIDDLE write cut by presetn and by rst_n in each cycle of its transfer,
  in the run table_reset, and an event log for the cycle comparison, which
  only make's own targets build). The locked bench, model and cases of 1.5
  judge it unchanged. The 1.4 and 1.5 builds are byte for byte as before.
* The constraints are those of release 1.5, with no new exception.
* The flow is that of release 1.4 (``flow/settings_sp.tcl``), with its own
  floorplan script ``flow/floorplan_sp.tcl`` for the new macro rows: the die
  and the floorplan are derived in the specification from a trial synthesis
  and placement, and each floorplan was judged at global route
  (runs/sp.rst). Power grid, clock trees, spare cells, scan chains, tie
  sharing and area recovery are those of 1.4. After the tree is built, a
  clock pin whose nearest load stands more than 100 um away gets a root
  buffer beside it (scan_clk and pclk), so that the timing model's clock pins
  see short port nets (section Tolerance of the model check).
* ``signoff/pna_sp.toml`` is that of pna_compact with the three macro kinds,
  the derivative's copy as the design, bench and fault source, and
  ``[frozen]`` against the routed DEF of release 1.0 as make rebuilds it
  (ports and pin order). It lists the 64x64 macro as well, for its LEF alone,
  so that the frozen check can read that DEF; the level places none.

The views are built and checked as for 1.4, from build/pna_sp, and ``make
handoff RELEASE=1.6`` collects them with the release in the manifest. The
GDS case of the view check deletes a reference to the window macro, since the
level has no 64x64 macro.

Sign-off runs
~~~~~~~~~~~~~

=======================  ========  ===============================================
Run                      Commit    Result
=======================  ========  ===============================================
sp-signoff-1             1e0bc0e+  the full command before the bench patch:
                                   SIGNOFF FAIL, 30 passed; frozen could not read
                                   the routed 1.0 DEF without the 64x64 LEF, and
                                   no record was written yet
sp-signoff-2             f2f818a   ``signoff run signoff/pna_sp.toml --record``:
                                   SIGNOFF PASS, 31 passed, 17 figures written
                                   to runs/signoff.csv
release-9                d69f991   ``signoff run signoff/pna_sp.toml
                                   --release``: SIGNOFF PASS, 32 passed, record
                                   19 of 19
=======================  ========  ===============================================

What was checked
~~~~~~~~~~~~~~~~

* Sign-off of ``signoff/pna_sp.toml`` (sp-signoff-2): the twelve runs of the
  description with the TWIDDLE reset checks, the gated-stretch runs of the
  extra bench, gate simulation of the synthesized and routed netlists,
  coverage (99.1% of lines, 97.1% of branches) and mutants (all 100%, control
  85%), the four gating faults on the derivative's copy, equivalence with the
  synthesized netlist and the RTL, crossings, timing in all three modes at the
  slow and fast corners (setup +0.437 ns, hold +0.057 ns), frozen ports and pin
  order against the routed 1.0 DEF, the die (2,506,310 um2), aspect (1.6505)
  and power (42.54 mW) goals, electrical, clocks, antenna, static drop (0.27%,
  3.27 mV), DRC with the extra rules and LVS.
* The project's checks on the routed netlist and views (``make
  signoff-sp-checks``): the floorplan check and its bad input, equivalence of
  the stitched netlist, the view check and its six bad copies (section How
  the views were checked), the clock figures (clk_core 0.369 / 2.373 ns,
  clk_sys 0.067 / 1.116 ns, slow), the scan flop check and its bad input, scan shift of all
  eight chains, the four-state run, the clock switch simulation (200 switches,
  shortest clk_core phase 3.640 ns, 200 settings of IRQ_STATUS.switched) and
  the netlist bad inputs, the reset rule, the reset runs from random starts
  (18 of 18) and the supply sources.
* The function against release 1.5: the cycle comparison of five runs, the
  description's runs at m = 2, and the bad inputs sp_multipliers_3 and
  sp_write_late.

Not checked in 1.6
~~~~~~~~~~~~~~~~~~

* Only two floorplans were compared at global route. The order of the south
  row and band A's share of 58% were set by reasoning.
* m = 2 was simulated on the RTL only; the delivered block has m = 1.
* The cycle comparison covers five runs; the other runs are judged by the
  bench against the model.
* The layout of 1.6 is not in CI, since its pins come from the routed 1.0
  database; CI runs the copy's bench, bad inputs, synthesis and early
  sign-off.
* No top has been timed against the views of 1.6.

Known limits of 1.6
~~~~~~~~~~~~~~~~~~~

* The level takes m = 1 or 2 only; elaboration stops for m = 3 and 4.
* pdngen adds two short VDD segments at x = 35.66 um beside ACR and REC0, so
  VDD has 28 TopMetal1 shapes and VSS 27 (integration notes).
* The hold slack at the fast corner is the smallest of any release (+0.071 ns
  in sp-signoff-5, +0.057 ns in sp-signoff-2). In the first layout the flow's
  figure (+0.053 ns) stood just above the 0.05 ns margin of its routed repair,
  which therefore added no cell.

Figures of every release
------------------------

Each release's figures as handed off, from the sign-off runs of section Reset
mends in every level and the project's clock figures and clock switch
simulation on the same databases. The README keeps the columns of releases
1.0, 1.2 and 1.6.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - 1.0, signoff-14
     - 1.1, eco1-signoff-10
     - pna_150 (1.2), grade-signoff-9
     - pna_lp (1.3), lp-signoff-8
     - pna_compact (1.4), compact-signoff-6
     - pna_compact_eco1 (1.5), compact-eco1-signoff-6
     - pna_sp (1.6), sp-signoff-5
   * - Core clock, wideband / precision
     - 7.272 ns (pna_150 6.666 ns) / 10 ns
     - met
     - met
     - met
     - met
     - met
     - met
     - met
   * - Setup, every mode, slow and fast corner, 5% OCV
     - >= 0
     - +0.346 ns
     - +0.346 ns
     - +0.499 ns
     - +0.430 ns
     - +0.352 ns
     - +0.352 ns
     - +0.580 ns
   * - Hold, every mode and corner
     - >= 0
     - +0.114 ns
     - +0.098 ns
     - +0.095 ns
     - +0.093 ns
     - +0.077 ns
     - +0.077 ns
     - +0.071 ns
   * - clk_core skew / insertion, slow
     - <= 0.6 / 3.0 ns
     - 0.331 / 2.672 ns
     - 0.331 / 2.672 ns
     - 0.248 / 2.470 ns
     - 0.277 / 2.537 ns
     - 0.281 / 2.536 ns
     - 0.281 / 2.536 ns
     - 0.364 / 2.432 ns
   * - clk_sys skew / insertion, slow
     - <= 0.5 / 2.7 ns
     - 0.047 / 0.818 ns
     - 0.047 / 0.818 ns
     - 0.038 / 0.931 ns
     - 0.044 / 1.161 ns
     - 0.035 / 0.941 ns
     - 0.035 / 0.941 ns
     - 0.040 / 0.896 ns
   * - Static drop per rail
     - <= 3%
     - 0.39%
     - 0.39%
     - 0.39%
     - 0.39%
     - 0.47%
     - 0.47%
     - 0.26%
   * - Workload power
     - pna_lp and later <= 68.8 mW
     - 79.5 mW
     - 79.5 mW
     - 88.1 mW
     - 43.3 mW
     - 43.5 mW
     - 43.5 mW
     - 42.7 mW
   * - Die
     - 1.0's slot; pna_compact <= 2,609,700 um2, pna_sp <= 2,507,900 um2, each at 1.5 to 1.7 : 1
     - 2206.68 x 1387.26 um, 3,061,239 um2, 1.591 : 1
     - 2206.68 x 1387.26 um, 3,061,239 um2, 1.591 : 1
     - 2206.68 x 1387.26 um, 3,061,239 um2, 1.591 : 1
     - 2206.68 x 1387.26 um, 3,061,239 um2, 1.591 : 1
     - 2043.00 x 1273.86 um, 2,602,496 um2, 1.604 : 1
     - 2043.00 x 1273.86 um, 2,602,496 um2, 1.604 : 1
     - 2033.88 x 1232.28 um, 2,506,310 um2, 1.651 : 1
   * - Pins
     - 1.0's (pna_compact and pna_sp: edge and order)
     - its own
     - 1.0's, frozen (frozen check pass)
     - 1.0's, frozen (frozen check pass)
     - 1.0's, frozen (frozen check pass)
     - 1.0's edge and order (frozen check pass)
     - 1.4's, frozen (frozen check pass)
     - 1.0's edge and order (frozen check pass)
   * - Utilization, routed (cells and macros over core)
     - reported
     - 54.3%
     - 54.4%
     - 54.8%
     - 54.4%
     - 64.4%
     - 64.4%
     - 62.5%
   * - Spectrum interval
     - <= 5,632 cycles
     - 4,667
     - 4,667
     - 4,667
     - 4,667
     - 4,667
     - 4,667
     - 4,667
   * - Clock switch simulation, 200 switches
     - no clk_core phase under 3.6 ns (pna_150 3.3 ns)
     - 3.640 ns
     - 3.640 ns
     - 3.330 ns
     - 3.640 ns
     - 3.640 ns
     - 3.640 ns
     - 3.640 ns
   * - DRC (extra rules), LVS, antenna, router
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
   * - Coverage, lines / branches
     - >= 90%
     - 99.0% / 97.0%
     - 99.1% / 97.1%
     - 99.1% / 97.1%
     - 99.1% / 97.1%
     - 99.1% / 97.1%
     - 99.1% / 97.1%
     - 99.1% / 97.1%
   * - Mutants, all / control
     - 26 of 30 / 14 of 20
     - 29 / 18
     - 29 / 18
     - 29 / 18
     - 30 / 18
     - 30 / 18
     - 30 / 18
     - 30 / 18
   * - Placed logic, fill left out
     - reported
     - 957,713 um2
     - 959,183 um2
     - 972,540 um2
     - 961,001 um2
     - 966,391 um2
     - 966,391 um2
     - 954,220 um2
   * - Sign-off
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
