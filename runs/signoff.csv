name,figure,value
cdep_tile,bench_conflict_random_per_kcycle,1653
cdep_tile,bench_conflict_single_per_kcycle,500
cdep_tile,bench_cycles,18890
cdep_tile,bench_particles_per_kcycle,2000
cdep_tile,bench_steady_end_ns,11928
cdep_tile,bench_steady_start_ns,2272
cdep_tile,cell_area_um2,7442.9
cdep_tile,core_area_um2,20875.8
cdep_tile,die_area_um2,21543.9
cdep_tile,excepted_endpoints,0
cdep_tile,exceptions,4
cdep_tile,hold_slack_ns,0.007405
cdep_tile,period_ns,0.943
cdep_tile,power_mw,116.268
cdep_tile,setup_slack_ns,0.01157
cdep_tile,synth_cells,48933
cdep_tile,timed_endpoints,33584
cdep_tile,wire_length_um,293621
cdep_top,bench_conflict_random_per_kcycle,1653
cdep_top,bench_conflict_single_per_kcycle,500
cdep_top,bench_cycles,18890
cdep_top,bench_particles_per_kcycle,2000
cdep_top,bench_steady_end_ns,11928
cdep_top,bench_steady_start_ns,2272
cdep_top,cell_area_um2,3144.38
cdep_top,core_area_um2,106717
cdep_top,die_area_um2,106717
cdep_top,excepted_endpoints,256
cdep_top,exceptions,12
cdep_top,hold_slack_ns,0.006219
cdep_top,max_delays_ns,0.943
cdep_top,period_ns,0.943
cdep_top,power_mw,483.128
cdep_top,setup_slack_ns,0.005186
cdep_top,synth_cells,15201
cdep_top,timed_endpoints,16726
cdep_top,wire_length_um,341789
