# Pickering PNA

`pna` is the intrapulse phase noise analyzer of a pulsed signal source
analyzer: one flat block in IHP SG13G2 with ten SRAM macros and a 137.5 MHz
core clock. For every pulse it takes the phase of two receivers' I/Q streams,
removes the phase trajectory with a sliding quadratic fit, windows and
transforms both residuals as one complex 512-point record, and accumulates
their cross-spectrum over up to 1,024 pulses, which the host reads over APB.

| Release | Level | What it is |
|---|---|---|
| 1.0 | `pna` | the block |
| 1.1 | `pna_eco1` | dropped-pulse interrupt, functional ECO on the routed 1.0 database |
| 1.2 | `pna_150` | 1.1 at a 150 MHz wideband clock, 1.0's die and pins |
| 1.3 | `pna_lp` | 1.1 with the front end clock-gated after a dropped pulse |
| 1.4 | `pna_compact` | 1.3 on a die 15% smaller, 1.0's pin order, spare cells |
| 1.5 | `pna_compact_eco1` | clock switch interrupt, metal-only ECO on 1.4 |
| 1.6 | `pna_sp` | 1.5 on single-port accumulators and twiddle table, a die 3.7% under 1.4's |

![Routed layout of release 1.0](doc/pna_route.png)

The design is in [doc/specification.rst](doc/specification.rst), ports and
registers in [doc/interface.rst](doc/interface.rst), constraints in
[doc/constraints.rst](doc/constraints.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), what the top needs in
[doc/integration.rst](doc/integration.rst), each release with its picture,
method and figures in [doc/release.rst](doc/release.rst), and run records in
[runs/](runs/).

## Targets and results

Each column is one sign-off run and its commit. The clock figures (`make
clock-figures`) and the clock switch simulation are the project's own checks
on the same database.

| Target | Required | 1.0: signoff-10, 27ce19f | 1.2: grade-signoff-3, b053b88 | 1.6: sp-signoff-2, f2f818a |
|---|---|---|---|---|
| Clock, wideband / precision | 7.272 ns (1.2: 6.666) / 10 ns | met | met | met |
| Setup, 3 modes, slow and fast, 5% OCV | >= 0 | +0.445 ns | +0.493 ns | +0.437 ns |
| Hold, 3 modes, slow and fast | >= 0 | +0.113 ns | +0.090 ns | +0.057 ns |
| clk_core skew / insertion | <= 0.6 / 3.0 ns | 0.307 / 2.434 | 0.337 / 2.543 | 0.369 / 2.373 |
| clk_sys skew / insertion | <= 0.5 / 2.7 ns | 0.045 / 1.247 | 0.064 / 1.196 | 0.067 / 1.116 |
| Static drop per rail | <= 3% | 0.49% | 0.55% | 0.27% |
| Workload power | 1.3 and later <= 68.8 mW | 80.9 mW | 88.0 mW | 42.5 mW |
| Die (um) | 1.0's; 1.6 <= 2,507,900 um2, 1.5 to 1.7 : 1 | 2207.16 x 1391.04 | 1.0's, frozen | 2033.88 x 1232.28 (2,506,310 um2, 1.651 : 1) |
| Pins | 1.0's (1.6: edge and order) | own | frozen, 0 changes | edge and order, 0 changes |
| Utilization | reported | 51.9% floorplan | 54.7% routed | 59.2% floorplan, 62.2% routed |
| Spectrum interval | <= 5,632 cycles | 4,667 | 4,667 | 4,667 |
| Shortest clk_core phase, 200 clock switches | >= 3.6 ns (1.2: 3.3) | 3.640 ns | 3.330 ns | 3.640 ns |
| DRC with extra rules, LVS, antenna | clean | clean | clean | clean |
| Coverage, lines / branches | >= 90% | 99.0 / 97.0% | 99.1 / 97.0% | 99.1 / 97.1% |
| Mutants killed, all / control | >= 26 of 30 / 14 of 20 | 29 / 17 | 29 / 17 | 30 / 17 |
| Placed logic, fill left out | reported | 962,394 um2 | 972,085 um2 | 945,798 um2 |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS |

Releases 1.1, 1.3, 1.4 and 1.5 are in [doc/release.rst](doc/release.rst).

## Closed and open

Closed:

* Every release ends in SIGNOFF PASS with every recorded figure in `make
  signoff` from a clean checkout of f2f818a (sp-signoff-3 and six others,
  [runs/signoff.rst](runs/signoff.rst)); the lock check was not applicable in
  that clone and passed in sp-signoff-2 and release-9.
* Releases 1.3 to 1.6 pass `--release`: release-5 (b053b88), release-7
  (485b665), release-8 (e574e38), release-9 (d69f991).
* In 1.6 every event of five runs falls in the same cycle as in 1.5 (`make
  sp-sim-cycles`, f2f818a), and the layout routes with no overflow on the data-flow floorplan
  ([runs/sp.rst](runs/sp.rst)).

Open:

* No top has been timed against the hand-off views, and the layouts of 1.1 to
  1.6 are not in CI (they need the routed 1.0 DEF).
* The block is about twice the requirements' estimate (55,462 synthesized
  cells against about 32,500); m is 1, and m = 2 of 1.6 is simulated, not laid
  out.
* Three mutants survive in 1.3 to 1.6 and four in 1.0 to 1.2
  ([tb/README.rst](tb/README.rst)).
* 1.6's hold (+0.057 ns) is the smallest of any release; two floorplans were
  compared.
* In 1.5 a switch gives no interrupt while the new source stays stopped; the driver keeps a
  timeout.

## Running it

`bash .ci/run` is the test command of CI. For 8e8da60 its 52 steps passed in
973 s in three lanes, in a clean clone on an idle machine
([runs/ci.rst](runs/ci.rst) gives the steps, lanes and times). `make signoff` rebuilds all seven levels to GDS
and views with the project's checks and runs the seven sign-off commands.
`make handoff RELEASE=1.x HANDOFF_RUN=RUN` collects a release's views and
manifest in build/handoff/.

| Release | Flow |
|---|---|
| 1.0 | `make gds views` (`make` alone stops at placement) |
| 1.1 | `make eco1` |
| 1.2 | `make grade-flow GRADE_TARGET=...` |
| 1.3 | `make lp-flow LP_TARGET=...` |
| 1.4 | `make compact-flow COMPACT_TARGET=...` |
| 1.5 | `make compact-eco COMPACT_ECO_TARGET=...` |
| 1.6 | `make sp-flow SP_TARGET=...` |

Required tools: the installed sign-off command `signoff`, Python 3, GNU make,
Verilator, OpenROAD, KLayout, and the synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists. The PDK is
IHP SG13G2 under `$PDK_ROOT`, the layout platform under `$FLOW_HOME`.
