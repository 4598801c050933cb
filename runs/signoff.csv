name,figure,value
snr_engine,bench_accept_latency_lower,5
snr_engine,bench_accept_latency_upper,5
snr_engine,bench_beats_per_kcycle,1000
snr_engine,bench_cycles,21025
snr_engine,bench_idle_end_ns,26518
snr_engine,bench_idle_start_ns,6518
snr_engine,bench_nack_latency_lower,8
snr_engine,bench_nack_latency_upper,8
snr_engine,bench_park_burst_beats_per_kcycle,1000
snr_engine,bench_random_beats_per_kcycle,932
snr_engine,bench_random_end_ns,19829
snr_engine,bench_random_start_ns,2329
snr_engine,bench_workload_end_ns,22329
snr_engine,bench_workload_start_ns,2329
snr_engine,cell_area_um2,2584.68
snr_engine,core_area_um2,84417.6
snr_engine,die_area_um2,85682.7
snr_engine,excepted_endpoints,7442
snr_engine,exceptions,25
snr_engine,hold_slack_ns,0.007271
snr_engine,max_delays_ns,27.25
snr_engine,period_ns,1.25
snr_engine,power_mw,109.736
snr_engine,setup_slack_ns,0.063618
snr_engine,synth_cells,12223
snr_engine,timed_endpoints,34982
snr_engine,wire_length_um,535141
snr_engine-eco,bench_accept_latency_lower,5
snr_engine-eco,bench_accept_latency_upper,5
snr_engine-eco,bench_beats_per_kcycle,1000
snr_engine-eco,bench_cycles,21025
snr_engine-eco,bench_idle_end_ns,26518
snr_engine-eco,bench_idle_start_ns,6518
snr_engine-eco,bench_nack_latency_lower,8
snr_engine-eco,bench_nack_latency_upper,8
snr_engine-eco,bench_park_burst_beats_per_kcycle,1000
snr_engine-eco,bench_random_beats_per_kcycle,932
snr_engine-eco,bench_random_end_ns,19829
snr_engine-eco,bench_random_start_ns,2329
snr_engine-eco,bench_workload_end_ns,22329
snr_engine-eco,bench_workload_start_ns,2329
snr_engine-eco,cell_area_um2,2550.39
snr_engine-eco,core_area_um2,84417.6
snr_engine-eco,die_area_um2,85682.7
snr_engine-eco,excepted_endpoints,7454
snr_engine-eco,exceptions,25
snr_engine-eco,hold_slack_ns,0.007352
snr_engine-eco,max_delays_ns,27.25
snr_engine-eco,period_ns,1.25
snr_engine-eco,power_mw,110.102
snr_engine-eco,setup_slack_ns,0.05675
snr_engine-eco,synth_cells,12139
snr_engine-eco,timed_endpoints,34979
snr_engine-eco,wire_length_um,534916
snr_slice,bench_accept_latency_lower,5
snr_slice,bench_accept_latency_upper,5
snr_slice,bench_beats_per_kcycle,1000
snr_slice,bench_cycles,21025
snr_slice,bench_idle_end_ns,26518
snr_slice,bench_idle_start_ns,6518
snr_slice,bench_nack_latency_lower,8
snr_slice,bench_nack_latency_upper,8
snr_slice,bench_park_burst_beats_per_kcycle,1000
snr_slice,bench_random_beats_per_kcycle,932
snr_slice,bench_random_end_ns,19829
snr_slice,bench_random_start_ns,2329
snr_slice,bench_workload_end_ns,22329
snr_slice,bench_workload_start_ns,2329
snr_slice,cell_area_um2,5635.46
snr_slice,core_area_um2,14705
snr_slice,die_area_um2,15235.5
snr_slice,excepted_endpoints,1852
snr_slice,exceptions,12
snr_slice,hold_slack_ns,0.007976
snr_slice,max_delays_ns,5.25
snr_slice,period_ns,1.25
snr_slice,power_mw,22.3545
snr_slice,setup_slack_ns,0.034629
snr_slice,synth_cells,28198
snr_slice,timed_endpoints,85059
snr_slice,wire_length_um,258892
