name,figure,value
mauchline_rx-shift,power_mw,50.9013
mauchline_rx-workload,bench_hypothesis_cycles,256
mauchline_rx-workload,bench_sidelobe_reports,1
mauchline_rx-workload,bench_window_end_ns,2.66602e+06
mauchline_rx-workload,bench_window_start_ns,839519
mauchline_rx-workload,cell_area_um2,1.05324e+06
mauchline_rx-workload,core_area_um2,3.45826e+06
mauchline_rx-workload,die_area_um2,6.43534e+06
mauchline_rx-workload,excepted_endpoints,31900
mauchline_rx-workload,exceptions,20
mauchline_rx-workload,hold_slack_ns,0.048432
mauchline_rx-workload,max_delays_ns,8.333
mauchline_rx-workload,period_ns,8.333
mauchline_rx-workload,power_mw,56.4325
mauchline_rx-workload,setup_slack_ns,0.868543
mauchline_rx-workload,synth_cells,38817
mauchline_rx-workload,timed_endpoints,116199
mauchline_rx-workload,wire_length_um,2.86674e+06
mauchline_rx_eco-shift,power_mw,54.1122
mauchline_rx_eco-workload,bench_filter_latency_samples,0
mauchline_rx_eco-workload,bench_filter_places_max,8
mauchline_rx_eco-workload,bench_hypothesis_cycles,256
mauchline_rx_eco-workload,bench_near_sidelobe_reports,2
mauchline_rx_eco-workload,bench_sidelobe_reports,0
mauchline_rx_eco-workload,bench_window_end_ns,2.67732e+06
mauchline_rx_eco-workload,bench_window_start_ns,839519
mauchline_rx_eco-workload,cell_area_um2,1.15224e+06
mauchline_rx_eco-workload,core_area_um2,3.45826e+06
mauchline_rx_eco-workload,die_area_um2,6.43534e+06
mauchline_rx_eco-workload,excepted_endpoints,31972
mauchline_rx_eco-workload,exceptions,20
mauchline_rx_eco-workload,hold_slack_ns,0.049664
mauchline_rx_eco-workload,max_delays_ns,8.333
mauchline_rx_eco-workload,period_ns,8.333
mauchline_rx_eco-workload,power_mw,62.8632
mauchline_rx_eco-workload,setup_slack_ns,0.662961
mauchline_rx_eco-workload,synth_cells,44127
mauchline_rx_eco-workload,timed_endpoints,122727
mauchline_rx_eco-workload,wire_length_um,3.46472e+06
mauchline_rx_eco2-shift,power_mw,54.0505
mauchline_rx_eco2-workload,bench_filter_latency_samples,0
mauchline_rx_eco2-workload,bench_filter_places_max,8
mauchline_rx_eco2-workload,bench_hypothesis_cycles,256
mauchline_rx_eco2-workload,bench_near_sidelobe_reports,2
mauchline_rx_eco2-workload,bench_sidelobe_reports,0
mauchline_rx_eco2-workload,bench_window_end_ns,2.67732e+06
mauchline_rx_eco2-workload,bench_window_start_ns,839519
mauchline_rx_eco2-workload,cell_area_um2,1.1389e+06
mauchline_rx_eco2-workload,core_area_um2,3.45826e+06
mauchline_rx_eco2-workload,die_area_um2,6.43534e+06
mauchline_rx_eco2-workload,excepted_endpoints,31972
mauchline_rx_eco2-workload,exceptions,20
mauchline_rx_eco2-workload,hold_slack_ns,0.044052
mauchline_rx_eco2-workload,max_delays_ns,8.333
mauchline_rx_eco2-workload,period_ns,8.333
mauchline_rx_eco2-workload,power_mw,57.4338
mauchline_rx_eco2-workload,setup_slack_ns,0.702894
mauchline_rx_eco2-workload,synth_cells,42450
mauchline_rx_eco2-workload,timed_endpoints,122759
mauchline_rx_eco2-workload,wire_length_um,3.38849e+06
mauchline_rx_eco3-shift,power_mw,54.3369
mauchline_rx_eco3-workload,bench_filter_latency_samples,0
mauchline_rx_eco3-workload,bench_filter_places_max,8
mauchline_rx_eco3-workload,bench_hypothesis_cycles,256
mauchline_rx_eco3-workload,bench_near_sidelobe_reports,2
mauchline_rx_eco3-workload,bench_sidelobe_reports,0
mauchline_rx_eco3-workload,bench_window_end_ns,2.67732e+06
mauchline_rx_eco3-workload,bench_window_start_ns,839519
mauchline_rx_eco3-workload,cell_area_um2,1.13642e+06
mauchline_rx_eco3-workload,core_area_um2,3.45826e+06
mauchline_rx_eco3-workload,die_area_um2,6.43534e+06
mauchline_rx_eco3-workload,excepted_endpoints,31972
mauchline_rx_eco3-workload,exceptions,20
mauchline_rx_eco3-workload,hold_slack_ns,0.036963
mauchline_rx_eco3-workload,max_delays_ns,8.333
mauchline_rx_eco3-workload,period_ns,8.333
mauchline_rx_eco3-workload,power_mw,53.9367
mauchline_rx_eco3-workload,setup_slack_ns,0.309939
mauchline_rx_eco3-workload,synth_cells,40918
mauchline_rx_eco3-workload,timed_endpoints,122891
mauchline_rx_eco3-workload,wire_length_um,3.44562e+06
mauchline_rx_r14-shift,power_mw,59.3343
mauchline_rx_r14-workload,bench_filter_latency_samples,0
mauchline_rx_r14-workload,bench_filter_places_max,8
mauchline_rx_r14-workload,bench_hypothesis_cycles,256
mauchline_rx_r14-workload,bench_near_sidelobe_reports,2
mauchline_rx_r14-workload,bench_sidelobe_reports,0
mauchline_rx_r14-workload,bench_window_end_ns,2.67732e+06
mauchline_rx_r14-workload,bench_window_start_ns,839519
mauchline_rx_r14-workload,cell_area_um2,1.25416e+06
mauchline_rx_r14-workload,core_area_um2,3.45826e+06
mauchline_rx_r14-workload,die_area_um2,6.43534e+06
mauchline_rx_r14-workload,excepted_endpoints,34696
mauchline_rx_r14-workload,exceptions,20
mauchline_rx_r14-workload,hold_slack_ns,0.01529
mauchline_rx_r14-workload,max_delays_ns,8.333
mauchline_rx_r14-workload,period_ns,8.333
mauchline_rx_r14-workload,power_mw,53.512
mauchline_rx_r14-workload,setup_slack_ns,0.186927
mauchline_rx_r14-workload,synth_cells,45559
mauchline_rx_r14-workload,timed_endpoints,132127
mauchline_rx_r14-workload,wire_length_um,3.75358e+06
