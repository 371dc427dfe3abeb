name,figure,value
gaura_wpmr,bench_clocks_per_sample,4
gaura_wpmr,bench_clocks_per_symbol,128
gaura_wpmr,bench_ctrl_reset_min_ns,2450
gaura_wpmr,bench_ctrl_restart_latency_change_clocks,0
gaura_wpmr,bench_group_delay_samples,232.5
gaura_wpmr,bench_latency_clocks,350.733
gaura_wpmr,bench_latency_clocks_after_all_resets,350.733
gaura_wpmr,bench_latency_clocks_after_both_resets,350.733
gaura_wpmr,bench_latency_clocks_after_cap_reset,350.733
gaura_wpmr,bench_latency_clocks_after_dp_reset,350.733
gaura_wpmr,bench_latency_clocks_after_rst_n,349.733
gaura_wpmr,bench_latency_clocks_before_resets,350.733
gaura_wpmr,bench_latency_spread_clocks,0
gaura_wpmr,bench_rst_n_restart_latency_change_clocks,1
gaura_wpmr,cell_area_um2,1.04434e+06
gaura_wpmr,core_area_um2,2.82602e+06
gaura_wpmr,die_area_um2,6.612e+06
gaura_wpmr,excepted_endpoints,2563
gaura_wpmr,exceptions,22
gaura_wpmr,hold_slack_ns,0.041188
gaura_wpmr,latency_over_group_delay_clocks,-579.267
gaura_wpmr,max_delays_ns,62.5
gaura_wpmr,period_ns,7.5
gaura_wpmr,power_mw,37.5254
gaura_wpmr,setup_slack_ns,0.352198
gaura_wpmr,synth_cells,51146
gaura_wpmr,timed_endpoints,45643
gaura_wpmr,wire_length_um,2.66632e+06
