module xs_reset
  import xch_pkg::*;
(
  input  logic clk_core,
  input  logic clk_axi,
  input  logic rst_core_n,
  input  logic rst_axi_n,
  input  logic test_mode,
  output logic core_sync_n,
  output logic core_rst_n,
  output logic axi_rst_n,
  output logic config_rst_n,
  output logic bridge_rst_n,
  output logic [NUM_TILES-1:0] tile_rst_n
);

  logic axi_core_rst_n;
  logic core_stage_q;
  logic core_delay_q;
  logic spine_stage_q;
  logic [NUM_TILES-1:0] tile_stage_q;
  logic bridge_stage_q;

  // synchronizers
  xch_sync_reset u_core_sync (
    .clk(clk_core),
    .reset_n_in(rst_core_n),
    .test_mode(test_mode),
    .reset_n_out(core_sync_n)
  );

  xch_sync_reset u_axi_sync (
    .clk(clk_axi),
    .reset_n_in(rst_axi_n),
    .test_mode(test_mode),
    .reset_n_out(axi_rst_n)
  );

  xch_sync_reset u_axi_core_sync (
    .clk(clk_core),
    .reset_n_in(rst_axi_n),
    .test_mode(test_mode),
    .reset_n_out(axi_core_rst_n)
  );

  // core reset pipeline
  // three stages after the synchronizer; the spine takes its own copy of the
  // last stage, so it leaves reset on the same edge as the tiles, and each
  // tile stage is placed beside its tile; the synchronizer's output is also
  // a port, from which the clk_axi side of the bridge takes the assertion
  // ahead of the pipeline
  always_ff @(posedge clk_core) begin
    core_stage_q <= core_sync_n;
    core_delay_q <= core_stage_q;
    spine_stage_q <= core_delay_q;
    tile_stage_q <= {NUM_TILES{core_delay_q}};
  end

  // test-mode bypasses, each a kept wrapper so that test_mode at 0 closes
  // the pin's path at the bypass cell
  xch_test_mux u_core_bypass (
    .func_in(spine_stage_q),
    .test_in(rst_core_n),
    .test_mode(test_mode),
    .out(core_rst_n)
  );

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile_bypass
    xch_test_mux u_bypass (
      .func_in(tile_stage_q[t]),
      .test_in(rst_core_n),
      .test_mode(test_mode),
      .out(tile_rst_n[t])
    );
  end

  // bridge resets
  // the toggles and holding registers on the clk_core side clear one edge
  // after the configuration master, so a response finished just before the
  // reset stays visible for a whole clk_axi cycle
  assign config_rst_n = core_rst_n & axi_core_rst_n;

  always_ff @(posedge clk_core) begin
    bridge_stage_q <= config_rst_n;
  end

  logic bridge_test_rst_n;
  assign bridge_test_rst_n = rst_core_n & rst_axi_n;

  xch_test_mux u_bridge_bypass (
    .func_in(bridge_stage_q),
    .test_in(bridge_test_rst_n),
    .test_mode(test_mode),
    .out(bridge_rst_n)
  );

endmodule
