module xch_cluster
  import xch_pkg::*;
(
  // clocks, resets and test
  input  logic clk_core,
  input  logic clk_axi,
  input  logic scan_clk,
  input  logic rst_core_n,
  input  logic rst_axi_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // west lanes
  input  logic [NUM_REMOTE*LANE_BITS-1:0] lane_in,
  output logic [NUM_TILES*LANE_BITS-1:0] lane_out,

  // memory of tile 0
  output logic mem0_rd_en,
  output logic [ADDR_BITS-1:0] mem0_rd_addr,
  input  logic [CODE_BITS-1:0] mem0_rd_data,
  output logic mem0_wr0_en,
  output logic [ADDR_BITS-1:0] mem0_wr0_addr,
  output logic [CODE_BITS-1:0] mem0_wr0_data,
  output logic mem0_wr1_en,
  output logic [ADDR_BITS-1:0] mem0_wr1_addr,
  output logic [CODE_BITS-1:0] mem0_wr1_data,

  // memory of tile 1
  output logic mem1_rd_en,
  output logic [ADDR_BITS-1:0] mem1_rd_addr,
  input  logic [CODE_BITS-1:0] mem1_rd_data,
  output logic mem1_wr0_en,
  output logic [ADDR_BITS-1:0] mem1_wr0_addr,
  output logic [CODE_BITS-1:0] mem1_wr0_data,
  output logic mem1_wr1_en,
  output logic [ADDR_BITS-1:0] mem1_wr1_addr,
  output logic [CODE_BITS-1:0] mem1_wr1_data,

  // memory of tile 2
  output logic mem2_rd_en,
  output logic [ADDR_BITS-1:0] mem2_rd_addr,
  input  logic [CODE_BITS-1:0] mem2_rd_data,
  output logic mem2_wr0_en,
  output logic [ADDR_BITS-1:0] mem2_wr0_addr,
  output logic [CODE_BITS-1:0] mem2_wr0_data,
  output logic mem2_wr1_en,
  output logic [ADDR_BITS-1:0] mem2_wr1_addr,
  output logic [CODE_BITS-1:0] mem2_wr1_data,

  // memory of tile 3
  output logic mem3_rd_en,
  output logic [ADDR_BITS-1:0] mem3_rd_addr,
  input  logic [CODE_BITS-1:0] mem3_rd_data,
  output logic mem3_wr0_en,
  output logic [ADDR_BITS-1:0] mem3_wr0_addr,
  output logic [CODE_BITS-1:0] mem3_wr0_data,
  output logic mem3_wr1_en,
  output logic [ADDR_BITS-1:0] mem3_wr1_addr,
  output logic [CODE_BITS-1:0] mem3_wr1_data,

  // memory of tile 4
  output logic mem4_rd_en,
  output logic [ADDR_BITS-1:0] mem4_rd_addr,
  input  logic [CODE_BITS-1:0] mem4_rd_data,
  output logic mem4_wr0_en,
  output logic [ADDR_BITS-1:0] mem4_wr0_addr,
  output logic [CODE_BITS-1:0] mem4_wr0_data,
  output logic mem4_wr1_en,
  output logic [ADDR_BITS-1:0] mem4_wr1_addr,
  output logic [CODE_BITS-1:0] mem4_wr1_data,

  // memory of tile 5
  output logic mem5_rd_en,
  output logic [ADDR_BITS-1:0] mem5_rd_addr,
  input  logic [CODE_BITS-1:0] mem5_rd_data,
  output logic mem5_wr0_en,
  output logic [ADDR_BITS-1:0] mem5_wr0_addr,
  output logic [CODE_BITS-1:0] mem5_wr0_data,
  output logic mem5_wr1_en,
  output logic [ADDR_BITS-1:0] mem5_wr1_addr,
  output logic [CODE_BITS-1:0] mem5_wr1_data,

  // memory of tile 6
  output logic mem6_rd_en,
  output logic [ADDR_BITS-1:0] mem6_rd_addr,
  input  logic [CODE_BITS-1:0] mem6_rd_data,
  output logic mem6_wr0_en,
  output logic [ADDR_BITS-1:0] mem6_wr0_addr,
  output logic [CODE_BITS-1:0] mem6_wr0_data,
  output logic mem6_wr1_en,
  output logic [ADDR_BITS-1:0] mem6_wr1_addr,
  output logic [CODE_BITS-1:0] mem6_wr1_data,

  // memory of tile 7
  output logic mem7_rd_en,
  output logic [ADDR_BITS-1:0] mem7_rd_addr,
  input  logic [CODE_BITS-1:0] mem7_rd_data,
  output logic mem7_wr0_en,
  output logic [ADDR_BITS-1:0] mem7_wr0_addr,
  output logic [CODE_BITS-1:0] mem7_wr0_data,
  output logic mem7_wr1_en,
  output logic [ADDR_BITS-1:0] mem7_wr1_addr,
  output logic [CODE_BITS-1:0] mem7_wr1_data,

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

  // monitor lines
  // asynchronous feedthroughs between the east edge and the monitor site in
  // the keep-out, with no register, reset or scan; the only combinational
  // paths from the cluster's inputs to its outputs
  input  logic [MON_BITS-1:0] mon_ctl,
  output logic [MON_BITS-1:0] mon_sts,
  output logic [MON_BITS-1:0] mon_site_ctl,
  input  logic [MON_BITS-1:0] mon_site_sts
);

  assign mon_site_ctl = mon_ctl;
  assign mon_sts = mon_site_sts;

  logic tile_clk;
  logic [NUM_TILES-1:0] tile_rst_n;
  logic [NUM_TILES*LANE_BITS-1:0] tile_lane_out;
  logic [NUM_LANES*LANE_BITS-1:0] tile_lane_in;
  logic [NUM_TILES-1:0] tile_cfg_sel;
  logic tile_cfg_we;
  logic [CFG_ADDR_BITS-1:0] tile_cfg_addr;
  logic [31:0] tile_cfg_wdata;
  logic [NUM_TILES-1:0] tile_cfg_ack;
  logic [NUM_TILES-1:0] tile_cfg_err;
  logic [NUM_TILES*32-1:0] tile_cfg_rdata;
  logic [NUM_TILES-1:0] tile_sync_go;
  logic [NUM_TILES-1:0] tile_sync_rdy;

  xch_spine u_spine (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .test_mode(test_mode),
    .scan_in(scan_in[SCAN_CHAINS-1:NUM_TILES*TILE_CHAINS]),
    .scan_out(scan_out[SCAN_CHAINS-1:NUM_TILES*TILE_CHAINS]),
    .lane_in(lane_in),
    .lane_out(lane_out),
    .sync_req(sync_req),
    .sync_ack(sync_ack),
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
    .tile_clk(tile_clk),
    .tile_rst_n(tile_rst_n),
    .tile_lane_out(tile_lane_out),
    .tile_lane_in(tile_lane_in),
    .tile_cfg_sel(tile_cfg_sel),
    .tile_cfg_we(tile_cfg_we),
    .tile_cfg_addr(tile_cfg_addr),
    .tile_cfg_wdata(tile_cfg_wdata),
    .tile_cfg_ack(tile_cfg_ack),
    .tile_cfg_err(tile_cfg_err),
    .tile_cfg_rdata(tile_cfg_rdata),
    .tile_sync_go(tile_sync_go),
    .tile_sync_rdy(tile_sync_rdy)
  );

  xch_tile u_tile0 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[6:0]),
    .scan_out(scan_out[6:0]),
    .lane_in(tile_lane_in),
    .lane_out(tile_lane_out[31:0]),
    .mem_rd_en(mem0_rd_en),
    .mem_rd_addr(mem0_rd_addr),
    .mem_rd_data(mem0_rd_data),
    .mem_wr0_en(mem0_wr0_en),
    .mem_wr0_addr(mem0_wr0_addr),
    .mem_wr0_data(mem0_wr0_data),
    .mem_wr1_en(mem0_wr1_en),
    .mem_wr1_addr(mem0_wr1_addr),
    .mem_wr1_data(mem0_wr1_data),
    .cfg_sel(tile_cfg_sel[0]),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_ack(tile_cfg_ack[0]),
    .cfg_err(tile_cfg_err[0]),
    .cfg_rdata(tile_cfg_rdata[31:0]),
    .sync_go(tile_sync_go[0]),
    .sync_rdy(tile_sync_rdy[0])
  );

  xch_tile u_tile1 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:7]),
    .scan_out(scan_out[13:7]),
    .lane_in(tile_lane_in),
    .lane_out(tile_lane_out[63:32]),
    .mem_rd_en(mem1_rd_en),
    .mem_rd_addr(mem1_rd_addr),
    .mem_rd_data(mem1_rd_data),
    .mem_wr0_en(mem1_wr0_en),
    .mem_wr0_addr(mem1_wr0_addr),
    .mem_wr0_data(mem1_wr0_data),
    .mem_wr1_en(mem1_wr1_en),
    .mem_wr1_addr(mem1_wr1_addr),
    .mem_wr1_data(mem1_wr1_data),
    .cfg_sel(tile_cfg_sel[1]),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_ack(tile_cfg_ack[1]),
    .cfg_err(tile_cfg_err[1]),
    .cfg_rdata(tile_cfg_rdata[63:32]),
    .sync_go(tile_sync_go[1]),
    .sync_rdy(tile_sync_rdy[1])
  );

  xch_tile u_tile2 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[20:14]),
    .scan_out(scan_out[20:14]),
    .lane_in(tile_lane_in),
    .lane_out(tile_lane_out[95:64]),
    .mem_rd_en(mem2_rd_en),
    .mem_rd_addr(mem2_rd_addr),
    .mem_rd_data(mem2_rd_data),
    .mem_wr0_en(mem2_wr0_en),
    .mem_wr0_addr(mem2_wr0_addr),
    .mem_wr0_data(mem2_wr0_data),
    .mem_wr1_en(mem2_wr1_en),
    .mem_wr1_addr(mem2_wr1_addr),
    .mem_wr1_data(mem2_wr1_data),
    .cfg_sel(tile_cfg_sel[2]),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_ack(tile_cfg_ack[2]),
    .cfg_err(tile_cfg_err[2]),
    .cfg_rdata(tile_cfg_rdata[95:64]),
    .sync_go(tile_sync_go[2]),
    .sync_rdy(tile_sync_rdy[2])
  );

  xch_tile u_tile3 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:21]),
    .scan_out(scan_out[27:21]),
    .lane_in(tile_lane_in),
    .lane_out(tile_lane_out[127:96]),
    .mem_rd_en(mem3_rd_en),
    .mem_rd_addr(mem3_rd_addr),
    .mem_rd_data(mem3_rd_data),
    .mem_wr0_en(mem3_wr0_en),
    .mem_wr0_addr(mem3_wr0_addr),
    .mem_wr0_data(mem3_wr0_data),
    .mem_wr1_en(mem3_wr1_en),
    .mem_wr1_addr(mem3_wr1_addr),
    .mem_wr1_data(mem3_wr1_data),
    .cfg_sel(tile_cfg_sel[3]),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_ack(tile_cfg_ack[3]),
    .cfg_err(tile_cfg_err[3]),
    .cfg_rdata(tile_cfg_rdata[127:96]),
    .sync_go(tile_sync_go[3]),
    .sync_rdy(tile_sync_rdy[3])
  );

  xch_tile u_tile4 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[34:28]),
    .scan_out(scan_out[34:28]),
    .lane_in(tile_lane_in),
    .lane_out(tile_lane_out[159:128]),
    .mem_rd_en(mem4_rd_en),
    .mem_rd_addr(mem4_rd_addr),
    .mem_rd_data(mem4_rd_data),
    .mem_wr0_en(mem4_wr0_en),
    .mem_wr0_addr(mem4_wr0_addr),
    .mem_wr0_data(mem4_wr0_data),
    .mem_wr1_en(mem4_wr1_en),
    .mem_wr1_addr(mem4_wr1_addr),
    .mem_wr1_data(mem4_wr1_data),
    .cfg_sel(tile_cfg_sel[4]),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_ack(tile_cfg_ack[4]),
    .cfg_err(tile_cfg_err[4]),
    .cfg_rdata(tile_cfg_rdata[159:128]),
    .sync_go(tile_sync_go[4]),
    .sync_rdy(tile_sync_rdy[4])
  );

  xch_tile u_tile5 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[41:35]),
    .scan_out(scan_out[41:35]),
    .lane_in(tile_lane_in),
    .lane_out(tile_lane_out[191:160]),
    .mem_rd_en(mem5_rd_en),
    .mem_rd_addr(mem5_rd_addr),
    .mem_rd_data(mem5_rd_data),
    .mem_wr0_en(mem5_wr0_en),
    .mem_wr0_addr(mem5_wr0_addr),
    .mem_wr0_data(mem5_wr0_data),
    .mem_wr1_en(mem5_wr1_en),
    .mem_wr1_addr(mem5_wr1_addr),
    .mem_wr1_data(mem5_wr1_data),
    .cfg_sel(tile_cfg_sel[5]),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_ack(tile_cfg_ack[5]),
    .cfg_err(tile_cfg_err[5]),
    .cfg_rdata(tile_cfg_rdata[191:160]),
    .sync_go(tile_sync_go[5]),
    .sync_rdy(tile_sync_rdy[5])
  );

  xch_tile u_tile6 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[48:42]),
    .scan_out(scan_out[48:42]),
    .lane_in(tile_lane_in),
    .lane_out(tile_lane_out[223:192]),
    .mem_rd_en(mem6_rd_en),
    .mem_rd_addr(mem6_rd_addr),
    .mem_rd_data(mem6_rd_data),
    .mem_wr0_en(mem6_wr0_en),
    .mem_wr0_addr(mem6_wr0_addr),
    .mem_wr0_data(mem6_wr0_data),
    .mem_wr1_en(mem6_wr1_en),
    .mem_wr1_addr(mem6_wr1_addr),
    .mem_wr1_data(mem6_wr1_data),
    .cfg_sel(tile_cfg_sel[6]),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_ack(tile_cfg_ack[6]),
    .cfg_err(tile_cfg_err[6]),
    .cfg_rdata(tile_cfg_rdata[223:192]),
    .sync_go(tile_sync_go[6]),
    .sync_rdy(tile_sync_rdy[6])
  );

  xch_tile u_tile7 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[55:49]),
    .scan_out(scan_out[55:49]),
    .lane_in(tile_lane_in),
    .lane_out(tile_lane_out[255:224]),
    .mem_rd_en(mem7_rd_en),
    .mem_rd_addr(mem7_rd_addr),
    .mem_rd_data(mem7_rd_data),
    .mem_wr0_en(mem7_wr0_en),
    .mem_wr0_addr(mem7_wr0_addr),
    .mem_wr0_data(mem7_wr0_data),
    .mem_wr1_en(mem7_wr1_en),
    .mem_wr1_addr(mem7_wr1_addr),
    .mem_wr1_data(mem7_wr1_data),
    .cfg_sel(tile_cfg_sel[7]),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_ack(tile_cfg_ack[7]),
    .cfg_err(tile_cfg_err[7]),
    .cfg_rdata(tile_cfg_rdata[255:224]),
    .sync_go(tile_sync_go[7]),
    .sync_rdy(tile_sync_rdy[7])
  );

endmodule
