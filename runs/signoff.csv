name,figure,value
tkx_part,bench_balanced_drain_cycles,3174
tkx_part,bench_bound_latency_cycles,12
tkx_part,bench_bound_stall_cycles,238
tkx_part,bench_dr03_bound_hold_judged,3
tkx_part,bench_dr03_full_hold_judged,2
tkx_part,bench_dr03_long_hold_judged,5
tkx_part,bench_dr03_long_hold_refused_cycles,186
tkx_part,bench_dr03_short_hold_judged,3
tkx_part,bench_drain_margin_min_cycles,6877
tkx_part,bench_drain_peak_bound_cycles,12372
tkx_part,bench_drain_peak_cycles,5497
tkx_part,bench_empty_drain_cycles,3086
tkx_part,bench_insert_interval_cycles,6
tkx_part,bench_rst_n_sweep_cycles,9
tkx_part,bench_sparse_drain_cycles,3148
tkx_part,bench_survivor_latency_cycles,9
tkx_part,bench_survivor_latency_peak_cycles,9
tkx_part,bench_uneven_drain_cycles,5695
tkx_part,bench_west_stall_cycles,0
tkx_part,cell_area_um2,581769
tkx_part,core_area_um2,1.69413e+06
tkx_part,die_area_um2,1.72731e+06
tkx_part,excepted_endpoints,0
tkx_part,exceptions,4
tkx_part,hold_slack_ns,0.037786
tkx_part,period_ns,8.474
tkx_part,power_mw,19.9941
tkx_part,setup_slack_ns,0.087387
tkx_part,synth_cells,35410
tkx_part,timed_endpoints,15230
tkx_part,wire_length_um,2.75735e+06
tkx_top,bench_balanced_drain_cycles,3174
tkx_top,bench_bound_latency_cycles,12
tkx_top,bench_bound_stall_cycles,238
tkx_top,bench_dr03_bound_hold_judged,3
tkx_top,bench_dr03_full_hold_judged,2
tkx_top,bench_dr03_long_hold_judged,5
tkx_top,bench_dr03_long_hold_refused_cycles,186
tkx_top,bench_dr03_short_hold_judged,3
tkx_top,bench_drain_margin_min_cycles,6877
tkx_top,bench_drain_peak_bound_cycles,12372
tkx_top,bench_drain_peak_cycles,5497
tkx_top,bench_empty_drain_cycles,3086
tkx_top,bench_insert_interval_cycles,6
tkx_top,bench_rst_n_sweep_cycles,9
tkx_top,bench_sparse_drain_cycles,3148
tkx_top,bench_survivor_latency_cycles,9
tkx_top,bench_survivor_latency_peak_cycles,9
tkx_top,bench_uneven_drain_cycles,5695
tkx_top,bench_west_stall_cycles,0
tkx_top,cell_area_um2,336624
tkx_top,core_area_um2,8.92844e+06
tkx_top,die_area_um2,9.1949e+06
tkx_top,excepted_endpoints,4696
tkx_top,exceptions,16
tkx_top,hold_slack_ns,0.030794
tkx_top,max_delays_ns,60.974
tkx_top,period_ns,8.474
tkx_top,power_mw,103.725
tkx_top,setup_slack_ns,0.365411
tkx_top,synth_cells,13428
tkx_top,timed_endpoints,15568
tkx_top,wire_length_um,1.72072e+06
