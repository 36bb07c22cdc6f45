name,figure,value
policer_slice,bench_latency_cycles,10
policer_slice,bench_random_mdps,998.3
policer_slice,bench_throughput_mdps,1124.9
policer_slice,cell_area_um2,6138.31
policer_slice,core_area_um2,16073.6
policer_slice,die_area_um2,16380.2
policer_slice,excepted_endpoints,0
policer_slice,exceptions,2
policer_slice,hold_slack_ns,0.006443
policer_slice,period_ns,0.889
policer_slice,power_mw,90.4883
policer_slice,setup_slack_ns,0.021619
policer_slice,synth_cells,37252
policer_slice,timed_endpoints,31294
policer_slice,wire_length_um,295985
policer_top,bench_latency_cycles,10
policer_top,bench_random_mdps,998.3
policer_top,bench_throughput_mdps,1124.9
policer_top,cell_area_um2,3096.53
policer_top,core_area_um2,202888
policer_top,die_area_um2,204880
policer_top,excepted_endpoints,72
policer_top,exceptions,4
policer_top,hold_slack_ns,0.010277
policer_top,period_ns,0.889
policer_top,power_mw,733.033
policer_top,setup_slack_ns,0.092257
policer_top,synth_cells,16558
policer_top,timed_endpoints,17306
policer_top,wire_length_um,348561
policer_top_eco,bench_latency_cycles,10
policer_top_eco,bench_random_mdps,998.3
policer_top_eco,bench_throughput_mdps,1124.9
policer_top_eco,cell_area_um2,3176.68
policer_top_eco,core_area_um2,202888
policer_top_eco,die_area_um2,204880
policer_top_eco,excepted_endpoints,72
policer_top_eco,exceptions,4
policer_top_eco,hold_slack_ns,0.009958
policer_top_eco,period_ns,0.889
policer_top_eco,power_mw,733.049
policer_top_eco,setup_slack_ns,0.047955
policer_top_eco,synth_cells,17201
policer_top_eco,timed_endpoints,17306
policer_top_eco,wire_length_um,360738
