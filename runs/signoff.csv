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
