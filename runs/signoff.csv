name,figure,value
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
resolver_partition,hold_slack_ns,0.004653
resolver_partition,period_ns,0.909
resolver_partition,power_mw,46.2332
resolver_partition,setup_slack_ns,-0.016862
resolver_partition,synth_cells,22321
resolver_partition,timed_endpoints,22176
resolver_partition,wire_length_um,312587
