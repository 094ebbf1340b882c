name,figure,value
monsaraz,bench_bist_cycles,5274
monsaraz,bench_pixels_per_kcycle,1000
monsaraz,cell_area_um2,467163
monsaraz,core_area_um2,2.09864e+06
monsaraz,die_area_um2,4.6656e+06
monsaraz,excepted_endpoints,1072
monsaraz,exceptions,41
monsaraz,hold_slack_ns,0.076305
monsaraz,max_delays_ns,22
monsaraz,period_ns,8.333
monsaraz,power_mw,43.7824
monsaraz,setup_slack_ns,0.87062
monsaraz,synth_cells,16900
monsaraz,timed_endpoints,57233
monsaraz,wire_length_um,1.36257e+06
