# the cluster at the 1.25 GHz grade: its locked limits, the layout and ports
# that both grades share, and the modes of this grade
include = ["signoff/xch_cluster_1250.limits.toml", "signoff/xch_cluster.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/xch_cluster.func.sdc"]
vars = { XCH_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/xch_cluster.shift.sdc"]

# the reset pins' bound, one clk_core cycle of this grade
[timing]
max_delay_ns = 0.800

# peak exchange at this grade's clock
[power]
workload = "test=workload +period_ns=0.8"

# the tile, hardened and placed eight times; each copy counts with the power
# of the tile's sign-off run at this grade (xch_tile_1250), which must pass on the
# same GDS and RTL
[[macro]]
name = "xch_tile"
lef = "build/xch_tile/views/xch_tile.lef"
gds = "build/xch_tile/final.gds"
lib = { slow = "build/xch_tile/views/xch_tile_SS.lib", typical = "build/xch_tile/views/xch_tile_TT.lib", fast = "build/xch_tile/views/xch_tile_FF.lib" }
report = "build/signoff/xch_tile_1250/report.json"
