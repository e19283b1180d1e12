name,figure,value
lpm_pipe,bench_latency_cycles,13
lpm_pipe,bench_latency_spread_cycles,0
lpm_pipe,bench_lookups_per_cycle,1
lpm_pipe,cell_area_um2,3707.53
lpm_pipe,core_area_um2,36916.7
lpm_pipe,die_area_um2,37781.9
lpm_pipe,excepted_endpoints,0
lpm_pipe,exceptions,1
lpm_pipe,hold_slack_ns,0.011137
lpm_pipe,period_ns,0.8888
lpm_pipe,power_mw,59.8655
lpm_pipe,setup_slack_ns,0.010255
lpm_pipe,synth_cells,18855
lpm_pipe,timed_endpoints,20112
lpm_pipe,wire_length_um,365605
