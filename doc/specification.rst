Pickering PNA specification
===========================

The block ``pna`` is the intrapulse phase noise analyzer of the pulsed signal
source analyzer. Two receivers watch the same pulsed source. For every pulse we
take the phase of each receiver's I/Q stream, remove the phase trajectory with a
sliding quadratic fit, window the two residuals, transform them together as one
complex 512-point record, and accumulate the cross-spectrum of the two channels
over up to 1,024 pulses. The noise of each receiver is uncorrelated with the
other's, so it averages out of the cross-spectrum and the source's own phase
noise remains.

The block is built flat in IHP SG13G2 as one level, top module ``pna``. The RTL
is frozen at commit 9d61362; a later change needs a reason from a report, a
review or a failing test. The core
clock runs at 137.5 MHz in wideband mode (150 MHz in the speed grade) and
100 MHz in precision mode. Ports,
registers and access rules are in the interface description (*Pickering PNA
interface*). Every figure below that the customer's requirements do not fix is
ours, and the reason is given where it is not obvious.

Data flow
---------

Per channel, one sample per core cycle enters on the west edge:

1. Sample registers and a pipelined CORDIC give a 16-bit phase.
2. An unwrapper turns the phase into a 25-bit unwrapped phase.
3. A delay line of 512 words holds the wrapped phases of both channels. Two
   taps, N/2 and N samples back, feed their own unwrappers.
4. Three moments of the window, centered on the middle sample, are updated
   once per sample, and the residual at the window center is formed from them.
5. The window writer multiplies both residuals by one window coefficient and
   writes them as one complex word into a free record buffer.
6. The butterfly engine transforms the record in place, with one block
   exponent per record.
7. The cross-spectrum unit splits the two channel spectra, forms the cross
   product, aligns it to the run's reference exponent, rounds it to 22 bits and
   adds it into 256 bins of real and imaginary accumulators.
8. The host reads the bins over APB, scaled for the fit length and the number
   of pulses accumulated.

Units
-----

==================  ============================  ========  ============
Unit                Module                        Clock     Memories
==================  ============================  ========  ============
Samples, CORDIC     ``pna_cordic`` (one/channel)  clk_core
Unwrappers          ``pna_unwrap`` (three/chan.)  clk_core
Delay line          ``pna_delay_line``            clk_core  DL0, DL1
Moments, residual   ``pna_fit`` (one/channel)     gated
Window, writer      ``pna_window``                clk_core  WIN
Record ownership    ``pna_record``                clk_core  REC0 to REC3
Butterfly engine    ``pna_fft``                   gated     TW
Cross-spectrum      ``pna_cross``                 gated     ACR, ACI
Pulse sequencer     ``pna_sequencer``             clk_core
APB and registers   ``pna_apb``                   pclk
Trace pass-through  ``pna_trace``                 clk_sys
==================  ============================  ========  ============

Every SRAM, clock gate, clock mux and synchronizer is instantiated through a
wrapper: ``pna_sram_1p_256x32``, ``pna_sram_1p_256x16``, ``pna_sram_1p_64x64``,
``pna_sram_2p_256x32``, ``pna_clock_gate``, ``pna_clock_mux``,
``pna_test_clock_mux``, ``pna_sync`` and ``pna_reset_sync``. The top parameter
``MULTIPLIERS`` (m) sets the number of cross-product multipliers, 1 to 4. It is
1, the value that brings the placed size nearest the plan, since the engine and
not the cross-spectrum pass sets the interval between spectra.

Numeric definition
------------------

This section defines every result bit for bit. The reference model follows it
and the RTL must match the model exactly. Shifts written ``>>`` are arithmetic
(floor). ``sat_w(x)`` clamps x to the w-bit two's complement range.
``wrap_w(x)`` keeps the low w bits as a two's complement number.

Samples and pulses
~~~~~~~~~~~~~~~~~~

``smp_data`` is ``{q1, i1, q0, i0}``, four 16-bit two's complement values. A
sample is taken at a core clock edge with ``smp_valid`` high, and only such
samples count anywhere below. A pulse is a run of samples with ``smp_gate``
high. It starts with a sample whose gate is high after a sample whose gate was
low, and ends with the next sample whose gate is low. Samples of a pulse are
numbered n = 0, 1, 2 from its start. While no run is active, the gate is
treated as high, so a pulse already in progress when a run starts does not
take part in it, and the first pulse of a run needs a valid sample with the
gate low after the start reaches the core.

CORDIC
~~~~~~

For each channel, from ``i`` and ``q``:

* Pre-rotation. If i < 0, then x = -i, y = -q and z = 2^19. Otherwise x = i,
  y = q and z = 0. x and y are 19-bit signed, z is 20 bits modulo 2^20 (one
  turn).
* Iterations k = 0 to 15, with A_k = round(atan(2^-k) / (2 pi) * 2^20):
  if y >= 0, then x' = x + (y >> k), y' = y - (x >> k), z' = z + A_k;
  otherwise x' = x - (y >> k), y' = y + (x >> k), z' = z - A_k.
* Output phase p = ((z + 8) >> 4) modulo 2^16, LSB 2^-16 turn.

The table is A = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
326, 163, 81, 41, 20, 10, 5. The gain of 1.647 keeps the magnitudes of x and y below 2^17, so
19 bits never overflow. A zero sample gives p = 0 or a small value that the
model defines like any other.

Unwrap
~~~~~~

u[0] = p[0] with the turn bits zero, and
u[n] = (u[n-1] + wrap_16(p[n] - p[n-1])) modulo 2^25. The unwrapped phase has
16 fraction and 9 turn bits. Only differences of u are used, as
d = wrap_25(u[a] - u[b]), which is exact while the true difference is below
256 turns. The window spans at most 511 sample steps of at most half a turn, so
it always is.

Fit and residual
~~~~~~~~~~~~~~~~

The fit length is N = 2^L with L = 6 to 9. For a center sample c the window is
k = -N/2 to N/2 - 1, and

* d_k = wrap_25(u[c+k] - u[c]), with u[j] = u[0] for j < 0 (the history before
  a pulse is taken as flat at its first phase),
* S0 = sum d_k, S1 = sum k d_k, S2 = sum k^2 d_k.

These are exact integers. At N = 512 they need 33, 40 and 48 bits: a phase
that steps half a turn per sample into and out of the center gives
S2 = 70,368,752,549,888, above 2^46. The RTL keeps them exact in those widths.
How it updates them is its own choice; the result must equal the sums.

The least-squares quadratic over the window has intercept
a = m0 S0 + m1 S1 + m2 S2, where (m0, m1, m2) is the first row of the inverse of
the 3 x 3 matrix of sums of k^(i+j) over the window. The window is asymmetric,
so m1 is not zero. The residual at the center, where d_0 = 0, is -a. In fixed
point each coefficient is K_j = round(m_j 2^F_j), with F_j chosen so that
2^16 <= abs(K_j) < 2^17:

===  ========  ======  ==========  ======  ==========  ======
N    K0        F0      K1          F1      K2          F2
===  ========  ======  ==========  ======  ==========  ======
64   73722     21      -73746      31      -122910     31
128  73726     22      -73733      34      -122888     34
256  73728     23      -73729      37      -122882     37
512  73728     24      -73728      40      -122880     40
===  ========  ======  ==========  ======  ==========  ======

Each product keeps 8 bits below the residual's LSB, and the residual is rounded
once:

* t_j = (K_j S_j) >> (F_j - 8)
* r = sat_16((-(t0 + t1 + t2) + 128) >> 8)

The coefficients carry 17 significant bits, so each term is within 2^-16 of its
exact value. For a trajectory whose terms cancel, that leaves an error of a few
LSB at the extremes of the range and none that the bench can see on ordinary
signals.

A residual exists for every center c >= N/2 whose window lies inside the pulse,
that is, for c + N/2 - 1 within the pulse. Its position is pos = c - N/2, so
the first full window gives position 0.

Window and record
~~~~~~~~~~~~~~~~~

The record offset O (0 to 4,095) selects the residuals at positions O to
O + 511 as the record x[0..511]. The pulse must therefore last at least
N + O + 511 samples. The window coefficient of index i is w_i = WIN[i] for
i < 256 and WIN[511 - i] otherwise, unsigned 16 bits. For each channel,
x_ch[i] = (r_ch * w_i + 2^15) >> 16, which always fits 16 bits. The record word
is z[i] = x0[i] + j x1[i], stored as ``{x1, x0}`` with the real part in bits
15:0.

Transform
~~~~~~~~~

A 512-point radix-2 decimation-in-frequency transform is computed in place.
Stage st = 0 to 8 has half-span h = 256 >> st. For every address a with
(a AND h) = 0, the butterfly takes A = x[a] and B = x[a + h], with twiddle index
q = (a AND (h - 1)) << st:

* sum = A + B, dif = A - B, with 17-bit components,
* X = (sum + round_s) >> s, where round_s = 2^(s-1) for s > 0 and 0 for s = 0,
* Y_re = (dif_re W_re - dif_im W_im + 2^(14+s)) >> (15 + s),
* Y_im = (dif_re W_im + dif_im W_re + 2^(14+s)) >> (15 + s),
* x[a] = wrap_16(X), x[a + h] = wrap_16(Y), per component.

The twiddle W_q for q < 128 is entry q of the twiddle table (real in bits
15:0, imaginary in bits 31:16, signed Q1.15). For q >= 128,
W_q = (TW_im[q - 128], -TW_re[q - 128]), which is -j W_(q-128); the negation is
exact in 17 bits. The host loads W_q = exp(-2 pi j q / 512) as
(round(32767 cos), round(-32767 sin)). With such a table no result wraps.

Block floating point. The shift s of a stage follows from its 1,024 input
components: s = 0 if every one fits 14 bits (-8,192 to 8,191), s = 1 if every one
fits 15 bits, and s = 2 otherwise. Stage 0 takes its flags from the record as it
is written, and each later stage from the outputs of the stage before, which is
why the engine drains its pipeline between stages. In each case the outputs
stay below 23,170 in magnitude. The record's block exponent is e = sum of s over
the nine stages (0 to 18). After stage 8, bin k (0 to 511) of the record,
scaled by 2^-e, is at address bitrev9(k).

Cross-spectrum
~~~~~~~~~~~~~~

For bins k = 0 to 255, with P = Z[k] and Q = Z[(512 - k) mod 512]:

* A = P + conj(Q), B = P - conj(Q) (17-bit components; A = 2 X0, B = 2j X1),
* G_re = A_re B_im - A_im B_re, G_im = A_re B_re + A_im B_im (35 bits).

G equals 4 X0 conj(X1) at the record's scale, the cross product of the two
channel spectra. The run's reference exponent R (0 to 31) aligns every record
to one scale. With sh = 14 + 2 (R - e), each component becomes

* V = sat_22((G + 2^(sh-1)) >> sh) for sh > 0, and V = sat_22(G * 2^-sh) for
  sh <= 0.

A product of which either component saturates adds one to the saturation count
(16 bits, held at 65,535). The accumulators hold 32 bits per bin and part. The
first pass of a run writes V, and every later pass writes acc + V. A sum of 1,024
values of 22 bits fits 32 bits, so it never wraps.

Readout
~~~~~~~

A spectrum read of bin k returns, for the real or the imaginary part,

* y = acc * 2^(15 - L), computed exactly (41 bits),
* value = sign(y) * floor((2 abs(y) + P) / (2 P)), rounded half away from zero,

where L and P are the run's own: its copied fit length, and the number of
pulses accumulated so far. With P = 0 the value is 0. The result is the mean per
pulse in units of 2^(L - 15) of the run's LSB, and always fits 32 bits. One LSB
of V stands for 2^(2R + 12) LSB^2 of the record scale, so the host needs R, L
and the window's gain to reach absolute units.

Memories and access schedules
-----------------------------

==========  ===================================  ==========================
Instance    Macro                                Use
==========  ===================================  ==========================
DL0, DL1    RM_IHPSG13_2P_256x32_c2_bm_bist      delay line, A writes, B reads
WIN         RM_IHPSG13_1P_256x16_c2_bm_bist      half window
REC0, REC1  RM_IHPSG13_1P_256x32_c2_bm_bist      record buffer 0, banks 0, 1
REC2, REC3  RM_IHPSG13_1P_256x32_c2_bm_bist      record buffer 1, banks 0, 1
TW          RM_IHPSG13_1P_64x64_c2_bm_bist       twiddles, two per word
ACR, ACI    RM_IHPSG13_2P_256x32_c2_bm_bist      accumulators, A reads, B writes
==========  ===================================  ==========================

All macros are clocked by clk_core or a gated copy of it. A_DLY and B_DLY are
tied to 1 and the BIST pins are tied off. Every wrapper registers the read
data at the macro's output pins with no logic in front, so a read issued in
cycle t is available from a register in cycle t + 2. The macro's clock to output
is 5.32 ns at the slow corner, which leaves about 1.2 ns in the wideband period
for the wire and the register's setup.

* Delay line. One circular buffer of 512 words, one word ``{p1, p0}`` per
  sample. The bank is address bit L - 1, so the taps N/2 apart always fall in
  different macros. Each sample writes one word on port A and reads both taps
  on port B one cycle ahead. At N = 512 the oldest tap reads the word that the
  same sample then overwrites, so the read comes first.
* Record buffers. The bank of address a is the parity of its nine bits and the
  row is a >> 1, so both operands of a butterfly lie in different macros. The
  engine alternates a read cycle and a write cycle on both banks, two cycles a
  butterfly and 512 cycles a stage.
* Bins k and 512 - k share a bank for 170 of the 255 bin pairs. At m = 2 a bin
  takes two cycles, so the two reads never collide. The pass length is
  256 * 4 / m cycles plus the pipeline: 1,024 at m = 1, 512 at m = 2, 342 at
  m = 3 and 256 at m = 4, where a bank-balanced order is needed.
* Accumulators. The pass reads a bin on port A and writes it on port B a few
  cycles later. Each bin is touched once per pass, so no read meets a write to
  the same word.
* Twiddles. Word w holds twiddles 2w (bits 31:0) and 2w + 1 (bits 63:32); a
  table write uses the bit mask to write one half.
* Tables from APB join the owning unit's clock-gate enable, so the macro's
  port logic is clocked while it serves the request.

Sequencing and throughput
-------------------------

The host loads the window and twiddle tables, writes the run's settings and
starts the run. The start copies the fit length, record offset, pulse count
(1 to 1,024) and reference exponent into the core, clears the pulse, drop and
saturation counts, and marks the next pass as the run's first.

A pulse takes part in a run if its start reaches the record writer while the
run is active and still needs records. The writer then claims a free record
buffer. If none is free, the pulse is dropped and counted. If the pulse ends
before its record is complete, the buffer is released and the pulse is dropped
and counted. Once as many records as programmed have been completed, further
pulses are ignored and not counted. A complete record goes to the engine, then
to the cross-spectrum unit. Each buffer has one owner at a time: the writer,
the engine, the cross-spectrum unit, or none.

A pulse is counted when its cross-spectrum pass has written its last bin. When
the count reaches the programmed number, the run ends: done is set and the
interrupt raised. At that point every admitted record has been accumulated and
both buffers are free, so no record of one run can reach another.

An abort ends the run early. No new record is admitted, a record being written
is discarded, and records already in the engine or cross-spectrum unit are
finished and counted. A complete record that waits for the engine counts as in
the engine. The sequencer is then idle, and done is not set.

The engine drains its pipeline at the end of each stage, so a stage takes 512
cycles plus the drain. The cross-spectrum pass of one record runs while the
engine transforms the next one in the other buffer, so with pulses arriving
faster than they can be processed the engine sets the interval between
spectra. The target is 4,608 + 1,024 / m cycles, 5,632 at m = 1. The engine
takes 4,665 cycles a record: eight stages of 518 cycles (512 and a drain of 6),
a last stage of 519, so that done follows its last write, and one cycle each to
start and to signal done. The bench measures 4,667 between spectra. The testbench's workload run
measures the interval as ``FIGURE spectrum_cycles`` and reads m as
``FIGURE multipliers``.

Clocks and modes
----------------

=========  ======================  ===========  ============================
Clock      Source                  Period (ns)  Domain
=========  ======================  ===========  ============================
clk_wb     port, west              7.272        clock mux, its own side
clk_nb     port, west              10.0         clock mux, its own side
clk_core   clock mux output        7.272, 10.0  datapath, SRAMs, sequencer
clk_sys    port, south             8.0          trace pass-through
pclk       port, east              20.0         APB and registers
scan_clk   port, west              40.0         every flop in shift
=========  ======================  ===========  ============================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The three
modes share one layout: ``wideband`` (clk_core from clk_wb), ``precision``
(clk_core from clk_nb) and ``shift`` (scan_mode and scan_en high, scan_clk on
every flop).

Clock mux
~~~~~~~~~

``pna_clock_mux`` is a glitch-free mux. Each source has an enable flop clocked
on its falling edge behind a two-stage synchronizer, and the gated sources are
ORed. A source is enabled only when it is selected and the other source is seen
off through a synchronizer in its own clock, so no high or low phase of clk_core
is shorter than the shorter phase of the two sources. The pclk side requests one
source at a time, and asks for the new one only after the old one is seen off in
pclk and 4 more pclk cycles have passed, so back-to-back select writes can never
enable both. The select is a pclk
register that only ``rst_n`` clears. APB writes to it are refused unless the
sequencer is idle, and a start that is still outstanding (acknowledged or timed
out) counts as a run. A core in reset counts as idle, so the select can be
written while clk_core is stopped.

A source that stops high holds its gate open. After ``rst_n`` has been low for 4
pclk cycles, a pclk flop forces each gated source low through an AND gate behind
its enable, and keeps it low until that source's enable is seen off in pclk. With
live clocks the enables are already off by then, so the force changes nothing.
The force also reaches the source's own clock through a two-flop synchronizer,
and holds that source's enable low while it is set. A source that starts again
under its force, after a lone ``rst_n`` or at power-up, therefore keeps its
enable off until pclk has seen it off and released the force, and then starts
clk_core. Its reset synchronizer alone would clear the enable for one or two of
its own periods, too short for pclk to see.

With a stopped source, ``rst_n`` is the way to move to the other one: reset,
select the other source, release. A switch to a stopped source stays pending
until that source starts, which ends it, or until the previous source is
selected again. The activity of clk_core and the state of the
mux (each source on, switch pending) are readable in pclk without a core access.

Test muxes select scan_clk under scan_mode at five roots: clk_core after the
clock mux, clk_sys, pclk, and the two source clocks of the clock mux. The clk_core
path from its pin to the tree root is an AND, an OR and a test mux.

Clock gates (sg13g2_slgcp_1 with its test enable on scan_mode) stop the fit
while no run is active, and the engine and the cross-spectrum unit while they
have no work and no table access.

Resets and crossings
--------------------

==========  ===================================  ===========================
Reset       Clears                               Minimum length
==========  ===================================  ===========================
rst_n       datapath, sequencer, clock mux,      10 pclk cycles (200 ns)
            clock select, the core end of the
            APB handshake
presetn     APB registers and the APB transfer   4 pclk cycles (80 ns)
            state; an access already handed to
            the core completes there
sys_rst_n   trace pass-through                   3 clk_sys cycles (24 ns)
==========  ===================================  ===========================

Each reset asserts asynchronously and releases through a two-flop synchronizer
in the domain that it clears. Under scan_mode the synchronizers are bypassed.
``presetn`` clears the APB response, IRQ_ENABLE, IRQ_STATUS and ``irq`` at
once. The run settings, the select's written flag and the transfer state decide
the launch of a core access and its held data within one cycle, so they take
``presetn`` through a second two-flop synchronizer of the pin, with no bypass,
and clear at the second pclk edge after it falls. They release at the second
pclk edge after ``presetn`` rises, or one of them an edge later when the rise
meets an edge, so the first transfers can wait up to two cycles more and a pclk
register write in them can take effect twice.
``rst_n`` must be held low while scan_mode falls, so the clock mux restarts from
a cleared state. The lengths cover every synchronizer and the 4-cycle force of
the clock mux with margin, at the slowest clock that each reset must reach.

* ``rst_n`` alone: the datapath and sequencer clear, the run is lost, the clock
  mux returns to clk_wb, and core accesses from APB end at once with PSLVERR
  until the core is out of reset. The APB registers keep their values.
* ``presetn`` alone: the APB registers return to their reset values, but the
  clock select, the core clock and a running run go on, on the run's copied
  settings.
* ``sys_rst_n`` alone: the trace outputs are zero while it is low. Nothing else
  changes.

An asynchronous clear never reaches an SRAM control or a clock-gate enable.
Those flops are reset synchronously, so an access already started always
completes whole. ``presetn`` never drops a request that the core may still be
serving: the access completes in the core and its acknowledge retires the
request, and a new core access waits for that. ``rst_n`` reaches the pclk end
through a plain two-flop synchronizer, and there it ends a waiting access with
PSLVERR and clears the request. The held address and data of a table access are
never reset and change only while no request is up, so an access cut by either
reset writes the whole word or nothing.

Where a reset meets a clock switch or a start, the cycle in which it falls
decides the outcome:

* A CLOCK_SELECT write takes effect at the end of its setup phase. ``rst_n``
  clears the select unless the write lands while ``rst_n`` is low, because that
  is how the host moves off a stopped source. While ``rst_n`` is low, STATUS
  shows both sources off, a switch pending and the core in reset. clk_core
  then starts on the select as the reset left it.
* ``presetn`` leaves the clock mux alone. A select write that it meets in the
  setup phase is lost, and a later one completes its switch.
* A start is handed to the core at the end of its first access cycle, when the
  request is raised. ``presetn`` before that drops the start whole, and from
  then on the run starts on the settings of the write, because ``presetn``
  never withdraws a raised request and the held data are never reset. The
  request is the one flop that takes ``presetn`` at its data input, and the
  held access is loaded at that edge whether the request rises or not, so
  ``presetn`` at the edge gives one outcome or the other, whole.
* ``rst_n`` at any point of a start leaves the core idle with no run, and
  CLOCK_SELECT and a new start are accepted once the core is out of reset.
* clk_core restarts only after the mux has enabled its source, and the core
  reset releases two clk_core edges later, so a core access in the first pclk
  cycle after ``rst_n`` rises still ends at once with PSLVERR.

Crossings:

* pclk to clk_core: the start command with the run's settings, status reads and
  table accesses, by a four-phase request and acknowledge handshake with held
  data. An access that gets no acknowledge in 1,024 pclk cycles ends with
  PSLVERR. Its request stays outstanding: later core accesses end at once with
  PSLVERR until the acknowledge returns or ``rst_n`` clears both ends. A timed
  out write may still take effect.
* clk_core to pclk: the idle and done levels, the clk_core activity toggle.
* The clock select into clk_wb and clk_nb, and each source's enable into the
  other source's clock and into pclk.
* The resets, as above. The trace pass-through stays in clk_sys. Two resets
  reach data inputs in pclk while they assert. ``presetn`` reaches the request
  alone, and the flops that it clears at once reach only data inputs of flops
  that it also clears at once (``make check-presetn-crossing`` checks both on
  the netlist). ``rst_n``
  reaches the select, its written flag and the clock mux's request flops, each
  of which keeps a whole value or is cleared at the next edge, and the mux acts
  on the reset only after 4 pclk cycles.
* From release 1.1, clk_core to pclk: the drop notice, by its own four-phase
  request and acknowledge (section Drop notice).

Drop notice
-----------

From release 1.1, the host learns of a dropped pulse from IRQ_STATUS.dropped
and, where IRQ_ENABLE.dropped is set, from ``irq``, without reading
PULSES_DROPPED through the core handshake. Release 1.1 is an ECO on the routed
database of release 1.0 (section ECO of release 1.1).

A drop is either case of the drop rule in section Sequencing and throughput: a
pulse that starts with no free record buffer, or a pulse that ends before its
record is complete. Every drop that the count sees also sets the bit, including
drops while PULSES_DROPPED is held at 65,535. Pulses ignored after the run has
all its records, and a record discarded by abort, are not drops and set
nothing.

A toggle per drop would not serve, because two toggles inside the synchronizer
window cancel. The crossing is a four-phase handshake instead:

* The sequencer keeps a pending flag. Every drop sets it.
* The request is raised from the flag only while the handshake is idle, that
  is with the request low and the synchronized acknowledge low. The flag is
  cleared in the cycle that raises the request, and a drop in that same cycle
  sets it again.
* The request drops once the acknowledge is seen high. A drop that came while
  the request was up has set the flag again, so it raises a request of its own
  once the acknowledge is seen low.
* In pclk the request passes a two-flop synchronizer. The acknowledge is the
  synchronized request one pclk cycle later. Each request seen high while the
  acknowledge is still low sets IRQ_STATUS.dropped.
* The acknowledge passes a two-flop synchronizer back into clk_core.

Drops inside one handshake thus give one or two settings of the bit, never
none, also when the host clears the bit in the middle of a handshake. With
the handshake idle, the bit is set at most 4 pclk cycles after the clk_core
cycle of the drop, and otherwise at most one handshake later. One handshake
takes about 6 pclk cycles.

``irq`` is a pclk register: (IRQ_STATUS.done AND IRQ_ENABLE.done) OR
(IRQ_STATUS.dropped AND IRQ_ENABLE.dropped). A notice that meets a W1C write
of the bit in the same pclk cycle leaves the bit set.

Resets:

* ``presetn`` clears IRQ_ENABLE and IRQ_STATUS and the pclk end of the
  handshake (synchronizer and acknowledge). A request that is still up when
  ``presetn`` ends is seen, acknowledged and sets the bit at the fifth pclk
  edge after the release, so a notice in flight is delivered rather than
  lost. A notice whose acknowledge the core had already seen may set the bit a
  second time in this way.
* ``rst_n`` clears the core end: the flag, the request and the acknowledge's
  synchronizer. A notice that pclk has already seen stays set. A drop still
  pending in the core, or a request that falls before pclk has seen it, is lost
  together with the run and its count.
* A drop needs an active run, and a run needs a start through the core
  handshake, so no drop comes in the first pclk cycles after ``rst_n`` ends. A
  request that arrives in the first pclk cycle after ``presetn`` ends is
  acknowledged and sets the bit.
* The reset lengths of section Resets and crossings hold with the new
  handshake: its pclk end clears asynchronously, and its core end on the
  clk_core edges that the core reset already needs.

With clk_core stopped, a pending flag or a raised request waits. A raised
request is still acknowledged in pclk and sets the bit. No APB transfer waits
on the notice, and the core end completes once clk_core runs again or ``rst_n``
clears it. A clock switch only pauses clk_core, and the notice completes on the
new source.

ECO of release 1.1
------------------

Release 1.1 is built as a functional ECO on the routed database of release
1.0, so the outline, pins, macros, power grid and every placed cell of 1.0
stay where they are. The 1.0 RTL, testbench, model and flow scripts are not
changed. The RTL and testbench changes are patches in ``eco/`` that the build
applies to a copy, and ``make`` still rebuilds the 1.0 database first.

* The patched copy is synthesized once. Its netlist is the reference for
  equivalence and the source of the change, because synthesis names gates and
  nets afresh in every run.
* The change list ``eco/pna_eco1.changes`` is derived from that netlist
  against the routed 1.0 netlist and committed. It holds the new registers
  under their RTL names, the fan-in cones of the new registers and of the two
  changed ones (``irq`` and bit 1 of ``apb_prdata``) as gates with the prefix
  ``eco1_``, the two moved D pins, and the 1.0 gates that go dead. A cone
  joins the 1.0 netlist at register outputs, at ports (behind their input
  buffers) and at nets that reach a pin of an unchanged register or macro.
* The ECO stage applies the list with OpenROAD commands. Each new cell
  starts at the mean place of what it connects to and takes the nearest run of
  fill cells in one row that is wide enough for it. The legalizer then checks
  the placement with every start cell locked, and fill is restored around the
  new cells.
* Each new flop joins a leaf of its own ungated clock branch that has fewer
  than 8 loads after the join. Where no such leaf lies within 60 um, a twin of
  the nearest leaf buffer is added under the same parent.
* New flops are scan flops, stitched into the chain of their own clock branch
  after the nearest flop whose successor is on the same branch.
* A start net that the new loads would take over the fanout limit of 8 gets a
  buffer for them.
* Changed nets lose their wires and are routed again. Timing and repair use
  the layout's own extraction, scaled by 1.12 for the slow corner and 0.88 for
  the fast one as for the hand-off parasitics, and repair may size or buffer
  only new cells.

Speed grade of release 1.2
--------------------------

Release 1.2 adds the speed grade ``pna_150`` for a downconverter whose wideband
ADC runs at 150 MHz. It has the function of release 1.1 and is synthesized,
placed and routed afresh for clk_wb at 6.666 ns, on the die of release 1.0 with
the same port list, pin shapes and pin order, so the top takes it into the same
slot as 1.0 and 1.1, which are not changed. Its RTL is that of release 1.1 (the
1.0 RTL with the patch of the ECO) with one further change, the record data
stage below.

=========  ======================  ===========  ==================
Clock      Source                  Period (ns)  Setup uncert. (ns)
=========  ======================  ===========  ==================
clk_wb     port, west              6.666        0.2
clk_nb     port, west              10.0         0.3
clk_core   clock mux output        6.666, 10.0  0.2, 0.3
clk_sys    port, south             8.0          0.24
pclk       port, east              20.0         0.6
scan_clk   port, west              40.0         1.2
=========  ======================  ===========  ==================

clk_wb is 6.666 ns in both functional modes. Setup uncertainty is 3% of the
period, but it is written as 0.2 ns for the two 6.666 ns clocks, because 3% of
6.666 ns (0.19998 ns) would fall under the speed grade's limit of 0.2 ns. The
bounds that follow the wideband period change with it:

* smp_* arrive 0.3 to 3.0 ns after the clk_core edge in wideband (45%). In
  precision they keep 0.3 to 4.5 ns.
* Crossing and reset bounds of one clk_wb period are 6.666 ns.
* scan_in has 2.666 ns in the functional modes (40%).

The clock mux keeps every clk_core phase at least as long as the shorter phase
of the two sources, 3.333 ns here. In the clock switch simulation of 200
switches no clk_core phase may be under 3.3 ns, 1% below that phase, as 3.6 ns
is for 7.272 ns. The clk_core probe of the reset runs takes its limit from the
run's periods as 0.99 x min(clk_wb period, clk_nb period) / 2, which is
3.300 ns at 6.666 ns. Three clk_wb periods at 6.666 ns come within 2 ps of one
pclk cycle (pclk / clk_wb = 3.0003), so a sweep in pclk cycles would meet
clk_core at one offset only. The reset runs therefore also run at a clk_wb
period of 6.9 ns, where the offset moves by 0.7 ns every pclk cycle.

Budgets at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

A wideband path has 6.466 ns after uncertainty. For the SRAM reads we take the
worst clock to DOUT entry of each macro's slow view (1.08 V, 125 C) and apply
the late derate of 5%. The capture flop is a scan flop (sg13g2_sdfrbpq_1), whose
setup at the slow corner is about 0.31 ns at a data slew of 0.08 ns and a clock
slew of 0.19 ns. What is left must cover the DOUT wire and the skew from the
macro's clock pin to its capture flops.

===============================  ==================  ==========  =======  ====
Macro                            Instances           Worst (ns)  Derated  Left
===============================  ==================  ==========  =======  ====
RM_IHPSG13_1P_256x32_c2_bm_bist  REC0 to REC3        5.435       5.707    0.45
RM_IHPSG13_1P_256x16_c2_bm_bist  WIN                 5.303       5.568    0.59
RM_IHPSG13_1P_64x64_c2_bm_bist   TW                  5.464       5.738    0.42
RM_IHPSG13_2P_256x32_c2_bm_bist  DL0, DL1, ACR, ACI  5.567       5.845    0.31
===============================  ==================  ==========  =======  ====

Each worst entry is a rising DOUT at the corner of its table (0.595 ns clock
slew, 64 fF), on either port of the two-port macro. At 0.19 ns and 5 fF the
reads are about 0.23 ns faster. Even so, the capture flops must sit at the DOUT
pins with no logic between, as the wrappers already register DOUT there, and a
macro's clock pin must arrive no later than its capture flops. The clock tree
of the flow moves each SRAM clock pin up its branch until it leads the mean
flop arrival by 0.15 ns (0.157 to 0.176 ns in the tree of grade-signoff-1).

The moment accumulates of the fit (two-operand 48-bit adds of feed-forward
terms) and the 25-bit compare-and-add step of each unwrapper close in one
cycle. A stage inside either loop would change its recurrence, so each must fit
6.466 ns with its own flops' delays and gets no extra stage.

The sample inputs leave 6.466 - 3.0 - 0.31 = 3.16 ns from the pin to the sample
registers. The input delay counts from the mean clk_core arrival, so the west
sample registers must stay near the mean of the clk_core tree.

Record data stage
~~~~~~~~~~~~~~~~~

In run signoff-4 of release 1.0 the path from the REC0 read data register to
the lane operand registers (``read_data[9]`` to ``g_lane[0].a_re[15]``) used
6.61 ns of its 7.054 ns after the routed repair had already sized it. Most of
it is about 0.72 mm of wire from REC0 to the lanes, and the lane adder. At
6.666 ns it needs 0.15 ns more, which sizing cannot give.

In pna_150 the cross-spectrum pass therefore registers the two record read
words (bank 0 and bank 1 read data) once more in the gated clock, ahead of the
bin issue and the lanes. The read descriptor (valid, kind, bank, zero flag and
bin, and the Y bin of the paired path) takes one more stage to stay with the
words, and the clock gate's busy term includes the new stage. A record word thus
reaches the bin issue in cycle t + 3 of its read instead of t + 2 (section
Memories and access schedules), and the pass takes one cycle more than in 1.0.
It still ends within 1,024/m + 20 cycles, and the engine still sets the
interval between spectra. The bench of pna_150 at 6.666 ns measures 4,667
cycles between spectra against the 5,632 allowed at m = 1. The function at the
ports is unchanged.

Outline and what stays
~~~~~~~~~~~~~~~~~~~~~~

The floorplan takes the die, the core, the rows and every signal pin's layer and
box from the routed DEF of release 1.0 and fixes them. No pin is placed from the
netlist and the core is not sized from utilization. The utilization is what the
kept outline gives, 52.2% at the floorplan and 53.2% after scan stitching, as
the floorplan check of pna_150 reports. The macros stand where release 1.0 has
them. The eight chains are stitched by location as in 1.0, and each chain then
takes the fixed scan_in and scan_out pair nearest its first and last flop, with
the summed distance least over all assignments of chains to pairs.

Every other target stands as for release 1.0:

* setup and hold in all three modes at the slow and fast corners with 5% OCV,
  and hold uncertainty of 50 ps,
* clk_core skew of 0.6 ns and insertion of 3.0 ns from the pin in both
  functional modes, and 0.5 ns and 2.7 ns for clk_sys,
* static IR drop of at most 3% per rail,
* one spectrum per 4,608 + 1,024 / m cycles,
* the die of release 1.0, 3,070,248 um2, under the goal of 3,070,300 um2.

The minimum reset lengths and the handshake bounds are counted in pclk cycles,
so none of them changes. With the handshake idle, a drop at 6.666 ns sets
IRQ_STATUS.dropped 46.7 to 66.7 ns after it. The register map and the interrupt
are those of release 1.1.

Power recovery of release 1.3
-----------------------------

Release 1.3 adds the level ``pna_lp``, the function of release 1.1 at the
clocks of release 1.0 with a lower workload power. It is synthesized, placed
and routed afresh on the die, port list, pin shapes and pin order of release
1.0. Its goal is a workload power of 68.8 mW or less, 15% below the 80.9 mW of
release 1.1, measured as for 1.1: the sign-off power check on the testbench's
workload run, over the whole run, in wideband at the typical corner
(1.20 V, 25 C). Every other target of release 1.1 stands. The RTL is that of
release 1.1 with one further change, the dropped-pulse gating below.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

We measured release 1.1 with the sign-off power check on its rebuilt database
(run eco1-power-1, 80.919 mW, the same as eco1-signoff-1). The workload run lasts 123,633 clk_core cycles.
The run is active for 61.8% of them, and 116 pulses arrive in it, of which the
writer takes 16 and drops 100. Each taken record is transformed once, so the
run holds 16 spectra.

=============  ===========
Group          Power (mW)
=============  ===========
Sequential     39.45
Combinational  14.53
Clock          12.68
Macro          14.26
Leakage        0.01
Total          80.92
=============  ===========

Internal power is 61.08 mW and switching power 19.83 mW. The sequential figure
is mostly the clock pins of the flops. Summed by unit from the instance table,
registers and macros only (the combinational cells and clock buffers of a flat
netlist carry no unit in their names, 27.2 mW together):

===================================  ==========  =================
Unit                                 Power (mW)  Of which macros
===================================  ==========  =================
Delay line (DL0, DL1 and registers)  11.11       7.75
Fit, two channels                    10.92
CORDICs, two channels                8.42
Unwrappers, six                      1.80
Front end registers                  1.18
Record buffers (REC0 to REC3)        5.64        4.83
Cross-spectrum                       4.19        0.47
Transform engine with TW             3.51        1.03
Trace outputs                        3.02
Window with WIN                      2.27        0.17
Sequencer, APB and the rest          1.65
===================================  ==========  =================

The front end (sample registers to residual) takes 33.4 mW of the 53.7 mW that
carry a unit name. In 1.1 its CORDICs, delay line and unwrappers are clocked in
every cycle, and the fit in every cycle of a run, whether the writer takes the
pulse or not. The macro accesses of the workload run, from the RTL's activity
in the same run:

=========  =============  =====================
Macro      Accesses, 1.1  Accesses per spectrum
=========  =============  =====================
DL0, DL1   113,616 to     7,101 to 7,158
           114,528
REC0-3     about 40,960   2,560
TW         36,992         2,312
WIN        8,448          528
ACR, ACI   8,993          562
=========  =============  =====================

Delay line accesses follow the pulses, dropped ones included. The others follow
the records and are needed by the transform and the cross-spectrum.

Dropped-pulse gating
~~~~~~~~~~~~~~~~~~~~

Once the writer has dropped a pulse, nothing downstream takes that pulse's
samples. The data stages from the CORDICs to the residual, and the delay line,
are then clock-gated until the next pulse starts, and also while no run is
active, because the marks are flushed then. We expected this to recover most of
the front end's clocked power and the delay line's accesses of dropped pulses,
about 25 mW in the workload, where the data stages are needed in about 17% of
the cycles.

Only data is gated. The valid, gate, start and end marks run ungated from the
sample registers to the writer, so the writer sees the mark sequence of 1.1
cycle for cycle, and the gated stages' stale contents never reach it as a
residual. Each flop group has one gate, and the fit's idle gate of 1.0 takes
the new enable as well, so no clock passes two gates.

===========  ====================================  ===========================
Gate         Flops                                 Enable
===========  ====================================  ===========================
CORDIC 0, 1  both CORDIC pipelines                 data enable
Delay line   write data, pointers, taps, outputs   data enable
Unwrappers   six unwrappers, residual position     data enable
Fit          both fit channels                     data enable (run included)
===========  ====================================  ===========================

The data enable is run_enable AND (NOT closed OR open). Every gate has its test
enable on scan_mode, and every gated flop stays on its scan chain. The delay
line's SRAM enables are ANDed with the data enable, so a dropped pulse neither
writes nor reads DL0 and DL1. Its SRAM port registers and its step and start
delays stay on the ungated clock.

Closing and opening
~~~~~~~~~~~~~~~~~~~

The open comes from three flops without a reset beside the sample registers.
They take smp_valid and smp_gate and hold the gate of the last valid sample,
and open is a valid high-gate sample after a low one. Every pulse start is such
a sample, so the stage behind the sample registers is clocked on the edge that
takes the first sample of every pulse. Open wins over a close in the same
cycle, and it clears the closed state.

The writer registers each drop as a close request, with the count of pulse
starts that it has seen, this start included. The front end counts the starts
taken at the sample registers (start_count) and the starts that have left the
pipeline or been flushed with the run (res_count, which travels with res_start).
The close is registered once more in the front end and sets the closed state
only while its count still equals start_count, that is, while no start has been
taken since the writer's decision. Starts are at least two valid samples apart
and at most 26 cycles pass from a start to the close that could miss it, so a
5-bit count never wraps onto itself. The close stages and the counts are
cleared while the core's synchronized reset is asserted.

Counted from the clk_core edge E0 that takes the deciding sample from the
ports (the first sample of a pulse that finds no free buffer, or the first
gate-low sample after a taken pulse that ended early):

==============  =============================================================
Edge            Event
==============  =============================================================
E0 + 23         the deciding mark reaches the writer, which drops the pulse
E0 + 24         close request registered in the writer
E0 + 25         close registered in the front end
E0 + 26         closed state set if the counts match
==============  =============================================================

A next pulse whose first sample is taken at E0 + g keeps the gate open through
the count for g <= 24, wins by its open for g = 25, and opens the closed gate
in time for g >= 26.

Hazards
~~~~~~~

* A close that lands after the next start has opened the gate would shut it on
  the new pulse, which 1.1 takes. The count check prevents this.
* An open taken from a flop that rst_n clears would need a retiming flop under
  the reset rule and open one edge late, so the first sample would be lost.
  The open flops have no reset.
* Marks gated with the data would freeze a valid residual after a drop and
  join the next pulse to the stale tail. The marks are never gated.
* A close in flight across rst_n could meet reset counts. The close stages are
  cleared under the core's reset. A close is a one-cycle event that drains
  within two cycles in any case, and every start opens the gate.

Weighed and not kept
~~~~~~~~~~~~~~~~~~~~

The plan also weighed register-bank clock gating of flops with load enables,
fewer twiddle reads, and SRAM enables held low on cycles without an access. We
measured what each could still reach once the gating was in (trial sign-off
lp-trial-1, 42.84 mW):

* The flops with load enables draw 4.36 mW in 1,497 flops, most of them in the
  cross-spectrum unit and the engine, which are already behind their own unit
  gates. Bank gates could save a part of their clock-pin power only.
* TW draws 1.03 mW for 2,312 reads per spectrum, about one per butterfly, so
  halving its reads would save at most about 0.5 mW.
* The enables of the other SRAMs were not examined further.

With the goal already met by about 26 mW, none of these was kept.

Power recovery in repair
~~~~~~~~~~~~~~~~~~~~~~~~

After the clock tree the flow's repair makes cells smaller wherever the path
keeps at least the 0.3 ns of setup slack that is held ahead of routing, in
every mode at once. Slew and hold are repaired again after it. The routed
repair then runs as for release 1.2.

Figures after
~~~~~~~~~~~~~

Sign-off of pna_lp (run lp-signoff-1) reads 42.84 mW on the workload run,
47% below release 1.1 and 26.0 mW under the goal.

=============  ==========  ==========
Group (mW)     1.1         1.3
=============  ==========  ==========
Sequential     39.45       20.51
Combinational  14.53       5.89
Clock          12.68       7.76
Macro          14.26       8.69
Leakage        0.01        0.01
Total          80.92       42.84
=============  ==========  ==========

The data stages are clocked in 16.6% of the workload's cycles, as the fit is,
against every cycle for the CORDICs, delay line and unwrappers in 1.1. DL0 and
DL1 take 31,526 and 28,915 accesses in the run against 114,528 and 113,616.
The front end's registers and delay line fall from 33.4 mW to 9.2 mW. The
other units are within 0.2 mW of 1.1, apart from the trace outputs and the
window (0.1 mW less each). Power recovery in repair changed 1,080 cells and
saved about 0.16 mW in the flow's own estimate. Timing, clocks and drop stay
within every target of release 1.1: setup slack 0.438 ns in wideband at the
slow corner, hold slack 0.062 ns at the fast corner, clk_core skew 0.315 ns and
insertion 2.526 ns, and a static drop of 0.48%.

Compact derivative of release 1.4
---------------------------------

Release 1.4 adds the level ``pna_compact``, the function of release 1.3 on a
die 15% smaller than release 1.0's, for a smaller slot. Its goals are a die of
2,609,700 um2 or less and a width-to-height ratio of 1.5 to 1.7 with the long
side east-west. It keeps the port list, clocks, modes and constraints of release
1.3, and every pin keeps its edge and its place in the order of that edge. Every
other target of release 1.3 stands, the workload power of 68.8 mW included.
The RTL is that of release 1.3, unchanged. The die also carries spare cells for
later fixes in the metal layers alone.

Where the area goes
~~~~~~~~~~~~~~~~~~~

We measured the routed pna_lp database (run compact-breakdown-1) with
``scripts/area_breakdown``. Cells without a hierarchical name are charged to the
unit of the named registers and macros that their outputs reach, so shared
trees go to the unit with most loads.

===========================  ===========  =======
Kind of cell                 Area (um2)   Share
===========================  ===========  =======
Scan flops                   425,203      44.3%
Other combinational logic    446,001      46.5%
Repair buffers, inverters    48,880       5.1%
Clock tree and clock gates   21,069       2.2%
Tie cells                    11,678       1.2%
Hold cells                   5,906        0.6%
Lockup latches               116          0.0%
Placed logic                 958,852      100%
===========================  ===========  =======

=========================  ===========  =======
Unit                       Area (um2)   Share
=========================  ===========  =======
Fit, channel 0 and 1       378,985      39.5%
Cross-spectrum             136,321      14.2%
CORDIC, channel 0 and 1    140,035      14.6%
Transform engine           77,604       8.1%
Window writer              48,161       5.0%
Delay line                 40,265       4.2%
Unwrappers                 35,495       3.7%
Others (9 units)           101,986      10.6%
=========================  ===========  =======

===========================  ===========  =======
Region of the 1.0 core       Area (um2)   Share
===========================  ===========  =======
Macros                       661,637      22.1%
Halos and stack channel      396,115      13.3%
Trace corridor (135.36 um)   177,270      5.9%
Throat between halos         2,414        0.1%
Free band area               1,751,720    58.6%
Core                         2,989,155    100%
===========================  ===========  =======

The logic fills the free band area to 50.6% in pna_lp. The halos of 40 um on
every side take as much as the corridor and the throat together, though no
macro has a signal pin on its east or west side.

Area and density
~~~~~~~~~~~~~~~~

The widest die of 1.6 : 1 under the goal, on whole sites and rows, is
2043.00 x 1273.86 um (2,602,496 um2, 1.604 : 1), with a core of
2020.32 x 1251.18 um (2.528 mm2). The macros stay 661,637 um2. With today's
cells and halos of 40 um on every side, the free band area would be about
1.30 mm2 and the routed logic would fill it to about 73%, over the 68 to 70%
that we take as routable with five signal layers and Metal5 shared with the
straps over the macro rows.

* Halos of 10 um on the east and west sides, which have no signal pins and face
  no supply pins, and 40 um on the north and south sides, where the pins and
  the facing supply pins of the stacked rows are, give back about 0.08 mm2.
* Area recovery in the flow (repair buffers at 5.1% of the logic, tie cells at
  1.2% and hold cells at 0.6%) could give back up to about 0.05 mm2 at a cost in
  timing margin.

With the halos alone the logic fills the free band area to about 63%, which
meets the goal. The recovery below then takes the density under 62%.

Area recovery
~~~~~~~~~~~~~

Each step answers a line of the breakdown of the first compact layout (run
compact-signoff-1: 974,991 um2 of placed logic, 63.5% of the free band area),
and each was measured at global route in a run of its own (runs record
"Release 1.4 compact derivative", section Area recovery).

=====================================  ==========================  ======
Step                                   Saved                       Kept
=====================================  ==========================  ======
Longer synthesis search, area goal     17,436 um2 (logic, repair)  yes
Tie cells shared at SRAM pins          8,913 um2 (1,229 ties)      yes
Buffer chains after the first repair   91 um2 (5 cells)            yes
Sizing down off the critical paths     4,823 um2                   as 1.3
Longer SRAM clock lead (0.4 ns limit)  none (6,521 um2 more)       no
=====================================  ==========================  ======

* Synthesis. The build's own estimate misses the clock by 1.45 ns, so it sizes
  the logic for a period that layout repair reaches anyway. A longer search
  that weighs area more took 13,938 um2 off the combinational logic and 3,498
  um2 off the repair buffers at global route. Its options apply to the whole
  design, and the wideband slack at global route fell from +0.459 to +0.400 ns.
* Tie cells. Repair at placement gives each of the 1,616 tied SRAM inputs a tie
  cell of its own. The shared tie cells drive at most 8 pins of one macro (the
  kit's fanout limit) within 20 um, and they and their nets are kept from
  repair.
* Buffer chains. A repair buffer that is the only load of another drives
  nothing that the first can't; such buffers are taken out after the first
  repair behind the tree, and the repair runs again. Few chains are left at
  that point.
* Sizing down. Cells on paths with 0.3 ns in hand are made smaller, as in
  release 1.3.
* SRAM clock lead. 326 of the hold cells sit at SRAM inputs. A longer lead
  raised the SRAM clock leads from 0.15 to 0.20 ns to 0.27 to 0.36 ns at the
  slow corner but left the hold cells at global route at 443 against 445, so
  the lead of release 1.3 stays.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The floorplan is that of release 1.0, with the same two bands and macro
orientations, on the new core.

* The die is derived from the goal: the width of the aspect target on whole
  sites, then the most whole rows under the area.
* The record row is the widest: 1,666.56 um of macros and the 100.32 um throat.
  The strip beside its east end is the only way between the bands east of the
  throat, and the trace bits share it, so the corridor takes the width that the
  row leaves beyond a west spare of at least 50 um. It is 190.56 um, and the
  spare is 63.76 um.
* The bands keep the share of 1.0 (band A 55% of the height that the macro rows
  leave).
* Halos are 40 um north and south of every macro and 10 um east and west. The
  stack channel of 40 um between the record row and the DL1 and ACI row stays.
* The clock root region is 100 um square, 20 um above the die's middle, so that
  it clears the halo of REC0 below the clock pins.

The utilization is 61.0% at the floorplan and 62.6% after scan stitching
(61.4% and 63.0% before the area recovery).

Pins
~~~~

Every signal pin keeps the edge, layer and shape that it has in the routed 1.0
DEF, fixed.

* The trace pins, clk_sys and sys_rst_n keep their pitch and move with the
  corridor, 164.16 um west (342 Metal2 tracks), so trc_out[i] stays above
  trc_in[i] and stage 1 and stage 2 stay at their pins.
* The west and east pins keep their order and are spaced again over the shorter
  edge: each moves by the ratio of the core heights (0.9144) from the core's
  south edge, on the Metal3 track grid and at least 0.84 um (two tracks) from
  the one below, the least spacing of 1.0.

Spare cells
~~~~~~~~~~~

Spare cells are placed after scan stitching in groups on a grid of 150 um over
the core, starting half a pitch in from the core edges. A group that meets a
macro, a halo, a blockage or the clock root region moves to the nearest free
spot within half a pitch, or is left out. Each group holds a scan flop with
reset (sg13g2_sdfrbpq_1), two-input NAND, NOR, AND and OR gates, an XOR, a 2:1
mux, two inverters and a buffer, with a low and a high tie cell.

* Every input is tied: the flop's reset to the high tie, every other input,
  the flop's clock included, to the low tie. No output has a load.
* The gates, ties and tie nets are dont-touch. The flops are left free, and
  their tied clock pins keep them out of every tree.
* Every instance is named ``spare_ROW_COLUMN_KIND``.

The spare flops are the one exception to the rule that every flop is a scan
flop on a chain. The floorplan and scan check counts them apart and fails if
one is on a chain or has a load.

Figures after
~~~~~~~~~~~~~

Sign-off of pna_compact (run compact-signoff-2, with the area recovery) holds
every target of release 1.3 on the smaller die. The first compact layout
(compact-signoff-1, without recovery) is shown beside it.

==================================  ===============  ===============  ===============
Figure                              pna_lp           First layout     pna_compact
==================================  ===============  ===============  ===============
Die                                 3,070,248 um2    2,602,496 um2    2,602,496 um2
Core                                2,989,155 um2    2,527,784 um2    2,527,784 um2
Synthesized cells                   55,462           55,462           53,876
Placed logic, fill left out         958,852 um2      974,991 um2      949,006 um2
Logic density in the free band      50.6%            63.5%            61.7%
Utilization, routed                 54.2%            64.7%            63.7%
Workload power                      42.84 mW         41.92 mW         42.44 mW
Setup, wideband slow                0.438 ns         0.467 ns         0.445 ns
Hold, fast                          0.062 ns         0.090 ns         0.083 ns
clk_core skew and insertion, slow   0.315, 2.526 ns  0.259, 2.222 ns  0.292, 2.293 ns
Static drop                         0.48%            0.44%            0.45%
Wire length                         2.80 m           2.79 m           2.79 m
==================================  ===============  ===============  ===============

The placed logic of the first layout grew over pna_lp's by the 13,887 um2 of
spare cells and by the repair of a denser layout; the recovery takes it 9,846
um2 under pna_lp's, spare cells included. Shorter clock trees and wires on the
smaller die take 0.4 mW off the workload power of pna_lp; the recovered
layout's clock tree is 705 um2 larger than the first layout's, and its clock
group 0.56 mW higher (7.40 mW against 6.84 mW).

Clock switch interrupt of release 1.5
-------------------------------------

Release 1.5 (level ``pna_compact_eco1``) adds IRQ_ENABLE[2] and
IRQ_STATUS[2] (switched) and the third term of ``irq`` to pna_compact as a
metal-only change of its routed database: every cell of 1.4, spare cells and
fill included, keeps its master and its place, and the new logic is built from
the spare cells of 1.4 alone, so only the metal and via masks change. Every
target of release 1.4 stands on the same die and pins.

Function
~~~~~~~~

Three pclk flops are added to the APB registers: ``switch_enable``
(IRQ_ENABLE[2]), ``switch_status`` (IRQ_STATUS[2]) and ``switch_previous``,
which holds STATUS.switch pending one pclk cycle before. All three are cleared
by presetn; ``switch_previous`` resets to 0, no switch pending.

* Switch pending is already a pclk signal, made from the two source enables
  through synchronizers that no reset clears, so the new logic is in pclk
  alone and adds no crossing.
* ``switch_status`` is set in the pclk cycle after switch pending is seen to
  fall with presetn high. A setting wins over a W1C of the same bit in the
  same cycle, and a W1C of one bit leaves the other two as they are.
* ``irq`` is (done AND enable.done) OR (dropped AND enable.dropped) OR
  (switched AND enable.switched), registered in pclk as before. Bit 2 of the
  read data of IRQ_ENABLE and IRQ_STATUS returns the new bits.

Switch pending is high whenever clk_core does not run on the selected source.
``rst_n`` alone stops both source gates, so pending rises under it and falls
when clk_core starts after the release: that start sets the bit like the end
of a switch that a CLOCK_SELECT write started, and the bit means that clk_core
now runs on the selected source. The outcomes, each a bench case of the runs
named:

================================================  ====================================  ==========
Case                                              IRQ_STATUS.switched                   Run
================================================  ====================================  ==========
Reset value, presetn ending before clk_core       1 (the start is reported)             every run
starts, as the bench's power-up has it
``rst_n`` alone, clk_wb selected                  set when clk_core starts              resets
``rst_n`` alone, clk_nb written during it         set when clk_core starts on clk_nb    resets
Both resets, presetn released first               set when clk_core starts              resets
Both resets, presetn held until clk_core runs     0                                     resets
presetn alone, no switch pending                  0                                     resets
presetn alone in a switch still pending after it  set when the switch ends              resets
presetn alone in a switch that ends under it      0                                     resets
A switch in each direction, enabled or not        one setting; ``irq`` only when        single,
                                                  enabled                               precision
A write of the source already selected            0                                     single
A switch reversed before it ends                  one setting, on the source last       single
                                                  written
A switch to a stopped clk_wb                      0 while pending; one setting when     clock_stop
                                                  clk_nb is selected again
A W1C in each cycle around the setting            set if the W1C is in the setting's    single
                                                  cycle or before, else cleared
================================================  ====================================  ==========

While the new source of a switch stays stopped, STATUS shows the switch
pending with both sources off and the bit stays clear. The interface
specification gives the driver its timeout and the order of clearing and
enabling.

Spare cell mapping
~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized once as the reference for equivalence. The cones
of the three new registers, of ``irq`` and of bit 2 of the read data are mapped
onto spare cells in a change list (``eco/compact_eco1/pna_compact_eco1.changes``)
that names its start signals by port, by register, or by the clock mux wires
``wb_on`` and ``nb_on`` with their function of registers, never by the
generated names of gates. ``scripts/spare_eco`` finds the nets of the start
netlist, takes the groups nearest the APB registers, and writes the plan
(``eco/compact_eco1/pna_compact_eco1.plan``, committed with its generator).

* Every tapped net keeps within the fanout of 8, clock, reset and scan enable
  nets included; the plan lists each with its load count before and after.
* Each spare flop's clock joins a leaf of the pclk tree of 1.4 that has room
  for it. No spare buffer is in a clock path.
* Each used spare flop takes the pclk domain's synchronized reset on RESET_B
  and joins the scan_en tree on SCE, with SCD left tied low, so in shift mode it
  loads 0 like a chain flop loads its scan input, and no apb input reaches a
  flop. The three flops are off the chains (section Scan).
* ``irq`` and ``apb_prdata[2]`` keep their flops: the present D net of each is
  routed into a spare gate whose output now takes the D pin.
* A spare cell that lies under a clock or trace wire on Metal1 or Metal2 is left
  unused, since connecting it would move that wire; ten were left out for this.

============  =====  =====  ======  ======
Kind          Used   Left   Of      Groups
============  =====  =====  ======  ======
Scan flop     3      83     86
NAND          5      81     86
NOR           5      81     86
AND           5      81     86
OR            5      81     86
XOR           4      82     86
2:1 mux       5      81     86
Inverter      4      168    172
Buffer        1      85     86
All           37     823    860     7
============  =====  =====  ======  ======

The seven groups are spare_1_12, spare_0_12, spare_0_11, spare_2_12,
spare_1_11, spare_0_10 and spare_3_12, all within 400 um of the APB registers
at the east end. No spare cell was needed for a hold or slew repair, or to
split a net for the antenna rules.

Metal-only change
~~~~~~~~~~~~~~~~~

* The base is the layout of release 1.4. A digest of the placement in
  pna_compact's routed DEF (128,287 instances, each with its master, place and
  orientation, fill included) is committed from the build that release 1.4
  signed off (``eco/compact_eco1/placement.digest``), and the build of 1.5
  stops if the rebuilt start differs.
* ``flow/spare_eco.tcl`` applies the plan on the routed database with OpenROAD
  commands: it cuts the ties of the spare inputs that it uses and connects
  them. A net that loses a pin loses its wires; a net that only gains one keeps
  its wiring and gets a branch. Global routing runs incrementally, then
  detailed routing and the antenna check. No cell is added, removed, moved or
  resized, and no repair runs.
* The number of nets rerouted is an own target of the sign-off (78), and
  every neighbour that the router moved is named in the run record. A clock or
  trace net moved is a fault: the routed neighbour check fails on it.


Single-port derivative of release 1.6
-------------------------------------

Release 1.6 adds the level ``pna_sp``, the function of release 1.5 on other
memories. The accumulators ACR and ACI and the twiddle table TW move to the
single-port 256x32 macro of the record buffers, so the block has three macro
kinds instead of four and gives back 94,557 um2 of macro area. It is laid out
afresh on a die of at most 2,507,900 um2 (the die of release 1.4 less that
area) at 1.5 to 1.7 : 1, with the long side east-west, and it carries spare
cells. The ports, registers, clocks, modes and constraints are those of release
1.5, every pin keeps its edge and its place in the order of that edge in the
routed 1.0 database, and every other target of release 1.4 stands.

Memories
~~~~~~~~

==========  ==============================  ==============================  ===================
Instance    Releases 1.0 to 1.5             pna_sp                          Area (um2)
==========  ==============================  ==============================  ===================
DL0, DL1    RM_IHPSG13_2P_256x32            unchanged                       96,267 each
REC0..REC3  RM_IHPSG13_1P_256x32            unchanged                       49,489 each
ACR, ACI    RM_IHPSG13_2P_256x32            RM_IHPSG13_1P_256x32            96,267 to 49,489
            (702.83 x 136.97 um)            (416.64 x 118.78 um)            each
WIN         RM_IHPSG13_1P_256x16            unchanged                       28,127
TW          RM_IHPSG13_1P_64x64             RM_IHPSG13_1P_256x32            50,489 to 49,489
            (784.48 x 64.36 um)
All ten                                                                     661,637 to 567,080
==========  ==============================  ==============================  ===================

Every other memory keeps its schedule of release 1.5, the delay line's
accesses following the pulses and every enable held low between accesses. The
single-port macro's read data arrive earlier at the slow corner than the
two-port macro's (5.435 ns against 5.567 ns at worst), so the registered reads
of the wrappers keep their cycle. ``pna_sram_1p_64x64`` leaves the file list.

Accumulator schedule
~~~~~~~~~~~~~~~~~~~~

One port now serves the pass's read of a bin, its write of acc + V and the
readout of a spectrum read. We count cycles of the gated clock from cycle c, in
which a bin's product leaves the lanes (``collect_valid``). The schedule is that
of the two-port macros of release 1.5, cycle for cycle.

=====================  ===========================  ==========================
Step                   Cycle                        Macro access
=====================  ===========================  ==========================
Read request           c                            none
Read                   c + 1 (enable and address)   read at the end of c + 1
Old value in hand      c + 3                        none
Write request          c + 3 (``value_valid``)      none
Write                  c + 4 (enable and address)   write at the end of c + 4
=====================  ===========================  ==========================

A bin is written three cycles after it is read, and bins are 4 cycles apart at
m = 1 and 2 cycles apart at m = 2, an even spacing P. A read of a later bin
falls in the cycle of a write only if P times the distance between the bins is
three, which no even P gives. So reads take the odd slots of the bin period
and writes the even ones:

======  ==========  ======================  =======================
m       Bin period  Read slots (mod P)      Write slots (mod P)
======  ==========  ======================  =======================
1       4 cycles    c + 1                   c + 0
2       2 cycles    c + 1                   c + 0
======  ==========  ======================  =======================

No read therefore has to move a cycle earlier, and every bin is written in its
cycle of release 1.5 with the read-to-write latency of release 1.5. The first
pass of a run writes without reading. A spectrum read from APB waits in the
sequencer until no pass is in progress, and a pass that starts right after it
makes its first accumulator access 15 cycles after the readout's single read,
so the two never meet. The accumulator block asserts, in simulation, that a read and a
write are never requested in the same cycle; the macro takes the write address
when both are requested. The macro's enable, write and address come
from registers, with only the wrapper's test-mode gate on the enable.

At m = 3 and 4 a bin takes fewer than two cycles, which leaves no slot for both
accesses on one port. ``pna_cross`` refuses any m other than 1 and 2 at
elaboration, with a message that names the value.

Twiddle word
~~~~~~~~~~~~

TW holds one twiddle per word: entry q in word q, real part in bits 15:0 and
imaginary part in bits 31:16. Words 128 to 255 are unused and address bit 7 is
tied low. A butterfly's fetch and an APB access of TWIDDLE[k] are each one
macro access, as before, so a reset that cuts a table write leaves the whole
word or nothing. The byte strobes drive the bit mask a byte at a time. The rule
for q >= 128 (multiply by -j W(q - 128)) is that of release 1.0, unchanged.

Where the area goes
~~~~~~~~~~~~~~~~~~~

We repeated the breakdown of release 1.4 (``scripts/area_breakdown``) on the
first trial of the patched copy: synthesis with the settings of pna_compact and
placement on the floorplan of 1.4 with the new macros (run sp-place-1), beside
the placed pna_compact database.

===========================  ================  ================
Kind of cell (placed)        pna_compact       sp-place-1
===========================  ================  ================
Scan flops                   425,041 um2       422,567 um2
Other combinational logic    436,964 um2       433,986 um2
Repair buffers, inverters    40,810 um2        40,741 um2
Spare cells                  13,887 um2        13,565 um2
Tie, tree, hold and latches  3,220 um2         2,741 um2
Placed logic                 919,923 um2       913,599 um2
===========================  ================  ================

The logic is that of 1.4 less 6,324 um2, of which 2,901 um2 are in the
transform engine and 1,686 um2 in the cross-spectrum unit, the two units that
the memory patch changes. The units keep their shares: the
two fit channels 40%, the cross-spectrum unit 14%, the CORDICs 15% and the
transform engine 8%.

=========================  ================  ================
Region of the core         pna_compact       sp-place-1
=========================  ================  ================
Macros                     661,637 um2       567,080 um2
Halos and stack channel    314,000 um2       284,695 um2
Trace corridor             236,437 um2       220,966 um2
Throat                     9,540 um2         9,540 um2
Free band area             1,306,169 um2     1,350,467 um2
Core                       2,527,784 um2     2,432,748 um2
Logic in the free band     59.9%             58.9%
=========================  ================  ================

The smaller outlines of ACR, ACI and TW shrink the halos with the macros, so
the free band area grows by 44,298 um2 on a core 95,036 um2 smaller and the
placed density falls a point below that of 1.4.

Outline
~~~~~~~

* The record row is the widest: 1,666.56 um of macros and the 100.32 um
  throat. With the corridor of release 1.0 (135.36 um) and a west spare of
  50 um it needs a core of about 1,952 um and a die of about 1,975 um, so the
  goal allows aspects from about 1.56 to 1.7.
* The strip beside the record row's east end is again the only way between the
  bands east of the throat, and global route of 1.4 found its tightest spot in
  it, so we keep the corridor near the 190 um of 1.4. The widest die of
  1.65 : 1 under the goal, on whole sites and rows, is 2033.88 x 1232.28 um
  (2,506,310 um2, 1.6505 : 1), with a core of 2011.20 x 1209.60 um. It leaves
  a corridor of 184.32 um and a west spare of 60.64 um. At 1.6 : 1 the
  corridor would be about 154 um.

Floorplan
~~~~~~~~~

Each macro faces the logic that reads it, as the data flow runs:

* The front end (unwrappers, fits, CORDICs and the delay line) fills band A.
  DL0 stays alone in the north row, flush with the core edge, and DL1 in the
  stack above REC0 and REC1, both in the column west of the throat with their
  pins toward band A.
* The spectrum units fill band B, where the record row's pins are. ACR and ACI
  abut in the south row west of the throat, under the cross-spectrum logic, and
  TW and WIN abut east of it, under the transform engine and the window
  writer. All four face north, flush with the core's south edge.
* The stack channel of 40 um stays only where the Metal4 supply pins face each
  other, between DL1 and REC0 and REC1. East of the throat the space over REC2
  and REC3 opens to band A.
* Band A takes 58% of the height that the macro rows leave, against 55% in
  1.4, as it now holds every front-end unit.
* Halos are 40 um north and south and 10 um east and west, as in 1.4. The clock
  root region is that of 1.4.

In the trial floorplan (sp-place-1), ACR and ACI sat in the rows of 1.4 over
band A, and the placer pulled fit channel 0 (61% of its cells) into band B
across DL1 and the record row, away from its unwrappers in band A. On the
floorplan above, both fit channels and every unwrapper are in band A and 86%
of the cross-spectrum logic is in band B west beside ACR and ACI. At global
route it has no overflow against 219 tracks, 6% less wire and 0.076 ns more
setup slack (runs sp-grt-1 and sp-grt-2). The utilization is 59.2% at the
floorplan and 61.0% after scan stitching.

The pins follow the method of 1.4: the trace pins, clk_sys and sys_rst_n move
173.28 um west with the corridor, and the west and east pins keep their order,
spaced again by the ratio of the core heights (0.8840) at no less than the 0.84
um of 1.0. The power grid, clock trees, spare cell groups (87 on the grid of
150 um), scan chains and area recovery are those of 1.4.

Scan
----

After the floorplan every flop becomes a scan flop (the sg13g2_sdfrbpq family),
and after global placement the flops are stitched by location into 8 chains,
``scan_in[7:0]`` to ``scan_out[7:0]``. A chain stays within one clock tree or
passes through a lockup latch, and never ends on a synchronizer's first stage.
SRAM enables are held low under scan_mode. The RTL declares the scan ports and
ties ``scan_out`` low; the flow rewires them. The spare flops of pna_compact
(``spare_*``) are the one exception, left off the chains (section Spare cells).
Release 1.5 uses three of them as pclk flops of the clock switch interrupt:
``spare_1_12_flop`` (switch_enable), ``spare_1_11_flop`` (switch_status) and
``spare_0_11_flop`` (switch_previous). They are the non-scan flops of release
1.5, listed by name in ``eco/compact_eco1/non_scan_flops.txt``, which the scan
check reads: it fails on a flop off the chains that is neither listed nor an
unused spare.

Floorplan
---------

The outline is a rectangle of about 1.6 : 1, long side east-west. Utilization is
the standard-cell and macro area over the core area, measured on the
floorplanned netlist with scan flops and without fill or taps, and starts at 52%.
The macros total 661,636 um2.

::

   north: trc_out
   +-----------------------------------------------------------+-----+
   | DL0 (R0, pins S)        .          ACR (R0, pins S)        | T   |
   |  band A: samples, CORDIC, unwrap, fit, sequencer, APB      | R   |
   | DL1 (MX, pins N)      throat        ACI (MX, pins N)       | A   |
   | REC0 REC1 (R0, pins S) throat  REC2 REC3 (R0, pins S)      | C   |
   |  band B: window writer, engine, cross-spectrum             | E   |
   | WIN (MX, pins N)        TW (MX, pins N)                    |     |
   +-----------------------------------------------------------+-----+
   south: trc_in, clk_sys       west: samples, clocks, scan      east: APB

* Every macro has its pins toward the logic that uses it. Macros on the north
  and south edges sit flush with the core edge.
* A throat of about 100 um between the back-to-back rows carries the residual
  stream down and the cross products up.
* The trace corridor, about 135 um wide along the east edge, holds no macro.
  Stage 1 sits at the south pins and stage 2 at the north pins.
* Channels between macros are at least 40 um, with soft blockages at their
  mouths. The record row and the DL1 and ACI row above it stand 40 um apart,
  because the SRAMs' Metal4 supply pins reach their edges and abutting rows
  would join VDD of one macro to VSS of the other.
* The widest row (four record macros, 1,667 um, plus the throat and the
  corridor) must fit the core width with at least 50 um to spare.

The synthesis of the frozen RTL sets the sizes. With 888,035 um2 of standard
cells (scan flops included) and 661,637 um2 of macros, 52% gives a core of
2.98 mm2, drawn as 2184.00 x 1364.58 um (1.60 : 1) inside a die of
2206.68 x 1387.26 um, 3,061,239 um2. The routed utilization is 54.3% (run
signoff-14). The record row with its throat and corridor needs 1,901.56 um,
which leaves 282 um of the core width to spare.

This outline is frozen with the RTL: the die is at most 3,070,300 um2, as the
limits hold it. The die's lower-left corner is at the origin, so the abstract
and the GDS cell have the die's size. The rows start on the site grid counted
from there, which puts the core 11.52 um from the west edge and 11.16 um from
the east edge, and 11.34 um (three rows) from the north and south edges.

Power grid
----------

One domain, VDD and VSS, with the SRAMs' VDDARRAY on VDD. Metal1 rails,
TopMetal1 vertical straps as the block's power pins, and Metal5 horizontal
straps over the macro rows that join the macros' Metal4 pins to TopMetal1.
TopMetal2 belongs to the top. Signals use Metal1 to Metal5. Static drop is at
most 3% per rail, judged with sources where the top's TopMetal2 straps cross
ours, at the pitch that the integration notes state.
