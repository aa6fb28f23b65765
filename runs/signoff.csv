name,figure,value
tkx_part,bench_insert_interval_cycles,6
tkx_part,bench_survivor_latency_cycles,9
tkx_part,bench_west_stall_cycles,0
tkx_part,cell_area_um2,572913
tkx_part,core_area_um2,1.66884e+06
tkx_part,die_area_um2,1.72731e+06
tkx_part,excepted_endpoints,0
tkx_part,exceptions,4
tkx_part,hold_slack_ns,0.035669
tkx_part,period_ns,8.474
tkx_part,power_mw,19.9797
tkx_part,setup_slack_ns,-1.14245
tkx_part,synth_cells,35410
tkx_part,timed_endpoints,15230
tkx_part,wire_length_um,2.76948e+06
