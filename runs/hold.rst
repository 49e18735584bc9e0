Hold margins
============

The requirements name hold at the sample inputs and at the SRAM pins, in both
functional modes, as a known risk. We read the worst hold paths of every mode
at the fast corner with ``make hold-report``, which times one mode at a time
with the fast corner's extracted parasitics and sorts the endpoints by class
(sample, APB, trace and scan inputs, SRAM pins, lockup latches, crossings and
other registers). It also follows every hold buffer (the repair names them
``hold*``) to the pins it feeds and back to the port it starts from, if any.

The figures are from the routed database of commit a57d8a9, the one that run
signoff-4 signed off. Earlier figures are from route-3 (the layout of
signoff-1) and route-5 (the die at the origin, before the routed ECO).

Worst hold slack by class
-------------------------

Fast corner, ns, in the flow's own timing:

======================  =========  =========  =========  ===============
Class                   route-3    route-5    a57d8a9    Where
======================  =========  =========  =========  ===============
Sample inputs           0.316      0.304      0.297      smp_data[43]
SRAM pins               0.067      0.055      0.120      rec1 A_DIN[23]
APB inputs              0.149      0.144      0.144      apb_pwdata[11]
Trace inputs            0.096      0.105      0.114      trc_in[62]
Lockup latches          0.133      0.122      0.124      scan_lockup_0_2
Shift, registers        0.041      0.023      0.124      see below
Functional, worst       0.067      0.055      0.114      trc_in[62]
======================  =========  =========  =========  ===============

The table gives wideband. Precision agrees within 7 ps, since the two modes
share every tree below the clock mux; the route-5 sample input figure is
precision's.

Sample inputs
~~~~~~~~~~~~~

The sample inputs close hold by structure. Their minimum budget is 0.3 ns
after the mean clk_core arrival, and the capture flops sit near the west edge
where the clk_core tree arrives close to the mean (0.96 ns against 0.88 ns at
the reference register). The worst path has 0.297 ns of slack::

    smp_data[43] -> u_front.sample_data[43]/D   arrival 1.22  required 0.92
    slack 0.30 (0.297 unrounded)

No hold buffer lies on any sample or APB input path.

SRAM pins
~~~~~~~~~

The SRAM pins close hold by buffers. The macros' Liberty asks for 0.33 ns of
hold at the fast corner, and with 0.05 ns of uncertainty that is more than a
flop's clock-to-output (0.17 ns) and a gate or two. The SRAM clock lead, which
puts each SRAM clock pin 0.14 to 0.22 ns ahead of the mean flop arrival for
the read paths, covers part of it: at rec1 A_DIN[23] the macro's clock arrives
at 0.86 ns and the launching flop's at 0.87 ns. The rest is buffering::

    u_spectrum.u_window.write_data[23]/CLK   0.87
    .../Q                                    1.04
    nand2, o21ai, rebuffer                   1.25
    hold13722 (buf_1)                        1.30   data arrival
    u_rec1.u_macro/A_CLK                     0.86
    uncertainty, pessimism, library hold     1.18   data required
    slack                                    0.12

Shift mode
~~~~~~~~~~

Before the routed ECO the worst shift paths were short functional D paths
inside the clock mux, which the flow times in shift because it leaves
scan_en free so that shift paths get repair: ``u_clock_mux.nb_force`` to the
first stage of ``u_nb_on_in_wb`` at 0.023 ns (route-5). Sign-off holds scan_en
at 1 in shift and does not time these D pins (0.080 ns in signoff-1). After the
ECO the worst shift path is a trace flop into a lockup latch at 0.124 ns.

Hold buffers
------------

On a57d8a9 the design holds 813 hold buffers, 427 from the repairs ahead of
detailed routing and the rest from the routed ECO, which keeps 0.1 ns of hold
margin at the fast corner:

===============================  ======  =====================================
Feeds                            Count   Where
===============================  ======  =====================================
SRAM pins                        490     dl1 101, aci 81, acr 78, win 78,
                                         dl0 68, rec2 49, rec1 20, tw 8, rec3 7
Registers and logic              212     fit0 23, cross 20, window 18, APB 33,
                                         synchronizers 9, flattened logic 77
Output ports                     84      trc_out
Trace inputs                     26      trc_in to u_trace.first_stage
Scan input                       1       scan_in to u_fit1
===============================  ======  =====================================

On route-5, before the ECO, there were 427: 307 at SRAM pins and 120 at
registers and logic. On route-3 there were 343 (218 at SRAM pins).

No path shows a fault: every class has positive slack with the structure
described above, and the margins rose with the routed ECO. The sign-off
figures are in runs/signoff.rst.
