run,commit,stage,wns_wideband_ns,tns_ns,worst_hold_ns,overflow_tracks,router_drc,core_area_um2,record
place-1,aa2de5b,global placement,-2.987,-3.618,,,,3054724,placement.rst
route-1,697e333,detailed route,0.379,0.000,0.048,906,0,3057380,routing.rst
route-2,2325d01,detailed route,0.511,0.000,0.031,906,0,3057380,routing.rst
