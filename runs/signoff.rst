Sign-off
========

Run signoff-1 is ``make signoff`` from a clean checkout of commit bc7a450 (m =
1): the flow to GDS and views, the project's checks on the routed netlist, and
the sign-off command over every check, recorded in runs/signoff.csv. An earlier
whole run on commit 2325d01 (m = 2) failed two checks, which the next section
covers.

Failures of the run at m = 2
----------------------------

::

    FAIL  structure    6 of 7 items passed, 39 s
        fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
    FAIL  crossings    10 of 12 items passed, 94 s
        fail synchroniser/u_clock_mux.wb_enable: in mode precision, u_clock_mux.nb_enable to u_clock_mux.u_nb_on_in_wb.first_stage: stage 1 of 2 (u_clock_mux.u_nb_on_in_wb.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_1_0, u_clock_mux.u_nb_on_in_wb.second_stage, ...

* The APB slave stopped reading the enable and the two low address bits when it
  began to answer a transfer whose setup phase its reset synchronizer had hidden.
  They are listed as unread, with that reason.
* The scan chains of the clk_wb and clk_nb mux domains left their domain on a
  synchronizer's first stage, so that stage also drove a lockup latch. The
  stitching now moves such a flop away from the end of its domain's run.
* A crossing entry for the functional inputs in shift matched nothing and was
  dropped.

Every other check passed, DRC with the kit's extra rules included (1,707 s).

Result at m = 1
---------------

The project's checks before the command::

    87 SRAM inputs and gate enables checked, 0 reached by an asynchronous clear
    PASS sim-scan: 8 chains shifted by their lengths, clk_core phases at least 3.6 ns after scan exit
    PASS sim-clock-switch: 200 switches, clk_core phases at least 3.6 ns
    PASS sim-xcheck: apb_pready, apb_pslverr, irq, apb_prdata, trc_out and scan_out known after the resets
    PASS every clock figure within its limit

The command's summary::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  bench        19 of 19 items passed, 21 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 50 s
    PASS  crossings    11 of 11 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  parasitics   3 of 3 items passed, 119 s
    PASS  electrical   28 of 28 items passed, 121 s
    PASS  corners      15 of 15 items passed, 122 s
    PASS  slack        69 of 69 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 123 s
    PASS  constrained  26 of 26 items passed, 270 s
    PASS  clocks       27 of 27 items passed, 271 s
    PASS  exceptions   3 of 3 items passed, 271 s
    PASS  sdc          33 of 33 items passed, 271 s
    PASS  macros       19 of 19 items passed, 274 s
    PASS  routing      6 of 6 items passed, 289 s
    PASS  gatesim      24 of 24 items passed, 314 s
    PASS  power        6 of 6 items passed, 330 s
    PASS  rtl          7 of 7 items passed, 371 s
    PASS  mutants      2 of 2 items passed, 372 s
    PASS  ir           2 of 2 items passed, 472 s
    PASS  drc          3 of 3 items passed, 522 s
    PASS  lvs          13 of 13 items passed, 538 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack from sign-off's own extraction and timing (ns):

=========  ============  =====  =====
Mode       Corner Setup  Hold
=========  ============  =====  =====
wideband   slow          0.456  0.179
wideband   fast          2.189  0.063
precision  slow          1.696  0.179
precision  fast          2.909  0.063
shift      slow          2.019  0.212
shift      fast          2.441  0.080
=========  ============  =====  =====

Other figures: static drop 0.44% (5.2 mV), power 80.4 mW on the workload run,
utilization 54.1% with the tree and repair cells, 63,106 placed cells,
coverage 99.0% of lines and 97.0% of branches, mutants 29 of 30 and 17 of 20.
The kit's extra DRC rules were left out of this run, as a release of this size
leaves them out ([decks] extra_rules = false); they passed at m = 2.
