name,figure,value
kohuhu_rse,bench_bytes_per_cycle,2
kohuhu_rse,bench_latency_cycles,21
kohuhu_rse,cell_area_um2,3890.19
kohuhu_rse,core_area_um2,87102.1
kohuhu_rse,die_area_um2,87376.4
kohuhu_rse,excepted_endpoints,378
kohuhu_rse,exceptions,8
kohuhu_rse,hold_slack_ns,-0.052271
kohuhu_rse,max_delays_ns,10.952
kohuhu_rse,period_ns,0.952
kohuhu_rse,power_mw,269.121
kohuhu_rse,setup_slack_ns,-1.23482
kohuhu_rse,synth_cells,18324
kohuhu_rse,timed_endpoints,19031
kohuhu_rse,wire_length_um,405894
rse_partition,bench_bytes_per_cycle,2
rse_partition,bench_latency_cycles,21
rse_partition,cell_area_um2,3656.26
rse_partition,core_area_um2,11267.4
rse_partition,die_area_um2,12256.5
rse_partition,excepted_endpoints,0
rse_partition,exceptions,2
rse_partition,hold_slack_ns,0.010202
rse_partition,period_ns,0.952
rse_partition,power_mw,43.7265
rse_partition,setup_slack_ns,0.002698
rse_partition,synth_cells,19643
rse_partition,timed_endpoints,12198
rse_partition,wire_length_um,128459
