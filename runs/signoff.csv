name,figure,value
lpm_pipe,bench_latency_cycles,13
lpm_pipe,bench_latency_spread_cycles,0
lpm_pipe,bench_lookups_per_cycle,1
lpm_pipe,cell_area_um2,3620.36
lpm_pipe,core_area_um2,36916.7
lpm_pipe,die_area_um2,37781.9
lpm_pipe,excepted_endpoints,0
lpm_pipe,exceptions,1
lpm_pipe,hold_slack_ns,0.005579
lpm_pipe,period_ns,0.8888
lpm_pipe,power_mw,59.7983
lpm_pipe,setup_slack_ns,0.012627
lpm_pipe,synth_cells,18874
lpm_pipe,timed_endpoints,20112
lpm_pipe,wire_length_um,363880
lpm_pipe_1250,bench_latency_cycles,13
lpm_pipe_1250,bench_latency_spread_cycles,0
lpm_pipe_1250,bench_lookups_per_cycle,1
lpm_pipe_1250,cell_area_um2,3677.92
lpm_pipe_1250,core_area_um2,36916.7
lpm_pipe_1250,die_area_um2,37781.9
lpm_pipe_1250,excepted_endpoints,0
lpm_pipe_1250,exceptions,1
lpm_pipe_1250,hold_slack_ns,0.006371
lpm_pipe_1250,period_ns,0.8
lpm_pipe_1250,power_mw,64.3591
lpm_pipe_1250,setup_slack_ns,0.016393
lpm_pipe_1250,synth_cells,19160
lpm_pipe_1250,timed_endpoints,20112
lpm_pipe_1250,wire_length_um,363372
lpm_top,bench_latency_cycles,20
lpm_top,bench_latency_spread_cycles,0
lpm_top,bench_lookups_per_cycle,4
lpm_top,cell_area_um2,3624.87
lpm_top,core_area_um2,187508
lpm_top,die_area_um2,351399
lpm_top,excepted_endpoints,2224
lpm_top,exceptions,9
lpm_top,hold_slack_ns,0.005444
lpm_top,lookups_g_per_s,4.50045
lpm_top,max_delays_ns,13.3888
lpm_top,period_ns,0.8888
lpm_top,power_mw,293.785
lpm_top,setup_slack_ns,0.035764
lpm_top,synth_cells,14281
lpm_top,timed_endpoints,25266
lpm_top,wire_length_um,831567
lpm_top_1250,bench_latency_cycles,20
lpm_top_1250,bench_latency_spread_cycles,0
lpm_top_1250,bench_lookups_per_cycle,4
lpm_top_1250,cell_area_um2,3877.54
lpm_top_1250,core_area_um2,187508
lpm_top_1250,die_area_um2,351399
lpm_top_1250,excepted_endpoints,2224
lpm_top_1250,exceptions,9
lpm_top_1250,hold_slack_ns,0.003314
lpm_top_1250,lookups_g_per_s,5
lpm_top_1250,max_delays_ns,13.3
lpm_top_1250,period_ns,0.8
lpm_top_1250,power_mw,316.97
lpm_top_1250,setup_slack_ns,0.010875
lpm_top_1250,synth_cells,15821
lpm_top_1250,timed_endpoints,27704
lpm_top_1250,wire_length_um,866207
