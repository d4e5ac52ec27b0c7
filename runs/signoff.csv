name,figure,value
kohuhu_rse,bench_bytes_per_cycle,2
kohuhu_rse,bench_latency_cycles,21
kohuhu_rse,cell_area_um2,4046.46
kohuhu_rse,core_area_um2,91217.1
kohuhu_rse,die_area_um2,91491.5
kohuhu_rse,excepted_endpoints,480
kohuhu_rse,exceptions,8
kohuhu_rse,hold_slack_ns,0.010066
kohuhu_rse,max_delays_ns,10.952
kohuhu_rse,period_ns,0.952
kohuhu_rse,power_mw,271.63
kohuhu_rse,setup_slack_ns,0.028754
kohuhu_rse,synth_cells,18683
kohuhu_rse,timed_endpoints,19357
kohuhu_rse,wire_length_um,309426
kohuhu_rse_1100,bench_bytes_per_cycle,2
kohuhu_rse_1100,bench_latency_cycles,21
kohuhu_rse_1100,cell_area_um2,4008.63
kohuhu_rse_1100,core_area_um2,91217.1
kohuhu_rse_1100,die_area_um2,91491.5
kohuhu_rse_1100,excepted_endpoints,480
kohuhu_rse_1100,exceptions,8
kohuhu_rse_1100,hold_slack_ns,0.010003
kohuhu_rse_1100,max_delays_ns,10.909
kohuhu_rse_1100,period_ns,0.909
kohuhu_rse_1100,power_mw,278.98
kohuhu_rse_1100,setup_slack_ns,0.025516
kohuhu_rse_1100,synth_cells,18683
kohuhu_rse_1100,timed_endpoints,19357
kohuhu_rse_1100,wire_length_um,307566
kohuhu_rse_eco,bench_bytes_per_cycle,2
kohuhu_rse_eco,bench_latency_cycles,21
kohuhu_rse_eco,cell_area_um2,3979.23
kohuhu_rse_eco,core_area_um2,91217.1
kohuhu_rse_eco,die_area_um2,91491.5
kohuhu_rse_eco,excepted_endpoints,484
kohuhu_rse_eco,exceptions,8
kohuhu_rse_eco,hold_slack_ns,0.008735
kohuhu_rse_eco,max_delays_ns,10.952
kohuhu_rse_eco,period_ns,0.952
kohuhu_rse_eco,power_mw,272.005
kohuhu_rse_eco,setup_slack_ns,0.01379
kohuhu_rse_eco,synth_cells,18439
kohuhu_rse_eco,timed_endpoints,19211
kohuhu_rse_eco,wire_length_um,311588
kohuhu_rse_eco_1100,bench_bytes_per_cycle,2
kohuhu_rse_eco_1100,bench_latency_cycles,21
kohuhu_rse_eco_1100,cell_area_um2,3979.28
kohuhu_rse_eco_1100,core_area_um2,91217.1
kohuhu_rse_eco_1100,die_area_um2,91491.5
kohuhu_rse_eco_1100,excepted_endpoints,484
kohuhu_rse_eco_1100,exceptions,8
kohuhu_rse_eco_1100,hold_slack_ns,0.009808
kohuhu_rse_eco_1100,max_delays_ns,10.909
kohuhu_rse_eco_1100,period_ns,0.909
kohuhu_rse_eco_1100,power_mw,279.369
kohuhu_rse_eco_1100,setup_slack_ns,0.006453
kohuhu_rse_eco_1100,synth_cells,18439
kohuhu_rse_eco_1100,timed_endpoints,19211
kohuhu_rse_eco_1100,wire_length_um,311383
rse_partition,bench_bytes_per_cycle,2
rse_partition,bench_latency_cycles,21
rse_partition,cell_area_um2,3841.35
rse_partition,core_area_um2,11267.4
rse_partition,die_area_um2,12256.5
rse_partition,excepted_endpoints,0
rse_partition,exceptions,2
rse_partition,hold_slack_ns,0.015915
rse_partition,period_ns,0.952
rse_partition,power_mw,44.2042
rse_partition,setup_slack_ns,0.013447
rse_partition,synth_cells,20992
rse_partition,timed_endpoints,12250
rse_partition,wire_length_um,143415
rse_partition_1100,bench_bytes_per_cycle,2
rse_partition_1100,bench_latency_cycles,21
rse_partition_1100,cell_area_um2,3816.49
rse_partition_1100,core_area_um2,11267.4
rse_partition_1100,die_area_um2,12256.5
rse_partition_1100,excepted_endpoints,0
rse_partition_1100,exceptions,2
rse_partition_1100,hold_slack_ns,0.011217
rse_partition_1100,period_ns,0.909
rse_partition_1100,power_mw,45.3808
rse_partition_1100,setup_slack_ns,0.014338
rse_partition_1100,synth_cells,20992
rse_partition_1100,timed_endpoints,12250
rse_partition_1100,wire_length_um,144421
