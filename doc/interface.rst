Pickering PNA interface
=======================

This is what the block shows at its ports and registers. The numeric results
that the registers return are defined in the specification (*Pickering PNA
specification*, section Numeric definition).

Ports
-----

=====================  ===  =====  ========  ===================================
Port                   Dir  Width  Clock     Use
=====================  ===  =====  ========  ===================================
clk_wb                 in   1                wideband ADC clock, 137.5 MHz
clk_nb                 in   1                precision ADC clock, 100 MHz
rst_n                  in   1                datapath reset, active low
smp_data               in   64     clk_core  ``{q1, i1, q0, i0}``, signed
smp_valid              in   1      clk_core  sample present
smp_gate               in   1      clk_core  pulse gate
scan_clk               in   1                scan shift clock, 25 MHz
scan_mode              in   1                test mode, static in function
scan_en                in   1                scan shift enable
scan_in                in   8      scan_clk  chain inputs
scan_out               out  8      scan_clk  chain outputs
pclk                   in   1                APB clock, 50 MHz
presetn                in   1                APB reset, active low
apb_psel               in   1      pclk
apb_penable            in   1      pclk
apb_pwrite             in   1      pclk
apb_paddr              in   12     pclk      byte address, bits 1:0 ignored
apb_pwdata             in   32     pclk
apb_pstrb              in   4      pclk      byte strobes of a write
apb_prdata             out  32     pclk
apb_pready             out  1      pclk
apb_pslverr            out  1      pclk
irq                    out  1      pclk      done and drop interrupt, level
clk_sys                in   1                trace clock, 125 MHz
sys_rst_n              in   1                trace reset, active low
trc_in                 in   136    clk_sys   trace capture bus, south edge
trc_out                out  136    clk_sys   the same bus two cycles later, north
=====================  ===  =====  ========  ===================================

The sample ports are timed against clk_core, whichever source drives it. The
trace bus passes through exactly two clk_sys flop stages: ``trc_out`` in cycle
t + 2 equals ``trc_in`` in cycle t. While ``sys_rst_n`` is low, ``trc_out`` is
zero and ``trc_in`` is not sampled. ``trc_in`` is sampled from the third clk_sys
edge after ``sys_rst_n`` rises.

APB
---

The slave follows APB with strobes. Register accesses in pclk take two cycles
with PREADY high in the access phase. Core accesses (tables, core status and the
control register) cross to clk_core and take about 10 pclk cycles, longer at a
spectrum read. A write with a strobe low leaves that byte unchanged; for the
window table only strobes 1:0 count. Unmapped addresses read zero and
writes to them are ignored, without an error, as are writes to read-only
registers. A write to a pclk register takes effect at the end of its setup
phase, and ``irq`` follows at the end of the access phase. No transfer ends
before the fourth pclk edge after ``presetn`` rises (up to two more when
``presetn`` rises at a pclk edge). One whose setup phase starts earlier waits
for it.

Register map
------------

=======  ===============  ====  =====  =======================================
Offset   Name             Type  Where  Fields
=======  ===============  ====  =====  =======================================
0x000    ID               RO    pclk   0x504E4131
0x004    FIT_LENGTH       RW    pclk   [1:0] L - 6, fit length N = 2^L; reset 0
0x008    RECORD_OFFSET    RW    pclk   [11:0] record offset O; reset 0
0x00C    PULSES           RW    pclk   [10:0] pulses per run, 1 to 1,024;
                                       reset 1; other values, judged after
                                       the byte strobes, end with PSLVERR
                                       and leave the register unchanged
0x010    REF_EXPONENT     RW    pclk   [4:0] reference exponent R; reset 0
0x014    CLOCK_SELECT     RW    pclk   [0] 0 = clk_wb, 1 = clk_nb; reset by
                                       rst_n only; written only while idle
0x018    CONTROL          WO    core   [0] start, [1] abort; acts only
                                       when byte strobe 0 is high
0x01C    STATUS           RO    pclk   see below
0x020    IRQ_ENABLE       RW    pclk   [0] done; [1] dropped (from
                                       release 1.1); reset 0
0x024    IRQ_STATUS       W1C   pclk   [0] done, set when the run ends;
                                       [1] dropped (from release 1.1), set
                                       when the core drops a pulse
0x028    MULTIPLIERS      RO    pclk   m, the number of cross-product
                                       multipliers
0x040    PULSES_DONE      RO    core   [10:0] pulses accumulated in the run
0x044    PULSES_DROPPED   RO    core   [15:0] pulses dropped, held at 65,535
0x048    SATURATIONS      RO    core   [15:0] saturated products, held
                                       at 65,535; counted as products are
                                       formed, so a read during a pass may
                                       include part of it
0x04C    LAST_EXPONENT    RO    core   [4:0] block exponent of the last
                                       record accumulated
0x050    RUN_SETTINGS     RO    core   the run's copies: [1:0] L - 6,
                                       [15:4] O, [26:16] pulses
0x200    TWIDDLE[0..127]  RW    core   [15:0] real, [31:16] imaginary
0x400    WINDOW[0..255]   RW    core   [15:0] coefficient
0x800    SPECTRUM         RO    core   bin k: real at 0x800 + 8k,
                                       imaginary at 0x804 + 8k
=======  ===============  ====  =====  =======================================

STATUS bits: [0] idle, [1] done, [2] clk_core active, [3] clk_wb source on,
[4] clk_nb source on, [5] switch pending, [6] core in reset, [7] core access
blocked. Done is set when a run ends and cleared by the next start and by
``rst_n``. Core access blocked means that a timed-out core access awaits its
acknowledge, and core accesses end at once with PSLVERR. Bits 0 and 1 follow the core through synchronizers, so they lag by
a few pclk cycles. ``irq`` is IRQ_STATUS.done AND IRQ_ENABLE.done, and from
release 1.1 it is (IRQ_STATUS.done AND IRQ_ENABLE.done) OR
(IRQ_STATUS.dropped AND IRQ_ENABLE.dropped), a registered level in both. Each
IRQ_STATUS bit is cleared by writing 1 to it, and the other bit is unchanged.
Every drop that PULSES_DROPPED counts sets IRQ_STATUS.dropped, also while the
count is held at 65,535 (specification, section Drop notice).

A write of CONTROL.start copies FIT_LENGTH, RECORD_OFFSET, PULSES and
REF_EXPONENT, as they are at that write, into the core.

Where requests meet
-------------------

=============================================  ================================
Case                                           Outcome
=============================================  ================================
Spectrum read during a cross-spectrum pass     PREADY stays low until the pass
                                               ends (at most 1,024/m plus 20
                                               cycles); the read then returns
                                               the sum over whole pulses
Spectrum read between passes of a run          Allowed; scaled by the pulses
                                               accumulated so far
Window or twiddle read or write while a run    PSLVERR; the table is unchanged
is active
CONTROL.start while a run is active            PSLVERR; the run goes on
CONTROL.abort while idle                       No effect, no error
CONTROL.abort during a run                     No new record is admitted; a
                                               record being written is
                                               discarded and not counted as a
                                               drop; records in the engine or
                                               cross-spectrum unit are finished
                                               and counted, and so is a
                                               complete record that waits for
                                               the engine
CONTROL with start and abort together          Starts a run while idle; during
                                               a run PSLVERR and no abort
CLOCK_SELECT write while a run is active       PSLVERR; the select is unchanged
Register write between runs, then a read of    The read is scaled by the
the spectrum                                   finished run's own settings
A pulse that starts while no record buffer     Dropped and counted
is free
A pulse that ends before its record is         Dropped and counted; its buffer
complete                                       is released
Pulses after the run has all its records       Ignored, not counted
Core access while the core is in reset         PSLVERR at once, no effect
Core access with clk_core stopped              PSLVERR after 1,024 pclk
                                               cycles; later core accesses
                                               end at once with PSLVERR until
                                               the acknowledge returns or
                                               rst_n clears both ends
presetn during a core access                   The access writes the whole word
                                               or nothing
rst_n during a core access                     The same
presetn during CONTROL.start                   No run if presetn falls in the
                                               setup phase or the first access
                                               cycle; later the run starts on
                                               the settings of the write; at
                                               the edge between them, one or
                                               the other, whole
rst_n during CONTROL.start                     No run; CLOCK_SELECT and a new
                                               start are accepted once the core
                                               is out of reset
CLOCK_SELECT write that rst_n meets            Kept if its setup phase ends
                                               while rst_n is low, else cleared
                                               to clk_wb
CLOCK_SELECT write that presetn meets          Lost if presetn falls in its
                                               setup phase, else the switch
                                               completes
STATUS while rst_n is low                      Both sources off, switch
                                               pending, core in reset, idle 1
                                               and done 0; clk_core then starts
                                               on CLOCK_SELECT, also if its
                                               source starts after the release
Core access in the first cycle after rst_n     PSLVERR at once, since clk_core
                                               has not restarted yet
=============================================  ================================

From release 1.1 the drop notice adds these cases:

=============================================  ================================
Case                                           Outcome
=============================================  ================================
A drop notice and a W1C of IRQ_STATUS.dropped  The bit stays set
in the same pclk cycle
A drop while the notice handshake is idle      The bit is set at most 4 pclk
                                               cycles later
A drop while a notice request is up, before    A second request follows the
or after its acknowledge is seen               return to zero and sets the bit
                                               again
Several drops closer together than one         One or two settings, never none,
handshake                                      whatever W1C writes meet them
W1C of IRQ_STATUS.done or .dropped             Clears that bit only; irq falls
                                               one pclk cycle later unless the
                                               other enabled bit is set
presetn alone with a notice request up         The request is acknowledged
                                               after the release and sets the
                                               bit; one already acknowledged
                                               may set it a second time
presetn alone with a drop pending in the core  The notice follows and sets the
                                               bit
rst_n alone with a notice in flight            Set if pclk has seen the
                                               request, else lost with the
                                               run's count
A notice request in the first pclk cycle       Acknowledged and sets the bit
after presetn ends
The first cycles after rst_n ends              No drop can come, since a drop
                                               needs a run
A stopped clk_core with a notice pending       The notice waits; a raised
                                               request still sets the bit; no
                                               APB transfer waits on it
A clock switch with a notice pending           The notice completes on the new
                                               source
=============================================  ================================

Speed grade of release 1.2
--------------------------

The speed grade ``pna_150`` runs clk_wb at 150 MHz (6.666 ns) instead of
137.5 MHz, so clk_core runs at 150 MHz in wideband. Precision mode and the
other clocks are unchanged.

============================  ======================  ======================
Item                          Releases 1.0, 1.1       pna_150
============================  ======================  ======================
clk_wb                        137.5 MHz, 7.272 ns     150 MHz, 6.666 ns
smp_* at the pin, wideband    0.3 to 3.272 ns         0.3 to 3.0 ns
smp_* at the pin, precision   0.3 to 4.5 ns           0.3 to 4.5 ns
============================  ======================  ======================

The sample inputs are still timed from the clk_core edge, with at most 45% of
the core period in either mode. Everything else that the top sees is identical
to release 1.1: the port list, the pin shapes and pin order (which are those of
release 1.0), the register map and the interrupt. The top can therefore take
``pna_150`` into the slot of release 1.0 or 1.1 with no change other than the
faster clk_wb and the tighter sample budget.

Power-recovered level of release 1.3
------------------------------------

``pna_lp`` has the ports, pin shapes, pin order, register map, interrupt and
budgets of release 1.1 at the clocks of release 1.0. The function at the ports
is that of 1.1 cycle for cycle, so the top can take it into the slot of 1.0 or
1.1 with no change. It draws 42.8 mW on the workload run against 80.9 mW.

Clock switch interrupt of release 1.5
-------------------------------------

``pna_compact_eco1`` is release 1.4 with a third interrupt source, made in the
metal layers alone. The ports, pins, clocks, modes, budgets and the rest of the
register map are those of release 1.4.

=======  ===============  ====  =====  =======================================
Offset   Name             Type  Where  Fields added in release 1.5
=======  ===============  ====  =====  =======================================
0x020    IRQ_ENABLE       RW    pclk   [2] switched; reset 0 by presetn
0x024    IRQ_STATUS       W1C   pclk   [2] switched, set when STATUS.switch
                                       pending falls; reset 0 by presetn
=======  ===============  ====  =====  =======================================

``irq`` is (done AND enable.done) OR (dropped AND enable.dropped) OR (switched
AND enable.switched), still a registered level in pclk. IRQ_STATUS.switched
means that clk_core now runs on the selected source. It is set in the pclk
cycle after STATUS.switch pending is seen to fall with presetn high, so it is
set by the end of a switch that a CLOCK_SELECT write started and also by the
start of clk_core after ``rst_n``, which stops both sources. A W1C of one bit
leaves the other two as they are, and a setting wins over a W1C of the same
bit in the same pclk cycle.

=============================================  ================================
Case                                           Outcome
=============================================  ================================
A switch that a CLOCK_SELECT write starts      One setting when clk_core runs
                                               on the new source alone, about
                                               12 pclk cycles after the write
A write of the source already selected         No switch and no setting
A switch reversed by a second write before it  One setting, when clk_core runs
ends                                           on the source last written
A switch to a stopped source, while it stays   No setting; STATUS shows the
stopped                                        switch pending; the switch ends
                                               when the source starts or the
                                               previous source is selected
                                               again
W1C of switched in the cycle of its setting    The bit stays set
``rst_n`` alone                                Set when clk_core starts on the
                                               select after the release, with
                                               either source selected
``presetn`` and ``rst_n``, presetn released    Set when clk_core starts
first
``presetn`` and ``rst_n``, presetn released    0; the start ended under
after clk_core has started                     presetn and is not reported
``presetn`` alone with no switch pending       0; presetn's release never sets
                                               the bit
``presetn`` alone in a switch                  Set when the switch ends if it
                                               is still pending after the
                                               release; 0 if it ended under
                                               presetn; a write that presetn
                                               meets in its setup phase is
                                               lost and starts no switch
A read of IRQ_STATUS in the first pclk cycle   0, as clk_core has not started
after ``rst_n``                                yet; the start sets it later
A write of IRQ_ENABLE in the first pclk        Takes effect
cycle after presetn
=============================================  ================================

After power-up the bit therefore reads 1 if presetn ends before clk_core
starts and 0 otherwise. A driver clears it before it enables it:

1. Write 0x4 to IRQ_STATUS, then set IRQ_ENABLE bit 2, keeping bits 1:0.
2. Write CLOCK_SELECT (only while the block is idle, as before).
3. On ``irq`` with IRQ_STATUS.switched set, write 0x4 to IRQ_STATUS. Read
   STATUS to confirm the source.
4. Give each switch a timeout. The longest switch measured on the bench was
   14 pclk cycles; 100 pclk cycles (2 us at 50 MHz) leaves a margin of seven.
   At the timeout, STATUS shows the switch pending and both sources off: the
   new source has stopped. Select the previous source again; that switch ends
   and sets the bit.

A driver that writes all ones to IRQ_ENABLE now enables the new source too.

Single-port derivative of release 1.6
-------------------------------------

The level ``pna_sp`` keeps the ports, the register map and every field of
release 1.5. Its accumulators and twiddle table sit in single-port memories,
which a host does not see.

* TWIDDLE[k] reads and writes as before, with the byte strobes on each byte.
  A write that a reset cuts leaves the whole old word or the whole new one.
* SPECTRUM reads as before, in the same number of pclk cycles.
* MULTIPLIERS reads 1 or 2, the m that the block is built with (1 as
  delivered). The level refuses m = 3 and 4, so it never reads either.
