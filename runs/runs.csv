run,commit,stage,wns_wideband_ns,tns_ns,worst_hold_ns,overflow_tracks,router_drc,core_area_um2,record
place-1,aa2de5b,global placement,-2.987,-3.618,,,,3054724,placement.rst
route-1,697e333,detailed route,0.379,0.000,0.048,906,0,3057380,routing.rst
route-2,2325d01,detailed route,0.511,0.000,0.031,906,0,3057380,routing.rst
place-3,7947520,global placement,-0.258,-0.618,,,,2989155,routing.rst
route-3,7947520,detailed route,0.425,0.000,0.041,1,0,2989155,routing.rst
signoff-1,bc7a450,sign-off,0.456,0.000,0.063,1,0,2989155,signoff.rst
route-4,115e64b,detailed route,0.425,0.000,0.041,1,0,2989155,closure.rst
signoff-2,115e64b,sign-off,0.456,0.000,0.063,1,0,2989155,closure.rst
route-5,1013894,detailed route,0.263,0.000,0.023,2,0,2989155,closure.rst
signoff-3,bac39c6,sign-off (record failed),0.291,0.000,0.049,2,0,2989155,closure.rst
eco-1,c76db4d,routed ECO,0.442,0.000,0.114,2,0,2989155,closure.rst
signoff-4,a57d8a9,sign-off,0.445,0.000,0.113,2,0,2989155,signoff.rst
release-1,a57d8a9,release,0.445,0.000,0.113,2,0,2989155,release.rst
eco1-1,e8a8598,release 1.1 ECO (four-state run failed),0.442,0.000,0.089,2,0,2989155,eco1.rst
eco1-2,fbf8683,release 1.1 ECO (sign-off electrical failed),0.445,0.000,0.067,2,0,2989155,eco1.rst
eco1-3,c465fc6,release 1.1 ECO,0.442,0.000,0.114,2,0,2989155,eco1.rst
signoff-5,c518180,sign-off (1.0 rebuilt),0.445,0.000,0.113,2,0,2989155,signoff.rst
eco1-signoff-1,c518180,sign-off (release 1.1),0.445,0.000,0.085,2,0,2989155,signoff.rst
release-2,c518180,release (1.1),0.445,0.000,0.085,2,0,2989155,release.rst
grade-place-1,34aaf75,release 1.2 placement (working tree; no placement repair or record data stage),-1.512,-2.814,,,,2989155,grade.rst
grade-route-1,096bbb7,release 1.2 routed repair (view check failed),0.190,0.000,0.054,1,0,2989155,grade.rst
grade-route-2,096bbb7,release 1.2 routed repair (working tree; overflow),0.345,0.000,0.096,169,0,2989155,grade.rst
grade-route-3,096bbb7,release 1.2 routed repair (working tree; gating check 0.08 ns),0.085,0.000,0.088,1,0,2989155,grade.rst
grade-route-4,74f4c6d,release 1.2 routed repair,0.418,0.000,0.097,8,0,2989155,grade.rst
signoff-6,525052d,sign-off (1.0 rebuilt),0.445,0.000,0.113,2,0,2989155,signoff.rst
eco1-signoff-2,525052d,sign-off (1.1 rebuilt),0.445,0.000,0.085,2,0,2989155,signoff.rst
grade-signoff-1,525052d,sign-off (release 1.2 pna_150),0.493,0.000,0.090,8,0,2989155,signoff.rst
release-3,525052d,release (1.2 pna_150),0.493,0.000,0.090,8,0,2989155,release.rst
eco1-power-1,68da8fd,sign-off power only (1.1 rebuilt; 80.919 mW),,,,,,2989155,power.rst
signoff-drc-extra-1,68da8fd,sign-off DRC only with the extra rules (1.0 rebuilt; working tree),,,,,,2989155,power.rst
lp-place-1,68da8fd,release 1.3 placement (working tree; data enable without the run),0.362,0.000,,,,2989155,power.rst
lp-route-1,3bdf9c4,release 1.3 routed repair (working tree settings),0.371,0.000,0.056,1,0,2989155,power.rst
lp-norec-1,3bdf9c4,release 1.3 clock tree without power recovery (working tree),0.494,0.000,0.100,,,2989155,power.rst
lp-trial-1,3bdf9c4,sign-off (release 1.3 pna_lp; working tree; 42.84 mW),0.438,0.000,0.062,1,0,2989155,power.rst
signoff-7,ac55df9,sign-off (1.0 rebuilt; extra DRC rules),0.445,0.000,0.113,2,0,2989155,signoff.rst
eco1-signoff-3,ac55df9,sign-off (1.1 rebuilt),0.445,0.000,0.085,2,0,2989155,signoff.rst
grade-signoff-2,ac55df9,sign-off (1.2 pna_150 rebuilt),0.493,0.000,0.090,8,0,2989155,signoff.rst
lp-signoff-1,ac55df9,sign-off (release 1.3 pna_lp; open: design check's run limit; 42.84 mW),0.438,0.000,0.062,1,0,2989155,signoff.rst
release-4,ac55df9,release (1.3 pna_lp; fails only on the design check's run limit),0.438,0.000,0.062,1,0,2989155,release.rst
lp-faults-1,b053b88,sign-off faults only (1.3 pna_lp; working tree; 4 of 4),,,,,,2989155,power.rst
signoff-8,b053b88,sign-off (1.0 rebuilt),0.445,0.000,0.113,2,0,2989155,signoff.rst
eco1-signoff-4,b053b88,sign-off (1.1 rebuilt),0.445,0.000,0.085,2,0,2989155,signoff.rst
grade-signoff-3,b053b88,sign-off (1.2 pna_150 rebuilt),0.493,0.000,0.090,8,0,2989155,signoff.rst
lp-signoff-2,b053b88,sign-off (release 1.3 pna_lp; extra bench and faults; 42.84 mW),0.438,0.000,0.062,1,0,2989155,signoff.rst
compact-breakdown-1,679625b,area breakdown of the rebuilt pna_lp database,,,,,,2989155,compact.rst
compact-grt-1,working tree,release 1.4 global route (corridor 135.36 um),0.384,0.000,0.100,52,,2527784,compact.rst
compact-grt-2,working tree,release 1.4 global route (corridor 190.56 um),0.413,0.000,0.100,0,,2527784,compact.rst
compact-route-2,working tree,release 1.4 routed repair (no spare cells),0.385,0.000,0.091,0,0,2527784,compact.rst
compact-route-3,working tree,release 1.4 routed repair with spare cells,0.416,0.000,0.089,0,0,2527784,compact.rst
release-5,b053b88,release (1.3 pna_lp),0.438,0.000,0.062,1,0,2989155,release.rst
compact-trial-1,6ebf99d,sign-off (release 1.4 pna_compact; main build; no record row yet),0.467,0.000,0.090,0,0,2527784,compact.rst
signoff-9,5498fb0,sign-off (1.0 rebuilt; five levels),0.445,0.000,0.113,2,0,2989155,signoff.rst
lp-signoff-3,5498fb0,sign-off (1.3 pna_lp rebuilt),0.438,0.000,0.062,1,0,2989155,signoff.rst
compact-signoff-1,5498fb0,sign-off (release 1.4 pna_compact; recorded; 41.92 mW),0.467,0.000,0.090,0,0,2527784,compact.rst
release-6,5498fb0,release (1.4 pna_compact),0.467,0.000,0.090,0,0,2527784,compact.rst
eco1-signoff-5,5498fb0,sign-off (1.1 rebuilt; run again after running out of memory),0.445,0.000,0.085,2,0,2989155,signoff.rst
grade-signoff-4,5498fb0,sign-off (1.2 pna_150 rebuilt; run again after running out of memory),0.493,0.000,0.090,8,0,2989155,signoff.rst
compact-synth-1,working tree,synthesis estimate of pna_compact (longer search),-1.740,-494.656,,,,,compact.rst
compact-synth-2,working tree,synthesis estimate of pna_compact (area goal),-1.279,-381.254,,,,,compact.rst
compact-synth-3,working tree,synthesis estimate of pna_compact (longer search and area goal),-1.713,-635.615,,,,,compact.rst
compact-recovery-1,working tree,release 1.4 global route (longer search),0.422,0.000,0.100,5,,2527784,compact.rst
compact-recovery-2,working tree,release 1.4 global route (ties shared but split again; chains removed; lead target 0.25 ns),0.445,0.000,0.100,0,,2527784,compact.rst
compact-recovery-3,working tree,release 1.4 global route (ties kept; chains removed; longer search),0.447,0.000,0.101,1,,2527784,compact.rst
compact-recovery-4,working tree,release 1.4 routed repair (as -3 with the area goal; 0.400 ns at global route),0.339,0.000,0.094,0,0,2527784,compact.rst
compact-recovery-4-slack,working tree,sign-off slack and electrical on compact-recovery-4,0.445,0.000,0.083,0,0,2527784,compact.rst
compact-recovery-5,working tree,release 1.4 global route (SRAM lead limit 0.4 ns),0.719,0.000,0.100,0,,2527784,compact.rst
compact-recovery-6,working tree,release 1.4 clock tree without the lead target (same tree as compact-recovery-4),,,,,,2527784,compact.rst
signoff-10,27ce19f,sign-off (1.0 rebuilt; five levels three at a time),0.445,0.000,0.113,2,0,2989155,signoff.rst
eco1-signoff-6,27ce19f,sign-off (1.1 rebuilt),0.445,0.000,0.085,2,0,2989155,signoff.rst
grade-signoff-5,27ce19f,sign-off (1.2 pna_150 rebuilt),0.493,0.000,0.090,8,0,2989155,signoff.rst
lp-signoff-4,27ce19f,sign-off (1.3 pna_lp rebuilt),0.438,0.000,0.062,1,0,2989155,signoff.rst
compact-signoff-2,27ce19f,sign-off (release 1.4 pna_compact after area recovery; record renewed; 42.44 mW),0.445,0.000,0.083,0,0,2527784,compact.rst
release-7,485b665,release (1.4 pna_compact after area recovery),0.445,0.000,0.083,0,0,2527784,compact.rst
eco-route-3,c133516,spare-cell ECO route (release 1.5; 37 spare cells; 76 nets touched; timing from compact-eco1-partial-1),0.445,0.000,0.083,,0,2527784,compact_eco1.rst
compact-eco1-signoff-2,c133516,sign-off (release 1.5 pna_compact_eco1; recorded; 42.45 mW; 78 nets rerouted),0.445,0.000,0.083,,0,2527784,compact_eco1.rst
release-8,e574e38,release (1.5 pna_compact_eco1),0.445,0.000,0.083,,0,2527784,compact_eco1.rst
signoff-11,e574e38,sign-off (1.0 rebuilt; six-level make),0.445,0.000,0.113,,0,2989155,signoff.rst
eco1-signoff-7,e574e38,sign-off (1.1 rebuilt; six-level make),0.445,0.000,0.085,,0,2989155,signoff.rst
grade-signoff-6,e574e38,sign-off (1.2 pna_150 rebuilt; six-level make),0.493,0.000,0.090,,0,2989155,signoff.rst
lp-signoff-5,e574e38,sign-off (1.3 pna_lp rebuilt; six-level make),0.438,0.000,0.062,,0,2989155,signoff.rst
compact-signoff-3,e574e38,sign-off (1.4 pna_compact rebuilt; six-level make),0.445,0.000,0.083,,0,2527784,signoff.rst
compact-eco1-signoff-3,e574e38,sign-off (1.5 pna_compact_eco1 rebuilt; six-level make),0.445,0.000,0.083,,0,2527784,signoff.rst
sp-place-1,working tree,trial placement of pna_sp (rows of release 1.4 with the new macros; band A 55%),0.397,0.000,,,,2432748,sp.rst
sp-grt-1,working tree,global route of the trial floorplan of pna_sp (219 tracks left),0.425,0.000,0.100,219,,2432748,sp.rst
sp-place-2,1e0bc0e,placement of pna_sp (data-flow floorplan; band A 58%),0.592,0.000,,,,2432748,sp.rst
sp-grt-2,1e0bc0e,global route of pna_sp (data-flow floorplan),0.501,0.000,0.101,0,,2432748,sp.rst
sp-route-1,1e0bc0e,routed repair of pna_sp (none needed),0.328,0.000,0.053,0,0,2432748,sp.rst
sp-signoff-1,1e0bc0e,sign-off of pna_sp before the bench patch (frozen could not read the 1.0 DEF; no record),0.437,0.000,0.057,,0,2432748,sp.rst
sp-signoff-2,f2f818a,sign-off (release 1.6 pna_sp; recorded; 42.54 mW),0.437,0.000,0.057,,0,2432748,sp.rst
release-9,d69f991,release (1.6 pna_sp),0.437,0.000,0.057,,0,2432748,sp.rst
sp-signoff-3,a66e35c,sign-off (1.6 pna_sp rebuilt; seven-level make; --release),0.437,0.000,0.057,,0,2432748,signoff.rst
signoff-13,42128dd,sign-off (release 1.0 pna with the reset mends; recorded; 79.46 mW),0.346,0.000,0.114,,0,2980243,resets.rst
eco1-signoff-9,42128dd,sign-off (release 1.1 pna_eco1 with the reset mends; recorded; 79.50 mW),0.346,0.000,0.098,,0,2980243,resets.rst
grade-signoff-8,42128dd,sign-off (release 1.2 pna_150 with the reset mends; recorded; 88.13 mW),0.499,0.000,0.095,,0,2980243,resets.rst
lp-signoff-7,f6072f5,sign-off (release 1.3 pna_lp with the reset mends; recorded; 43.29 mW),0.430,0.000,0.093,,0,2980243,resets.rst
compact-signoff-5,c0efa35,sign-off (release 1.4 pna_compact with the reset mends; recorded; 43.46 mW),0.352,0.000,0.077,,0,2527784,resets.rst
compact-eco1-signoff-5,c0efa35,sign-off (release 1.5 pna_compact_eco1 with the reset mends; recorded; 43.48 mW),0.352,0.000,0.077,,0,2527784,resets.rst
sp-signoff-4,c0efa35,sign-off (release 1.6 pna_sp with the reset mends; recorded; 42.79 mW),0.560,0.000,0.075,,0,2432748,resets.rst
release-10,8bdf5e8,release (1.4 pna_compact with the reset mends),0.352,0.000,0.077,,0,2527784,signoff.rst
release-11,8bdf5e8,release (1.5 pna_compact_eco1 with the reset mends),0.352,0.000,0.077,,0,2527784,signoff.rst
release-12,8bdf5e8,release (1.6 pna_sp with the reset mends),0.560,0.000,0.075,,0,2432748,signoff.rst
signoff-14,2092136,sign-off (release 1.0 pna; make signoff with the late_ack bench; recorded; 79.46 mW),0.346,0.000,0.114,,0,2980243,views.rst
eco1-signoff-10,2092136,sign-off (release 1.1 pna_eco1; make signoff with the late_ack bench; recorded; 79.50 mW),0.346,0.000,0.098,,0,2980243,views.rst
grade-signoff-9,2092136,sign-off (release 1.2 pna_150; make signoff with the late_ack bench; recorded; 88.13 mW),0.499,0.000,0.095,,0,2980243,views.rst
lp-signoff-8,2092136,sign-off (release 1.3 pna_lp; make signoff with the late_ack bench; recorded; 43.29 mW),0.430,0.000,0.093,,0,2980243,views.rst
compact-signoff-6,2092136,sign-off (release 1.4 pna_compact; make signoff with the late_ack bench; recorded; 43.46 mW),0.352,0.000,0.077,,0,2527784,views.rst
compact-eco1-signoff-6,2092136,sign-off (release 1.5 pna_compact_eco1; make signoff with the late_ack bench; recorded; 43.48 mW),0.352,0.000,0.077,,0,2527784,views.rst
sp-signoff-5,2092136,sign-off (release 1.6 pna_sp; make signoff with the late_ack bench; recorded; 42.72 mW),0.580,0.000,0.071,,0,2432748,views.rst
release-13,dd3320b,release (1.6 pna_sp with the clock port buffers),0.580,0.000,0.071,,0,2432748,views.rst
