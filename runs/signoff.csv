name,figure,value
monsaraz,bench_bist_cycles,5274
monsaraz,bench_pixels_per_kcycle,1000
monsaraz,cell_area_um2,809509
monsaraz,core_area_um2,2.09864e+06
monsaraz,die_area_um2,3.93626e+06
monsaraz,excepted_endpoints,1022
monsaraz,exceptions,41
monsaraz,hold_slack_ns,-1.32554
monsaraz,max_delays_ns,22
monsaraz,period_ns,8.333
monsaraz,power_mw,49.9276
monsaraz,setup_slack_ns,-0.01933
monsaraz,synth_cells,25325
monsaraz,timed_endpoints,106943
monsaraz,wire_length_um,2.74192e+06
