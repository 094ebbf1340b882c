name,figure,value
monsaraz,bench_bist_cycles,5274
monsaraz,bench_pixels_per_kcycle,1000
monsaraz,cell_area_um2,813334
monsaraz,core_area_um2,2.09864e+06
monsaraz,die_area_um2,4e+06
monsaraz,excepted_endpoints,1028
monsaraz,exceptions,41
monsaraz,hold_slack_ns,0.072862
monsaraz,max_delays_ns,22
monsaraz,period_ns,8.333
monsaraz,power_mw,49.6339
monsaraz,setup_slack_ns,0.794749
monsaraz,synth_cells,25325
monsaraz,timed_endpoints,106943
monsaraz,wire_length_um,2.76242e+06
