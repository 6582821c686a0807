name,figure,value
mauchline_rx-workload,bench_hypothesis_cycles,256
mauchline_rx-workload,bench_window_end_ns,2.67512e+06
mauchline_rx-workload,bench_window_start_ns,839519
mauchline_rx-workload,cell_area_um2,1.05786e+06
mauchline_rx-workload,core_area_um2,3.45826e+06
mauchline_rx-workload,die_area_um2,6.43534e+06
mauchline_rx-workload,excepted_endpoints,31840
mauchline_rx-workload,exceptions,20
mauchline_rx-workload,hold_slack_ns,0.042152
mauchline_rx-workload,max_delays_ns,8.333
mauchline_rx-workload,period_ns,8.333
mauchline_rx-workload,setup_slack_ns,0.901433
mauchline_rx-workload,synth_cells,38713
mauchline_rx-workload,timed_endpoints,116023
mauchline_rx-workload,wire_length_um,2.89076e+06
