name,figure,value
xch_cluster,bench_land_words_per_kcycle,2000
xch_cluster,bench_local_latency_cycles,2
xch_cluster,bench_local_latency_spread_cycles,0
xch_cluster,bench_remote_latency_cycles,2
xch_cluster,bench_send_words_per_kcycle,1000
xch_cluster,cell_area_um2,3092.02
xch_cluster,core_area_um2,69434.4
xch_cluster,die_area_um2,75000
xch_cluster,excepted_endpoints,96
xch_cluster,exceptions,16
xch_cluster,hold_slack_ns,0.015787
xch_cluster,max_delays_ns,1.13888
xch_cluster,period_ns,0.88888
xch_cluster,power_mw,56.2782
xch_cluster,setup_slack_ns,0.084403
xch_cluster,synth_cells,3906
xch_cluster,timed_endpoints,28473
xch_cluster,wire_length_um,928554
xch_cluster_1250,bench_land_words_per_kcycle,2000
xch_cluster_1250,bench_local_latency_cycles,2
xch_cluster_1250,bench_local_latency_spread_cycles,0
xch_cluster_1250,bench_remote_latency_cycles,2
xch_cluster_1250,bench_send_words_per_kcycle,1000
xch_cluster_1250,cell_area_um2,3092.02
xch_cluster_1250,core_area_um2,69434.4
xch_cluster_1250,die_area_um2,75000
xch_cluster_1250,excepted_endpoints,96
xch_cluster_1250,exceptions,16
xch_cluster_1250,hold_slack_ns,0.015787
xch_cluster_1250,max_delays_ns,1.05
xch_cluster_1250,period_ns,0.8
xch_cluster_1250,power_mw,62.5116
xch_cluster_1250,setup_slack_ns,0.004629
xch_cluster_1250,synth_cells,3906
xch_cluster_1250,timed_endpoints,28473
xch_cluster_1250,wire_length_um,928554
xch_tile,bench_land_words_per_kcycle,2000
xch_tile,bench_local_latency_cycles,2
xch_tile,bench_local_latency_spread_cycles,0
xch_tile,bench_remote_latency_cycles,2
xch_tile,bench_send_words_per_kcycle,1000
xch_tile,cell_area_um2,2296.9
xch_tile,core_area_um2,4262.26
xch_tile,die_area_um2,4461.48
xch_tile,excepted_endpoints,0
xch_tile,exceptions,2
xch_tile,hold_slack_ns,0.010077
xch_tile,period_ns,0.88888
xch_tile,power_mw,3.14781
xch_tile,setup_slack_ns,0.108671
xch_tile,synth_cells,9635
xch_tile,timed_endpoints,14700
xch_tile,wire_length_um,96014.9
xch_tile_1250,bench_land_words_per_kcycle,2000
xch_tile_1250,bench_local_latency_cycles,2
xch_tile_1250,bench_local_latency_spread_cycles,0
xch_tile_1250,bench_remote_latency_cycles,2
xch_tile_1250,bench_send_words_per_kcycle,1000
xch_tile_1250,cell_area_um2,2296.9
xch_tile_1250,core_area_um2,4262.26
xch_tile_1250,die_area_um2,4461.48
xch_tile_1250,excepted_endpoints,0
xch_tile_1250,exceptions,2
xch_tile_1250,hold_slack_ns,0.010077
xch_tile_1250,period_ns,0.8
xch_tile_1250,power_mw,3.49601
xch_tile_1250,setup_slack_ns,0.019791
xch_tile_1250,synth_cells,9635
xch_tile_1250,timed_endpoints,14700
xch_tile_1250,wire_length_um,96014.9
