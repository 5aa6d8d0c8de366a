name,figure,value
pec,bench_latency_cycles,34
pec,bench_mpulse_per_s,3686.41
pec,cell_area_um2,6993.79
pec,core_area_um2,14971.1
pec,die_area_um2,16061.9
pec,excepted_endpoints,8
pec,exceptions,8
pec,hold_slack_ns,0.00972
pec,max_delays_ns,2.4414
pec,period_ns,0.8138
pec,power_mw,69.5369
pec,setup_slack_ns,0.008358
pec,synth_cells,43361
pec,timed_endpoints,33690
pec,wire_length_um,171123
pec_eco1,bench_latency_cycles,34
pec_eco1,bench_mpulse_per_s,3686.41
pec_eco1,cell_area_um2,7154.45
pec_eco1,core_area_um2,14971.1
pec_eco1,die_area_um2,16061.9
pec_eco1,excepted_endpoints,8
pec_eco1,exceptions,8
pec_eco1,hold_slack_ns,0.00972
pec_eco1,max_delays_ns,2.4414
pec_eco1,period_ns,0.8138
pec_eco1,power_mw,69.7551
pec_eco1,setup_slack_ns,0.007611
pec_eco1,synth_cells,44611
pec_eco1,timed_endpoints,33690
pec_eco1,wire_length_um,176093
pec_fast,bench_latency_cycles,34
pec_fast,bench_mpulse_per_s,3870.97
pec_fast,cell_area_um2,7045.35
pec_fast,core_area_um2,14971.1
pec_fast,die_area_um2,16061.9
pec_fast,excepted_endpoints,8
pec_fast,exceptions,8
pec_fast,hold_slack_ns,0.009772
pec_fast,max_delays_ns,2.80522
pec_fast,period_ns,0.775
pec_fast,power_mw,72.8184
pec_fast,setup_slack_ns,0.01372
pec_fast,synth_cells,43655
pec_fast,timed_endpoints,33690
pec_fast,wire_length_um,172334
pec_fast_ready,bench_latency_cycles,34
pec_fast_ready,bench_mpulse_per_s,3870.97
pec_fast_ready,cell_area_um2,7045.44
pec_fast_ready,core_area_um2,14971.1
pec_fast_ready,die_area_um2,16061.9
pec_fast_ready,excepted_endpoints,19
pec_fast_ready,exceptions,9
pec_fast_ready,hold_slack_ns,0.009772
pec_fast_ready,max_delays_ns,2.80523
pec_fast_ready,period_ns,0.775
pec_fast_ready,power_mw,72.8185
pec_fast_ready,setup_slack_ns,0.01372
pec_fast_ready,synth_cells,44170
pec_fast_ready,timed_endpoints,33690
pec_fast_ready,wire_length_um,172362
pec_peak,bench_latency_cycles,34
pec_peak,bench_mpulse_per_s,4424.13
pec_peak,cell_area_um2,7135.17
pec_peak,core_area_um2,14971.1
pec_peak,die_area_um2,16061.9
pec_peak,excepted_endpoints,8
pec_peak,exceptions,8
pec_peak,hold_slack_ns,0.008591
pec_peak,max_delays_ns,2.48786
pec_peak,period_ns,0.6781
pec_peak,power_mw,84.3494
pec_peak,setup_slack_ns,0.019772
pec_peak,synth_cells,43527
pec_peak,timed_endpoints,33690
pec_peak,wire_length_um,174566
pec_peak_ready,bench_latency_cycles,34
pec_peak_ready,bench_mpulse_per_s,4424.13
pec_peak_ready,cell_area_um2,7135.26
pec_peak_ready,core_area_um2,14971.1
pec_peak_ready,die_area_um2,16061.9
pec_peak_ready,excepted_endpoints,19
pec_peak_ready,exceptions,9
pec_peak_ready,hold_slack_ns,0.008591
pec_peak_ready,max_delays_ns,2.48786
pec_peak_ready,period_ns,0.6781
pec_peak_ready,power_mw,84.3494
pec_peak_ready,setup_slack_ns,0.019775
pec_peak_ready,synth_cells,43489
pec_peak_ready,timed_endpoints,33690
pec_peak_ready,wire_length_um,174584
pec_ready,bench_latency_cycles,34
pec_ready,bench_mpulse_per_s,3686.41
pec_ready,cell_area_um2,7154.54
pec_ready,core_area_um2,14971.1
pec_ready,die_area_um2,16061.9
pec_ready,excepted_endpoints,19
pec_ready,exceptions,9
pec_ready,hold_slack_ns,0.00972
pec_ready,max_delays_ns,2.4414
pec_ready,period_ns,0.8138
pec_ready,power_mw,69.7552
pec_ready,setup_slack_ns,0.004874
pec_ready,synth_cells,43417
pec_ready,timed_endpoints,33690
pec_ready,wire_length_um,176113
pec_top,bench_latency_cycles,34
pec_top,bench_mpulse_per_s,4239.68
pec_top,cell_area_um2,7055.17
pec_top,core_area_um2,14971.1
pec_top,die_area_um2,16061.9
pec_top,excepted_endpoints,8
pec_top,exceptions,8
pec_top,hold_slack_ns,0.009129
pec_top,max_delays_ns,2.54892
pec_top,period_ns,0.7076
pec_top,power_mw,80.3033
pec_top,setup_slack_ns,0.020798
pec_top,synth_cells,43411
pec_top,timed_endpoints,33690
pec_top,wire_length_um,171850
pec_top_ready,bench_latency_cycles,34
pec_top_ready,bench_mpulse_per_s,4239.68
pec_top_ready,cell_area_um2,7055.26
pec_top_ready,core_area_um2,14971.1
pec_top_ready,die_area_um2,16061.9
pec_top_ready,excepted_endpoints,19
pec_top_ready,exceptions,9
pec_top_ready,hold_slack_ns,0.009129
pec_top_ready,max_delays_ns,2.54892
pec_top_ready,period_ns,0.7076
pec_top_ready,power_mw,80.3034
pec_top_ready,setup_slack_ns,0.020798
pec_top_ready,synth_cells,42907
pec_top_ready,timed_endpoints,33690
pec_top_ready,wire_length_um,171868
pec_upper,bench_latency_cycles,34
pec_upper,bench_mpulse_per_s,4055.15
pec_upper,cell_area_um2,7096.3
pec_upper,core_area_um2,14971.1
pec_upper,die_area_um2,16061.9
pec_upper,excepted_endpoints,8
pec_upper,exceptions,8
pec_upper,hold_slack_ns,0.009699
pec_upper,max_delays_ns,2.66117
pec_upper,period_ns,0.7398
pec_upper,power_mw,76.7895
pec_upper,setup_slack_ns,0.018063
pec_upper,synth_cells,43725
pec_upper,timed_endpoints,33690
pec_upper,wire_length_um,171389
pec_upper_ready,bench_latency_cycles,34
pec_upper_ready,bench_mpulse_per_s,4055.15
pec_upper_ready,cell_area_um2,7096.39
pec_upper_ready,core_area_um2,14971.1
pec_upper_ready,die_area_um2,16061.9
pec_upper_ready,excepted_endpoints,19
pec_upper_ready,exceptions,9
pec_upper_ready,hold_slack_ns,0.005958
pec_upper_ready,max_delays_ns,2.66117
pec_upper_ready,period_ns,0.7398
pec_upper_ready,power_mw,76.7895
pec_upper_ready,setup_slack_ns,0.018063
pec_upper_ready,synth_cells,43705
pec_upper_ready,timed_endpoints,33690
pec_upper_ready,wire_length_um,171398
