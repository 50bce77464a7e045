module xt_agen
  import xch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                desc_commit,
  input  logic [2:0]                          desc_index,
  input  logic [DESC_BITS-1:0]                desc_value,
  output logic [NUM_DESC-1:0][DESC_BITS-1:0]  descriptors,

  input  logic                                send_en,
  input  logic                                send_start,
  input  logic [2:0]                          send_desc,
  output logic [ADDR_BITS-1:0]                send_addr,
  output logic                                send_half,
  output logic                                send_fresh,

  input  logic [1:0]                          rx_load,
  input  logic [1:0]                          rx_step,
  input  logic [1:0][2:0]                     rx_desc,
  output logic [1:0][ADDR_BITS-1:0]           rx_addr
);

  // stream descriptors {half, stride, base}
  for (genvar d = 0; d < NUM_DESC; d++) begin : g_desc
    logic                 gated_clk;
    logic [DESC_BITS-1:0] value;

    xch_clock_gate u_gate (
      .clk         (clk),
      .enable      (desc_commit && desc_index == 3'(d)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      value <= desc_value;

    assign descriptors[d] = value;
  end

  // send stream
  logic [DESC_BITS-1:0] send_source;
  logic [ADDR_BITS-1:0] send_addr_q;
  logic [ADDR_BITS-1:0] send_stride_q;
  logic                 send_half_q;
  logic [ADDR_BITS-1:0] send_stride;

  assign send_source = descriptors[send_desc];
  assign send_addr = send_start ? send_source[15:0] : send_addr_q;
  assign send_stride = send_start ? send_source[31:16] : send_stride_q;
  assign send_half = send_start ? send_source[32] : send_half_q;
  assign send_fresh = send_start || !send_half;

  always_ff @(posedge clk)
    if (!rst_n) begin
      send_addr_q <= '0;
      send_half_q <= 1'b0;
    end else if (send_en) begin
      send_addr_q <= send_half ? send_addr + send_stride : send_addr;
      send_half_q <= !send_half;
    end

  // the stride changes only when a stream starts
  logic send_stride_clk;

  xch_clock_gate u_send_stride_gate (
    .clk         (clk),
    .enable      (!rst_n || (send_en && send_start)),
    .test_enable (scan_en),
    .gated_clk   (send_stride_clk)
  );

  always_ff @(posedge send_stride_clk)
    if (!rst_n)
      send_stride_q <= '0;
    else if (send_en)
      send_stride_q <= send_stride;

  // receive streams
  // a restart lands the first word of a pair, so load and step never meet
  // and the write address is the held address
  for (genvar k = 0; k < 2; k++) begin : g_rx
    logic [2*ADDR_BITS-1:0] rx_source;
    logic [ADDR_BITS-1:0]   rx_stride;

    assign rx_source = descriptors[rx_desc[k]][2*ADDR_BITS-1:0];

    always_ff @(posedge clk)
      if (!rst_n)
        rx_addr[k] <= '0;
      else if (rx_load[k])
        rx_addr[k] <= rx_source[ADDR_BITS-1:0];
      else if (rx_step[k])
        rx_addr[k] <= rx_addr[k] + rx_stride;

    logic rx_stride_clk;

    xch_clock_gate u_rx_stride_gate (
      .clk         (clk),
      .enable      (!rst_n || rx_load[k]),
      .test_enable (scan_en),
      .gated_clk   (rx_stride_clk)
    );

    always_ff @(posedge rx_stride_clk)
      if (!rst_n)
        rx_stride <= '0;
      else if (rx_load[k])
        rx_stride <= rx_source[2*ADDR_BITS-1:ADDR_BITS];
  end

endmodule
