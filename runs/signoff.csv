name,figure,value
whitefish_rbin,bench_cycles,10927
whitefish_rbin,bench_gcoeff_per_s,3.2003
whitefish_rbin,bench_long_short_stall_cycles,0
whitefish_rbin,bench_nonzero_pct,24.7
whitefish_rbin,bench_q_ready_drops,0
whitefish_rbin,cell_area_um2,12917.9
whitefish_rbin,core_area_um2,48308.8
whitefish_rbin,die_area_um2,48794.6
whitefish_rbin,excepted_endpoints,136
whitefish_rbin,exceptions,6
whitefish_rbin,hold_slack_ns,0.007156
whitefish_rbin,max_delays_ns,3.75
whitefish_rbin,period_ns,1.25
whitefish_rbin,power_mw,81.1965
whitefish_rbin,setup_slack_ns,0.100535
whitefish_rbin,synth_cells,59196
whitefish_rbin,timed_endpoints,91888
whitefish_rbin,wire_length_um,514099
