name,figure,value
kohuhu_rse,bench_bytes_per_cycle,2
kohuhu_rse,bench_latency_cycles,21
kohuhu_rse,cell_area_um2,3925.48
kohuhu_rse,core_area_um2,91217.1
kohuhu_rse,die_area_um2,91491.5
kohuhu_rse,excepted_endpoints,380
kohuhu_rse,exceptions,8
kohuhu_rse,hold_slack_ns,0.010032
kohuhu_rse,max_delays_ns,10.952
kohuhu_rse,period_ns,0.952
kohuhu_rse,power_mw,268.964
kohuhu_rse,setup_slack_ns,0.020174
kohuhu_rse,synth_cells,18324
kohuhu_rse,timed_endpoints,19011
kohuhu_rse,wire_length_um,312436
rse_partition,bench_bytes_per_cycle,2
rse_partition,bench_latency_cycles,21
rse_partition,cell_area_um2,3664.79
rse_partition,core_area_um2,11267.4
rse_partition,die_area_um2,12256.5
rse_partition,excepted_endpoints,0
rse_partition,exceptions,2
rse_partition,hold_slack_ns,0.013368
rse_partition,period_ns,0.952
rse_partition,power_mw,43.7673
rse_partition,setup_slack_ns,0.00307
rse_partition,synth_cells,19643
rse_partition,timed_endpoints,12258
rse_partition,wire_length_um,129350
