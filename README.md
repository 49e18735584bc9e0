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
| 1.5 | `pna_compact_eco1` | a clock switch interrupt, as a metal-only ECO on the routed 1.4 database from its spare cells |
| 1.6 | `pna_sp` | the 1.5 function on single-port accumulators and twiddle table, laid out afresh on a die 3.7% smaller than 1.4's |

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
grade-signoff-3 and lp-signoff-2 of commit b053b88, and signoff-10 and
compact-signoff-2 of commit 27ce19f, whose make also rebuilt and signed off
releases 1.1 to 1.3 with the same figures (eco1-signoff-6, grade-signoff-5,
lp-signoff-4). Release 1.5's are from compact-eco1-signoff-2 (commit c133516,
recorded), and release 1.6's from sp-signoff-2 (commit f2f818a, recorded), each
with the project's checks on the same database. The six-level make of commit
e574e38 reproduced every recorded figure of releases 1.0 to 1.5. Clock figures
are the flow's (`make clock-figures`) on the same databases.

| Target | Required | 1.0 | pna_150 (1.2) | pna_sp (1.6) |
|---|---|---|---|---|
| Core clock, wideband / precision | 7.272 ns (pna_150 6.666 ns) / 10 ns | met | met | met |
| Setup, every mode, slow and fast corner, 5% OCV | >= 0 | +0.445 ns | +0.493 ns | +0.437 ns |
| Hold, every mode and corner | >= 0 | +0.113 ns | +0.090 ns | +0.057 ns |
| clk_core skew / insertion, slow | <= 0.6 / 3.0 ns | 0.307 / 2.434 ns | 0.337 / 2.543 ns | 0.369 / 2.373 ns |
| clk_sys skew / insertion, slow | <= 0.5 / 2.7 ns | 0.045 / 1.247 ns | 0.064 / 1.196 ns | 0.067 / 1.116 ns |
| Static drop per rail | <= 3% | 0.49% | 0.55% | 0.27% |
| Workload power | pna_lp and later <= 68.8 mW | 80.9 mW | 88.0 mW | 42.5 mW |
| Die | 1.0's slot; pna_sp <= 2,507,900 um2 at 1.5 to 1.7 : 1 | 2207.16 x 1391.04 um | same, frozen | 2033.88 x 1232.28 um, 2,506,310 um2, 1.651 : 1 |
| Pins | 1.0's (pna_sp: edge and order) | its own | frozen, 0 changes | edge and order, 0 changes |
| Utilization (cells and macros over core) | reported | 51.9% floorplan | 54.7% routed | 59.2% floorplan, 62.2% routed |
| Spectrum interval | <= 5,632 cycles | 4,667 | 4,667 | 4,667 |
| Clock switch simulation, 200 switches | no clk_core phase under 3.6 ns (pna_150 3.3 ns) | 3.640 ns | 3.330 ns | 3.640 ns, 200 settings of the new bit |
| DRC (extra rules), LVS, antenna, router | clean | clean | clean | clean |
| Coverage, lines / branches | >= 90% | 99.0% / 97.0% | 99.1% / 97.0% | 99.1% / 97.1% |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 17 | 29 / 17 | 30 / 17 |
| Placed logic, fill left out | reported | 962,394 um2 | 972,085 um2 | 945,798 um2 |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS |

The columns of releases 1.1, 1.3, 1.4 and 1.5, which later releases supersede, are in
[doc/release.rst](doc/release.rst) (section Figures of every release).

## Closed and open

The figures and verdicts below are those of the commits and runs named; this
text was last brought up to date at the commit that carries it.

Closed:

* Release 1.6, `pna_sp`, ends in SIGNOFF PASS (sp-signoff-2, commit f2f818a,
  recorded, 31 passed) and passes `--release` (release-9, commit d69f991, 32
  passed, record 19 of 19): the function of 1.5 with ACR, ACI and TW in the
  single-port 256x32 macro, three macro kinds, on a die of 2,506,310 um2
  (1.6505 : 1) under the goal of 2,507,900 um2, with every other target of
  1.4 (setup +0.437 ns, hold +0.057 ns, 42.54 mW, drop 0.27%). Every event of
  five runs falls in the same cycle as on the copy of 1.5, and the workload's
  spectrum_cycles (4,667) and PULSES_DROPPED (100) are those of 1.5. A TWIDDLE
  write cut by presetn or rst_n in any cycle reads back whole-old or
  whole-new. The floorplan was redesigned from the data flow and judged at
  global route against the trial (no overflow against 219 tracks). See
  [runs/sp.rst](runs/sp.rst) and the release notes.
* Release 1.5, `pna_compact_eco1`, ends in SIGNOFF PASS
  (compact-eco1-signoff-2, recorded, 31 passed) and passes `--release` (release-8, commit e574e38, 32 passed, record 19 of 19). The
  clock switch interrupt takes 37 of the 860 spare cells of 1.4 (3 flops, 34
  gates in 7 groups); 0 cells are added, removed, moved or resized, 78 nets
  are rerouted, and only Via1 to Via4 and Metal2 to Metal5 differ from the GDS
  of 1.4. Every target of 1.4 holds on the same die and pins, and the LEF
  abstract is that of 1.4, byte for byte. `make handoff RELEASE=1.5` collects
  its views. See [runs/compact_eco1.rst](runs/compact_eco1.rst) and the
  release notes.
* Every release from 1.0 to 1.6 ends in SIGNOFF PASS in `make signoff` from a
  clean checkout of commit f2f818a (moved to a66e35c, the record of 1.6,
  before the commands ran), with every recorded figure; the routed DEFs of
  1.0 to 1.5 are byte for byte those of e574e38. The lock check was not
  applicable in that clone, which has no lock beside it.
* Every release from 1.0 to 1.5 ends in SIGNOFF PASS in `make signoff` from a
  clean checkout of commit e574e38, three sign-off commands at a time, with
  every recorded figure (signoff-11, eco1-signoff-7, grade-signoff-6,
  lp-signoff-5, compact-signoff-3, compact-eco1-signoff-3); the routed DEFs of
  1.0 to 1.4 are byte for byte those of the make of 27ce19f.
* pna_lp and pna_compact pass `--release` (release-5, release-7).
* pna_lp's gated-stretch runs are the locked extra bench, and its four gating
  hazards are sign-off faults that run at every sign-off and release of 1.3,
  1.4 and 1.5.
* pna_compact meets the die goal at 2,602,496 um2 (15.2% under 1.0) with
  every other target of 1.3, and carries 86 spare cell groups. Area recovery
  (synthesis settings, shared tie cells, buffer chains, sizing down) took its
  placed logic from 974,991 to 949,006 um2; a longer SRAM clock lead saved no
  hold cells and was left out.
* CI runs early sign-off on the synthesized netlist of every level, and the
  lock, design and bench checks, the bad inputs, synthesis and reset rule of
  1.6. A local `.ci/run` of commit d69f991 in a clean clone with an empty
  HOME passed 52 of 52 steps in 1333 s (22 minutes) at six threads, beside a
  sign-off make that took nine.

Open:

* The area recovery steps of pna_compact were judged alone only at global route.
* The block is about twice the size that the requirements estimated (55,462
  synthesized cells against about 32,500 planned), mostly in the fit channels
  and the CORDICs. m is 1.
* Four mutants survive in releases 1.0 to 1.2 and three in 1.3 to 1.6, all of
  them among those that tb/README.rst explains.
* A close that survives rst_n cannot be seen at the ports, so its bad input and
  its sign-off fault use a unit testbench.
* The clk_core phase probe of the reset runs reads an internal net, which the
  sign-off bench refuses, so it runs only in the reset-seed targets.
* No top has been timed against the hand-off views of any release, and the
  layouts of 1.1 to 1.6 are not in CI, because they need the routed 1.0 DEF.
* In 1.6 only the south row's order and band A's share were set by reasoning;
  two floorplans were compared, not more. m = 2 of 1.6 is simulated on the RTL
  but not laid out.
* The model's own test gets the model's cases alone in CI; the cases of 1.3 are
  checked against their own generator.
* In release 1.5 a switch to a stopped source gives no interrupt, so the
  driver keeps a timeout, and the pclk tree had room on two leaves only, so a
  later metal fix that needs a pclk flop must first move a load.

## Running it

    bash .ci/run

is the test command that CI runs. Its steps run in three lanes, releases 1.0
and 1.5 in one, 1.1 and 1.2 in the second and 1.3, 1.4 and 1.6 in the third,
each with a third of THREADS (8 unless set). For commit d69f991 all 52 steps
passed in 1333 s, run by `.ci/run` in a clean clone with an empty HOME at
THREADS=6, beside a sign-off make that used nine threads of the fifteen; it
was not timed on an idle machine at eight threads. The two-lane layout before it ran the same 52 steps of commit
a66e35c in 1479 s, and the 41 steps of commit 62f8cfd in 1089 s on an idle
machine.

| Level | CI steps | Step time, 62f8cfd (two lanes, 8 threads, idle) | Step time, d69f991 (three lanes, 6 threads, loaded) |
|---|---|---|---|
| 1.0 | model, sign-off lock, design, bench, coverage and mutants, command check, flow to placement with equivalence and the floorplan check, reset rule, netlist simulations and bad inputs, four-state bench, reset runs and their bad inputs, early sign-off | 596 s | 1029 s |
| 1.1 | patched copy, its sign-off function checks, synthesis, netlist simulations, reset rule, bench, reset runs, bad inputs, early sign-off | 587 s | 981 s |
| 1.2 | grade copy, lock, design and bench checks, synthesis, reset rule, bad inputs, early sign-off | 145 s | 239 s |
| 1.3 | copy and its cases, lock, design and bench checks, gated-stretch runs in Verilator, synthesis, reset rule, gating bad inputs, early sign-off | 356 s | 469 s |
| 1.4 | lock and design checks, and from d69f991 synthesis and early sign-off | 1 s | 238 s |
| 1.5 | ECO copy, its lock, design and bench checks (with the new-bit checks and the extra bench), the two bad inputs of the clock switch notice, synthesis, reset rule, four-state run and clock switch simulation counting the new bit on the synthesized netlist, and from d69f991 early sign-off | 85 s | 304 s |
| 1.6 | derivative copy, its lock, design and bench checks (with the TWIDDLE reset checks and the extra bench), the description's runs at m = 2, the cycle comparison with the copy of 1.5, the two bad inputs of the single-port access, synthesis, reset rule, early sign-off | - | 403 s |

`make signoff` rebuilds all seven levels to GDS and views with the project's
own checks, one level after the other, then runs the seven sign-off commands
and the gated-stretch runs in both simulators, three at a time with three
threads each. For commit f2f818a it took 215 minutes: 66 for the layouts
and checks (beside sp-signoff-2 and a CI run) and 155 for the seven sign-off
commands, every one SIGNOFF PASS with every recorded figure (runs/signoff.rst).
For commit e574e38 it took about 162 minutes: 46 for the
layouts and checks (with a release run beside them) and 116 for the sign-off
commands (runs/signoff.rst). For commit 27ce19f, with five levels, it took 150
minutes: 36 for the layouts and checks (with a CI run beside them) and 113 for
the sign-off commands (runs/signoff.rst). Four at a time, for commit 5498fb0, two commands ran out of
memory. `make handoff RELEASE=1.x
HANDOFF_RUN=RUN` collects a release's views with a manifest into
build/handoff/. The flow of each later level runs with `make eco1`,
`grade-flow GRADE_TARGET=...`, `lp-flow LP_TARGET=...`, `compact-flow
COMPACT_TARGET=...`, `compact-eco COMPACT_ECO_TARGET=...` (`make
signoff-compact-eco1-checks` for the ECO with its own checks) and `sp-flow
SP_TARGET=...` (`make signoff-sp-checks` for 1.6 with its own checks); `make
area-breakdown` measures a routed database.

Required tools: the installed sign-off command `signoff`, Python 3, GNU make,
Verilator, OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists with their
versions and steps. The PDK is IHP SG13G2 under `$PDK_ROOT` and the layout
platform under `$FLOW_HOME`.
