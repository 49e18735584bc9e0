name,figure,value
pna,bench_multipliers,1
pna,bench_spectrum_cycles,4667
pna,cell_area_um2,962394
pna,core_area_um2,2.98916e+06
pna,die_area_um2,3.07025e+06
pna,excepted_endpoints,2534
pna,exceptions,61
pna,hold_slack_ns,0.113061
pna,max_delays_ns,65.272
pna,period_ns,7.272
pna,power_mw,80.8748
pna,setup_slack_ns,0.445022
pna,spectrum_cycles_over_target,-965
pna,synth_cells,55284
pna,timed_endpoints,28684
pna,wire_length_um,2.90494e+06
pna_150,bench_multipliers,1
pna_150,bench_spectrum_cycles,4667
pna_150,cell_area_um2,972085
pna_150,core_area_um2,2.98916e+06
pna_150,die_area_um2,3.07025e+06
pna_150,excepted_endpoints,2546
pna_150,exceptions,61
pna_150,hold_slack_ns,0.090363
pna_150,max_delays_ns,64.666
pna_150,period_ns,6.666
pna_150,power_mw,87.9702
pna_150,setup_slack_ns,0.492673
pna_150,spectrum_cycles_over_target,-965
pna_150,synth_cells,56135
pna_150,timed_endpoints,29046
pna_150,wire_length_um,2.87669e+06
pna_compact,bench_multipliers,1
pna_compact,bench_spectrum_cycles,4667
pna_compact,cell_area_um2,949006
pna_compact,core_area_um2,2.52778e+06
pna_compact,die_area_um2,2.6025e+06
pna_compact,die_aspect,1.60379
pna_compact,excepted_endpoints,2546
pna_compact,exceptions,61
pna_compact,hold_slack_ns,0.082681
pna_compact,max_delays_ns,65.272
pna_compact,period_ns,7.272
pna_compact,power_mw,42.437
pna_compact,setup_slack_ns,0.444576
pna_compact,spectrum_cycles_over_target,-965
pna_compact,synth_cells,53876
pna_compact,timed_endpoints,28874
pna_compact,wire_length_um,2.79187e+06
pna_compact_eco1,bench_multipliers,1
pna_compact_eco1,bench_spectrum_cycles,4667
pna_compact_eco1,cell_area_um2,949006
pna_compact_eco1,core_area_um2,2.52778e+06
pna_compact_eco1,die_area_um2,2.6025e+06
pna_compact_eco1,die_aspect,1.60379
pna_compact_eco1,excepted_endpoints,2550
pna_compact_eco1,exceptions,61
pna_compact_eco1,hold_slack_ns,0.082681
pna_compact_eco1,max_delays_ns,65.272
pna_compact_eco1,period_ns,7.272
pna_compact_eco1,power_mw,42.4536
pna_compact_eco1,setup_slack_ns,0.444576
pna_compact_eco1,spectrum_cycles_over_target,-965
pna_compact_eco1,synth_cells,54077
pna_compact_eco1,timed_endpoints,28889
pna_compact_eco1,wire_length_um,2.80286e+06
pna_eco1,bench_multipliers,1
pna_eco1,bench_spectrum_cycles,4667
pna_eco1,cell_area_um2,963938
pna_eco1,core_area_um2,2.98916e+06
pna_eco1,die_area_um2,3.07025e+06
pna_eco1,excepted_endpoints,2546
pna_eco1,exceptions,61
pna_eco1,hold_slack_ns,0.085299
pna_eco1,max_delays_ns,65.272
pna_eco1,period_ns,7.272
pna_eco1,power_mw,80.919
pna_eco1,setup_slack_ns,0.445009
pna_eco1,spectrum_cycles_over_target,-965
pna_eco1,synth_cells,55208
pna_eco1,timed_endpoints,28738
pna_eco1,wire_length_um,2.91007e+06
pna_lp,bench_multipliers,1
pna_lp,bench_spectrum_cycles,4667
pna_lp,cell_area_um2,958852
pna_lp,core_area_um2,2.98916e+06
pna_lp,die_area_um2,3.07025e+06
pna_lp,excepted_endpoints,2550
pna_lp,exceptions,61
pna_lp,hold_slack_ns,0.0624
pna_lp,max_delays_ns,65.272
pna_lp,period_ns,7.272
pna_lp,power_mw,42.8435
pna_lp,setup_slack_ns,0.437526
pna_lp,spectrum_cycles_over_target,-965
pna_lp,synth_cells,55462
pna_lp,timed_endpoints,28874
pna_lp,wire_length_um,2.80415e+06
pna_sp,bench_multipliers,1
pna_sp,bench_spectrum_cycles,4667
pna_sp,cell_area_um2,945798
pna_sp,core_area_um2,2.43275e+06
pna_sp,die_area_um2,2.50631e+06
pna_sp,die_aspect,1.6505
pna_sp,excepted_endpoints,2298
pna_sp,exceptions,61
pna_sp,hold_slack_ns,0.056974
pna_sp,max_delays_ns,65.272
pna_sp,period_ns,7.272
pna_sp,power_mw,42.5441
pna_sp,setup_slack_ns,0.436718
pna_sp,spectrum_cycles_over_target,-965
pna_sp,synth_cells,53377
pna_sp,timed_endpoints,28566
pna_sp,wire_length_um,2.64518e+06
