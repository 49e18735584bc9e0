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

| Target | Required | 1.0: signoff-14, 2092136 | 1.2: grade-signoff-9, 2092136 | 1.6: sp-signoff-5, 2092136 |
|---|---|---|---|---|
| Clock, wideband / precision | 7.272 ns (1.2: 6.666) / 10 ns | met | met | met |
| Setup, 3 modes, slow and fast, 5% OCV | >= 0 | +0.346 ns | +0.499 ns | +0.580 ns |
| Hold, 3 modes, slow and fast | >= 0 | +0.114 ns | +0.095 ns | +0.071 ns |
| clk_core skew / insertion | <= 0.6 / 3.0 ns | 0.331 / 2.672 | 0.248 / 2.470 | 0.364 / 2.432 |
| clk_sys skew / insertion | <= 0.5 / 2.7 ns | 0.047 / 0.818 | 0.038 / 0.931 | 0.040 / 0.896 |
| Static drop per rail | <= 3% | 0.39% | 0.39% | 0.26% |
| Workload power | 1.3 and later <= 68.8 mW | 79.5 mW | 88.1 mW | 42.7 mW |
| Die (um) | 1.0's; 1.6 <= 2,507,900 um2, 1.5 to 1.7 : 1 | 2206.68 x 1387.26 (3,061,239 um2, 1.591 : 1) | 1.0's, frozen | 2033.88 x 1232.28 (2,506,310 um2, 1.651 : 1) |
| Pins | 1.0's (1.6: edge and order) | own | frozen, 0 changes | edge and order, 0 changes |
| Utilization, routed | reported | 54.3% | 54.8% | 62.5% |
| Spectrum interval | <= 5,632 cycles | 4,667 | 4,667 | 4,667 |
| Shortest clk_core phase, 200 clock switches | >= 3.6 ns (1.2: 3.3) | 3.640 ns | 3.330 ns | 3.640 ns |
| DRC with extra rules, LVS, antenna | clean | clean | clean | clean |
| Coverage, lines / branches | >= 90% | 99.0 / 97.0% | 99.1 / 97.1% | 99.1 / 97.1% |
| Mutants killed, all / control | >= 26 of 30 / 14 of 20 | 29 / 18 | 29 / 18 | 30 / 18 |
| Placed logic, fill left out | reported | 957,713 um2 | 972,540 um2 | 954,220 um2 |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS |

Releases 1.1, 1.3, 1.4 and 1.5 are in [doc/release.rst](doc/release.rst).

## Closed and open

Closed:

* Every release carries the two reset mends: clk_core starts when its source
  starts after a lone rst_n, and presetn reaches the launch of a core access
  through one flop ([runs/resets.rst](runs/resets.rst)).
* One `make signoff SIGNOFF_ARGS=--record` on the build of 2092136 ran the
  project's checks of all seven levels, every one passing, and then the seven
  sign-off commands, all SIGNOFF PASS with their figures recorded:
  signoff-14, eco1-signoff-10, grade-signoff-9, lp-signoff-8,
  compact-signoff-6, compact-eco1-signoff-6 and sp-signoff-5.
* The view check of 1.6 passes 132 of 132. Its model had read hold at the
  scan inputs 10.4 ps under flat timing, because scan_clk's port net ran
  560 um to the tree's root and the model lumps that net on its clock pin;
  the 1.6 flow now puts a root buffer beside such a clock pin, and the offset
  is 1 ps ([runs/views.rst](runs/views.rst)).
* The testbench's late_ack run catches the bad input rtl_start_live_settings
  again, and `make sim-reset-cases` expects that failure.
* `make check-presetn-crossing` and `make check-held-access` check the netlist
  of every level for the presetn rule and for pclk data that reaches another
  clock outside the held access; both fail on their bad inputs and run in CI.
* Release 1.6 passes `--release` on its new database, record included
  (release-13, dd3320b); 1.4 and 1.5 passed it on their unchanged databases
  before the late_ack change (release-10 and release-11, 8bdf5e8).

Open:

* The rebuilt 1.0 is a new slot: its die is 2206.68 x 1387.26 um (was
  2207.16 x 1391.04), and every pin keeps its edge but not its place, nor its
  order on the west, east and south edges. 1.1 to 1.3 take that slot, and 1.4
  and 1.6 take the new order. pna_compact is 14.99% smaller than the rebuilt
  1.0 (15.2% against the first, on which its goal is set).
* The model check's scan input offset at shift slow follows each level's
  scan_clk port wire: 1.0 to 1.5 keep their layouts without the clock port
  buffer, at 2 to 8 ps of the 10 ps allowed (1.3: 8 ps).
* Releases 1.0 to 1.3 have not run `--release` since the mends. No top has been timed against the hand-off views, and the
  layouts of 1.1 to 1.6 are not in CI.
* The block is about twice the requirements' estimate (55,350 synthesized
  cells in 1.0 against about 32,500); m is 1, and m = 2 of 1.6 is simulated,
  not laid out.
* Mutants survive: one of 30 in 1.0 to 1.2 and two of the 20 in control
  logic in every level, as each run's report names them;
  [tb/README.rst](tb/README.rst) lists those of the first layouts.
* In 1.5 a switch gives no interrupt while the new source stays stopped; the
  driver keeps a timeout.

## Running it

`bash .ci/run` is the test command of CI. For f726fa3 its 64 steps passed in
974 s in three lanes, in a clean clone with an empty HOME at six threads
beside one sign-off run; 52 steps took 973 s on an idle machine for 8e8da60
([runs/ci.rst](runs/ci.rst) gives the steps, lanes and times). `make signoff` rebuilds all seven levels to GDS
and views with the project's checks and runs the seven sign-off commands.
`make handoff RELEASE=1.x HANDOFF_RUN=RUN` collects a release's views and
manifest in build/handoff/, and `make handoff-figures` writes the clock table
of the integration notes from the builds and sign-off runs.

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
