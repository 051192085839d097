name,figure,value
cxp_slice,bench_cycles,5344
cxp_slice,bench_miss_latency_cycles,8
cxp_slice,bench_snoop_rate_pct,99
cxp_slice,bench_update_rate_pct,99
cxp_slice,cell_area_um2,3076.95
cxp_slice,core_area_um2,15655.5
cxp_slice,die_area_um2,16227
cxp_slice,excepted_endpoints,0
cxp_slice,exceptions,1
cxp_slice,hold_slack_ns,0.003798
cxp_slice,period_ns,1.0416
cxp_slice,power_mw,27.7844
cxp_slice,setup_slack_ns,0.008939
cxp_slice,synth_cells,17122
cxp_slice,timed_endpoints,21232
cxp_slice,wire_length_um,157119
cxp_slice_1ghz,bench_cycles,5344
cxp_slice_1ghz,bench_miss_latency_cycles,8
cxp_slice_1ghz,bench_snoop_rate_pct,99
cxp_slice_1ghz,bench_update_rate_pct,99
cxp_slice_1ghz,cell_area_um2,3076.95
cxp_slice_1ghz,core_area_um2,15655.5
cxp_slice_1ghz,die_area_um2,16227
cxp_slice_1ghz,eco_touched_pct,0.247019
cxp_slice_1ghz,excepted_endpoints,0
cxp_slice_1ghz,exceptions,1
cxp_slice_1ghz,hold_slack_ns,0.003753
cxp_slice_1ghz,period_ns,1
cxp_slice_1ghz,power_mw,28.4262
cxp_slice_1ghz,setup_slack_ns,0.007008
cxp_slice_1ghz,synth_cells,17122
cxp_slice_1ghz,timed_endpoints,21232
cxp_slice_1ghz,wire_length_um,157119
cxp_top,bench_cycles,5344
cxp_top,bench_miss_latency_cycles,8
cxp_top,bench_snoop_rate_pct,99
cxp_top,bench_update_rate_pct,99
cxp_top,cell_area_um2,1341.51
cxp_top,core_area_um2,90092.5
cxp_top,die_area_um2,90363.9
cxp_top,excepted_endpoints,4
cxp_top,exceptions,4
cxp_top,hold_slack_ns,0.004211
cxp_top,max_delays_ns,1.0416
cxp_top,period_ns,1.0416
cxp_top,power_mw,133.073
cxp_top,setup_slack_ns,0.016552
cxp_top,synth_cells,6542
cxp_top,timed_endpoints,8817
cxp_top,top_own_power_mw,5.05416
cxp_top,wire_length_um,129345
cxp_top_1ghz,bench_cycles,5344
cxp_top_1ghz,bench_miss_latency_cycles,8
cxp_top_1ghz,bench_snoop_rate_pct,99
cxp_top_1ghz,bench_update_rate_pct,99
cxp_top_1ghz,cell_area_um2,1342.05
cxp_top_1ghz,core_area_um2,90092.5
cxp_top_1ghz,die_area_um2,90363.9
cxp_top_1ghz,eco_touched_pct,1.14723
cxp_top_1ghz,excepted_endpoints,4
cxp_top_1ghz,exceptions,4
cxp_top_1ghz,hold_slack_ns,0.004213
cxp_top_1ghz,max_delays_ns,1
cxp_top_1ghz,period_ns,1
cxp_top_1ghz,power_mw,136.388
cxp_top_1ghz,setup_slack_ns,0.008368
cxp_top_1ghz,synth_cells,6542
cxp_top_1ghz,timed_endpoints,8817
cxp_top_1ghz,top_own_power_mw,5.27192
cxp_top_1ghz,wire_length_um,129351
cxp_tracker,bench_cycles,5344
cxp_tracker,bench_miss_latency_cycles,8
cxp_tracker,bench_snoop_rate_pct,99
cxp_tracker,bench_update_rate_pct,99
cxp_tracker,cell_area_um2,1244.51
cxp_tracker,core_area_um2,3554.95
cxp_tracker,die_area_um2,3968.09
cxp_tracker,excepted_endpoints,0
cxp_tracker,exceptions,1
cxp_tracker,hold_slack_ns,0.003711
cxp_tracker,period_ns,1.0416
cxp_tracker,power_mw,16.8809
cxp_tracker,setup_slack_ns,0.021247
cxp_tracker,synth_cells,7359
cxp_tracker,timed_endpoints,8228
cxp_tracker,wire_length_um,56763.3
cxp_tracker_1ghz,bench_cycles,5344
cxp_tracker_1ghz,bench_miss_latency_cycles,8
cxp_tracker_1ghz,bench_snoop_rate_pct,99
cxp_tracker_1ghz,bench_update_rate_pct,99
cxp_tracker_1ghz,cell_area_um2,1244.56
cxp_tracker_1ghz,core_area_um2,3554.95
cxp_tracker_1ghz,die_area_um2,3968.09
cxp_tracker_1ghz,eco_touched_pct,0.0216474
cxp_tracker_1ghz,excepted_endpoints,0
cxp_tracker_1ghz,exceptions,1
cxp_tracker_1ghz,hold_slack_ns,0.00388
cxp_tracker_1ghz,period_ns,1
cxp_tracker_1ghz,power_mw,17.4108
cxp_tracker_1ghz,setup_slack_ns,0.006647
cxp_tracker_1ghz,synth_cells,7359
cxp_tracker_1ghz,timed_endpoints,8228
cxp_tracker_1ghz,wire_length_um,56769.8
