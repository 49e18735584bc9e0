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

Figures come from the sign-off run signoff-1, a `make signoff` from a clean
checkout of commit bc7a450, unless the run column names another. The records
are in runs/.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 137.5 MHz (7.272 ns) in wideband, 100 MHz in precision | met | signoff-1 |
| Setup, every mode, slow and fast corner, 5% OCV | slack >= 0 | +0.456 ns (wideband, slow) | signoff-1 |
| Hold, every mode and corner | slack >= 0 | +0.063 ns (functional, fast) | signoff-1 |
| clk_core skew, both functional modes | <= 0.6 ns | 0.287 ns slow, 0.156 ns fast | route-3 (clock figures) |
| clk_core insertion from the pin | <= 3.0 ns | 2.478 ns slow | route-3 |
| clk_sys skew | <= 0.5 ns | 0.080 ns | route-3 |
| clk_sys insertion | <= 2.7 ns | 0.914 ns | route-3 |
| Static IR drop per rail | <= 3% | 0.44% (5.2 mV) | signoff-1 |
| Starting utilization | 52% | 51.9% | route-3 |
| Outline | about 1.6 : 1 | 2184.48 x 1368.36 um core (1.60 : 1), die 2207.16 x 1391.04 um | signoff-1 |
| Spectrum interval | <= 4,608 + 1,024/m = 5,632 cycles (m = 1) | 4,667 cycles | signoff-1 (bench) |
| Clock switch simulation, 200 switches | no clk_core phase under 3.6 ns | 3.640 ns | signoff-1 (routed netlist) |
| Size | about 32,000 placed instances (estimate) | 55,284 synthesized cells, 63,106 placed | signoff-1 |
| DRC, LVS, antenna, router | clean | 0, clean, 0, 0 | signoff-1 |
| Coverage | 90% lines and branches | 99.0%, 97.0% | signoff-1 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | signoff-1 |

## Closed and open

The block is signed off: `make signoff` on commit bc7a450 ended in
SIGNOFF PASS in all three modes (wideband, precision, shift) at the slow and
fast corners on one routed database, and the project's own checks passed (scan
shift through all eight chains, the clock switch simulation, the four-state
run, the clock figures and the reset rule). The RTL is frozen at commit 9d61362.

Open:

* The block is about twice the size that the requirements estimated (55,284
  synthesized cells against about 32,500 planned). The fit channels and the
  CORDICs are most of the difference (runs/placement.rst). m is 1, the value
  nearest the estimate.
* Hold at the fast corner has 63 ps of margin in the functional modes.
* The tightest routing area is at the east edge beside the trace corridor
  (106% of what detailed routing can fill).
* The last run left out the kit's extra DRC rules, as a release of this size
  does. They passed on the earlier run at m = 2.
* Four mutants survive; the test plan (tb/README.rst) gives for each why no port
  shows it. A moment register one bit short of 48 is not visible at the ports
  either, because every trajectory that reaches 2^46 saturates the residual.
* The hand-off views (`make views`: LEF, Liberty for each mode and corner,
  netlist, SPEF, SDC) are built from the routed database, but no check reads
  them yet, so timing at the top against them has not been run.

## Running it

The test command, which CI runs on every landing (about 5 minutes on 8
threads), is

    bash .ci/run

It runs the model's self-tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the flow to global placement with its constraint,
macro and supply checks, equivalence of the placed netlist with the RTL and the
floorplan check, the reset rule check, the three netlist simulations with
their failing cases, the testbench's runs in the four-state simulator, and early
sign-off on the placed layout.

`make signoff` rebuilds everything from a clean checkout to GDS and views, runs
the project's own checks on the routed netlist and then the sign-off command
over every check (about an hour). Other targets: `make synth`, `place`, `cts`,
`route`, `gds`, `views`, `picture-route`, `clock-figures`, `sim-netlist`,
`sim-bench`, `check-sram-controls`.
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
