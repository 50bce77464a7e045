`timescale 1ns/1ps

module xch_reset_x_tb;

  localparam real PERIOD = 0.88888;
  localparam int RESET_EDGES = 20;
  localparam int RUN_EDGES = 400;

  logic clk_core;
  logic clk_axi;
  logic rst_core_n;
  logic rst_axi_n;
  logic [58:0] scan_out;
  logic [767:0] lane_in;
  logic [255:0] lane_out;
  logic [7:0] rd_en;
  logic [15:0] rd_addr [8];
  logic [71:0] rd_data [8];
  logic [1:0] wr_en [8];
  logic [15:0] wr_addr [8][2];
  logic [71:0] wr_data [8][2];
  logic sync_req;
  logic [15:0] araddr;
  logic arvalid;
  logic rready;
  logic awready;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;

  int edges;
  int errors;
  bit in_reset;

  // resets low from time 0, before the first edge of either clock
  initial begin
    clk_core = 0;
    clk_axi = 0;
    rst_core_n = 0;
    rst_axi_n = 0;
    lane_in = '0;
    araddr = '0;
    arvalid = 0;
    rready = 0;
    edges = 0;
    errors = 0;
    in_reset = 1;
    for (int t = 0; t < 8; t++) rd_data[t] = '0;
  end

  always begin
    #(PERIOD / 2);
    clk_core = 1;
    edges++;
    clk_axi = edges % 2 == 1;
    #(PERIOD / 2);
    clk_core = 0;
  end

  xch_cluster dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .scan_clk(1'b0),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(59'h0),
    .scan_out(scan_out),
    .lane_in(lane_in),
    .lane_out(lane_out),
    .mem0_rd_en(rd_en[0]),
    .mem0_rd_addr(rd_addr[0]),
    .mem0_rd_data(rd_data[0]),
    .mem0_wr0_en(wr_en[0][0]),
    .mem0_wr0_addr(wr_addr[0][0]),
    .mem0_wr0_data(wr_data[0][0]),
    .mem0_wr1_en(wr_en[0][1]),
    .mem0_wr1_addr(wr_addr[0][1]),
    .mem0_wr1_data(wr_data[0][1]),
    .mem1_rd_en(rd_en[1]),
    .mem1_rd_addr(rd_addr[1]),
    .mem1_rd_data(rd_data[1]),
    .mem1_wr0_en(wr_en[1][0]),
    .mem1_wr0_addr(wr_addr[1][0]),
    .mem1_wr0_data(wr_data[1][0]),
    .mem1_wr1_en(wr_en[1][1]),
    .mem1_wr1_addr(wr_addr[1][1]),
    .mem1_wr1_data(wr_data[1][1]),
    .mem2_rd_en(rd_en[2]),
    .mem2_rd_addr(rd_addr[2]),
    .mem2_rd_data(rd_data[2]),
    .mem2_wr0_en(wr_en[2][0]),
    .mem2_wr0_addr(wr_addr[2][0]),
    .mem2_wr0_data(wr_data[2][0]),
    .mem2_wr1_en(wr_en[2][1]),
    .mem2_wr1_addr(wr_addr[2][1]),
    .mem2_wr1_data(wr_data[2][1]),
    .mem3_rd_en(rd_en[3]),
    .mem3_rd_addr(rd_addr[3]),
    .mem3_rd_data(rd_data[3]),
    .mem3_wr0_en(wr_en[3][0]),
    .mem3_wr0_addr(wr_addr[3][0]),
    .mem3_wr0_data(wr_data[3][0]),
    .mem3_wr1_en(wr_en[3][1]),
    .mem3_wr1_addr(wr_addr[3][1]),
    .mem3_wr1_data(wr_data[3][1]),
    .mem4_rd_en(rd_en[4]),
    .mem4_rd_addr(rd_addr[4]),
    .mem4_rd_data(rd_data[4]),
    .mem4_wr0_en(wr_en[4][0]),
    .mem4_wr0_addr(wr_addr[4][0]),
    .mem4_wr0_data(wr_data[4][0]),
    .mem4_wr1_en(wr_en[4][1]),
    .mem4_wr1_addr(wr_addr[4][1]),
    .mem4_wr1_data(wr_data[4][1]),
    .mem5_rd_en(rd_en[5]),
    .mem5_rd_addr(rd_addr[5]),
    .mem5_rd_data(rd_data[5]),
    .mem5_wr0_en(wr_en[5][0]),
    .mem5_wr0_addr(wr_addr[5][0]),
    .mem5_wr0_data(wr_data[5][0]),
    .mem5_wr1_en(wr_en[5][1]),
    .mem5_wr1_addr(wr_addr[5][1]),
    .mem5_wr1_data(wr_data[5][1]),
    .mem6_rd_en(rd_en[6]),
    .mem6_rd_addr(rd_addr[6]),
    .mem6_rd_data(rd_data[6]),
    .mem6_wr0_en(wr_en[6][0]),
    .mem6_wr0_addr(wr_addr[6][0]),
    .mem6_wr0_data(wr_data[6][0]),
    .mem6_wr1_en(wr_en[6][1]),
    .mem6_wr1_addr(wr_addr[6][1]),
    .mem6_wr1_data(wr_data[6][1]),
    .mem7_rd_en(rd_en[7]),
    .mem7_rd_addr(rd_addr[7]),
    .mem7_rd_data(rd_data[7]),
    .mem7_wr0_en(wr_en[7][0]),
    .mem7_wr0_addr(wr_addr[7][0]),
    .mem7_wr0_data(wr_data[7][0]),
    .mem7_wr1_en(wr_en[7][1]),
    .mem7_wr1_addr(wr_addr[7][1]),
    .mem7_wr1_data(wr_data[7][1]),
    .sync_req(sync_req),
    .sync_ack(1'b0),
    .s_axi_awaddr(16'h0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(awready),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(wready),
    .s_axi_bresp(bresp),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .mon_ctl(8'h00),
    .mon_sts(),
    .mon_site_ctl(),
    .mon_site_sts(8'h00)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $error("edge %0d: %s", edges, message);
  endfunction

  // control outputs, sampled between edges
  always @(negedge clk_core) begin
    logic [7:0] write_enables;
    for (int t = 0; t < 8; t++) write_enables[t] = |wr_en[t] | $isunknown(wr_en[t]);
    if (in_reset && edges >= 8) begin
      if (rd_en !== '0) fail($sformatf("memory read enables %b in reset", rd_en));
      for (int t = 0; t < 8; t++)
        if (wr_en[t] !== '0) fail($sformatf("tile %0d memory write enables %b in reset", t, wr_en[t]));
      if (lane_out !== '0) fail("lane_out not 0 in reset");
      if (sync_req !== 1'b0) fail($sformatf("sync_req %b in reset", sync_req));
      if ({awready, wready, arready, bvalid, rvalid} !== '0)
        fail($sformatf("awready %b wready %b arready %b bvalid %b rvalid %b in reset", awready, wready, arready,
                       bvalid, rvalid));
    end
    if (!in_reset) begin
      if ($isunknown(rd_en) || write_enables !== '0) fail($sformatf("memory enables unknown or high (%b)", rd_en));
      if ($isunknown(lane_out)) fail("lane_out unknown");
      if ($isunknown({sync_req, awready, wready, arready, bvalid, rvalid}))
        fail($sformatf("sync_req %b awready %b wready %b arready %b bvalid %b rvalid %b", sync_req, awready, wready,
                       arready, bvalid, rvalid));
    end
  end

  initial begin
    int wait_edges;
    wait (edges == RESET_EDGES);
    #(PERIOD / 4);
    rst_core_n = 1;
    rst_axi_n = 1;
    in_reset = 0;

    // read ID
    wait (edges == RESET_EDGES + 21);
    #(PERIOD / 4);
    araddr = 16'h0000;
    arvalid = 1;
    wait_edges = 0;
    do begin
      @(posedge clk_axi);
      wait_edges++;
    end while (arready !== 1'b1 && wait_edges < 100);
    if (arready !== 1'b1) fail("ID read never accepted");
    #(PERIOD / 4);
    arvalid = 0;
    rready = 1;
    wait_edges = 0;
    do begin
      @(posedge clk_axi);
      wait_edges++;
    end while (rvalid !== 1'b1 && wait_edges < 100);
    if (rvalid !== 1'b1) fail("no ID read response");
    else if (rdata !== 32'h5843_4801 || rresp !== 2'b00) fail($sformatf("ID read %h response %b", rdata, rresp));
    #(PERIOD / 4);
    rready = 0;

    wait (edges == RESET_EDGES + RUN_EDGES);
    if (errors == 0) $display("RESET X PASS");
    else $display("RESET X FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
