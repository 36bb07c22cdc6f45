name,figure,value
policer_slice,bench_latency_cycles,10
policer_slice,bench_random_mdps,998.3
policer_slice,bench_throughput_mdps,1124.9
policer_slice,cell_area_um2,6268.38
policer_slice,core_area_um2,16073.6
policer_slice,die_area_um2,16380.2
policer_slice,excepted_endpoints,0
policer_slice,exceptions,2
policer_slice,hold_slack_ns,0.009282
policer_slice,period_ns,0.889
policer_slice,power_mw,45.828
policer_slice,setup_slack_ns,0.022068
policer_slice,synth_cells,37952
policer_slice,timed_endpoints,31588
policer_slice,wire_length_um,299455
policer_slice_eco,bench_latency_cycles,10
policer_slice_eco,bench_random_mdps,998.3
policer_slice_eco,bench_throughput_mdps,1124.9
policer_slice_eco,cell_area_um2,6268.38
policer_slice_eco,core_area_um2,16073.6
policer_slice_eco,die_area_um2,16380.2
policer_slice_eco,excepted_endpoints,0
policer_slice_eco,exceptions,2
policer_slice_eco,hold_slack_ns,0.009251
policer_slice_eco,period_ns,0.889
policer_slice_eco,power_mw,45.8307
policer_slice_eco,setup_slack_ns,0.022962
policer_slice_eco,synth_cells,37662
policer_slice_eco,timed_endpoints,31596
policer_slice_eco,wire_length_um,300287
policer_top,bench_latency_cycles,10
policer_top,bench_random_mdps,998.3
policer_top,bench_throughput_mdps,1124.9
policer_top,cell_area_um2,3135.04
policer_top,core_area_um2,202888
policer_top,die_area_um2,204880
policer_top,excepted_endpoints,72
policer_top,exceptions,4
policer_top,hold_slack_ns,0.010502
policer_top,period_ns,0.889
policer_top,power_mw,375.847
policer_top,setup_slack_ns,0.086175
policer_top,synth_cells,16558
policer_top,timed_endpoints,17306
policer_top,wire_length_um,358451
policer_top_eco,bench_latency_cycles,10
policer_top_eco,bench_random_mdps,998.3
policer_top_eco,bench_throughput_mdps,1124.9
policer_top_eco,cell_area_um2,3210.95
policer_top_eco,core_area_um2,202888
policer_top_eco,die_area_um2,204880
policer_top_eco,excepted_endpoints,72
policer_top_eco,exceptions,4
policer_top_eco,hold_slack_ns,0.010613
policer_top_eco,period_ns,0.889
policer_top_eco,power_mw,375.886
policer_top_eco,setup_slack_ns,0.069015
policer_top_eco,synth_cells,17201
policer_top_eco,timed_endpoints,17306
policer_top_eco,wire_length_um,370579
