name,figure,value
bqu_partition,bench_cycles_per_point,1
bqu_partition,bench_cycles_per_query,4.625
bqu_partition,bench_ideal_cycles_per_query,4.5686
bqu_partition,bench_latency_over_bound,0
bqu_partition,bench_query_end_ns,7949.68
bqu_partition,bench_query_start_ns,6569.72
bqu_partition,cell_area_um2,9200.56
bqu_partition,core_area_um2,23768.3
bqu_partition,die_area_um2,23768.3
bqu_partition,excepted_endpoints,0
bqu_partition,exceptions,2
bqu_partition,hold_slack_ns,2e-05
bqu_partition,period_ns,0.6667
bqu_partition,power_mw,99.1348
bqu_partition,setup_slack_ns,0.025265
bqu_partition,synth_cells,45336
bqu_partition,timed_endpoints,124256
bqu_partition,wire_length_um,435060
bqu_top,bench_cycles_per_point,1
bqu_top,bench_cycles_per_query,4.625
bqu_top,bench_ideal_cycles_per_query,4.5686
bqu_top,bench_latency_over_bound,0
bqu_top,bench_query_end_ns,7949.68
bqu_top,bench_query_start_ns,6569.72
bqu_top,cell_area_um2,9490.19
bqu_top,core_area_um2,113282
bqu_top,die_area_um2,113282
bqu_top,die_aspect,1.59514
bqu_top,excepted_endpoints,2928
bqu_top,exceptions,21
bqu_top,hold_slack_ns,0.006579
bqu_top,max_delays_ns,0.6667
bqu_top,period_ns,0.6667
bqu_top,power_mw,462.1
bqu_top,setup_slack_ns,0.013438
bqu_top,synth_cells,38884
bqu_top,throughput_ratio,1.01235
bqu_top,timed_endpoints,171280
bqu_top,wire_length_um,732386
