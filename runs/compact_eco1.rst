Release 1.5: clock switch interrupt as a metal-only ECO
=======================================================

The clock switch interrupt (IRQ_ENABLE[2], IRQ_STATUS[2] and the third term of irq) is built from the spare
cells of the routed pna_compact database. Run compact-eco1-signoff-2 (commit c133516, recorded) signed it off,
and run release-8 (commit e574e38) is its release run. The make of all six levels is in runs/signoff.rst.

Start and plan
--------------

* The placement digest of pna_compact's routed DEF as make rebuilds it (128,287 instances, fill included)
  equals ``eco/compact_eco1/placement.digest``, written from the rebuild of commit 27ce19f that
  compact-signoff-2 judged. A copy of the DEF with one spare NAND moved by one site stops the ECO.
* The change list ``eco/compact_eco1/pna_compact_eco1.changes`` maps the cones of the three new registers,
  irq and bit 2 of the read data onto 3 spare flops and 34 spare gates (5 AND, 1 buffer, 4 inverters, 5 mux,
  5 NAND, 5 NOR, 5 OR, 4 XOR). Start signals are named by port, register, or the clock mux wires wb_on and
  nb_on with their function of registers; scripts/spare_eco finds their nets by truth table. Only copies of
  wb_on and nb_on cross the die from the clock mux (x about 60 um) to the APB registers (x about 1,920 um).
* The pclk tree has 26 leaves with 206 sinks, so only two leaves had room. switch_previous takes the trunk
  net clknet_0 of the same polarity.
* scripts/spare_eco takes the groups nearest the APB registers and leaves unused every spare cell that lies
  under a clock or trace wire on Metal1 or Metal2. The plan uses 7 groups (spare_1_12, 0_12, 0_11, 2_12, 1_11,
  0_10, 3_12) and 10 cells were left out for wires over them.

Spare cells used by group (each group holds 10 cells besides its ties; the rest of the die's 86 groups are
untouched):

==========  ====  =================================================  ====  ================================
Group       Used  Kinds used                                         Left  Left out for a wire over it
==========  ====  =================================================  ====  ================================
spare_1_12  6     flop, NOR, NAND, AND, XOR, mux                     4     buffer, OR
spare_0_12  4     NOR, NAND, OR, AND                                 6     buffer, inverter_1, mux, XOR
spare_0_11  8     flop, NOR, NAND, XOR, inverter_0, AND, OR, mux     2     -
spare_2_12  4     buffer, NOR, AND, OR                               6     mux, NAND, XOR
spare_1_11  8     flop, NAND, inverter_0, OR, NOR, mux, AND, XOR     2     -
spare_0_10  6     OR, inverter_0, mux, XOR, inverter_1, NAND         4     -
spare_3_12  1     mux                                                9     flop
All seven   37                                                       33    10
==========  ====  =================================================  ====  ================================

On the whole die 823 spare cells are left: 83 flops, 81 each of NAND, NOR, AND, OR and mux, 82 XOR, 168
inverters and 85 buffers.

switch_previous departs from the plan's rule that each used spare flop joins a pclk leaf of the APB branch.
All 26 leaves but two held 8 sinks, and the two with room took switch_enable and switch_status, so no leaf
had room and no load could move to a sibling leaf, which needs a leaf with room. Without a new buffer, the
only pclk net of the same polarity with room was the trunk net clknet_0 (4 loads to 5). The flop's clock
therefore arrives earlier than the leaf flops'. It is no port register, so the pclk port skew check does not
count it; setup and hold of every path through it are judged at sign-off (pass in every mode and corner,
compact-eco1-signoff-2), and the clock figures of the routed netlist are those of 1.4.

Tapped nets keep 8 loads or fewer; the plan lists each with its count before and after (for example
apb_paddr[3] 5 to 6, u_apb.access_wait through its buffer copy net3131 7 to 8, clknet_leaf_6 and clknet_leaf_7
7 to 8, clknet_0 4 to 5).

Routing runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - eco-route-1
     - every touched net loses its wires, 5 nearest groups
     - 0 router violations and antennas; neighbours moved: 8, among them the trace net net11010
       (trc_in[12]) over spare_1_12_buffer. Joined clock nets were rerouted: clknet_0 kept 13 of its
       45 segments.
   * - eco-route-2
     - spare cells under clock or trace wires left unused
     - one signal neighbour moved, no clock or trace net
   * - eco-route-3
     - nets that only gain a pin keep their wiring and get a branch; nets that lose one are rerouted
     - 0 violations, 0 antennas, 0 wiring faults; 76 nets touched (37 new, 27 gaining a pin, 12 rerouted);
       two signal neighbours moved (net718, a reset net of u_spectrum.u_cross, and
       u_spectrum.u_cross.g_lane[0].op_y[3]); every joined clock net keeps all its old wiring. The
       incremental global route also removed and rewired the detailed wires of one scan enable net that
       gained a pin (net2973, GRT-1278 in logs/spare_eco.log); it is neither a clock nor a trace net

Checks run on the routed ECO netlist (eco-route-3)
--------------------------------------------------

* Sign-off command, ``--only logic,layout,timing,decks`` (compact-eco1-partial-1): SIGNOFF PARTIAL, 23 of 23
  passed, among them equiv, frozen (cells added, removed, moved and resized 0, nets rerouted 78), slack (setup
  +0.445 ns, hold +0.083 ns), electrical, clocks, antenna, drc, lvs and ir (0.45%). Power 42.45 mW.
* Project checks (``make signoff-compact-eco1-checks``): view check and its six bad copies, clock figures
  (clk_core 0.292 / 2.293 ns, clk_sys 0.049 / 0.869 ns, slow), scan flop check (6,692 on chains, 83 unused
  spares, 3 listed), scan shift of 8 chains, clock switch simulation with 200 switches and 200 settings of
  IRQ_STATUS.switched (shortest clk_core phase 3.640 ns), four-state run, the netlist bad inputs, and the reset
  runs 18 of 18.
* Bench of the patched copy: the twelve runs and the three gated-stretch runs pass; the two bad inputs
  (previous-value register reset to 1, clear winning over a setting) fail resets and single.

Sign-off
--------

``make signoff-compact-eco1-run COMPACT_ECO_SIGNOFF_ARGS=--record`` (compact-eco1-signoff-2, commit c133516,
about 40 minutes at 8 threads) ended in SIGNOFF PASS::

    SIGNOFF PASS pna_compact_eco1: 31 passed; not applicable: rebuilt, levels, record

* bench: the twelve runs with the new-bit checks; gate simulation of the synthesized and routed netlists from
  four starts each; coverage 99.084% of lines and 97.121% of branches; mutants 30 of 30 and control 17 of 20,
  the three control survivors those of 1.4 (tb/README.rst).
* faults: the four gating hazards in the ECO's copy, each failing as expected.
* goals: cells added, removed, moved and resized 0, nets rerouted 78 (at most 78), die 2,602,496 um2 at
  1.604 : 1, 42.454 mW.
* timing: setup +0.445 ns, hold +0.083 ns; static drop 0.4515% (5.42 mV); DRC with the extra rules, LVS and
  antenna clean.
* record: 17 figures written to runs/signoff.csv.

``make handoff RELEASE=1.5 HANDOFF_RUN=compact-eco1-signoff-2`` on commit e574e38 collected the views; the
view check passed 133 of 133 and its six bad copies, and the LEF is byte for byte that of release 1.4.
``make compact-eco-layers`` found 8 of the 33 GDS layers changed: Metal2 to Metal5 and Via1 to Via4 (release
notes, section Mask layers).

``signoff run signoff/pna_compact_eco1.toml --release`` (release-8, commit e574e38, 6 threads beside the
six-level ``make signoff``) ended in SIGNOFF PASS with 32 checks passed and every recorded figure (record 19 of
19)::

    SIGNOFF PASS pna_compact_eco1: 32 passed; not applicable: rebuilt, levels

Not run
-------

No top has been timed against the views of release 1.5, and the ECO's layout is not in CI.
