kind = "block"
kit = "asap7"
cells = 7800

[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "mem*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "sync*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[goal]]
figure = "bench_send_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_land_words_per_kcycle"
min = 2000

[[goal]]
figure = "bench_local_latency_cycles"
max = 2

[[goal]]
figure = "bench_local_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_remote_latency_cycles"
max = 2

[[goal]]
figure = "die_area_um2"
max = 75000
