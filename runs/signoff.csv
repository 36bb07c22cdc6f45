name,figure,value
policer_slice_1024,bench_latency_cycles,10
policer_slice_1024,bench_random_mdps,980.5
policer_slice_1024,bench_throughput_mdps,1124.9
policer_slice_1024,cell_area_um2,5612.47
policer_slice_1024,core_area_um2,20957.5
policer_slice_1024,die_area_um2,21283.3
policer_slice_1024,excepted_endpoints,0
policer_slice_1024,exceptions,2
policer_slice_1024,hold_slack_ns,0.002073
policer_slice_1024,period_ns,0.889
policer_slice_1024,power_mw,76.1218
policer_slice_1024,setup_slack_ns,0.015974
policer_slice_1024,synth_cells,34147
policer_slice_1024,timed_endpoints,25512
policer_slice_1024,wire_length_um,367181
policer_slice_fast,bench_latency_cycles,10
policer_slice_fast,bench_random_mdps,1109.4
policer_slice_fast,bench_throughput_mdps,1250
policer_slice_fast,cell_area_um2,6292.55
policer_slice_fast,core_area_um2,16179.8
policer_slice_fast,die_area_um2,16492
policer_slice_fast,excepted_endpoints,0
policer_slice_fast,exceptions,2
policer_slice_fast,hold_slack_ns,0.007858
policer_slice_fast,period_ns,0.8
policer_slice_fast,power_mw,51.1303
policer_slice_fast,setup_slack_ns,0.012115
policer_slice_fast,synth_cells,37906
policer_slice_fast,timed_endpoints,31604
policer_slice_fast,wire_length_um,294751
policer_top_1024,bench_latency_cycles,10
policer_top_1024,bench_random_mdps,980.5
policer_top_1024,bench_throughput_mdps,1124.9
policer_top_1024,cell_area_um2,3665.3
policer_top_1024,core_area_um2,256960
policer_top_1024,die_area_um2,259200
policer_top_1024,excepted_endpoints,72
policer_top_1024,exceptions,4
policer_top_1024,hold_slack_ns,0.009954
policer_top_1024,period_ns,0.889
policer_top_1024,power_mw,619.913
policer_top_1024,setup_slack_ns,0.083055
policer_top_1024,synth_cells,17263
policer_top_1024,timed_endpoints,18284
policer_top_1024,wire_length_um,399549
policer_top_fast,bench_latency_cycles,10
policer_top_fast,bench_random_mdps,1109.4
policer_top_fast,bench_throughput_mdps,1250
policer_top_fast,cell_area_um2,3677.18
policer_top_fast,core_area_um2,203962
policer_top_fast,die_area_um2,205959
policer_top_fast,excepted_endpoints,72
policer_top_fast,exceptions,4
policer_top_fast,hold_slack_ns,0.010372
policer_top_fast,period_ns,0.8
policer_top_fast,power_mw,420.986
policer_top_fast,setup_slack_ns,0.037239
policer_top_fast,synth_cells,17539
policer_top_fast,timed_endpoints,18122
policer_top_fast,wire_length_um,377747
