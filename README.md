# Pickering PNA

`pna` is the intrapulse phase noise analyzer of a pulsed signal source
analyzer: one flat block in IHP SG13G2 with ten SRAM macros and a 137.5 MHz
core clock. Two receivers watch the same pulsed source. For every pulse the
block takes the phase of each receiver's I/Q stream, removes the phase
trajectory with a sliding quadratic fit, windows both residuals, transforms them
as one complex 512-point record with block floating point, and accumulates the
cross-spectrum of the two channels over up to 1,024 pulses, so that each
receiver's own noise averages out. The host reads the spectrum over APB.

![Routed layout](doc/pna_route.png)

The design is described in [doc/specification.rst](doc/specification.rst), its
ports and registers in [doc/interface.rst](doc/interface.rst), the constraints
in [doc/constraints.rst](doc/constraints.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and what the top must provide in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Targets and results

Figures come from the sign-off run signoff-4, a `make signoff` (recorded) from
a clean checkout of commit a57d8a9, unless the run column names another. The
records are in runs/.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 137.5 MHz (7.272 ns) in wideband, 100 MHz in precision | met | signoff-4 |
| Setup, every mode, slow and fast corner, 5% OCV | slack >= 0 | +0.445 ns (wideband, slow) | signoff-4 |
| Hold, every mode and corner | slack >= 0 | +0.113 ns (functional, fast), +0.123 ns (shift, fast) | signoff-4 |
| clk_core skew, both functional modes | <= 0.6 ns | 0.307 ns slow, 0.145 ns fast | signoff-4 (clock figures) |
| clk_core insertion from the pin | <= 3.0 ns | 2.434 ns slow | signoff-4 (clock figures) |
| clk_sys skew | <= 0.5 ns | 0.045 ns | signoff-4 (clock figures) |
| clk_sys insertion | <= 2.7 ns | 1.247 ns | signoff-4 (clock figures) |
| Static IR drop per rail | <= 3% | 0.49% (5.9 mV) | signoff-4 |
| Starting utilization | 52% | 51.9% | signoff-4 |
| Outline | about 1.6 : 1, die at most 3,070,300 um2 (frozen) | 2184.48 x 1368.36 um core (1.60 : 1), die 2207.16 x 1391.04 um from the origin, 3,070,248 um2 | signoff-4 |
| Spectrum interval | <= 4,608 + 1,024/m = 5,632 cycles (m = 1) | 4,667 cycles | signoff-4 (bench) |
| Clock switch simulation, 200 switches | no clk_core phase under 3.6 ns | 3.640 ns | signoff-4 (routed netlist) |
| Resets in every cycle of a clock switch and a start | outcome of the specification, run model-exact | 112 and 100 resets, pass; 3 random starts in both simulators | CI on a57d8a9 |
| Size | about 32,000 placed instances (estimate) | 55,284 synthesized cells, 63,756 placed | signoff-4 |
| DRC, LVS, antenna, router | clean | 0, clean, 0, 0 | signoff-4 |
| Hand-off views against the layout and flat timing | consistent | 133 checks passed, 0 failed | signoff-4 (`make check-views`) |
| Coverage | 90% lines and branches | 99.0%, 97.0% | signoff-4 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | signoff-4 |

## Closed and open

The block is signed off: `make signoff` on commit a57d8a9 ended in SIGNOFF PASS
in all three modes (wideband, precision, shift) at the slow and fast corners on
one routed database, with the outline goal in force, and the project's own
checks passed (the view check, scan shift through all eight chains, the clock
switch simulation, the four-state run, the clock figures and the reset rule).
Nothing is pending, so there is no signoff/pending list. The RTL and the
outline are frozen at commit 9d61362: the new reset runs found no fault that
would reopen them.

Since signoff-1 the router's own commands and options stand in the tool layer
(tools/pnr.tcl), the die starts at the origin, and the routed database passes
through an ECO that restored the setup slack and raised the fast-corner hold
margin from 63 to 113 ps (runs/closure.rst, runs/hold.rst).

Open:

* The block is about twice the size that the requirements estimated (55,284
  synthesized cells against about 32,500 planned). The fit channels and the
  CORDICs are most of the difference (runs/placement.rst). m is 1, the value
  nearest the estimate.
* The tightest routing area is at the east edge beside the trace corridor
  (global route 2 tracks over the adjusted capacity on 2 edges).
* The kit's extra DRC rules were left out of signoff-4, as a release of this
  size leaves them out. They passed on the earlier run at m = 2.
* Four mutants survive; the test plan (tb/README.rst) gives for each why no port
  shows it. A moment register one bit short of 48 is not visible at the ports
  either, because every trajectory that reaches 2^46 saturates the residual.
* The clk_core phase probe of the reset runs reads an internal net, which the
  sign-off bench check refuses, so it runs only in `make sim-reset-seeds`.
* No top has been timed against the hand-off views. The view check compares
  the models with flat timing at the block's ports instead (doc/release.rst).

## Release 1.0

Release 1.0 is the routed database of commit a57d8a9. `make signoff` on a clean
checkout of it (run signoff-4, recorded) and `signoff run signoff/pna.toml
--release` on the same database (run release-1) both ended in SIGNOFF PASS with
nothing open, and the targets table above shows its state. Later commits change
only documents and records. `make handoff HANDOFF_RUN=signoff-4` collects the
GDS, LEF, six Liberty views, netlist, SPEF and SDCs with the integration notes
and a manifest into build/handoff/. [doc/release.rst](doc/release.rst) says how
each view was built and checked, what was not checked and the known limits, and
[doc/integration.rst](doc/integration.rst) is what chip integration needs. The
tag `v1.0` marks the commit that adds these notes.

## Running it

The test command, which CI runs on every landing (about 9 minutes on 4
threads), is

    bash .ci/run

It runs the model's self-tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the comparison of the layout scripts with
OpenROAD's commands, the flow to global placement with its constraint, macro
and supply checks, equivalence of the placed netlist with the RTL and the
floorplan check, the reset rule check, the three netlist simulations with
their failing cases, the testbench's runs in the four-state simulator, the
reset runs from random start states in both simulators with their bad inputs,
and early sign-off on the placed layout.

`make signoff` rebuilds everything from a clean checkout to GDS and views, runs
the view check, the hold report and the project's own checks on the routed
netlist, and then the sign-off command over every check (about 20 minutes on 8
threads). `make handoff` puts the hand-off views with a manifest into
build/handoff/. Other targets: `make synth`, `place`, `cts`,
`route`, `eco`, `gds`, `views`, `check-views`, `hold-report`, `picture-route`,
`clock-figures`, `sim-netlist`, `sim-bench`, `sim-reset-seeds`,
`check-sram-controls`, `check-commands`.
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
| signoff/ | sign-off configuration, locked limits, supply sources |
| doc/ | specification and notes |
| runs/ | run table and records |
