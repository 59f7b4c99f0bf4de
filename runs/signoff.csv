name,figure,value
mgt,bench_cycles,14256
mgt,bench_latency_cycles,13
mgt,bench_lookups_per_kcycle,4000
mgt,bench_wide_latency_cycles,14
mgt,bench_wide_lookups_per_kcycle,2000
mgt,cell_area_um2,3411.88
mgt,core_area_um2,151906
mgt,die_area_um2,152847
mgt,excepted_endpoints,528
mgt,exceptions,10
mgt,hold_slack_ns,-0.001206
mgt,max_delays_ns,0.909
mgt,period_ns,0.909
mgt,power_mw,242.359
mgt,setup_slack_ns,-0.0124
mgt,synth_cells,11646
mgt,timed_endpoints,18814
mgt,wire_length_um,758935
mgt_eco,bench_cycles,14301
mgt_eco,bench_latency_cycles,13
mgt_eco,bench_lookups_per_kcycle,4000
mgt_eco,bench_wide_latency_cycles,14
mgt_eco,bench_wide_lookups_per_kcycle,2000
mgt_eco,cell_area_um2,3362.79
mgt_eco,core_area_um2,151906
mgt_eco,die_area_um2,152847
mgt_eco,excepted_endpoints,528
mgt_eco,exceptions,10
mgt_eco,hold_slack_ns,0.00019
mgt_eco,max_delays_ns,0.909
mgt_eco,period_ns,0.909
mgt_eco,power_mw,242.476
mgt_eco,setup_slack_ns,-0.011849
mgt_eco,synth_cells,11646
mgt_eco,timed_endpoints,18814
mgt_eco,wire_length_um,773637
resolver_partition,bench_cycles,14256
resolver_partition,bench_latency_cycles,13
resolver_partition,bench_lookups_per_kcycle,4000
resolver_partition,bench_wide_latency_cycles,14
resolver_partition,bench_wide_lookups_per_kcycle,2000
resolver_partition,cell_area_um2,3914.37
resolver_partition,core_area_um2,24498.5
resolver_partition,die_area_um2,25183.2
resolver_partition,excepted_endpoints,0
resolver_partition,exceptions,2
resolver_partition,hold_slack_ns,0.007301
resolver_partition,period_ns,0.909
resolver_partition,power_mw,46.2332
resolver_partition,setup_slack_ns,0.00644
resolver_partition,synth_cells,22321
resolver_partition,timed_endpoints,22176
resolver_partition,wire_length_um,312587
resolver_partition_eco,bench_cycles,14301
resolver_partition_eco,bench_latency_cycles,13
resolver_partition_eco,bench_lookups_per_kcycle,4000
resolver_partition_eco,bench_wide_latency_cycles,14
resolver_partition_eco,bench_wide_lookups_per_kcycle,2000
resolver_partition_eco,cell_area_um2,3894.1
resolver_partition_eco,core_area_um2,24538.1
resolver_partition_eco,die_area_um2,25223.3
resolver_partition_eco,excepted_endpoints,0
resolver_partition_eco,exceptions,2
resolver_partition_eco,hold_slack_ns,0.006644
resolver_partition_eco,period_ns,0.909
resolver_partition_eco,power_mw,46.0228
resolver_partition_eco,setup_slack_ns,0.015594
resolver_partition_eco,synth_cells,22215
resolver_partition_eco,timed_endpoints,21864
resolver_partition_eco,wire_length_um,311939
