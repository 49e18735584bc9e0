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

![Routed layout](doc/pna_route.png)

The corner of the APB registers (right) and the sequencer (left) after the ECO
of release 1.1, 407 x 300 um: the 132 of its 134 new cells that lie in it in
red, the 1.0 cells in grey and fill in light grey (`make picture-eco1`, from
run eco1-signoff-1).

![ECO of release 1.1](doc/pna_eco1.png)

The design is described in [doc/specification.rst](doc/specification.rst), its
ports and registers in [doc/interface.rst](doc/interface.rst), the constraints
in [doc/constraints.rst](doc/constraints.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and what the top must provide in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Targets and results

Figures are those of release 1.1 from the sign-off run eco1-signoff-1, the
`make signoff` (ECO configuration recorded) of a clean checkout of commit
c518180, unless the run column names another. That same run signed off release
1.0 again as signoff-5, with every recorded figure of signoff-4 (commit
a57d8a9) reproduced. Where 1.0 differs, its figure follows in brackets. The
records are in runs/.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 137.5 MHz (7.272 ns) in wideband, 100 MHz in precision | met | eco1-signoff-1 |
| Setup, every mode, slow and fast corner, 5% OCV | slack >= 0 | +0.445 ns (wideband, slow) | eco1-signoff-1 |
| Hold, every mode and corner | slack >= 0 | +0.113 ns (functional, fast), +0.085 ns (shift, fast) [1.0: +0.123 ns] | eco1-signoff-1, signoff-4 |
| clk_core skew, both functional modes | <= 0.6 ns | 0.306 ns slow, 0.145 ns fast [1.0: 0.307, 0.145] | eco1-signoff-1 (clock figures), signoff-4 |
| clk_core insertion from the pin | <= 3.0 ns | 2.433 ns slow [1.0: 2.434] | eco1-signoff-1 (clock figures), signoff-4 |
| clk_sys skew | <= 0.5 ns | 0.045 ns | eco1-signoff-1 (clock figures) |
| clk_sys insertion | <= 2.7 ns | 1.246 ns [1.0: 1.247] | eco1-signoff-1 (clock figures), signoff-4 |
| Static IR drop per rail | <= 3% | 0.49% (5.93 mV) [1.0: 5.91 mV] | eco1-signoff-1, signoff-4 |
| Power, workload run | reported | 80.9 mW | eco1-signoff-1 |
| Starting utilization | 52% | 51.9% | signoff-4 |
| Outline | about 1.6 : 1, die at most 3,070,300 um2 (frozen) | 2184.48 x 1368.36 um core (1.60 : 1), die 2207.16 x 1391.04 um from the origin, 3,070,248 um2, unchanged by the ECO | eco1-signoff-1 |
| Spectrum interval | <= 4,608 + 1,024/m = 5,632 cycles (m = 1) | 4,667 cycles | eco1-signoff-1 (bench) |
| Clock switch simulation, 200 switches | no clk_core phase under 3.6 ns | 3.640 ns | eco1-signoff-1 (routed netlist) |
| Resets in every cycle of a clock switch, a start and the drop notice handshake | outcome of the specification | pass; 3 random starts in both simulators | CI on c518180 |
| Size | about 32,000 placed instances (estimate) | 55,208 synthesized cells, 63,875 placed (63,756 + 134 - 15) [1.0: 55,284, 63,756] | eco1-signoff-1, signoff-4 |
| DRC (extra rules included), LVS, antenna, router | clean | 0, clean, 0, 0 | eco1-signoff-1 |
| ECO: start cells moved, resized | 0 | 0, 0 | eco1-signoff-1 (frozen) |
| ECO: cells added, removed | at most 134, 15 (change list and counted additions) | 134, 15 | eco1-signoff-1 (goals) |
| Hand-off views against the layout and flat timing | consistent | 133 checks passed, 0 failed | eco1-signoff-1 (`make check-views`) |
| Coverage | 90% lines and branches | 99.1%, 97.0% | eco1-signoff-1 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | eco1-signoff-1 |

## Closed and open

Both releases are signed off. On a clean checkout of commit c518180, `make
signoff` rebuilt release 1.0, ended in SIGNOFF PASS for it (run signoff-5, 30
passed, every recorded figure of signoff-4 within the record's 2%), applied the
ECO of release 1.1 and ended in SIGNOFF PASS for the ECO's configuration
`signoff/pna_eco1.toml` (run eco1-signoff-1, 30 passed, with the kit's extra
DRC rules). The project's own checks passed on both routed netlists: the view
check, scan shift through all eight chains, the clock switch simulation, the
four-state run, the clock figures and the reset rule. `signoff run
signoff/pna_eco1.toml --release` on the same database (run release-2) ended in
SIGNOFF PASS. Nothing is pending, so there is no signoff/pending list.

Release 1.1 changes the 1.0 database only as the committed change list says:
126 cells of the change list, 3 clock leaf buffers and 5 fanout buffers added,
15 dead gates removed, no start cell moved or resized, and the ports, pins,
pin order and outline unchanged (frozen check). No repair was needed at the
layout's own slow extraction. The 1.0 RTL, testbench, model and flow scripts
are unchanged: release 1.1's changes are the patches in eco/ and the ECO stages
(runs/eco1.rst).

Closed with release 1.1: the kit's extra DRC rules, left out of the 1.0
sign-off at this size, ran in eco1-signoff-1 (862 rules, no marker).

Open:

* The block is about twice the size that the requirements estimated (55,208
  synthesized cells against about 32,500 planned). The fit channels and the
  CORDICs are most of the difference (runs/placement.rst). m is 1, the value
  nearest the estimate.
* The tightest routing area is at the east edge beside the trace corridor
  (global route 2 tracks over the adjusted capacity on 2 edges in 1.0).
* The kit's extra DRC rules were not run on the 1.0 database itself; they ran
  on the 1.1 database, which holds every 1.0 cell and wire except those of the
  226 nets routed again.
* Four mutants survive; the test plan (tb/README.rst) gives for each why no port
  shows it. A moment register one bit short of 48 is not visible at the ports
  either, because every trajectory that reaches 2^46 saturates the residual.
  The mutant drawn in the new logic is caught.
* The clk_core phase probe of the reset runs reads an internal net, which the
  sign-off bench check refuses, so it runs only in `make sim-reset-seeds` and
  `make eco-sim-reset-seeds`.
* No top has been timed against the hand-off views. The view check compares
  the models with flat timing at the block's ports instead (doc/release.rst).
* Hold in shift mode is 34 ps worse in sign-off than in the flow on the new
  path from the drop request into its pclk synchronizer (0.085 ns against
  0.119 ns). The ECO's hold margin of 50 ps covers that difference, but it was
  measured on this path alone.
* The bench cannot see a drop's own clk_core cycle at the ports, so it bounds
  the notice's delay from isolated drops (tb/README.rst in the patched copy).
  Two drops one clk_core cycle apart cannot be made at the sample ports.

## Release 1.0

Release 1.0 is the routed database of commit a57d8a9. `make signoff` on a clean
checkout of it (run signoff-4, recorded) and `signoff run signoff/pna.toml
--release` on the same database (run release-1) both ended in SIGNOFF PASS with
nothing open. `make handoff HANDOFF_RUN=signoff-4` collects the GDS, LEF, six
Liberty views, netlist, SPEF and SDCs with the integration notes and a manifest
into build/handoff/. `make signoff` still rebuilds this database first, and run
signoff-5 reproduced it. [doc/release.rst](doc/release.rst) says how each view
was built and checked, what was not checked and the known limits, and
[doc/integration.rst](doc/integration.rst) is what chip integration needs.

## Release 1.1

Release 1.1 is the ECO database that `make signoff` builds on commit c518180
from the routed 1.0 database, signed off by runs eco1-signoff-1 and release-2.
Later commits change only documents, records and the script of the ECO
picture. `make handoff RELEASE=1.1 HANDOFF_RUN=eco1-signoff-1` collects its
views, with the release named in the manifest. The change, the ECO method, its
runs and what was and was not checked are in doc/release.rst (section Release
1.1) and runs/eco1.rst. The interrupt, the new chain lengths and the clock and
drop figures of the ECO database are in doc/integration.rst.

## Running it

The test command, which CI runs on every landing (16 minutes on 8 threads for
commit 9454c4c), is

    bash .ci/run

It runs the model's self-tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the comparison of the layout scripts with
OpenROAD's commands, the flow to global placement with its constraint, macro
and supply checks, equivalence of the placed netlist with the RTL and the
floorplan check, the reset rule check, the three netlist simulations with
their failing cases, the testbench's runs in the four-state simulator, the
reset runs from random start states in both simulators with their bad inputs,
and early sign-off on the placed layout. For release 1.1 it applies the patches
and runs the sign-off function checks on the patched copy, synthesizes it,
runs the four-state and clock switch simulations and the reset rule on that
netlist, the copy's testbench in the four-state simulator, its reset runs from
random starts, the bad inputs of the new logic and early sign-off on the
synthesized netlist. The ECO's layout needs the routed 1.0 database and is not
in CI.

`make signoff` rebuilds everything from a clean checkout to GDS and views, runs
the view check, the hold report and the project's own checks on the routed
netlist and the sign-off command over every check, first for release 1.0 and
then for the ECO of release 1.1 on that database (51 minutes on 8 threads, 29
of them in the ECO's DRC with the kit's extra rules). `make handoff` puts the
hand-off views with a manifest into build/handoff/, for release 1.1 with
`RELEASE=1.1`. Other targets: `make synth`, `place`, `cts`, `route`, `eco`,
`gds`, `views`, `check-views`, `hold-report`, `picture-route`,
`clock-figures`, `sim-netlist`, `sim-bench`, `sim-reset-seeds`,
`check-sram-controls`, `check-commands`, and for release 1.1 `eco-source`,
`eco-synth`, `eco-change-list`, `eco1-apply`, `eco1-repair`, `eco1`,
`signoff-eco1`, `eco-sim-bench`, `eco-sim-reset-seeds` and `eco-sim-cases`.
Build results go to `build/`.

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
| tests/ | cases (generated), netlist simulations |
| constraints/ | one SDC per mode |
| flow/ | layout stages in OpenROAD Tcl |
| scripts/ | the project's own checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| eco/ | release 1.1: RTL and testbench patches, the committed change list, the bench's make rules |
| signoff/ | sign-off configuration, locked limits, supply sources |
| doc/ | specification and notes |
| runs/ | run table and records |
