Constraints
===========

The block has one SDC file for each sign-off mode in ``constraints/``. Each
file stands alone and names ports and leaf pins of the flat netlist, so the
same text serves synthesis, the layout steps and sign-off. Synthesis and the
layout steps up to the clock tree read ``pna_wideband.sdc``. The files source
the sign-off helper ``/opt/signoff/sdc.tcl`` for the port budgets, so
synthesis needs that folder on its SDC search path.

Modes
-----

=========  ========================  ============  ==================================
Mode       File                      clk_core      Case analysis
=========  ========================  ============  ==================================
wideband   ``pna_wideband.sdc``      clk_wb        scan_mode 0, scan_en 0,
                                                   ``u_clock_mux.u_and_nb/B`` 0,
                                                   ``u_clock_mux.wb_force`` 0
precision  ``pna_precision.sdc``     clk_nb        scan_mode 0, scan_en 0,
                                                   ``u_clock_mux.u_and_wb/B`` 0,
                                                   ``u_clock_mux.nb_force`` 0
shift      ``pna_shift.sdc``         scan_clk      scan_mode 1, scan_en 1,
                                                   rst_n 1, presetn 1, sys_rst_n 1
=========  ========================  ============  ==================================

The two functional files differ only in the core source, the core period, the
sample budget, the two clock mux pins under case analysis and the bounds that
follow the core period. A change to one must be made to the other.

Clocks
------

==========  ==============================  ===========  ==============  ==========
Clock       Defined on                      Period (ns)  Setup unc.       Hold unc.
==========  ==============================  ===========  ==============  ==========
clk_wb      port clk_wb                     7.272        0.218           0.05
clk_nb      port clk_nb                     10.0         0.300           0.05
clk_core    ``u_core_test_mux.u_mux/X``     7.272, 10.0  0.218, 0.300    0.05
clk_sys     port clk_sys                    8.0          0.240           0.05
pclk        port pclk                       20.0         0.600           0.05
scan_clk    port scan_clk (shift only)      40.0         1.200           0.05
==========  ==============================  ===========  ==============  ==========

Uncertainties are in ns. Setup uncertainty is 3% of the period. All cell and
net delays are derated by 5% early and late.

clk_core is a generated clock of the selected source, created on the output of
the test mux at the root of its tree. We create it once in each file and on
that pin alone, because two generated clocks on one pin (one for each source)
stop the tree builder. With one clock on the tree root the builder finds
exactly one net to build for clk_core, and the layout's tree step has read
``pna_wideband.sdc`` and built the trees of clk_wb and clk_core. The clock is
``-combinational``, so its latency is traced through the AND, the OR and the
test mux and never through the enable flop behind the AND, which would
overstate its late latency. The same definition holds after the tree, when
the latency is propagated from the source pin through the gates.

In each functional mode the idle source's gate enable is held low, as it is
once a switch has completed, and the force of the selected source is held low.
The force rises only after rst_n has been low for four pclk cycles with its
source stopped, so its path from pclk into the gate enable never meets a
running clock. The enable flop of the selected source keeps its clock gating
check on the AND.

Port budgets
------------

===========================  =========  =========================  =====================
Ports                        Clock      Input (min, max) ns        Output (min, max) ns
===========================  =========  =========================  =====================
smp_data, smp_valid,         clk_core   0.3, 3.272 (wideband)
smp_gate                                0.3, 4.5 (precision)
apb inputs                   pclk       0.0, 8.0
apb_prdata, apb_pready,      pclk                                  0.0, 8.0
apb_pslverr, irq
trc_in                       clk_sys    0.0, 4.0
trc_out                      clk_sys                               0.0, 4.4
scan_in (shift)              scan_clk   0.0, 16.0
scan_out (shift)             scan_clk                              0.0, 16.0
scan_in (wideband)           clk_core   0.0, 2.909
scan_in (precision)          clk_core   0.0, 4.0
===========================  =========  =========================  =====================

The sample budget is 45% of the core period (0.45 x 7.272 = 3.272 ns and
0.45 x 10.0 = 4.5 ns), with the specification's minimum of 0.3 ns. Every
budget counts from the mean clock arrival at the registers of its clock
(``at_mean_arrival``), so the insertion delay of a tree needs no hold padding
at the inputs, only the spread of the port registers about the mean.

The scan ports get 40% of the 40 ns scan_clk period on each side. That leaves
the block 24 ns for the wire from the west edge to a chain end anywhere in the
die and for the scan_clk uncertainty of 1.2 ns. The chains are stitched by
location, so we give the wire the larger share. In the functional modes the
scan data checks are off (see below) and scan_in reaches nothing that is
timed. Its budget there, the same 40% of the core period, only declares the
port. It is applied once the flops are scan flops.

Drivers and loads
-----------------

Every input is driven by a cell of the kit and every output carries 10 fF.

* The five clock pins are driven by sg13g2_buf_4, the strongest driver that
  the specification allows, as by a clock buffer of the top. The clk_core
  insertion budget counts from the block pin, so a sharp edge at the pin is
  the case that the tree is built for.
* Every other input is driven by sg13g2_buf_2. Its slower edge costs the
  input paths more than sg13g2_buf_4 would, which is the pessimistic side for
  the port budgets.

Exceptions
----------

Every crossing ends in a two-flop synchronizer, or in data held at its source
until a synchronized request or acknowledge lets it be taken. We bound each
crossing with ``set_max_delay -ignore_clock_latency`` at the shorter period of
its two clocks and cut its hold check. Held data then settles long before its
qualifier, which trails it by two destination cycles at least. No clock groups
are used.

======================================  ==========  ==========  ===========================================
From, to                                Bound (ns)  Modes       Reason
======================================  ==========  ==========  ===========================================
pclk to clk_core                        7.272,      functional  handshake request, held address, data and
                                        10.0                    run settings
clk_core to pclk                        7.272,      functional  acknowledge, held read data, core reset,
                                        10.0                    idle, done and activity toggle
pclk to clk_wb                          7.272       functional  source request and forced gate enable into
                                                                the clk_wb synchronizers
pclk to clk_nb                          10.0        functional  the same into the clk_nb synchronizers
clk_wb to clk_nb, clk_nb to clk_wb      7.272       functional  each source's gate enable into the other
                                                                source's synchronizer
clk_wb to pclk                          7.272       functional  clk_wb enable into its status synchronizer
clk_nb to pclk                          10.0        functional  clk_nb enable into its status synchronizer
rst_n, presetn                          7.272       functional  asynchronous reset, whose release reaches
                                                                every synchronizer within a clk_wb cycle
sys_rst_n                               8.0         functional  the same within one clk_sys cycle
scan_out                                7.272,      functional  chains carry nothing that the top reads
                                        10.0
functional inputs, functional outputs   40.0        shift       no flop takes its functional data input and
                                                                the tester strobes only scan_out
======================================  ==========  ==========  ===========================================

presetn also drives the data input of a plain two-flop synchronizer in pclk,
whose output clears the APB transfer state and settings at a pclk edge. The
timer counts a data input as unconstrained when its only start is a port
without a clock, so presetn is given pclk at zero input delay. Its bound and
its removed hold check above still govern every presetn path.

Further exceptions:

* Case analysis as in the mode table. In shift the tester holds every reset
  inactive, so no flop is cleared under the chains.
* In the functional modes the setup and hold checks of the scan data pin
  (CLK to SCD) are disabled on every scan flop once the flops are scan
  flops. scan_en is low there, so no flop takes its scan data input, and
  the library gives these checks no condition on SCE. They are timed in shift.
* In shift the functional inputs also carry a zero input delay against
  scan_clk. It gives the flops behind them a clocked start, so the timer counts
  them as constrained, and the bound above sets their limit. Their hold cut is
  then a false path inside scan_clk. It rests on the case analysis of the same
  file: scan_en is 1, so every flop selects its scan data input and the
  functional data input is never captured.

No multicycle path is used.

Before and after the clock tree
-------------------------------

Each file can be read again after the tree is built, with ``clock_tree_built``
set to 1. The clocks are then propagated, and ``at_mean_arrival`` adds the
register nearest the mean arrival as the reference pin of every port budget.
Before the tree it gives the clock alone. The file must be read again between
the tree and timing repair, so that repair sees the budgets as sign-off does.

Sign-off entries
----------------

The sign-off configuration lists the three modes with their files, the port
drivers and loads, the scan port budgets and one crossing entry for each
scheme. The resets are listed for the functional modes only, since shift holds
them. In shift the functional inputs are bounded rather than timed, so they
are listed as crossings of scheme ``other``.

Results
-------

The early sign-off checks (lock, sdc, constrained, exceptions) were run in
all three modes on two netlists: the synthesized netlist of the current RTL,
and the netlist that the layout flow had built after scan swap and
stitching. The crossings check was run on
the synthesized netlist. The timer's own ``check_setup`` was run on the
stitched netlist with the slow and fast libraries loaded together, as the
layout steps load them.

=========================  ==========  ============  =============  ===========
Netlist                    sdc         constrained   exceptions     crossings
=========================  ==========  ============  =============  ===========
synthesized                33 of 33    26 of 26      3 of 3         13 of 14
synthesized, reset fix     33 of 33    26 of 26      3 of 3         14 of 14
stitched                   33 of 33    26 of 26      3 of 3         not run
=========================  ==========  ============  =============  ===========

``check_setup`` reported no unconstrained endpoint and no warning in any mode
on the stitched netlist.

The crossings check failed on the synthesized netlist of the RTL before that change::

    fail reset/rst_n: rst_n to activity_prescale[0]: stage 1 of 2
    (activity_prescale[0]) must feed one flip-flop of its own clock and
    nothing else ... and 337 more

Synthesis builds the scan bypass of ``pna_reset_sync`` as gates with a
consensus term (second stage AND rst_n), so case analysis on scan_mode no
longer cuts rst_n from the synchronous resets of clk_core. In wideband rst_n
then reaches 363 flops of clk_core (the front end, the sequencer, the core
end of the handshake and the activity toggle) without a synchronizer. With
the bypass written as a kit mux cell, as the test clock mux is, the check
passes (second row), and the RTL has taken that change.

Not checked yet:

* Slack, clock latency, the spread of port registers about the mean arrival
  and pulse width need a whole run on a routed layout.
* The crossings check was not run on the stitched netlist.

Speed grade pna_150
-------------------

The speed grade of release 1.2 has its own three files in
``constraints/pna_150/``, arranged as those above. They differ only where the
wideband period moves from 7.272 ns to 6.666 ns:

==============================  ==================  ==================
Item                            Releases 1.0, 1.1   pna_150
==============================  ==================  ==================
clk_wb period                   7.272               6.666
clk_core period, wideband       7.272               6.666
Setup unc. of clk_wb, clk_core  0.218 (3%)          0.2
smp_* input, wideband (max)     3.272               3.0
scan_in input, functional       2.909               2.666
Bounds of one clk_wb period     7.272               6.666
==============================  ==================  ==================

Every uncertainty and input delay is written as a number rather than computed
from the period, because 3% of 6.666 ns is 0.19998 ns, under the 0.2 ns of the
speed grade's limits. The reasons of every exception above still hold at
6.666 ns: each crossing is bounded by the shorter period of its two clocks,
which is now 6.666 ns wherever clk_wb or the wideband clk_core is one of them,
and the resets are bounded by one clk_wb period. The precision file keeps
clk_core at 10.0 ns and the shift file is that of 1.0. On the speed grade's
synthesized netlist the early sign-off checks passed in every mode (sdc 33 of
33, constrained 26 of 26, exceptions 3 of 3), as CI runs them on every
landing, and grade-signoff-1 passed the same checks and crossings (12 of 12)
on the routed layout.

Power-recovered level pna_lp
----------------------------

Release 1.3 uses the three files of releases 1.0 and 1.1 unchanged. The
dropped-pulse gating adds four clock gates in clk_core whose enables come from
flops of the same clock, which the tools time as gating checks, and no new
exception. lp-signoff-1 passed sdc (33 of 33), constrained (26 of 26),
exceptions (3 of 3) and crossings (12 of 12) on the routed layout, and CI runs
early sign-off on the synthesized netlist.

Compact derivative pna_compact and its metal-only ECO pna_compact_eco1
----------------------------------------------------------------------

Releases 1.4 and 1.5 use the three files of release 1.3 unchanged, with the
same 61 exceptions. The die of 1.4 changes no clock, budget or exception. The
clock switch interrupt of 1.5 adds three pclk flops and the logic before
``irq`` and bit 2 of the read data, all in pclk; its input, the switch pending
signal, already comes through the source enables' synchronizers, so it adds
no crossing and needs no exception. The spare flops' scan enable joins the
scan_en tree, so in shift mode they load their tied-low scan input and no apb
input reaches them (specification, section Clock switch interrupt of release
1.5). compact-signoff-2 and compact-eco1-signoff-2 each passed sdc (33 of 33),
constrained (26 of 26), exceptions (3 of 3, every exception with its reason
and matching a path) and crossings (12 of 12) on the routed layout.

Single-port derivative pna_sp
-----------------------------

Release 1.6 uses the three files of release 1.5 unchanged, with the same 61
exceptions. The single-port accumulators and twiddle table keep the clocks of
the macros that they replace (the cross-spectrum unit's and the engine's gated
clocks), and their address, enable and write come from flops of the same
clock, so no path, budget or exception changes. The read from the single-port
macro arrives earlier at the slow corner than from the two-port one, and the
paths into the macros are timed like every other SRAM path. sp-signoff-1
passed sdc (33 of 33), constrained (26 of 26), exceptions (3 of 3) and
crossings (12 of 12) on the routed layout, and CI runs early sign-off on the
synthesized netlist.
