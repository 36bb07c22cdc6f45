name,figure,value
policer_slice,bench_latency_cycles,10
policer_slice,bench_random_mdps,998.3
policer_slice,bench_throughput_mdps,1124.9
policer_slice,cell_area_um2,6127.74
policer_slice,core_area_um2,16073.6
policer_slice,die_area_um2,16380.2
policer_slice,excepted_endpoints,0
policer_slice,exceptions,2
policer_slice,hold_slack_ns,0.007285
policer_slice,period_ns,0.889
policer_slice,power_mw,45.5903
policer_slice,setup_slack_ns,0.018575
policer_slice,synth_cells,37543
policer_slice,timed_endpoints,31330
policer_slice,wire_length_um,304168
policer_top,bench_latency_cycles,10
policer_top,bench_random_mdps,998.3
policer_top,bench_throughput_mdps,1124.9
policer_top,cell_area_um2,3096.85
policer_top,core_area_um2,202888
policer_top,die_area_um2,204880
policer_top,excepted_endpoints,72
policer_top,exceptions,4
policer_top,hold_slack_ns,0.010528
policer_top,period_ns,0.889
policer_top,power_mw,373.809
policer_top,setup_slack_ns,0.076097
policer_top,synth_cells,16558
policer_top,timed_endpoints,17306
policer_top,wire_length_um,346107
policer_top_eco,bench_latency_cycles,10
policer_top_eco,bench_random_mdps,998.3
policer_top_eco,bench_throughput_mdps,1124.9
policer_top_eco,cell_area_um2,3175.41
policer_top_eco,core_area_um2,202888
policer_top_eco,die_area_um2,204880
policer_top_eco,excepted_endpoints,72
policer_top_eco,exceptions,4
policer_top_eco,hold_slack_ns,0.011387
policer_top_eco,period_ns,0.889
policer_top_eco,power_mw,373.829
policer_top_eco,setup_slack_ns,0.044414
policer_top_eco,synth_cells,17201
policer_top_eco,timed_endpoints,17306
policer_top_eco,wire_length_um,358720
