name,figure,value
flc_shard,bench_lookups_per_kcycle,957
flc_shard,bench_workload_end_ns,7486
flc_shard,bench_workload_start_ns,3638
flc_shard,cell_area_um2,3427.5
flc_shard,core_area_um2,17521.7
flc_shard,die_area_um2,17646.8
flc_shard,excepted_endpoints,0
flc_shard,exceptions,2
flc_shard,hold_slack_ns,0.002578
flc_shard,period_ns,0.8
flc_shard,power_mw,35.662
flc_shard,setup_slack_ns,0.00577
flc_shard,synth_cells,15271
flc_shard,timed_endpoints,18810
flc_shard,wire_length_um,236072
jhelum_flc,bench_latency_cycles,11
jhelum_flc,bench_lookups_per_kcycle,957.6
jhelum_flc,bench_window_end_ns,5763.4
jhelum_flc,bench_window_start_ns,3177.2
jhelum_flc,cell_area_um2,3136.93
jhelum_flc,core_area_um2,165828
jhelum_flc,die_area_um2,166365
jhelum_flc,excepted_endpoints,1092
jhelum_flc,exceptions,10
jhelum_flc,hold_slack_ns,0.004522
jhelum_flc,max_delays_ns,12.8
jhelum_flc,period_ns,0.8
jhelum_flc,power_mw,295.638
jhelum_flc,setup_slack_ns,0.007275
jhelum_flc,synth_cells,11848
jhelum_flc,timed_endpoints,18786
jhelum_flc,wire_length_um,303152
