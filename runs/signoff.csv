name,figure,value
smem,bench_cycles,3639
smem,bench_indexed_cycles_per_vector,4
smem,bench_linear_bytes_per_cycle,128
smem,bench_linear_load_latency,9
smem,cell_area_um2,8735.85
smem,core_area_um2,40030.8
smem,die_area_um2,41887.8
smem,excepted_endpoints,1056
smem,exceptions,14
smem,hold_slack_ns,0.009254
smem,indexed_cycles_per_vector,4
smem,linear_gbps,140.814
smem,max_delays_ns,0.909
smem,period_ns,0.909
smem,power_mw,98.077
smem,setup_slack_ns,0.032478
smem,synth_cells,50178
smem,timed_endpoints,55102
smem,wire_length_um,771720
smem_eco2,bench_cycles,3639
smem_eco2,bench_indexed_cycles_per_vector,4
smem_eco2,bench_linear_bytes_per_cycle,128
smem_eco2,bench_linear_load_latency,9
smem_eco2,cell_area_um2,8735.85
smem_eco2,core_area_um2,40030.8
smem_eco2,die_area_um2,41887.8
smem_eco2,excepted_endpoints,1060
smem_eco2,exceptions,14
smem_eco2,hold_slack_ns,0.009254
smem_eco2,indexed_cycles_per_vector,4
smem_eco2,linear_gbps,140.814
smem_eco2,max_delays_ns,0.909
smem_eco2,period_ns,0.909
smem_eco2,power_mw,98.0777
smem_eco2,setup_slack_ns,0.032494
smem_eco2,synth_cells,50173
smem_eco2,timed_endpoints,55106
smem_eco2,wire_length_um,772163
