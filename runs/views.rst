Clock port nets and the model check
===================================

After the reset mends, the view check of release 1.6 failed one item of 132
on the hand-off of run sp-signoff-4 (commit c0efa35): at shift slow the timing
model's hold slack at all eight scan inputs was 10.4 ps under flat timing of
the routed netlist, against 10 ps allowed. ``make signoff`` stopped at 1.6's
checks.

Cause
-----

One scan input, scan_in[3], timed by hand on the views of sp-signoff-4 with
``report_checks -path_delay min -format full_clock_expanded``, flat and in the
check's context:

=====================================  ==========  ==========
Term, ns                               Flat        Model
=====================================  ==========  ==========
scan_clk port, late (driving cell)     0.0938      0.1022
hold from the port: capture latency,   1.4187      1.4206
library hold, less the data path
slack                                  0.3592      0.3490
=====================================  ==========  ==========

Both sides take the reference register's early arrival (1.9147 ns) for the
input delay, and flat timing credits no common clock path at an input, so
8.4 ps of the 10.2 ps came from the port's own net. scan_clk's net had 60 fF
of wire and the same 76 fF in all: the tree builder had put its root buffer
at (331.7, 362.9) um, 560 um from the pin at the west edge, where the
scan_clk sinks of the west muxes and of the pclk and clk_sys test muxes at
the east edge balance. Flat timing reads that net with its resistance, which
shields part of the wire from the driving cell; the model lumps the whole
net onto its scan_clk pin, so the driving cell sees it all and the model's
clock arrives late. The offset of every level at shift slow follows the wire
of that net (flat_shift_slow.nets and check_views.txt of each view check):

=========  ===================  ==========================
Release    scan_clk port wire   Scan input hold, model
                                less flat
=========  ===================  ==========================
1.4, 1.5   8.7 fF               -2 ps
1.2        26.5 fF              -4 to -3 ps
1.0        38.0 fF              -7 to -6 ps
1.3        47.7 fF              -8 ps
1.6        60.4 fF              -10.4 ps
=========  ===================  ==========================

The force synchronizer that the mend added on clk_nb, which the earlier
record suspected, is not a term: the model's arc from the port matched flat
timing within 2 ps.

Mend
----

``flow/cts.tcl`` gained a step after the tree is built, taken where the
settings set ``clock_port_reach``: a clock input whose nearest load stands
further than that from its pin gets a root buffer (``cts_root_buffer``) at
the core edge beside the pin, and the new net below it keeps the port net's
non-default rule and clock use. pna_sp sets 100 um. Its rebuild buffered
scan_clk (nearest load 560.2 um) and pclk (167.5 um); clk_wb, clk_nb and
clk_sys were within reach (reports/clock_port_buffers.txt). The other levels
leave the setting unset, and their clock tree stages rebuilt byte for byte.

The rebuilt pna_sp, from the scan clock stage at commit 2092136:

* scan_clk's port net holds 3.6 fF of wire.
* View check: 132 passed, 0 failed; scan input hold at shift slow -0.001 ns
  (flat 0.371, model 0.369 ns), at shift fast -0.001 ns.
* Flow's final timing: setup +0.500 ns (wideband slow), hold +0.051 ns
  (shift fast).

Sign-off of every level
-----------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_LANE_THREADS=4`` on the build of
commit 2092136, which also carries the locked testbench with the changed
late_ack run, took 8,940 s: 1,995 s for the project's checks of the seven
levels one after the other, and 6,945 s for the seven commands three at a
time. Every level's checks passed, the view check of each with its six bad
copies (133 items for 1.0 to 1.5, 132 for 1.6). The clock tree stage of 1.0,
1.2, 1.3 and 1.4 ran again for the new step in ``flow/cts.tcl`` and wrote the
same database as before, so their later stages and the ECOs of 1.1 and 1.5
were not redone; only pna_sp was laid out again, and only its figures moved
in runs/signoff.csv.

=========  ======================  ===================================
Release    Run                     Result
=========  ======================  ===================================
1.0        signoff-14              SIGNOFF PASS, 29 passed, recorded
1.1        eco1-signoff-10         SIGNOFF PASS, 30 passed, recorded
1.2        grade-signoff-9         SIGNOFF PASS, 30 passed, recorded
1.3        lp-signoff-8            SIGNOFF PASS, 31 passed, recorded
1.4        compact-signoff-6       SIGNOFF PASS, 31 passed, recorded
1.5        compact-eco1-signoff-6  SIGNOFF PASS, 31 passed, recorded
1.6        sp-signoff-5            SIGNOFF PASS, 31 passed, recorded
=========  ======================  ===================================

pna_sp against sp-signoff-4: setup +0.580 ns (was +0.560), hold +0.071 ns
(was +0.075), 42.72 mW (was 42.79), static drop 0.26% (3.18 mV, unchanged),
placed cells 954,220 um2 (was 957,873), clk_core skew and insertion 0.364 and
2.432 ns at the slow corner (was 0.360 and 2.429), and the mean scan_clk
arrival at the port registers 2.076 ns at the slow corner (was 2.058).

``make signoff-sp-run SP_SIGNOFF_ARGS=--release
SP_SIGNOFF_OUT=build/signoff/release-pna_sp SIGNOFF_THREADS=6`` followed on the
same database at commit dd3320b, which adds only the record to 2092136::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pna_sp: 32 passed; not applicable: rebuilt, levels

This is release-13.
