name,figure,value
monsaraz,bench_bist_cycles,5274
monsaraz,bench_pixels_per_kcycle,1000
monsaraz,cell_area_um2,466823
monsaraz,core_area_um2,2.09864e+06
monsaraz,die_area_um2,4.6656e+06
monsaraz,excepted_endpoints,1066
monsaraz,exceptions,41
monsaraz,hold_slack_ns,0.074182
monsaraz,max_delays_ns,22
monsaraz,period_ns,8.333
monsaraz,power_mw,43.9423
monsaraz,setup_slack_ns,0.989969
monsaraz,synth_cells,16642
monsaraz,timed_endpoints,56762
monsaraz,wire_length_um,1.36458e+06
