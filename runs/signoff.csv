name,figure,value
bqu_partition,bench_cycles_per_point,1
bqu_partition,bench_cycles_per_query,4.7299
bqu_partition,bench_ideal_cycles_per_query,4.5686
bqu_partition,bench_latency_over_bound,0
bqu_partition,bench_query_end_ns,7984.97
bqu_partition,bench_query_start_ns,6573.72
bqu_partition,cell_area_um2,8790.92
bqu_partition,core_area_um2,23244
bqu_partition,die_area_um2,23244
bqu_partition,excepted_endpoints,0
bqu_partition,exceptions,2
bqu_partition,hold_slack_ns,0.005114
bqu_partition,period_ns,0.6667
bqu_partition,power_mw,146.317
bqu_partition,setup_slack_ns,0.021093
bqu_partition,synth_cells,43152
bqu_partition,timed_endpoints,119602
bqu_partition,wire_length_um,427639
