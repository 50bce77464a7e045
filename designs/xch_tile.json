{
  "top": "xch_tile",
  "files": [
    "rtl/xch_pkg.sv",
    "rtl/xch_clock_gate.sv",
    "rtl/xch_tile.sv",
    "rtl/xt_agen.sv",
    "rtl/xt_cfg.sv",
    "rtl/xt_ecc_enc.sv",
    "rtl/xt_recv.sv",
    "rtl/xt_sched.sv",
    "rtl/xt_send.sv",
    "rtl/xt_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.88888,
      "target_ns": 0.88888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xch_tb",
    "files": [
      "rtl/xch_clock_mux.sv",
      "rtl/xch_cluster.sv",
      "rtl/xch_spine.sv",
      "rtl/xch_sync_reset.sv",
      "rtl/xch_test_mux.sv",
      "rtl/xs_axi.sv",
      "rtl/xs_bridge.sv",
      "rtl/xs_cfg.sv",
      "rtl/xs_clock.sv",
      "rtl/xs_lanes.sv",
      "rtl/xs_reset.sv",
      "rtl/xs_sync.sv",
      "model/xch_report_pkg.sv",
      "model/xch_code_pkg.sv",
      "model/xch_tables.sv",
      "model/xch_model.sv",
      "tb/xch_memory.sv",
      "tb/xch_lane_driver.sv",
      "tb/xch_sync_tree.sv",
      "tb/xch_axi_master.sv",
      "tb/xch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ecc",
      "+test=config",
      "+test=sync",
      "+test=resets",
      "+test=streams",
      "+test=descriptors",
      "+test=testmode",
      "+test=monitor"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xch_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/xch_cluster/cluster.mk",
    "sdc": [
      "constraints/xch_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_send_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
