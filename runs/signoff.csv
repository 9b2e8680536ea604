name,figure,value
whitefish_rbin,bench_cycles,13615
whitefish_rbin,bench_gcoeff_per_s,3.2002
whitefish_rbin,bench_idle_swap_l_wait_cycles,3
whitefish_rbin,bench_idle_swap_latency_cycles,26
whitefish_rbin,bench_idle_swap_m_wait_cycles,3
whitefish_rbin,bench_isolated_tu_latency_cycles,26
whitefish_rbin,bench_large_small_q_ready_drops,0
whitefish_rbin,bench_long_core_reset_first_beat_cycles,13
whitefish_rbin,bench_long_short_stall_cycles,0
whitefish_rbin,bench_nonzero_pct,24.69
whitefish_rbin,bench_q_ready_drops,0
whitefish_rbin,bench_queue_pause_cycles,1500
whitefish_rbin,bench_queue_pause_h_rc_after_w_cycles,-958
whitefish_rbin,bench_queue_pause_h_word_after_w_cycles,-1011
whitefish_rbin,bench_short_core_reset_first_beat_cycles,15
whitefish_rbin,cell_area_um2,13717.2
whitefish_rbin,core_area_um2,50662.6
whitefish_rbin,die_area_um2,51160.1
whitefish_rbin,excepted_endpoints,136
whitefish_rbin,exceptions,6
whitefish_rbin,hold_slack_ns,0.004991
whitefish_rbin,max_delays_ns,3.75
whitefish_rbin,period_ns,1.25
whitefish_rbin,power_mw,82.4346
whitefish_rbin,setup_slack_ns,0.110717
whitefish_rbin,synth_cells,63325
whitefish_rbin,timed_endpoints,97576
whitefish_rbin,wire_length_um,533267
whitefish_rbin_1ghz,bench_cycles,13618
whitefish_rbin_1ghz,bench_gcoeff_per_s,4.0003
whitefish_rbin_1ghz,bench_idle_swap_l_wait_cycles,3
whitefish_rbin_1ghz,bench_idle_swap_latency_cycles,26
whitefish_rbin_1ghz,bench_idle_swap_m_wait_cycles,3
whitefish_rbin_1ghz,bench_isolated_tu_latency_cycles,26
whitefish_rbin_1ghz,bench_large_small_q_ready_drops,0
whitefish_rbin_1ghz,bench_long_core_reset_first_beat_cycles,13
whitefish_rbin_1ghz,bench_long_short_stall_cycles,0
whitefish_rbin_1ghz,bench_nonzero_pct,24.69
whitefish_rbin_1ghz,bench_q_ready_drops,0
whitefish_rbin_1ghz,bench_queue_pause_cycles,1500
whitefish_rbin_1ghz,bench_queue_pause_h_rc_after_w_cycles,-958
whitefish_rbin_1ghz,bench_queue_pause_h_word_after_w_cycles,-1011
whitefish_rbin_1ghz,bench_short_core_reset_first_beat_cycles,17
whitefish_rbin_1ghz,cell_area_um2,13768.2
whitefish_rbin_1ghz,core_area_um2,50662.6
whitefish_rbin_1ghz,die_area_um2,51160.1
whitefish_rbin_1ghz,excepted_endpoints,136
whitefish_rbin_1ghz,exceptions,6
whitefish_rbin_1ghz,hold_slack_ns,0.006939
whitefish_rbin_1ghz,max_delays_ns,3.5
whitefish_rbin_1ghz,period_ns,1
whitefish_rbin_1ghz,power_mw,102.675
whitefish_rbin_1ghz,setup_slack_ns,0.052601
whitefish_rbin_1ghz,synth_cells,63025
whitefish_rbin_1ghz,timed_endpoints,97576
whitefish_rbin_1ghz,wire_length_um,536153
whitefish_rbin_1ghz_idle,bench_cycles,13618
whitefish_rbin_1ghz_idle,bench_gcoeff_per_s,4.0003
whitefish_rbin_1ghz_idle,bench_idle_swap_l_wait_cycles,3
whitefish_rbin_1ghz_idle,bench_idle_swap_latency_cycles,26
whitefish_rbin_1ghz_idle,bench_idle_swap_m_wait_cycles,3
whitefish_rbin_1ghz_idle,bench_isolated_tu_latency_cycles,26
whitefish_rbin_1ghz_idle,bench_large_small_q_ready_drops,0
whitefish_rbin_1ghz_idle,bench_long_core_reset_first_beat_cycles,13
whitefish_rbin_1ghz_idle,bench_long_short_stall_cycles,0
whitefish_rbin_1ghz_idle,bench_nonzero_pct,24.69
whitefish_rbin_1ghz_idle,bench_q_ready_drops,0
whitefish_rbin_1ghz_idle,bench_queue_pause_cycles,1500
whitefish_rbin_1ghz_idle,bench_queue_pause_h_rc_after_w_cycles,-958
whitefish_rbin_1ghz_idle,bench_queue_pause_h_word_after_w_cycles,-1011
whitefish_rbin_1ghz_idle,bench_short_core_reset_first_beat_cycles,17
whitefish_rbin_1ghz_idle,cell_area_um2,13782.9
whitefish_rbin_1ghz_idle,core_area_um2,50662.6
whitefish_rbin_1ghz_idle,die_area_um2,51160.1
whitefish_rbin_1ghz_idle,excepted_endpoints,138
whitefish_rbin_1ghz_idle,exceptions,6
whitefish_rbin_1ghz_idle,hold_slack_ns,0.006939
whitefish_rbin_1ghz_idle,max_delays_ns,3.5
whitefish_rbin_1ghz_idle,period_ns,1
whitefish_rbin_1ghz_idle,power_mw,102.697
whitefish_rbin_1ghz_idle,setup_slack_ns,0.047374
whitefish_rbin_1ghz_idle,synth_cells,63210
whitefish_rbin_1ghz_idle,timed_endpoints,97632
whitefish_rbin_1ghz_idle,wire_length_um,537479
whitefish_rbin_eco,bench_cycles,13615
whitefish_rbin_eco,bench_gcoeff_per_s,3.2002
whitefish_rbin_eco,bench_idle_swap_l_wait_cycles,3
whitefish_rbin_eco,bench_idle_swap_latency_cycles,26
whitefish_rbin_eco,bench_idle_swap_m_wait_cycles,3
whitefish_rbin_eco,bench_isolated_tu_latency_cycles,26
whitefish_rbin_eco,bench_large_small_q_ready_drops,0
whitefish_rbin_eco,bench_long_core_reset_first_beat_cycles,13
whitefish_rbin_eco,bench_long_short_stall_cycles,0
whitefish_rbin_eco,bench_nonzero_pct,24.69
whitefish_rbin_eco,bench_q_ready_drops,0
whitefish_rbin_eco,bench_queue_pause_cycles,1500
whitefish_rbin_eco,bench_queue_pause_h_rc_after_w_cycles,-958
whitefish_rbin_eco,bench_queue_pause_h_word_after_w_cycles,-1011
whitefish_rbin_eco,bench_short_core_reset_first_beat_cycles,15
whitefish_rbin_eco,cell_area_um2,13717.2
whitefish_rbin_eco,core_area_um2,50662.6
whitefish_rbin_eco,die_area_um2,51160.1
whitefish_rbin_eco,excepted_endpoints,136
whitefish_rbin_eco,exceptions,6
whitefish_rbin_eco,hold_slack_ns,0.005454
whitefish_rbin_eco,max_delays_ns,3.75
whitefish_rbin_eco,period_ns,1.25
whitefish_rbin_eco,power_mw,82.5203
whitefish_rbin_eco,setup_slack_ns,0.100311
whitefish_rbin_eco,synth_cells,63325
whitefish_rbin_eco,timed_endpoints,97576
whitefish_rbin_eco,wire_length_um,533269
whitefish_rbin_idle,bench_cycles,13615
whitefish_rbin_idle,bench_gcoeff_per_s,3.2002
whitefish_rbin_idle,bench_idle_swap_l_wait_cycles,3
whitefish_rbin_idle,bench_idle_swap_latency_cycles,26
whitefish_rbin_idle,bench_idle_swap_m_wait_cycles,3
whitefish_rbin_idle,bench_isolated_tu_latency_cycles,26
whitefish_rbin_idle,bench_large_small_q_ready_drops,0
whitefish_rbin_idle,bench_long_core_reset_first_beat_cycles,13
whitefish_rbin_idle,bench_long_short_stall_cycles,0
whitefish_rbin_idle,bench_nonzero_pct,24.69
whitefish_rbin_idle,bench_q_ready_drops,0
whitefish_rbin_idle,bench_queue_pause_cycles,1500
whitefish_rbin_idle,bench_queue_pause_h_rc_after_w_cycles,-958
whitefish_rbin_idle,bench_queue_pause_h_word_after_w_cycles,-1011
whitefish_rbin_idle,bench_short_core_reset_first_beat_cycles,15
whitefish_rbin_idle,cell_area_um2,13731.9
whitefish_rbin_idle,core_area_um2,50662.6
whitefish_rbin_idle,die_area_um2,51160.1
whitefish_rbin_idle,excepted_endpoints,138
whitefish_rbin_idle,exceptions,6
whitefish_rbin_idle,hold_slack_ns,0.005446
whitefish_rbin_idle,max_delays_ns,3.75
whitefish_rbin_idle,period_ns,1.25
whitefish_rbin_idle,power_mw,82.5386
whitefish_rbin_idle,setup_slack_ns,0.100298
whitefish_rbin_idle,synth_cells,62949
whitefish_rbin_idle,timed_endpoints,97632
whitefish_rbin_idle,wire_length_um,534965
