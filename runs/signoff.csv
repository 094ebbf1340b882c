name,figure,value
monsaraz,bench_bist_cycles,5274
monsaraz,bench_pixels_per_kcycle,1000
monsaraz,cell_area_um2,506321
monsaraz,core_area_um2,2.09864e+06
monsaraz,die_area_um2,4.6656e+06
monsaraz,excepted_endpoints,2669
monsaraz,exceptions,60
monsaraz,hold_slack_ns,0.04372
monsaraz,max_delays_ns,189
monsaraz,period_ns,8.333
monsaraz,power_mw,45.7684
monsaraz,setup_slack_ns,0.84751
monsaraz,synth_cells,17409
monsaraz,timed_endpoints,71756
monsaraz,wire_length_um,1.59035e+06
monsaraz-eco,bench_bist_cycles,5274
monsaraz-eco,bench_pixels_per_kcycle,1000
monsaraz-eco,cell_area_um2,499787
monsaraz-eco,core_area_um2,2.09864e+06
monsaraz-eco,die_area_um2,4.6656e+06
monsaraz-eco,excepted_endpoints,2655
monsaraz-eco,exceptions,60
monsaraz-eco,hold_slack_ns,0.064888
monsaraz-eco,max_delays_ns,189
monsaraz-eco,period_ns,8.333
monsaraz-eco,power_mw,45.6175
monsaraz-eco,setup_slack_ns,1.01017
monsaraz-eco,synth_cells,17234
monsaraz-eco,timed_endpoints,71765
monsaraz-eco,wire_length_um,1.53651e+06
monsaraz150,bench_bist_cycles,5333
monsaraz150,bench_pixels_per_kcycle,1000
monsaraz150,cell_area_um2,506321
monsaraz150,core_area_um2,2.09864e+06
monsaraz150,die_area_um2,4.6656e+06
monsaraz150,excepted_endpoints,2669
monsaraz150,exceptions,60
monsaraz150,hold_slack_ns,0.04372
monsaraz150,max_delays_ns,195.4
monsaraz150,period_ns,6.666
monsaraz150,power_mw,52.6105
monsaraz150,setup_slack_ns,0.014011
monsaraz150,synth_cells,17409
monsaraz150,timed_endpoints,71756
monsaraz150,wire_length_um,1.59035e+06
