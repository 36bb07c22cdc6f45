name,figure,value
policer_slice,bench_latency_cycles,10
policer_slice,bench_random_mdps,998.3
policer_slice,bench_throughput_mdps,1124.9
policer_slice,cell_area_um2,6127.04
policer_slice,core_area_um2,16073.6
policer_slice,die_area_um2,16380.2
policer_slice,excepted_endpoints,0
policer_slice,exceptions,2
policer_slice,hold_slack_ns,0.005122
policer_slice,period_ns,0.889
policer_slice,power_mw,90.4469
policer_slice,setup_slack_ns,0.016802
policer_slice,synth_cells,37252
policer_slice,timed_endpoints,31294
policer_slice,wire_length_um,291174
