name,figure,value
whitefish_rbin,bench_cycles,13615
whitefish_rbin,bench_gcoeff_per_s,3.2002
whitefish_rbin,bench_isolated_tu_latency_cycles,26
whitefish_rbin,bench_large_small_q_ready_drops,0
whitefish_rbin,bench_long_core_reset_first_beat_cycles,13
whitefish_rbin,bench_long_short_stall_cycles,0
whitefish_rbin,bench_nonzero_pct,24.69
whitefish_rbin,bench_q_ready_drops,0
whitefish_rbin,bench_short_core_reset_first_beat_cycles,15
whitefish_rbin,cell_area_um2,13764.9
whitefish_rbin,core_area_um2,48308.8
whitefish_rbin,die_area_um2,48794.6
whitefish_rbin,excepted_endpoints,136
whitefish_rbin,exceptions,6
whitefish_rbin,hold_slack_ns,0.007505
whitefish_rbin,max_delays_ns,3.75
whitefish_rbin,period_ns,1.25
whitefish_rbin,power_mw,82.376
whitefish_rbin,setup_slack_ns,0.126917
whitefish_rbin,synth_cells,62559
whitefish_rbin,timed_endpoints,97496
whitefish_rbin,wire_length_um,535189
whitefish_rbin_eco,bench_cycles,13615
whitefish_rbin_eco,bench_gcoeff_per_s,3.2002
whitefish_rbin_eco,bench_isolated_tu_latency_cycles,26
whitefish_rbin_eco,bench_large_small_q_ready_drops,0
whitefish_rbin_eco,bench_long_core_reset_first_beat_cycles,13
whitefish_rbin_eco,bench_long_short_stall_cycles,0
whitefish_rbin_eco,bench_nonzero_pct,24.69
whitefish_rbin_eco,bench_q_ready_drops,0
whitefish_rbin_eco,bench_short_core_reset_first_beat_cycles,15
whitefish_rbin_eco,cell_area_um2,13764.9
whitefish_rbin_eco,core_area_um2,48308.8
whitefish_rbin_eco,die_area_um2,48794.6
whitefish_rbin_eco,excepted_endpoints,136
whitefish_rbin_eco,exceptions,6
whitefish_rbin_eco,hold_slack_ns,0.00787
whitefish_rbin_eco,max_delays_ns,3.75
whitefish_rbin_eco,period_ns,1.25
whitefish_rbin_eco,power_mw,82.4639
whitefish_rbin_eco,setup_slack_ns,0.125309
whitefish_rbin_eco,synth_cells,62559
whitefish_rbin_eco,timed_endpoints,97496
whitefish_rbin_eco,wire_length_um,535189
