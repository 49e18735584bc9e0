name,figure,value
pna,bench_multipliers,1
pna,bench_spectrum_cycles,4667
pna,cell_area_um2,957713
pna,core_area_um2,2.98024e+06
pna,die_area_um2,3.06124e+06
pna,excepted_endpoints,2544
pna,exceptions,61
pna,hold_slack_ns,0.113783
pna,max_delays_ns,65.272
pna,period_ns,7.272
pna,power_mw,79.4591
pna,setup_slack_ns,0.3461
pna,spectrum_cycles_over_target,-965
pna,synth_cells,55350
pna,timed_endpoints,28626
pna,wire_length_um,2.84155e+06
pna_150,bench_multipliers,1
pna_150,bench_spectrum_cycles,4667
pna_150,cell_area_um2,972540
pna_150,core_area_um2,2.98024e+06
pna_150,die_area_um2,3.06124e+06
pna_150,excepted_endpoints,2556
pna_150,exceptions,61
pna_150,hold_slack_ns,0.09496
pna_150,max_delays_ns,64.666
pna_150,period_ns,6.666
pna_150,power_mw,88.1306
pna_150,setup_slack_ns,0.498781
pna_150,spectrum_cycles_over_target,-965
pna_150,synth_cells,56176
pna_150,timed_endpoints,28989
pna_150,wire_length_um,2.9308e+06
pna_compact,bench_multipliers,1
pna_compact,bench_spectrum_cycles,4667
pna_compact,cell_area_um2,966391
pna_compact,core_area_um2,2.52778e+06
pna_compact,die_area_um2,2.6025e+06
pna_compact,die_aspect,1.60379
pna_compact,excepted_endpoints,2560
pna_compact,exceptions,61
pna_compact,hold_slack_ns,0.076763
pna_compact,max_delays_ns,65.272
pna_compact,period_ns,7.272
pna_compact,power_mw,43.461
pna_compact,setup_slack_ns,0.352347
pna_compact,spectrum_cycles_over_target,-965
pna_compact,synth_cells,54252
pna_compact,timed_endpoints,28817
pna_compact,wire_length_um,2.90636e+06
pna_compact_eco1,bench_multipliers,1
pna_compact_eco1,bench_spectrum_cycles,4667
pna_compact_eco1,cell_area_um2,966391
pna_compact_eco1,core_area_um2,2.52778e+06
pna_compact_eco1,die_area_um2,2.6025e+06
pna_compact_eco1,die_aspect,1.60379
pna_compact_eco1,excepted_endpoints,2564
pna_compact_eco1,exceptions,61
pna_compact_eco1,hold_slack_ns,0.076763
pna_compact_eco1,max_delays_ns,65.272
pna_compact_eco1,period_ns,7.272
pna_compact_eco1,power_mw,43.4753
pna_compact_eco1,setup_slack_ns,0.352347
pna_compact_eco1,spectrum_cycles_over_target,-965
pna_compact_eco1,synth_cells,53985
pna_compact_eco1,timed_endpoints,28832
pna_compact_eco1,wire_length_um,2.91595e+06
pna_eco1,bench_multipliers,1
pna_eco1,bench_spectrum_cycles,4667
pna_eco1,cell_area_um2,959183
pna_eco1,core_area_um2,2.98024e+06
pna_eco1,die_area_um2,3.06124e+06
pna_eco1,excepted_endpoints,2556
pna_eco1,exceptions,61
pna_eco1,hold_slack_ns,0.098064
pna_eco1,max_delays_ns,65.272
pna_eco1,period_ns,7.272
pna_eco1,power_mw,79.496
pna_eco1,setup_slack_ns,0.3461
pna_eco1,spectrum_cycles_over_target,-965
pna_eco1,synth_cells,55179
pna_eco1,timed_endpoints,28680
pna_eco1,wire_length_um,2.84715e+06
pna_lp,bench_multipliers,1
pna_lp,bench_spectrum_cycles,4667
pna_lp,cell_area_um2,961001
pna_lp,core_area_um2,2.98024e+06
pna_lp,die_area_um2,3.06124e+06
pna_lp,excepted_endpoints,2560
pna_lp,exceptions,61
pna_lp,hold_slack_ns,0.093038
pna_lp,max_delays_ns,65.272
pna_lp,period_ns,7.272
pna_lp,power_mw,43.2924
pna_lp,setup_slack_ns,0.430167
pna_lp,spectrum_cycles_over_target,-965
pna_lp,synth_cells,55460
pna_lp,timed_endpoints,28816
pna_lp,wire_length_um,2.96046e+06
pna_sp,bench_multipliers,1
pna_sp,bench_spectrum_cycles,4667
pna_sp,cell_area_um2,954220
pna_sp,core_area_um2,2.43275e+06
pna_sp,die_area_um2,2.50631e+06
pna_sp,die_aspect,1.6505
pna_sp,excepted_endpoints,2304
pna_sp,exceptions,61
pna_sp,hold_slack_ns,0.070667
pna_sp,max_delays_ns,65.272
pna_sp,period_ns,7.272
pna_sp,power_mw,42.7187
pna_sp,setup_slack_ns,0.579542
pna_sp,spectrum_cycles_over_target,-965
pna_sp,synth_cells,53775
pna_sp,timed_endpoints,28509
pna_sp,wire_length_um,2.69034e+06
