run,commit,level,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct
tile-synth-1,51a81ea,cdep_tile,synth,48514,,,,,,9665,
tile-place-vt,51a81ea,cdep_tile,place,48698,-0.133,-3.846,-0.010,0.10,,10326,47.0
tile-place-1,51a81ea,cdep_tile,place,45868,-0.001,-0.001,-0.009,0.10,,10111,46.0
tile-lanes-2,a689d64,cdep_tile,synth,49964,,,,,,9828,
tile-lanes-3,a689d64,cdep_tile,synth,59362,,,,,,11028,
tile-lanes-4,a689d64,cdep_tile,synth,48514,,,,,,9665,
tile-synth-lanes2,51a81ea,cdep_tile,synth,50395,,,,,,9887,
tile-synth-lanes3,51a81ea,cdep_tile,synth,59576,,,,,,11073,
tile-synth-2,51a81ea,cdep_tile,synth,48945,,,,,,9723,
tile-place-2,51a81ea,cdep_tile,place,46247,0.016,0.000,-0.011,0.10,,10176,46.0
top-place-1,d29ce29,cdep_top,place,15883,-0.027,-0.345,0.039,0.10,,96856,84.2
tile-cts-1,b2c7335,cdep_tile,cts,54379,0.003,0.000,0.006,,,10905,49.0
tile-grt-1,b2c7335,cdep_tile,grt,,0.001,0.000,0.010,0,,,
top-cts-trial-3,b2c7335,cdep_top,cts,19721,-0.185,-0.204,0.010,,,97210,84.0
tile-route-1,f38812f,cdep_tile,route,54885,0.026,0.000,-0.007,0,0,,
tile-final-1,f38812f,cdep_tile,final,54876,0.026,0.000,-0.006,0,0,10942,49.0
top-cts-1,9137a19,cdep_top,cts,19916,-0.168,-0.176,0.008,,,97226,85.0
tile-signoff-1,f38812f,cdep_tile,signoff,54876,0.026,0.000,-0.006,0,0,10852,49.3
tile-cts-2,6914173,cdep_tile,cts,,0.002,0.000,0.010,,,,
tile-grt-2,6914173,cdep_tile,grt,,-0.0005,-0.0005,0.010,0,,,
tile-final-2,580bf61,cdep_tile,final,54079,0.006,0.000,0.0028,0,0,10839,51.3
tile-signoff-2,4e19517,cdep_tile,signoff,54079,0.006,0.000,0.0035,0,0,10839,51.3
tile-signoff-3,580bf61,cdep_tile,signoff,54079,0.006,0.000,0.0035,0,0,10839,51.3
top-grt-2,abfceb8,cdep_top,grt,,-0.0333,-0.0384,0.010,0,,,
top-grt-3,4e19517,cdep_top,grt,,-0.0044,-0.0165,0.010,0,,,
top-trial-route,6914173,cdep_top,route,,-0.0076,-0.024,-0.0102,0,,,
top-final-1,8fed614,cdep_top,final,18989,-0.001,-0.001,-0.004,0,0,2802,84.3
top-signoff-1,8fed614,cdep_top,signoff,18989,-0.001,-0.001,-0.409,0,0,2802,84.3
tile-cts-3,c1c33a4,cdep_tile,cts,,,,0.010,,,7390,50.5
top-trial-2,3b49a22,cdep_top,grt,,0.0009,0.0,0.0101,0,,,
top-trial-3,da9a2a8,cdep_top,grt,,-0.0055,-0.0141,0.0101,0,,,
signoff-1,053cf62,cdep_tile,signoff,51511,0.0065,0.0,0.0031,0,0,7284,51.5
signoff-1,ec42bed,cdep_top,signoff,17338,0.0057,0.0,-0.142,0,0,2661,86.0
signoff-2,c2aadcb,cdep_tile,signoff,52469,0.0179,0.0,0.0068,0,0,7412,52.1
signoff-2,be1336d,cdep_top,signoff,18549,0.0112,0.0,-0.081,0,0,2784,86.1
signoff-3,9720eb2,cdep_tile,signoff,52882,0.0117,0.0,0.0067,0,0,7443,52.2
signoff-3,9720eb2,cdep_top,route,,,,,,,,
signoff-4,f008450,cdep_tile,signoff,52882,0.0117,0.0,0.0067,0,0,7443,52.2
signoff-4,f008450,cdep_top,signoff,19123,0.0030,0.0,-0.0035,0,0,2824,86.1
top-portskew-1,8a47a0a,cdep_top,cts,,,,,,,,
top-eco-1,f008450,cdep_top,eco,,0.0032,0.0,-0.0011,0,,,
signoff-5,7a4e91e,cdep_tile,signoff,52882,0.0117,0.0,0.0067,0,0,7443,52.2
signoff-5,7a4e91e,cdep_top,signoff,19123,0.0030,0.0,-0.0035,0,0,2824,86.1
top-fix-1,867c7ce,cdep_top,eco,,0.0063,0.0,0.0051,0,,,
top-fix-2,c5842d4,cdep_top,signoff,20486,0.0055,0.0,0.0091,0,0,3033,86.3
signoff-6,21e4e85,cdep_tile,signoff,52882,0.0117,0.0,0.0067,0,0,7443,52.2
signoff-6,21e4e85,cdep_top,signoff,20486,0.0055,0.0,0.0091,0,0,3033,86.3
shared-procs-1,c01c090,cdep_top,cts+eco,,0.0055,0.0,,,,,
top-ir-2,8eeac3d,cdep_top,place,,,,,,,,
signoff-7,f5359fe,cdep_tile,signoff,52882,0.0116,0.0,0.0074,0,0,7443,52.2
signoff-7,f5359fe,cdep_top,signoff,20235,0.0088,0.0,-0.0018,0,0,3016,86.3
top-fix-3,f7e244d,cdep_top,cts+signoff-timing,,0.0057,0.0,0.0048,0,,,
signoff-8,f7e244d,cdep_tile,signoff,52882,0.0116,0.0,0.0074,0,0,7443,52.2
signoff-8,f7e244d,cdep_top,signoff,20623,0.0057,0.0,0.0048,0,0,3044,86.3
top-fix-4,fa19cb8,cdep_top,signoff,20604,0.0106,0.0,0.0038,0,0,3043,86.3
top-mutants-1,39160b9,cdep_top,mutants,,,,,,,,
signoff-9,39160b9,cdep_tile,signoff,52882,0.0116,0.0,0.0074,0,0,7443,52.2
signoff-9,39160b9,cdep_top,signoff,20604,0.0106,0.0,0.0038,0,0,3043,86.3
signoff-9-release,39160b9,cdep_tile,signoff --release,,,,,,,,
signoff-9-release,39160b9,cdep_top,signoff --release,,,,,,,,
top-tree-check-1,39160b9,cdep_top,cts,,,,,,,,
signoff-10,77cdd58,cdep_tile,signoff,52882,0.0116,0.0,0.0074,0,0,7443,52.2
signoff-10,77cdd58,cdep_top,signoff,20717,0.0067,0.0,0.0085,0,0,3073,86.4
signoff-11,0ae6bbb,cdep_tile,signoff,52882,0.0116,0.0,0.0074,0,0,7443,52.2
signoff-11,1af802d,cdep_top,signoff,21121,0.0058,0.0,0.0081,0,0,3103,86.4
view-derate-1,ecd95e5,cdep_top,signoff-timing,,,,-0.0097,,,,
signoff-12-stopped,f32fb44,cdep_top,place,,,,,,,,
signoff-12,57a8208,cdep_tile,signoff,52882,0.0116,0.0,0.0074,0,0,7443,52.2
signoff-12,57a8208,cdep_top,grt,,-0.0004,-0.0004,0.0100,0,,,
signoff-12,57a8208,cdep_top,signoff,21691,0.0052,0.0,0.0062,0,0,3144,86.4
