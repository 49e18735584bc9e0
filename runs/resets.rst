Reset mends
===========

Two faults sat in the clock mux and the APB slave, which every level shares,
so every release from 1.0 to 1.6 carried both. We mended the RTL once, carried
it into each level's patched copy, and laid out and signed off all seven
levels again.

clk_core after a lone rst_n
---------------------------

A source that is stopped while ``rst_n`` is low keeps its enable flop at 1,
since that flop's synchronous reset needs an edge of the source. After four
pclk cycles of ``rst_n`` the force of that source is set, and it holds itself
while pclk sees the enable on. When the source starts after the release, its
reset synchronizer clears the enable for one or two of its own periods (7.3 to
14.5 ns at 137.5 MHz), and the enable returns at once because the request is
already up. pclk samples that dip every 20 ns and misses it at many phases, so
the force never cleared, STATUS stayed 0x61 and every core access ended with
PSLVERR.

The force of each source now also reaches that source's clock through a
two-flop synchronizer and holds the source's enable low while it is set. pclk
then sees the enable off for as long as it takes, releases the force, and the
enable rises again on the source's falling edge, so the mux stays glitch-free.

The clock_stop run of the testbench now stops clk_wb at each level, pulses
``rst_n`` alone and starts clk_wb again at 40 offsets across a pclk period:

==================================  ======================================
RTL                                 clock_stop
==================================  ======================================
before the mend (0cb8613)           fails at the first offset (0.0 ns,
                                    clk_wb stopped low): STATUS 61 after
                                    100 reads
after the mend                      passes, every offset and both levels
==================================  ======================================

presetn at the launch of a core access
--------------------------------------

The launch of a core access was a function of ``access_wait``,
``access_started`` and ``timeout_count``, which ``presetn`` cleared at once,
and it loaded the request, the held access and the start and timeout flags,
which ``presetn`` does not clear. The CONTROL data came from the settings
registers, which ``presetn`` also cleared at once. ``presetn`` falling within
the setup and hold window of the launch edge could therefore leave each of
those flops with its old or new value on its own.

The mend splits ``presetn`` in the APB slave:

* The response (PREADY, PSLVERR, PRDATA), IRQ_ENABLE, IRQ_STATUS, ``irq`` and
  the activity counter still clear at once.
* The transfer state, the run settings and the select's written flag take
  ``presetn`` through a plain two-flop synchronizer of the pin and clear at the
  second pclk edge after it falls. A copy of PREADY in the transfer state
  (``responded``) stands in for PREADY in the setup decode.
* The request is the one flop that takes ``presetn`` at its data input. The
  held access and ``access_started`` take the launch without it, and
  ``start_outstanding`` is set a cycle later from the request, so a dropped
  launch leaves no start behind.

The testbench's start sweep (table_reset) keeps its outcome in every cycle: no
run if ``presetn`` falls in the setup phase or the first access cycle, a run on
the written settings from cycle 2.

No zero-delay simulation can show the old fault, so ``make
check-presetn-crossing`` checks the netlist: a pclk flop that ``presetn`` does
not clear at once must not have its data input reached within one cycle by
``presetn`` or by a flop that it clears at once, except the request by
``presetn`` alone.

=====================================  =========================================
Netlist                                check_presetn_crossing
=====================================  =========================================
synthesized 1.0 before the mend        51 pclk flops fail: the request, the
(0cb8613)                              held access (47), ``start_outstanding``,
                                       ``blocked`` and the select
synthesized 1.0 after the mend         pass: 43 flops cleared at once, the
                                       request reached by ``presetn`` alone
bad case ``presetn_clear_on_launch``   94 flops fail
=====================================  =========================================

Cases that moved
----------------

Two reset cases of ``make sim-reset-cases`` passed on their bad inputs after
the first form of the mend:

* ``rtl_start_outstanding_kept``: ``start_outstanding`` first fell on any
  cycle without a request, which made the core reset's clear redundant. It is
  now set from the request a cycle after the launch, and the case fails
  table_reset again.
* ``rtl_start_live_settings``: the settings registers now clear two pclk edges
  after ``presetn`` falls, later than the core copies a start launched before
  it, so table_reset passes on it. This is a property of any mend that clears
  the settings at a pclk edge. ``make check-held-access`` catches the same
  fault in the netlist: the synthesized bad RTL fails on 44 clk_core flops
  reached from the settings registers. The testbench's late_ack run now writes
  other settings while a timed-out start waits, and fails on the case with
  "RUN_SETTINGS after a late start reads 0002a5a3, expected 00010000"
  (``make sim-reset-cases``, which expects that line).

Sign-off of the first form also found two gaps, mended before the layouts
below: the new force synchronizers were not listed as crossings, and the plain
synchronizer's data input from the ``presetn`` port counted as an
unconstrained endpoint (constraints notes, section Exceptions).

Every level again
-----------------

``make signoff-checks`` built the seven levels one after the other, and each
level's sign-off command (``--record``, four threads) started once the next
level's build had begun, at most three at a time. Rebuilding found three gaps
of the flow, each mended before the runs below:

* The view check of 1.0 failed at shift slow on scan_in[7] (model 11 ps under
  flat timing, allowed 10 ps). Chain 7 begins on the east side of the die, and
  the slew repair before the clock tree had buffered its scan input near that
  flop, so buffer_ports left the port alone and it drove 1.1 mm of wire.
* Sign-off of that 1.0 failed electrical/port_buffers on smp_valid: setup
  repair had removed the repair buffer that stood for its port buffer, and the
  port met an and2. Every input whose only load is not a buffer within 100 um
  of its pin now gets one at the core edge, and the input buffers are kept once
  sized (flow/cts_repair.tcl).
* The compact floorplan stopped, since the new 1.0 has pins in its die margin
  beyond the core, which scaled onto the compact core fell above it. Such pins
  now land on the core's last track, and a downward pass keeps the gap.

Sign-off of 1.1 first failed frozen, as the ECO now removes 14 other dead gates;
the exceptions and the size goals follow the new change list. The 1.5 change
list takes the inverse of access_wait, since no copy of the register had room
for a new load in the rebuilt 1.4.

Each level's sign-off before this round and now:

========  ================================  ================  ================  ==============  ====================  ============
Release   Run, commit                       Setup (ns)        Hold (ns)         Power (mW)      Placed logic (um2)    Verdict
========  ================================  ================  ================  ==============  ====================  ============
1.0       signoff-13, 42128dd               0.445 to 0.346    0.113 to 0.114    80.9 to 79.5    962,394 to 957,713    PASS
1.1       eco1-signoff-9, 42128dd           0.445 to 0.346    0.085 to 0.098    80.9 to 79.5    963,938 to 959,183    PASS
1.2       grade-signoff-8, 42128dd          0.493 to 0.499    0.090 to 0.095    88.0 to 88.1    972,085 to 972,540    PASS
1.3       lp-signoff-7, f6072f5             0.438 to 0.430    0.062 to 0.093    42.8 to 43.3    958,852 to 961,001    PASS
1.4       compact-signoff-5, c0efa35        0.445 to 0.352    0.083 to 0.077    42.4 to 43.5    949,006 to 966,391    PASS
1.5       compact-eco1-signoff-5, c0efa35   0.445 to 0.352    0.083 to 0.077    42.5 to 43.5    949,006 to 966,391    PASS
1.6       sp-signoff-4, c0efa35             0.437 to 0.560    0.057 to 0.075    42.5 to 42.8    945,798 to 957,873    PASS
========  ================================  ================  ================  ==============  ====================  ============

The earlier figures are those that runs/signoff.csv held before this round,
from the runs that the release notes name for each level's first layout.

Open and not checked
--------------------

* The view check of 1.6 fails one item (131 passed, 1 failed): at shift slow
  the model's hold slack is 10.4 ps under flat timing at all eight scan
  inputs, and its setup slack 9 ps over, against 10 ps allowed. The latest
  scan_clk sink of pna_sp is now a clk_nb flop of the clock mux (2.505 ns,
  against 2.19 ns in pna_compact), and the common offset of all eight ports
  points at the clock side of the model rather than the port wires; the cause
  was not found. ``make signoff-sp-checks`` stops there, and its other steps
  were run by hand and passed. (The cause was later found in the port wire of
  scan_clk and mended in the 1.6 flow: runs/views.rst.)
* The rebuild gave 1.0 a new die (2206.68 x 1387.26 um) from the outline rule,
  and the pin placer put 448 of the 450 signal pins at new places on their
  edges, in a new order on the west, east and south edges (the floorplan of
  0cb8613 against that of the rebuild). Keeping the first slot
  would need the 1.0 floorplan to read its outline and pins from a committed
  pin table; this round did not do it.
* Releases 1.0 to 1.3 did not run ``--release`` after the mends; 1.4 to 1.6
  passed it (runs/signoff.rst).
* ``scripts/check_sram_controls`` takes the kit's delay cells for latches. It
  runs on synthesized netlists, which hold none, so no result changes; the two
  new checks do not share the fault.
* No timing simulation with delays shows the launch edge; the structural check
  stands in for it.
