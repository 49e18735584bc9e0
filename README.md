# Pickering PNA

`pna` is the intrapulse phase noise analyzer of a pulsed signal source
analyzer: one flat block in IHP SG13G2 with ten SRAM macros and a 137.5 MHz
core clock. Two receivers watch the same pulsed source. For every pulse the
block takes the phase of each receiver's I/Q stream, removes the phase
trajectory with a sliding quadratic fit, windows both residuals, transforms them
as one complex 512-point record with block floating point, and accumulates the
cross-spectrum of the two channels over up to 1,024 pulses, so that each
receiver's own noise averages out. The host reads the spectrum over APB.
Release 1.1 adds a dropped-pulse interrupt (IRQ_STATUS.dropped and
IRQ_ENABLE.dropped) as a functional ECO on the routed database of release 1.0.
Release 1.2 adds the speed grade `pna_150`: the function of release 1.1 laid
out afresh for a 150 MHz wideband clock on the die, pins and pin order of
release 1.0, so that it takes the same slot in the chip. Release 1.3 adds the
power-recovered level `pna_lp`: the function of release 1.1 at the clocks of
release 1.0 with the front end's data stages clock-gated after a dropped pulse,
laid out afresh in the same slot, at 42.8 mW on the workload against 80.9 mW.

![Routed layout](doc/pna_route.png)

The routed layout of release 1.0 (`make picture-route`). The pictures of the
ECO of release 1.1 and of the layouts of pna_150 and pna_lp are in
[doc/release.rst](doc/release.rst).

The design is described in [doc/specification.rst](doc/specification.rst), its
ports and registers in [doc/interface.rst](doc/interface.rst), the constraints
in [doc/constraints.rst](doc/constraints.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and what the top must provide in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Targets and results

Release 1.1 figures are those of run eco1-signoff-1 (the `make signoff` of a
clean checkout of commit c518180, ECO configuration recorded), and the `make
signoff` of commit 525052d reproduced every recorded one (run eco1-signoff-2).
Speed grade figures are those of run grade-signoff-1, the same `make signoff`
of commit 525052d with `signoff/pna_150.toml` recorded. pna_lp figures are
those of run lp-signoff-1, the `make signoff` of a clean checkout of commit
ac55df9 with `signoff/pna_lp.toml` recorded, which also reproduced every
recorded figure of the other three releases. A cell that names another run or
gives a figure in brackets says so. Figures of release 1.0 are in
doc/release.rst and runs/signoff.rst.

| Target | Required | Release 1.1 | pna_150 (release 1.2) | pna_lp (release 1.3) |
|---|---|---|---|---|
| Core clock, wideband | 137.5 MHz (7.272 ns); pna_150 150 MHz (6.666 ns) | met | met | met (7.272 ns) |
| Core clock, precision | 100 MHz | met | met | met |
| Setup, every mode, slow and fast corner, 5% OCV | slack >= 0 | +0.445 ns (wideband, slow) | +0.493 ns (wideband, slow) | +0.438 ns (wideband, slow) |
| Hold, every mode and corner | slack >= 0 | +0.113 ns functional, +0.085 ns shift (fast) | +0.093 ns functional, +0.090 ns shift (fast) | +0.062 ns functional, +0.084 ns shift (fast) |
| clk_core skew, both functional modes | <= 0.6 ns | 0.306 ns slow, 0.145 ns fast | 0.337 ns slow, 0.130 ns fast | 0.315 ns slow, 0.129 ns fast |
| clk_core insertion from the pin | <= 3.0 ns | 2.433 ns slow | 2.543 ns slow | 2.526 ns slow |
| clk_sys skew | <= 0.5 ns | 0.045 ns | 0.064 ns | 0.040 ns |
| clk_sys insertion | <= 2.7 ns | 1.246 ns | 1.196 ns | 0.988 ns |
| Static IR drop per rail | <= 3% | 0.49% (5.93 mV) | 0.55% (6.59 mV) | 0.48% (5.74 mV) |
| Power, workload run | reported; pna_lp at most 68.8 mW | 80.9 mW | 88.0 mW | 42.8 mW (goal 68.8 mW) |
| Outline | die at most 3,070,300 um2; pna_150 and pna_lp the die, pins and pin order of 1.0 (frozen) | 2207.16 x 1391.04 um, 3,070,248 um2, unchanged by the ECO | the same die; ports, pins, pin order and outline 0 changes (frozen) | the same die; ports, pins, pin order and outline 0 changes (frozen) |
| Utilization | 52% at the floorplan (1.0); pna_150 reported | 51.9% (1.0, signoff-4) | 52.2% at the floorplan, 54.7% routed | 54.2% routed |
| Spectrum interval | <= 4,608 + 1,024/m = 5,632 cycles (m = 1) | 4,667 cycles | 4,667 cycles at 6.666 ns | 4,667 cycles |
| Clock switch simulation, 200 switches | no clk_core phase under 3.6 ns; pna_150 3.3 ns | 3.640 ns | 3.330 ns | 3.640 ns |
| Resets in every cycle of a clock switch, a start and the drop notice handshake | outcome of the specification | pass; 3 random starts in both simulators | pass; 3 random starts in both simulators at 6.666 ns and 6.9 ns | pass; 3 random starts in both simulators; gated stretches (3 runs) |
| Size | about 32,000 placed instances (estimate) | 55,208 synthesized cells, 63,875 placed | 56,135 synthesized, 64,273 placed | 55,462 synthesized, 63,521 placed |
| DRC (extra rules included), LVS, antenna, router | clean | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 |
| ECO: start cells moved, resized; cells added, removed | 0, 0; at most 134, 15 | 0, 0; 134, 15 | - | - |
| Hand-off views against the layout and flat timing | consistent | 133 passed, 0 failed | 133 passed, 0 failed | 133 passed, 0 failed |
| Coverage | 90% lines and branches | 99.1%, 97.0% | 99.1%, 97.0% | 99.1%, 97.1% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 30 of 30, 17 of 20 |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | OPEN: design check's limit of 12 bench runs (tool row) |

## Closed and open

Releases 1.0, 1.1 and 1.2 are signed off. pna_lp of release 1.3 is not. On a
clean checkout of commit ac55df9, `make signoff` (149 minutes on 8 threads)
rebuilt release 1.0 and ended in SIGNOFF PASS for it, now with the kit's extra
DRC rules (run signoff-7), applied the ECO of release 1.1 (eco1-signoff-3,
SIGNOFF PASS), laid out the speed grade (grade-signoff-2, SIGNOFF PASS), each
reproducing every recorded figure, and then laid out pna_lp on the outline of
the same 1.0 database (lp-signoff-1, recorded). pna_lp ended in SIGNOFF OPEN:
29 checks passed, the power goal among them (42.8 mW against at most 68.8 mW),
and the one open item is the design check's limit of twelve bench runs. The
project's own checks passed on all four routed netlists. `signoff run
signoff/pna_lp.toml --release` on that database (run release-4) ended in
SIGNOFF FAIL on that item alone, with 30 checks passed.

The open item stands in signoff/pending as a tool row. The description of
release 1.3 must hold the twelve runs of 1.1 and the three runs of the gated
stretches, which the design review asks for in the sign-off bench, and the
sign-off command takes twelve runs at most. The sign-off bench check, gate
simulation and mutants do run all 15. Our own check stands in for the limit:
`make lp-sim-bench lp-sim-bench-base` runs the three runs in Verilator and the
four-state simulator on the 1.3 copy and on a 1.1 copy, and `make lp-sim-cases`
shows each gating hazard failing them. Both run in CI.

Closed with release 1.3:

* pna_lp draws 42.8 mW on the workload run, 47% below release 1.1, with every
  other target of 1.1 held in all three modes at the slow and fast corners, on
  the die, pins and pin order of 1.0.
* Release 1.0 passes the kit's extra DRC rules (signoff-7), so every release is
  now checked with them.

Open:

* pna_lp is not signed off, because of the design check's run limit above.
* The bench patch and design patch of 1.3 are not locked yet.
* A close that survives rst_n cannot be seen at the ports (a close lasts two
  cycles and every start opens the gate), so that hazard's bad input fails a
  unit testbench that looks at the gate state, not the sign-off bench.
* The model's own test compares every case folder with its own generation, so
  CI gives it the model's cases alone. The cases of 1.3 are checked against
  `power/gen_cases.py` instead.
* Power recovery in repair changed 1,080 cells and saved only about 0.16 mW in
  the flow's estimate. The flow's power estimate propagates activity through
  the logic and reads combinational power three to four times sign-off's, so
  it serves only for differences.
* The block is about twice the size that the requirements estimated (55,462
  synthesized cells in pna_lp against about 32,500 planned). The fit channels
  and the CORDICs are most of the difference (runs/placement.rst). m is 1, the
  value nearest the estimate.
* The tightest routing area is at the east edge beside the trace corridor
  (global route 2 tracks over on 2 edges in 1.0, 8 on 7 edges in pna_150,
  each cleared by the router).
* Four mutants survive in releases 1.0 to 1.2 and three in 1.3, all of them
  among those for which the test plan (tb/README.rst) gives why no port shows
  it.
* The clk_core phase probe of the reset runs reads an internal net, which the
  sign-off bench check refuses, so it runs only in the reset-seed targets.
* No top has been timed against the hand-off views of any release. The view
  check compares the models with flat timing at the block's ports instead.
* The flow reads setup 67 to 75 ps worse than sign-off in pna_150 and pna_lp,
  and hold up to 7 ps better in pna_150. The routed repair's 50 ps hold margin
  covers it.
* The bench cannot see a drop's own clk_core cycle at the ports, so it bounds
  the notice's delay from isolated drops (tb/README.rst in the patched copy).
* CI takes 26 minutes on 8 threads, over the 20 that we aim at. The runs of the
  gated stretches on two copies in two simulators take 7 of them.
* The layouts of 1.1 to 1.3 are not in CI, because they need the routed 1.0
  DEF; `make signoff` builds them. The netlist testbenches keep time to 10 ps,
  so they run clk_wb at 6.66 ns for 6.666 ns.
* `make sim-cases` on a routed netlist fails in the case script
  `netlist_scan_cut.py` ("chain 3 ends at net ... with no driver"), which
  follows a chain only through the cells of the stitched netlist. CI runs the
  cases on the stitched netlist, where all five fail as expected.

## Release 1.0

Release 1.0 is the routed database of commit a57d8a9. `make signoff` on a clean
checkout of it (run signoff-4, recorded) and `signoff run signoff/pna.toml
--release` on the same database (run release-1) both ended in SIGNOFF PASS with
nothing open. `make handoff HANDOFF_RUN=signoff-4` collects the GDS, LEF, six
Liberty views, netlist, SPEF and SDCs with the integration notes and a manifest
into build/handoff/. `make signoff` still rebuilds this database first, and
runs signoff-5 and signoff-6 reproduced it. [doc/release.rst](doc/release.rst)
says how each view was built and checked, what was not checked and the known
limits, and [doc/integration.rst](doc/integration.rst) is what chip
integration needs.

## Release 1.1

Release 1.1 is the ECO database that `make signoff` builds on commit c518180
from the routed 1.0 database, signed off by runs eco1-signoff-1 and release-2,
and rebuilt with every recorded figure by run eco1-signoff-2 (commit 525052d).
`make handoff RELEASE=1.1 HANDOFF_RUN=eco1-signoff-1` collects its views, with
the release named in the manifest. The change, the ECO method, its runs and
what was and was not checked are in doc/release.rst (section Release 1.1) and
runs/eco1.rst. The interrupt, the new chain lengths and the clock and drop
figures of the ECO database are in doc/integration.rst.

## Release 1.2

Release 1.2 is the speed grade `pna_150` that `make signoff` lays out on commit
525052d, signed off by runs grade-signoff-1 and release-3. Its sources are a
copy of the 1.0 sources with the patches of 1.1 and those of `speed/` (its
design description at clk_wb 6.666 ns, a record data stage ahead of the
cross-spectrum lanes, and the bench's phase limit), its constraints are in
`constraints/pna_150` and its flow settings in `flow/settings_150.tcl`. Later
commits change only documents, records and the expected lines of a floorplan
check case. `make handoff RELEASE=1.2 HANDOFF_RUN=grade-signoff-1` collects its
views, with the release in the manifest. The method, its runs and what was and
was not checked are in doc/release.rst (section Release 1.2) and
runs/grade.rst.

## Release 1.3

Release 1.3 is the power-recovered level `pna_lp` that `make signoff` lays out
on commit ac55df9 (run lp-signoff-1, SIGNOFF OPEN on the design check's run
limit alone; release-4, SIGNOFF FAIL on the same item). It is not signed off.
Its sources are a copy of the 1.0 sources with the patches of 1.1 and those of
`power/` (the gating, three testbench runs of the gated stretches and the
description that lists them), its constraints are those of release 1.1 and its
flow settings are in `flow/settings_lp.tcl`. `make handoff RELEASE=1.3
HANDOFF_RUN=lp-signoff-1` collects its views, with the release in the
manifest. The measured breakdown, the gating and its hazards are in
doc/specification.rst (section Power recovery of release 1.3), and the method,
runs and what was and was not checked in doc/release.rst (section Release 1.3)
and runs/power.rst.

## Running it

The test command, which CI runs on every landing (26 minutes on 8 threads for
commit 291a3df, 34 steps), is

    bash .ci/run

For release 1.0 it runs the model's self-tests, the sign-off command's lock,
design, bench, coverage and mutant checks, the comparison of the layout
scripts with OpenROAD's commands, the flow to global placement with its
constraint, macro and supply checks, equivalence of the placed netlist with the
RTL and the floorplan check, the reset rule check, the three netlist
simulations with their failing cases, the testbench's runs in the four-state
simulator, the reset runs from random start states in both simulators with
their bad inputs, and early sign-off on the placed layout (8 minutes). For
release 1.1 it applies the patches and runs the sign-off function checks on
the patched copy, synthesizes it, runs the four-state and clock switch
simulations and the reset rule on that netlist, the copy's testbench in the
four-state simulator, its reset runs from random starts, the bad inputs of the
new logic and early sign-off on the synthesized netlist (7.5 minutes). For the
speed grade of release 1.2 it builds the grade's copy and runs the sign-off
lock, design and bench checks at clk_wb 6.666 ns, synthesizes the copy with
the reset rule, runs the bad inputs of the grade's bench patch and early
sign-off on the synthesized netlist (2 minutes). For release 1.3 it builds
the copy of pna_lp, checks its cases against their generator, runs the sign-off
lock, design and bench checks (the design check's run limit is pending), the
runs of the gated stretches in both simulators on the 1.3 and 1.1 copies, the
synthesis with the reset rule, the gating bad inputs with the unit testbench,
and early sign-off on the synthesized netlist (9 minutes, 7 of them in the two
copies' runs). The layouts of 1.1 to 1.3 need the routed 1.0 database and are
not in CI.

`make signoff` rebuilds everything from a clean checkout to GDS and views, runs
the view check, the hold report and the project's own checks on the routed
netlist and the sign-off command over every check, first for release 1.0,
then for the ECO of release 1.1 on that database, then for the speed grade and
for pna_lp on its outline, with the grade's reset runs at both periods (149
minutes on 8 threads for commit ac55df9, 29 to 32 of them in each of the four
DRC runs with the kit's extra rules). `make handoff` puts the hand-off views
with a manifest into build/handoff/, for release 1.1 with `RELEASE=1.1`, for
the speed grade with `RELEASE=1.2` and for pna_lp with `RELEASE=1.3`. Other targets: `make synth`, `place`, `cts`, `route`,
`eco`, `routed-repair`, `gds`, `views`, `check-views`, `hold-report`,
`picture-route`, `clock-figures`, `sim-netlist`, `sim-bench`,
`sim-reset-seeds`, `check-sram-controls`, `check-commands`; for release 1.1
`eco-source`, `eco-synth`, `eco-change-list`, `eco1-apply`, `eco1-repair`,
`eco1`, `signoff-eco1`, `eco-sim-bench`, `eco-sim-reset-seeds` and
`eco-sim-cases`; and for release 1.2 `grade-source`, `grade-flow
GRADE_TARGET=...` (any flow target in the grade's build), `signoff-grade`,
`grade-sim-bench`, `grade-sim-reset-seeds`, `grade-sim-cases` and
`grade-sim-netlist`; and for release 1.3 `lp-source`, `lp-flow
LP_TARGET=...`, `signoff-lp`, `lp-sim-bench`, `lp-sim-bench-base`,
`lp-sim-reset-seeds`, `lp-sim-cases`, `lp-sim-front`, and `sim-activity` with
`power-estimate` for the flow's power estimate. Build results go to `build/`.

Required tools: the installed sign-off command `signoff`, Python 3, GNU make,
Verilator, OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists with their
versions and steps. The PDK is IHP SG13G2 under `$PDK_ROOT` and the layout
platform under `$FLOW_HOME`.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | self-checking testbench and its test plan |
| model/ | bit-exact reference model and the generator of the test cases |
| tests/ | cases (generated), netlist simulations, the activity dump and the front end's unit testbench |
| constraints/ | one SDC per mode; constraints/pna_150 for the speed grade |
| flow/ | layout stages in OpenROAD Tcl |
| scripts/ | the project's own checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| eco/ | release 1.1: RTL and testbench patches, the committed change list, the bench's make rules |
| speed/ | release 1.2: the speed grade's patches (design description, RTL, testbench) and the bench's make rules |
| power/ | release 1.3: the gating's RTL patch, the testbench and description patches, the generator of their cases and the bench's make rules |
| signoff/ | sign-off configuration, locked limits, supply sources, the pending list |
| doc/ | specification and notes |
| runs/ | run table and records |
