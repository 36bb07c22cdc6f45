name,figure,value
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
