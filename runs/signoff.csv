name,figure,value
xch_cluster,bench_land_words_per_kcycle,2000
xch_cluster,bench_local_latency_cycles,2
xch_cluster,bench_local_latency_spread_cycles,0
xch_cluster,bench_remote_latency_cycles,2
xch_cluster,bench_send_words_per_kcycle,1000
xch_cluster,cell_area_um2,3011.41
xch_cluster,core_area_um2,69434.4
xch_cluster,die_area_um2,75000
xch_cluster,excepted_endpoints,96
xch_cluster,exceptions,16
xch_cluster,hold_slack_ns,0.012002
xch_cluster,max_delays_ns,1.13888
xch_cluster,period_ns,0.88888
xch_cluster,power_mw,64.4435
xch_cluster,setup_slack_ns,0.045465
xch_cluster,synth_cells,3893
xch_cluster,timed_endpoints,28467
xch_cluster,wire_length_um,903024
xch_tile,bench_land_words_per_kcycle,2000
xch_tile,bench_local_latency_cycles,2
xch_tile,bench_local_latency_spread_cycles,0
xch_tile,bench_remote_latency_cycles,2
xch_tile,bench_send_words_per_kcycle,1000
xch_tile,cell_area_um2,2274.92
xch_tile,core_area_um2,4262.26
xch_tile,die_area_um2,4461.48
xch_tile,excepted_endpoints,0
xch_tile,exceptions,2
xch_tile,hold_slack_ns,0.009442
xch_tile,period_ns,0.88888
xch_tile,power_mw,4.27402
xch_tile,setup_slack_ns,0.043303
xch_tile,synth_cells,9610
xch_tile,timed_endpoints,14650
xch_tile,wire_length_um,98051.4
