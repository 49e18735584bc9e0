# Pickering PNA

`pna` is the intrapulse phase noise analyzer of a pulsed signal source
analyzer: one flat block in IHP SG13G2 with ten SRAM macros and a 137.5 MHz
core clock. Two receivers watch the same pulsed source. For every pulse the
block takes the phase of each receiver's I/Q stream, removes the phase
trajectory with a sliding quadratic fit, windows both residuals, transforms them
as one complex 512-point record with block floating point, and accumulates the
cross-spectrum of the two channels over up to 1,024 pulses, so that each
receiver's own noise averages out. The host reads the spectrum over APB.

| Release | Level | What it is |
|---|---|---|
| 1.0 | `pna` | the block |
| 1.1 | `pna_eco1` | a dropped-pulse interrupt, as a functional ECO on the routed 1.0 database |
| 1.2 | `pna_150` | the 1.1 function at a 150 MHz wideband clock, on the die and pins of 1.0 |
| 1.3 | `pna_lp` | the 1.1 function with the front end clock-gated after a dropped pulse, on the die and pins of 1.0 |
| 1.4 | `pna_compact` | the 1.3 function on a die 15% smaller, pins in the edges and order of 1.0, with spare cells |

![Routed layout](doc/pna_route.png)

The routed layout of release 1.0. The other layouts are in
[doc/release.rst](doc/release.rst), which also gives each release's method,
runs, views and what was and was not checked. The design is described in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the constraints in
[doc/constraints.rst](doc/constraints.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and what the top needs in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Targets and results

Figures are from `make signoff` on clean checkouts: runs eco1-signoff-4,
grade-signoff-3 and lp-signoff-2 of commit b053b88, and compact-signoff-2 of
commit 27ce19f, whose make also rebuilt and signed off releases 1.0 to 1.3 with
the same figures (signoff-10, eco1-signoff-6, grade-signoff-5, lp-signoff-4).
Clock figures are the flow's (`make clock-figures`) on the same databases.
Release 1.0's figures are in doc/release.rst.

| Target | Required | 1.1 | pna_150 (1.2) | pna_lp (1.3) | pna_compact (1.4) |
|---|---|---|---|---|---|
| Core clock, wideband / precision | 7.272 ns (pna_150 6.666 ns) / 10 ns | met | met | met | met |
| Setup, every mode, slow and fast corner, 5% OCV | >= 0 | +0.445 ns | +0.493 ns | +0.438 ns | +0.445 ns |
| Hold, every mode and corner | >= 0 | +0.085 ns | +0.090 ns | +0.062 ns | +0.083 ns |
| clk_core skew / insertion, slow | <= 0.6 / 3.0 ns | 0.306 / 2.433 ns | 0.337 / 2.543 ns | 0.315 / 2.526 ns | 0.292 / 2.293 ns |
| clk_sys skew / insertion, slow | <= 0.5 / 2.7 ns | 0.045 / 1.246 ns | 0.064 / 1.196 ns | 0.040 / 0.988 ns | 0.049 / 0.869 ns |
| Static drop per rail | <= 3% | 0.49% | 0.55% | 0.48% | 0.45% |
| Workload power | pna_lp, pna_compact <= 68.8 mW | 80.9 mW | 88.0 mW | 42.8 mW | 42.4 mW |
| Die | 1.0's slot; pna_compact <= 2,609,700 um2 at 1.5 to 1.7 : 1 | 2207.16 x 1391.04 um | same, frozen | same, frozen | 2043.00 x 1273.86 um, 2,602,496 um2, 1.604 : 1 |
| Pins | 1.0's (pna_compact: edge and order) | 1.0's | frozen, 0 changes | frozen, 0 changes | edge and order, 0 changes |
| Utilization (cells and macros over core) | reported | 51.9% (1.0) | 54.7% routed | 54.2% routed | 61.0% floorplan, 63.7% routed |
| Spectrum interval | <= 5,632 cycles | 4,667 | 4,667 | 4,667 | 4,667 |
| Clock switch simulation, 200 switches | no clk_core phase under 3.6 ns (pna_150 3.3 ns) | 3.640 ns | 3.330 ns | 3.640 ns | 3.640 ns |
| DRC (extra rules), LVS, antenna, router | clean | clean | clean | clean | clean |
| Coverage, lines / branches | >= 90% | 99.1% / 97.0% | 99.1% / 97.0% | 99.1% / 97.1% | 99.1% / 97.1% |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 17 | 29 / 17 | 30 / 17 | 30 / 17 |
| Placed logic, fill left out | reported | 963,938 um2 | 972,085 um2 | 958,852 um2 | 949,006 um2 (974,991 before the area recovery) |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS (and release-5) | PASS (and release-7) |

## Closed and open

Closed:

* Every release from 1.0 to 1.4 ends in SIGNOFF PASS in `make signoff` from a
  clean checkout, three sign-off commands at a time (150 minutes for commit
  27ce19f), and pna_lp and pna_compact pass `--release` (release-5,
  release-7).
* pna_lp's gated-stretch runs are the locked extra bench, and its four gating
  hazards are sign-off faults that run at every sign-off and release.
* pna_compact meets the die goal at 2,602,496 um2 (15.2% under 1.0) with
  every other target of 1.3, and carries 86 spare cell groups. Area recovery
  (synthesis settings, shared tie cells, buffer chains, sizing down) took its
  placed logic from 974,991 to 949,006 um2; a longer SRAM clock lead saved no
  hold cells and was left out.
* CI passes 35 of 35 steps in two lanes on 8 threads: 1026 s (17 minutes) for
  commit 416df12 on an otherwise idle machine (1112 s for commit 27ce19f beside
  a running `make signoff`).

Open:

* Release 1.5 (`pna_compact_eco1`, the clock switch interrupt from the spare
  cells of pna_compact) is not signed off. Its flow, connection plan and
  patches are in place, and the sign-off command passed the 23 checks of its
  logic, layout, timing and deck groups on the routed ECO
  (compact-eco1-partial-1), but the bench, coverage, mutants, gate simulation,
  faults, `--release`, the six-level `make signoff`, the hand-off and the
  documents are still to run or write. See [runs/compact_eco1.rst](runs/compact_eco1.rst).
* The area recovery steps of pna_compact were judged alone only at global route.
* The block is about twice the size that the requirements estimated (55,462
  synthesized cells against about 32,500 planned), mostly in the fit channels
  and the CORDICs. m is 1.
* Four mutants survive in releases 1.0 to 1.2 and three in 1.3 and 1.4, all of
  them among those that tb/README.rst explains.
* A close that survives rst_n cannot be seen at the ports, so its bad input and
  its sign-off fault use a unit testbench.
* The clk_core phase probe of the reset runs reads an internal net, which the
  sign-off bench refuses, so it runs only in the reset-seed targets.
* No top has been timed against the hand-off views of any release, and the
  layouts of 1.1 to 1.4 are not in CI, because they need the routed 1.0 DEF.
* The model's own test gets the model's cases alone in CI; the cases of 1.3 are
  checked against their own generator.
* `make sim-cases` on a routed netlist fails in the case script
  `netlist_scan_cut.py`, which follows a chain only through the stitched
  netlist's cells; CI runs the cases on the stitched netlist.

## Running it

    bash .ci/run

is the test command that CI runs. Its steps run in two lanes of four threads,
releases 1.0 and 1.2 in one and 1.1, 1.3 and 1.4 in the other. For commit
700569f all 35 steps passed in 954 s, and for commit 416df12 in 1026 s, each on
an otherwise idle machine:

| Level | CI steps | Step time, 700569f | Step time, 416df12 |
|---|---|---|---|
| 1.0 | model, sign-off lock, design, bench, coverage and mutants, command check, flow to placement with equivalence and the floorplan check, reset rule, netlist simulations and bad inputs, four-state bench, reset runs and their bad inputs, early sign-off | 837 s | 677 s |
| 1.1 | patched copy, its sign-off function checks, synthesis, netlist simulations, reset rule, bench, reset runs, bad inputs, early sign-off | 626 s | 654 s |
| 1.2 | grade copy, lock, design and bench checks, synthesis, reset rule, bad inputs, early sign-off | 132 s | 168 s |
| 1.3 | copy and its cases, lock, design and bench checks, gated-stretch runs in Verilator, synthesis, reset rule, gating bad inputs, early sign-off | 326 s | 370 s |
| 1.4 | lock and design checks | 2 s | 2 s |

`make signoff` rebuilds all five levels to GDS and views with the project's
own checks, one level after the other, then runs the five sign-off commands
and the gated-stretch runs in both simulators, three at a time with three
threads each. For commit 27ce19f it took 150 minutes: 36 for the layouts and
checks (with a CI run beside them) and 113 for the sign-off commands
(runs/signoff.rst). Four at a time, for commit 5498fb0, two commands ran out of
memory. `make handoff RELEASE=1.x
HANDOFF_RUN=RUN` collects a release's views with a manifest into
build/handoff/. The flow of each later level runs with `make eco1`,
`grade-flow GRADE_TARGET=...`, `lp-flow LP_TARGET=...` and `compact-flow
COMPACT_TARGET=...`; `make area-breakdown` measures a routed database.

Required tools: the installed sign-off command `signoff`, Python 3, GNU make,
Verilator, OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists with their
versions and steps. The PDK is IHP SG13G2 under `$PDK_ROOT` and the layout
platform under `$FLOW_HOME`.
