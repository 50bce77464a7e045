# the tile at the 1.125 GHz grade: its locked limits, the layout and ports that
# both grades share, and the modes and port budgets of this grade
include = ["signoff/xch_tile.limits.toml", "signoff/xch_tile.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/xch_tile.func.sdc"]
vars = { XCH_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/xch_tile.shift.sdc"]

# tile budgets, the spine's measured share of each pin group with margin
# (specification, "Timing budgets"); in shift the same budgets count
# against scan_clk
[[timing.port]]
name = "lane_in*"
input_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "lane_out*"
output_ns = [0.0, 0.300]
load_ff = 3

[[timing.port]]
name = "mem*"
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "sync_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
