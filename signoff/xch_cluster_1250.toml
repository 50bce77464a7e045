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
