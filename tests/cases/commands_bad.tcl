global_placement -timing_driven -density 0.6 -random_seed 1
set faults [check_wiring]
