name,figure,value
smem,bench_cycles,3639
smem,bench_indexed_cycles_per_vector,4
smem,bench_linear_bytes_per_cycle,128
smem,bench_linear_load_latency,9
smem,cell_area_um2,8092.38
smem,core_area_um2,40030.8
smem,die_area_um2,41887.8
smem,excepted_endpoints,1060
smem,exceptions,14
smem,hold_slack_ns,0.00959
smem,indexed_cycles_per_vector,4
smem,linear_gbps,140.814
smem,max_delays_ns,0.909
smem,period_ns,0.909
smem,power_mw,98.0484
smem,setup_slack_ns,0.109125
smem,synth_cells,46436
smem,timed_endpoints,50982
smem,wire_length_um,734237
smem_1200,bench_cycles,3639
smem_1200,bench_indexed_cycles_per_vector,4
smem_1200,bench_linear_bytes_per_cycle,128
smem_1200,bench_linear_load_latency,9
smem_1200,cell_area_um2,8092.38
smem_1200,core_area_um2,40030.8
smem_1200,die_area_um2,41887.8
smem_1200,excepted_endpoints,1060
smem_1200,exceptions,14
smem_1200,hold_slack_ns,0.00959
smem_1200,indexed_cycles_per_vector,4
smem_1200,linear_gbps,153.661
smem_1200,max_delays_ns,0.833
smem_1200,period_ns,0.833
smem_1200,power_mw,106.976
smem_1200,setup_slack_ns,0.033126
smem_1200,synth_cells,46436
smem_1200,timed_endpoints,50982
smem_1200,wire_length_um,734237
