Release 1.6: single-port derivative pna_sp
==========================================

pna_sp is the function of release 1.5 on single-port accumulators and twiddle table, laid out afresh on a die
of at most 2,507,900 um2. Its sources are the copy of release 1.5 with ``sp/memory.patch`` (the memory
access) and ``sp/tb.patch`` (added bench checks); its flow is that of release 1.4 with
``flow/settings_sp.tcl`` and its own floorplan script ``flow/floorplan_sp.tcl``. Every run below used 8
flow threads.

Trial and breakdown
-------------------

Run sp-place-1 synthesized the patched copy with the settings of pna_compact (53,387 cells, 6,652
registers, area 1,344,494 um2 with macros, against 1,443,903 um2 for pna_compact) and placed it on the
floorplan of 1.4 with the new macros, the die derived from the goal. ``scripts/area_breakdown`` on the placed
database gave the tables of the specification (section "Single-port derivative of release 1.6"): 913,599 um2
of placed logic, 6,324 um2 under pna_compact's at the same stage, and a free band area of 1,350,467 um2
against 1,306,169 um2, so the placed density fell from 59.9% to 58.9%.

The floorplan script of 1.4 put ACR at the height of DL0 (136.97 um), 18.19 um below the core's north edge,
which the floorplan check fails ("ACR flush with the north core edge"), and it left ACR and ACI over band A.

Floorplans
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Placed setup
     - Global route
     - Wire
     - Setup, hold
   * - sp-grt-1
     - trial: 1.4 rows with the new macros, band A 55%
     - +0.397 ns
     - 219 tracks of overflow left on 139 edges after the last pass
     - 3.96 m
     - +0.425 ns, +0.100 ns
   * - sp-grt-2
     - data flow: DL0 and DL1 over band A, ACR, ACI, TW and WIN in the south row under band B, band A 58%
     - +0.592 ns
     - no overflow, tightest spot 103% in the corridor
     - 3.71 m
     - +0.501 ns, +0.101 ns

In sp-grt-1 fit channel 0 sat 61% in band B west, across DL1 and the record row from its unwrappers in band A
west; the cross-spectrum logic sat between ACR and ACI in band A east and the stack's east end. The cause is
the rows of 1.4: with ACR and ACI over band A, the cross-spectrum logic took band A's east half, and fit
channel 0 had to go below the record row.

The floorplan of sp-grt-2 follows the data flow: the front end in band A with the delay line, the spectrum
units in band B with the record row's pins and with the four macros that they read. Band A takes 58% of the
free height, as it now holds every front-end unit. The unit map of the placement (share of each unit's named
cells by band):

================  =====================  =======================================
Unit              sp-grt-1               sp-grt-2
================  =====================  =======================================
Fit channel 0     61% band B west        64% band A, 33% over REC2 and REC3
Fit channel 1     79% band A east        69% band A east, 27% north row east
Cross-spectrum    51% band A, 41% stack  86% band B west
Transform engine  75% band B east        100% band B east
Window writer     75% band B east        37% band B east, 57% over REC2 and REC3
Unwrappers        band A west            band A west
================  =====================  =======================================

We took sp-grt-2 to detailed routing. No third floorplan was needed, since the die goal is met by
construction on both.

Routed layout
-------------

Run sp-route-1 took the floorplan of sp-grt-2 through the tree, global route, detailed route and the routed
repair of release 1.4 (``make signoff-sp-checks``). The repair after the tree and at global route ran as in
1.4, and the routed repair found nothing to do ("no repair: every scene meets the margins").

==================================  ===============  ===============
Figure                              pna_compact      sp-route-1
==================================  ===============  ===============
Die                                 2,602,496 um2    2,506,310 um2
Core                                2,527,784 um2    2,432,748 um2
Placed logic, fill left out         949,006 um2      945,798 um2
Logic density in the free band      61.7%            60.2%
Setup, wideband slow, flow final    0.339 ns         0.328 ns
Hold, fast, flow final              0.094 ns         0.053 ns
clk_core skew and insertion, slow   0.292, 2.293 ns  0.369, 2.373 ns
clk_sys skew and insertion, slow    0.049, 0.869 ns  0.067, 1.116 ns
Wire length (detailed route)        2.79 m           2.65 m
Router violations, antennas         0, 0             0, 0
==================================  ===============  ===============

The breakdown of the routed database (``make area-breakdown``): scan flops 422,567 um2, other logic
433,863 um2, repair buffers 45,852 um2, clock tree 20,007 um2, spare cells 14,049 um2 (87 groups), hold
cells 7,445 um2, tie cells 1,894 um2. The hold cells are 1,289 um2 more than those of 1.4, since the clock
trees are longer on the new arrangement (clk_core insertion +0.08 ns, skew +0.08 ns).

The project's checks on the routed netlist passed: the floorplan check (71 items) and its bad input
compact_pins_swapped, equivalence of the stitched netlist with the RTL, the view check (132 passed, 0 failed)
and its six bad copies (the GDS copy deletes the window macro's reference, case views_gds_broken_1p_256x16),
the clock figures, the scan flop check (6,739 flops: 6,652 on chains, 87 unused spares) and its bad input,
scan shift of all eight chains, the four-state run, the clock switch simulation (200 switches, shortest
clk_core phase 3.640 ns, 200 settings of IRQ_STATUS.switched), their four netlist bad inputs, the reset rule
(79 SRAM inputs and gate enables, none reached by an asynchronous clear), the reset runs from random starts
(18 of 18) and the supply sources.

Function
--------

* The twelve runs of the description pass on the patched copy (``make sp-sim-bench``), and with the bench
  patch the run table_reset also cuts a TWIDDLE write by presetn and by rst_n in each of its 11 pclk cycles:
  the word read back whole-new after 9 of the 11 presetn cuts and 6 of the 11 rst_n cuts and whole-old after
  the rest, and the transfer itself ended cut or refused in 9 and 6 of them (the run's own lines in the reset
  runs of ``make signoff-sp-checks``).
* ``make sp-sim-cycles`` runs workload, single and the three gated-stretch runs with the bench's event log on
  pna_sp and on the copy of release 1.5 with the same bench patch. Every event (irq, end of pass, buffer
  release, records taken, pulses done and dropped, idle and done) falls at the same time on both: 157, 1,761,
  339, 101 and 43 events. The workload's spectrum_cycles is 4,667 and its PULSES_DROPPED 100 on both copies.
* ``make sp-sim-multipliers-2`` runs single, workload and precision on a copy of the top with m = 2; all pass
  and the accumulator assertion stays quiet (the workload reads MULTIPLIERS = 2).
* Bad inputs (``make sp-sim-cases``): with m = 3 elaboration stops on the refusal; with the accumulator
  writes and the end of the pass one cycle later, the assertion fires ("accumulator read of bin ... and write
  of bin ... requested in the same cycle"), the workload run fails on a bin that is no sum of whole pulses,
  and the cycle comparison fails for workload and single (pass done 7.272 ns late). The run single passes its
  own checks with that change, since its model check has one pulse; the comparison catches it there.

Sign-off
--------

Run sp-signoff-1 (the command on the working tree after commit 1e0bc0e, before the bench patch) passed 30
items and failed two. Frozen could not read the routed 1.0 DEF, whose TW is the 64x64 macro that the level's
LEFs did not include ("unknown library cell referenced (RM_IHPSG13_1P_64x64_c2_bm_bist)"), and record had no
row yet. The configuration now lists the 64x64 macro for its LEF alone, and the sign-off notes that the level
places none ("is not placed at this level, so its views were not compared"); a run of frozen alone then
passed (2 of 2).

Run sp-signoff-2 (commit f2f818a, ``--record``) ended in SIGNOFF PASS with 31 passed and wrote 17 figures
to runs/signoff.csv:

    PASS  frozen       2 of 2 items passed
    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed        lines 99.1%, branches 97.1%
    PASS  mutants      2 of 2 items passed        all 100.0%, control 85.0%
    PASS  slack        69 of 69 items passed      setup +0.437 ns, hold +0.057 ns
    PASS  power        6 of 6 items passed        42.54 mW
    PASS  ir           2 of 2 items passed        0.27% (3.27 mV)
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  faults       4 of 4 items passed
    SIGNOFF PASS pna_sp: 31 passed; not applicable: rebuilt, levels, record

Run release-9 (commit d69f991, ``--release``) on the same database ended in SIGNOFF PASS with 32 passed and
record 19 of 19.

The three control mutants that survive are those of releases 1.3 to 1.5 (tb/README.rst, section Mutants):
lane 0's g_bin written in phases 0 to 2 (now at pna_cross.v:548), timeout_count without its presetn clear and
host_access without its rst_n clear. None changes a port.

Not checked
-----------

* The floorplan was judged at global route on two arrangements; the die goal is met by construction on both,
  so no third one was tried, and the band share (58%) and the order of the south row were set by reasoning,
  not measured against alternatives.
* The cycle comparison runs five runs; the other runs of the description and the reset runs are judged by
  the bench and the model alone.
* m = 2 runs three runs of the description on the RTL; it is not laid out.
