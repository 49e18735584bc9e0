Design review
=============

The plan was reviewed against the customer's requirements alone, before any
design work, by working concrete cases through it. A second reading of the plan
added cases R2-1 to R2-5, the plan of release 1.1 cases ECO-R1 to
ECO-R6, the plan of the speed grade of release 1.2 cases SG-R1 to SG-R6, the
plan of the power recovery of release 1.3 cases LP-R1 to LP-R5 and its sign-off
case LP-R6, and the plan of the compact derivative of release 1.4 cases CP-R1
to CP-R6, and the plan of the metal-only ECO of release 1.5 cases ME-R1 to
ME-R7 with the minor ones ME-R8 to ME-R11, and the plan of the single-port
derivative of release 1.6 cases SP-R1 and SP-R2 with the minor ones SP-R3 and
SP-R4. Every fault below was shown with a failing case, and the
specification carries the fix, except the cases of release 1.6, which were
found by reading its plan and whose faults were not built. The last column
names the testbench run (``+test=NAME``) or flow run that covers it.

======  ========  ==============================================  ==============================================  ==========================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ==========================
DR-1    serious   Done was raised when the last record was        A pulse counts when its cross-spectrum pass     single, three (all bins
                  captured, about 5,000 cycles before its bins    has written its last bin, and done follows      read right after irq)
                  were written, so a read after irq saw old       the count.
                  bins.
DR-2    serious   Nothing cleared the accumulators, so a run      The first pass of a run writes its products     runs (two runs back to
                  added onto power-up contents or onto the        without reading.                                back, each checked alone);
                  previous run.                                                                                   gate-level random starts
DR-3    serious   Table accesses are served only while the        A table access joins the owning unit's          every run loads WINDOW and
                  owning unit is idle and its clock is gated      clock-gate enable.                              TWIDDLE and reads all bins
                  off, so no macro access took place.                                                             with gating active
DR-4    serious   Records of block exponents 0 to 18 were         A run reference exponent R. Each product is     exponents (mixed
                  added as 22-bit words on different scales.      shifted by 2 (e - R), rounded and saturated,    exponents, saturation
                                                                  and saturations are counted.                    count)
DR-5    serious   presetn alone cleared the clock select, so      Only rst_n clears the select, and writes to     precision (presetn alone
                  the core switched to clk_wb mid-run while       it are refused while a run is active.           mid-run)
                  samples came on clk_nb.
DR-6    serious   With clk_wb stopped a switch never completes    Activity and mux state readable in pclk, core   clock_stop
                  and a status read through the handshake hangs   accesses time out with PSLVERR, rst_n moves
                  the bus.                                        the mux off a stopped source.
DR-7    serious   presetn in a table write cleared the held       Held address and data are never reset. Each     table_reset (each reset in
                  address and data mid-transfer and wrote zero    reset reaches the other end through a           every cycle of a write)
                  into word 0.                                    synchronizer and clears both ends.
DR-8    serious   The record row and the corridor needed          REC pairs abut, the corridor is 135 um, and     floorplan check in CI,
                  1,997 um in a 2,001 um core, so the macros      the widest row fits with 50 um to spare.        first placement
                  were illegal below 633,900 um2 of cells.
DR-9    minor     Unit estimates counted synthesized cells        m is set from the measured count (m = 1).       synthesis and placement
                  only, not trees, fanout repair and hold cells.                                                  runs in runs/
DR-10   minor     S2 needs 48 bits (a V-shaped phase at N = 512   S2 and its update are 48 bits.                  vshape
                  gives 70,368,752,549,888).
DR-11   minor     Re-centering made the S2 update a four-operand  The update is arranged as two-operand           placed timing of the
                  add in the loop.                                accumulates of feed-forward terms.              moment loop
DR-12   minor     Bins k and 512 - k share a bank for 170 of 255  Pass length stated for each m (1,024 cycles     workload (spectrum
                  pairs, so at m = 4 a pass takes 426 cycles.     at m = 1).                                      interval)
DR-13   minor     After shift both mux enables can be on, and     rst_n is held low while scan_mode falls, and    scan shift simulation
                  scan_mode falling with rst_n high gives a       a scan_clk capture pulse under rst_n clears     (make sim-scan)
                  64 ps low phase.                                the synchronously reset enables.
DR-14   minor     The crossing list left out the mux's own        Added to the crossing list.                     sign-off crossings check
                  status crossings between clk_wb and clk_nb.
R2-1    serious   A record in flight when a run ends entered      Only the programmed number of complete          workload, runs
                  the finished sums or the next run, and a        records is admitted, and done and idle come
                  twiddle load met the engine's reads.            only when both buffers are free.
R2-2    serious   After a timeout the late acknowledge            The held access stays frozen and later core     late_ack
                  completed the next access with the old data.    accesses end with PSLVERR until the old
                                                                  acknowledge returns or rst_n.
R2-3    serious   A source stopped high holds its gate latch      A pclk flop forces each gated source low after  clock_stop (stopped high
                  open, so rst_n could not move the mux, and      4 pclk cycles of rst_n. The select can be       and low)
                  with clk_wb dead from power-up the select       written while the core is in reset.
                  could not be written.
R2-4    serious   An asynchronous reset assertion could cut an    No asynchronous clear reaches an SRAM input     table_reset;
                  SRAM write or a gated clock pulse short.        or a clock-gate enable, and presetn never       make check-sram-controls
                                                                  drops a request that the core may serve.        on the netlist
R2-5    serious   Readout was scaled by pclk registers that       The core scales by the run's own copied fit     precision, conflicts
                  presetn or the next run's settings had          length and its own pulse count.
                  changed.
ECO-R1  serious   Precision mode: drop A sets the bit and is      The pending flag is cleared as the request is   single and precision (W1C
                  acknowledged, the host clears the bit, and      raised, and a drop during a handshake sets it   in each pclk cycle of the
                  drop B comes before the core sees the           again for a notice of its own. pclk sets the    handshake, second drop in
                  acknowledge: B merges into the old request and  bit for every request it sees high, also one    each clk_core cycle);
                  the bit stays low. The same after presetn if    held across presetn.                            exponents (chattering
                  a held request is taken as old.                                                                 gate); resets; bad inputs
                                                                                                                  eco_pending_not_set_again,
                                                                                                                  eco_presetn_ack_high
ECO-R2  serious   Taking the resynthesized copy's cells by name   A committed change list against the 1.0         sign-off equiv, rtl and
                  gives nearly the whole netlist, and adding      netlist: new cells under their own prefix,      frozen of pna_eco1; the
                  cells alone leaves irq and bit 1 of the read    cones joined by register and port names, both   ECO stage stops if a fresh
                  data on their 1.0 cones.                        D pins moved, dead gates removed and excepted.  derivation differs
ECO-R3  serious   New flops on the nearest leaf exceed the        Each flop joins a leaf of its own ungated       sign-off electrical and
                  fanout limit of 8 beside the APB registers,     branch with fewer than 8 loads after the join,  equiv; clock figures of
                  and a clk_core flop can land on a gated leaf.   or a new leaf buffer under the same parent.     the ECO; drop in the first
                                                                                                                  pulse (single)
ECO-R4  serious   Repair after the ECO resizes or moves start     Start cells locked and kept from repair; only   frozen (cells moved 0,
                  cells, and repair buffers push cells added      new cells are sized or buffered; repair and     resized 0) and the ECO's
                  over a target set from the patch alone.         fanout buffers counted apart in the targets.    goals
ECO-R5  minor     A --release run of over 10,000 cells leaves     The extra rules run in the ECO's make signoff   the ECO's make signoff
                  the kit's extra DRC rules out, so 1.1 could     (extra_rules left on).                          run (drc)
                  not close that 1.0 item so.
ECO-R6  minor     The frozen check reads its start in OpenROAD,   The start is the routed 1.0 DEF as make         the ECO's frozen check
                  which cannot read the router's database.        rebuilds it.
SG-R1   serious   The bench's clk_core probe holds every phase    A bench patch for 1.2 alone computes the limit  reset runs from random
                  to 3.6 ns. At clk_wb 6.666 ns each wideband     as 0.99 x min(clk_wb, clk_nb period) / 2        starts at 6.666 ns in both
                  phase is 3.333 ns, so every reset run with the  after the period is read (3.300 ns at 6.666     simulators; bad inputs
                  probe fails, and the reset bad inputs fail      ns). The netlist testbenches take the period    speed_short_phase (3.293
                  before their own check or pass for the wrong    and the limit as arguments.                     ns at 6.666 ns, 3.410 ns
                  reason.                                                                                         at 6.9 ns); 1.0 and 1.1
                                                                                                                  reset runs unchanged
SG-R2   serious   Sizing the core from cell area at 52% and       The floorplan takes die, core, rows and every   frozen check (ports, pins,
                  placing pins from the netlist give a fresh      signal pin's layer and box from the routed 1.0  pin order, outline) on the
                  synthesis a die over the goal and moved pins,   DEF, fixed; no pin placement or sizing from     floorplan DEF and in
                  and scan stitching moves scan_in and            utilization; chains run between the fixed       sign-off; floorplan check
                  scan_out, so the frozen checks fail.            scan pins.                                      of pna_150; die goal
SG-R3   serious   A copied design description keeps clk_wb at     The description, model and case data are        sign-off lock and bench of
                  7.272 ns, so the bench runs at 137.5 MHz while  locked with the bench, and the speed grade's    pna_150; the bench log's
                  timing is held to 6.666 ns, and a run or a      own description gives clk_wb at 6.666 ns with   clk_wb period line; bad
                  rounding can change unseen.                     the runs of 1.1.                                input speed_period_default
SG-R4   minor     Uncertainty computed as 3% of 6.666 ns is       Uncertainty and input delays written as         sign-off sdc and
                  0.19998 ns, under the 0.2 ns limit, and bounds  literal numbers; crossing and reset bounds      exceptions of pna_150
                  of one clk_wb period and scan_in's 2.909 ns     6.666 ns; scan_in 2.666 ns.
                  keep reasons false at 6.666 ns.
SG-R5   minor     The SRAM budget left out the two-port macro's   Budgets corrected (specification, section       placed and signed-off
                  worst entry and took a plain flop's setup, and  Speed grade of release 1.2); capture flops at   timing of the SRAM reads
                  the worst 1.0 path (record read data to the     the DOUT pins; a record data stage ahead of     and the record-to-lane
                  lanes) was already sized.                       the lanes.                                      paths (runs/grade.rst)
SG-R6   minor     pclk / clk_wb is 3.0003 at 6.666 ns, so the     The reset runs also run at clk_wb 6.9 ns,       reset runs from random
                  W1C race and reset sweeps meet one clk_core     where the offset moves by 0.7 ns each pclk      starts at 6.9 ns; bad input
                  edge offset.                                    cycle.                                          speed_short_phase_walk
LP-R1   serious   At N = 64 a close registered over two stages    The open wins; the close carries the writer's   gate_latency (g = 20 to 30
                  lands after the next pulse's start has opened   count of starts and holds only while the front  at N = 64 and 512, both
                  the gate, so 1.1 takes the pulse and the gated  end's count matches; the close stages clear     drop kinds); gate_resets;
                  design loses its first samples. A close in      under the core's reset.                         bad input
                  flight across rst_n does the same after the                                                     power_close_without_count;
                  release.                                                                                        unit bench front_reset
                                                                                                                  with
                                                                                                                  power_close_survives_reset
LP-R2   serious   The locked 1.1 bench has no run whose next      A bench patch for 1.3 alone adds three runs of  runs gate_latency,
                  start falls inside the close's latency, so a    the gated stretches and changes no existing     gate_resets,
                  design with LP-R1 passes it.                    run.                                            gate_clock_switch in the
                                                                                                                  sign-off bench of pna_lp;
                                                                                                                  over the design check's
                                                                                                                  limit of twelve runs
                                                                                                                  (signoff/pending)
LP-R3   minor     A fit flop behind the idle gate, a dropped-     One gate per flop group with its enables        clock figures of the
                  pulse gate and a bank gate would sit two gate   ANDed; the fit's idle gate takes the data       pna_lp routed netlist
                  levels deeper, about 0.45 ns more insertion.    enable.                                         (clk_core insertion 2.526
                                                                                                                  ns slow)
LP-R4   minor     An open taken from the start mark, which rst_n  The open comes from flops without a reset that  reset rule on pna_lp (91
                  clears, needs a retiming flop under the reset   sample smp_valid and smp_gate beside the        inputs and enables);
                  rule and opens an edge late.                    sample registers.                               gate_latency; bad input
                                                                                                                  power_open_late
LP-R5   minor     Marks gated with the data freeze a valid        Only data is gated; the marks run ungated to    gate_latency (gaps of one
                  residual after a drop and join the stale tail   the writer.                                     and two samples);
                  to the next pulse.                                                                              gate_resets (aborts); bad
                                                                                                                  input power_marks_gated
LP-R6   minor     The description of release 1.3 held the twelve  The description keeps the twelve runs of 1.1.   design check; extra bench
                  runs of 1.1 and the three runs of the gated     The three runs form an extra bench, which the   in coverage and mutants;
                  stretches, fifteen in all, where the sign-off   locked limits of pna_lp hold, and each gating   faults check of
                  command takes twelve at most. Found at          hazard is a sign-off fault.                     lp-signoff-2 and release-5
                  sign-off (lp-trial-1, lp-signoff-1), which
                  failed the design check.
CP-R1   serious   The plan's area budget left out most of the 40  The die goal is 15% (2,609,700 um2). The halos  area breakdown in the
                  um halos round the ten SRAMs, so the logic      are 40 um on the north and south sides and 10   specification; global
                  area at a die 20% smaller would have been       um on the east and west sides, which have no    route overflow of
                  filled to about 82% by the routed cells of      signal pins and face no supply pins. The        compact-grt-1 and
                  pna_lp.                                         breakdown is measured first, and logic area is  compact-grt-2;
                                                                  recovered where it shows.                       die_area_um2 goal; area
                                                                                                                  recovery runs
                                                                                                                  compact-recovery-1 to -5
CP-R2   serious   A die limit that bounds area alone passes a     The die goal is 15% below 1.0 or better, and a  die_area_um2 and
                  die of 1.97 : 1 or one with the long side       die_aspect goal holds 1.5 to 1.7.               die_aspect goals;
                  north-south.                                                                                    floorplan check
CP-R3   serious   With the gated-stretch runs in an extra bench,  Each gating hazard is a fault of the            faults check of every
                  a release counts coverage and mutants from the  configurations of pna_lp and pna_compact,       pna_lp and pna_compact
                  twelve runs of 1.1 alone, so a copy with the    whose command runs the gated-stretch runs or    sign-off and release run
                  close without the count check passes a          the unit testbench and must fail.
                  release.
CP-R4   minor     The floorplan check held utilization to 52%,    The check holds a new outline to the die goals  floorplan check; bad input
                  the rule of release 1.0, so a compact           of its locked limits and to the pin edges and   compact_pins_swapped
                  floorplan would fail it.                        order of the routed 1.0 database, and reports
                                                                  its utilization.
CP-R5   minor     A spare flop with tied inputs and no load       Spare flops are named spare_*, left off the     floorplan and scan check;
                  breaks the rule that every flop is a scan flop  chains and counted as the one exception.        scan shift simulation of
                  on a chain.                                                                                     pna_compact
CP-R6   minor     Spreading every edge's pins over the new edge   The trace pins, clk_sys and sys_rst_n keep      frozen pin order check;
                  lengths would put about 72 of the 138 south     their pitch and move with the corridor. Only    floorplan check; trace
                  pins in front of WIN and TW, away from the      the west and east groups are spaced again, in   port timing at sign-off
                  trace corridor.                                 the same order.
ME-R1   serious   With clk_wb selected, rst_n alone stops both    Every fall of switch pending seen with presetn  resets (rst_n alone with
                  gates, so switch pending rises; when rst_n      high sets the bit, the start of clk_core after  either source, both resets
                  ends pending falls and the bit is set though    rst_n included, and the bit means that          in each order, presetn
                  no switch was started. At power-up the bit      clk_core runs on the selected source. The       alone in and out of a
                  reads 1 or 0 by the order in which presetn and  previous value resets to 0, so presetn alone    switch, an access in the
                  rst_n end.                                      never sets it. The specification gives each     first cycle after each);
                                                                  outcome, and the driver clears the bit before   bad input
                                                                  it enables it.                                  compact_eco_previous_high
ME-R2   serious   Tree building and repair leave pclk leaves,     The planner reads each tapped net's loads from  fanout check of the
                  the synchronized presetn net, scan_en and the   the 1.4 database and joins only a net with      pna_compact_eco1 sign-off;
                  buffered apb nets with up to 8 loads, so a      room; the plan lists every count before and     clock figures of its
                  spare pin joined to one can make 9.             after. Each spare flop joins a pclk leaf with   routed netlist
                                                                  room. No spare buffer is in a clock path.
ME-R3   serious   A spare flop with its scan enable tied low      Each used spare flop joins the scan_en tree on  shift-mode timing and
                  keeps loading its D in shift, so apb inputs     SCE with SCD tied low, so it loads 0 in shift.  unconstrained endpoints of
                  reach flops clocked by scan_clk, with no        The three flops are off the chains and listed   the sign-off; scan flop
                  budget.                                         by name as non-scan flops.                      check; bad input
                                                                                                                  scan_flop_unlisted
ME-R4   serious   The frozen check compares with pna_compact as   A committed digest of the placement of release  digest step of make
                  make rebuilds it, so a tool or setting change   1.4 (every instance with master, place and      compact-eco-start; bad
                  that moves one cell still passes, and the new   orientation, fill included); the ECO's build    input digest_cell_moved
                  masks fit another base than the one released.   stops if the rebuilt start differs.
ME-R5   serious   The gated-stretch run gate_clock_switch         The bench patch covers every check of the       bench, extra bench,
                  switches clk_core, which now sets               interrupt registers, the extra bench included,  coverage, mutants and
                  IRQ_STATUS.switched, so a bench that knows two  and the locked extra bench is the ECO copy's.   faults of the
                  bits fails there and in every run that writes   The model holds no registers, so it needs no    pna_compact_eco1 sign-off
                  CLOCK_SELECT, and mutants and faults fail for   patch. The four gating faults are written into
                  the wrong reason.                               the ECO's copy.
ME-R6   serious   Nets of 150 to 450 um over several spare        Groups are taken by distance from the APB       antenna check of the ECO
                  groups can break the antenna ratio at a 1x      registers, antennas are checked after the       route and of the sign-off
                  spare input, and no diode may be added.         incremental route, and a net that still fails
                                                                  would be split with a spare buffer. None
                                                                  failed.
ME-R7   serious   Detailed routing after the incremental global   Nets rerouted is an own target set from the     frozen figures and timing
                  route can rip up neighbours, among them clock   change list. A net that only gains a pin keeps  of the sign-off; clock
                  trunks to ACR or ACI or trace nets in the       its wiring, and a spare cell under a clock or   figures; routed neighbour
                  corridor.                                       trace wire is left unused. Each moved           check and its bad input
                                                                  neighbour is named in the run record, and a     neighbour_clock_moved
                                                                  moved clock or trace net fails the routed
                                                                  neighbour check.
ME-R8   minor     The plan took the spare cells used by kind as   The count by kind is a record of the project,   pna_compact_eco1.plan
                  a goal, which the sign-off command has no       in the plan and the specification.
                  figure for.
ME-R9   minor     A write of CLOCK_SELECT that reverses a switch  One setting, on the source last written; the    single (two reversals);
                  before it ends had no stated outcome, and a     interface specification gives the driver a      clock_stop (a switch to a
                  switch gives no interrupt while its new source  timeout and the way out.                        stopped clk_wb)
                  stays stopped.
ME-R10  minor     A driver that writes all ones to IRQ_ENABLE     The integration notes and the interface         single (write of all ones
                  now enables the new source.                     specification state it.                         and byte lanes)
ME-R11  minor     Hold on the path from the enables'              Hold is judged at sign-off; no spare buffer     hold of the
                  synchronizers to the previous-value register    was needed.                                     pna_compact_eco1 sign-off
                  may need spare buffers.
SP-R1   serious   A plan that split each twiddle over two words   TW is the single-port 256x32 macro, one         table_reset, with the
                  of a 256x16 macro made an APB write of          twiddle per word, so a table access and a       TWIDDLE write cut by
                  TWIDDLE[k] two macro writes in successive       fetch are each one macro access.                presetn and by rst_n in
                  clk_core cycles, so presetn or rst_n between                                                    each of its 11 cycles
                  them left a word half old and half new.                                                         (bench patch of pna_sp)
SP-R2   serious   A longer twiddle fetch or a pass whose writes   The function is that of 1.5 cycle for cycle.    the bench against the
                  move later shifts the cycle in which a record   Reads and writes of the single port fall in     model; make sp-sim-cycles
                  buffer is freed, which moves PULSES_DROPPED     different slots at m = 1 and 2, so no access    (five runs against the
                  and done against the unchanged model and        moves.                                          copy of 1.5); bad input
                  bench.                                                                                          sp_write_late
SP-R3   minor     Taking the memory schedules of 1.0 would        Every other memory keeps its schedule of 1.5.   power goal at sign-off;
                  restore the delay line's accesses on every                                                      the four gating faults
                  pulse and about 10 mW of the saving of 1.3.
SP-R4   minor     With two words per twiddle the rule for q >=    With one twiddle per word the rule of 1.0       the transform checks of
                  128 needed the halves swapped as well as        stands unchanged.                               the bench against the
                  negated.                                                                                        model
======  ========  ==============================================  ==============================================  ==========================
