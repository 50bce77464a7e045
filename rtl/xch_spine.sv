module xch_spine
  import xch_pkg::*;
(
  input  logic clk_core,
  input  logic clk_axi,
  input  logic scan_clk,
  input  logic rst_core_n,
  input  logic rst_axi_n,
  input  logic test_mode,
  input  logic [SPINE_CHAINS-1:0] scan_in,
  output logic [SPINE_CHAINS-1:0] scan_out,

  // west lanes
  input  logic [NUM_REMOTE*LANE_BITS-1:0] lane_in,
  output logic [NUM_TILES*LANE_BITS-1:0] lane_out,

  // chip sync
  output logic sync_req,
  input  logic sync_ack,

  // axi4-lite slave
  input  logic [15:0] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,

  // tiles
  output logic tile_clk,
  output logic [NUM_TILES-1:0] tile_rst_n,
  input  logic [NUM_TILES*LANE_BITS-1:0] tile_lane_out,
  output logic [NUM_LANES*LANE_BITS-1:0] tile_lane_in,
  output logic [NUM_TILES-1:0] tile_cfg_sel,
  output logic tile_cfg_we,
  output logic [CFG_ADDR_BITS-1:0] tile_cfg_addr,
  output logic [31:0] tile_cfg_wdata,
  input  logic [NUM_TILES-1:0] tile_cfg_ack,
  input  logic [NUM_TILES-1:0] tile_cfg_err,
  input  logic [NUM_TILES*32-1:0] tile_cfg_rdata,
  output logic [NUM_TILES-1:0] tile_sync_go,
  input  logic [NUM_TILES-1:0] tile_sync_rdy
);

  logic clk_core_root;
  logic clk_axi_root;
  logic core_sync_n;
  logic core_rst_n;
  logic axi_rst_n;
  logic config_rst_n;
  logic bridge_rst_n;

  logic issue;
  logic issue_write;
  logic [15:2] issue_address;
  logic [31:0] issue_wdata;
  logic core_in_reset;
  logic core_entering_reset;
  logic complete;
  logic complete_error;
  logic [31:0] complete_rdata;

  logic start;
  logic request_write;
  logic [15:2] request_address;
  logic [31:0] request_wdata;
  logic finish;
  logic finish_error;
  logic [31:0] finish_rdata;

  logic mask_write;
  logic [NUM_TILES-1:0] mask_wdata;
  logic stray_clear;
  logic [NUM_TILES-1:0] sync_mask;
  logic [NUM_TILES+1:0] sync_status;

  // spine chains are stitched after placement
  assign scan_out = '0;

  xs_clock u_clock (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_core_root(clk_core_root),
    .clk_axi_root(clk_axi_root)
  );

  assign tile_clk = clk_core_root;

  xs_reset u_reset (
    .clk_core(clk_core_root),
    .clk_axi(clk_axi_root),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .test_mode(test_mode),
    .core_sync_n(core_sync_n),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .config_rst_n(config_rst_n),
    .bridge_rst_n(bridge_rst_n),
    .tile_rst_n(tile_rst_n)
  );

  xs_lanes u_lanes (
    .clk(clk_core_root),
    .rst_n(core_rst_n),
    .tile_lane_out(tile_lane_out),
    .lane_in(lane_in),
    .broadcast(tile_lane_in),
    .lane_out(lane_out)
  );

  xs_sync u_sync (
    .clk(clk_core_root),
    .rst_n(core_rst_n),
    .tile_sync_rdy(tile_sync_rdy),
    .tile_sync_go(tile_sync_go),
    .sync_ack(sync_ack),
    .sync_req(sync_req),
    .mask_write(mask_write),
    .mask_wdata(mask_wdata),
    .stray_clear(stray_clear),
    .sync_mask(sync_mask),
    .sync_status(sync_status)
  );

  xs_axi u_axi (
    .clk(clk_axi_root),
    .rst_n(axi_rst_n),
    .core_in_reset(core_in_reset),
    .core_entering_reset(core_entering_reset),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .issue(issue),
    .issue_write(issue_write),
    .issue_address(issue_address),
    .issue_wdata(issue_wdata),
    .complete(complete),
    .complete_error(complete_error),
    .complete_rdata(complete_rdata)
  );

  xs_bridge u_bridge (
    .clk_axi(clk_axi_root),
    .clk_core(clk_core_root),
    .axi_rst_n(axi_rst_n),
    .core_sync_n(core_sync_n),
    .core_rst_n(core_rst_n),
    .bridge_rst_n(bridge_rst_n),
    .issue(issue),
    .issue_write(issue_write),
    .issue_address(issue_address),
    .issue_wdata(issue_wdata),
    .core_in_reset(core_in_reset),
    .core_entering_reset(core_entering_reset),
    .complete(complete),
    .complete_error(complete_error),
    .complete_rdata(complete_rdata),
    .start(start),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .finish(finish),
    .finish_error(finish_error),
    .finish_rdata(finish_rdata)
  );

  xs_cfg u_cfg (
    .clk(clk_core_root),
    .rst_n(config_rst_n),
    .start(start),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .finish(finish),
    .finish_error(finish_error),
    .finish_rdata(finish_rdata),
    .mask_write(mask_write),
    .mask_wdata(mask_wdata),
    .stray_clear(stray_clear),
    .sync_mask(sync_mask),
    .sync_status(sync_status),
    .cfg_sel(tile_cfg_sel),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_ack(tile_cfg_ack),
    .cfg_err(tile_cfg_err),
    .cfg_rdata(tile_cfg_rdata)
  );

endmodule
