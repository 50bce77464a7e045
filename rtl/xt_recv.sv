module xt_recv
  import xch_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [NUM_LANES*LANE_BITS-1:0] lane_in,

  input  logic                           select_en,
  input  logic [4:0]                     lane,
  input  logic                           select_load,

  input  logic                           land,
  input  logic                           restart,
  input  logic                           phase_end,
  output logic                           step,
  input  logic [ADDR_BITS-1:0]           write_addr,

  output logic                           pair_valid,
  output logic [ADDR_BITS-1:0]           pair_addr,
  output logic [DATA_BITS-1:0]           pair_data,
  output logic                           odd_drop
);

  // one-hot lane select
  // select_en and lane move only while the sequencer's control pipeline is
  // open, which select_load gives, so the select's clock stops with it
  logic [NUM_LANES-1:0] select;
  logic                 select_clk;

  xch_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk)
    if (!rst_n)
      select <= '0;
    else
      select <= {{(NUM_LANES-1){1'b0}}, select_en} << lane;

  // landing register
  // lane_in reaches it through the and-or select alone, because the
  // broadcast cycle leaves about 150 ps for the select
  logic [LANE_BITS-1:0] landed;
  logic [LANE_BITS-1:0] landing;

  always_comb begin
    landed = '0;
    for (int l = 0; l < NUM_LANES; l++)
      landed |= lane_in[l*LANE_BITS +: LANE_BITS] & {LANE_BITS{select[l]}};
  end

  always_ff @(posedge clk)
    landing <= landed;

  // pairing
  logic holding;
  logic holding_now;
  logic holding_after;

  assign holding_now = holding && !restart;
  assign step = land && holding_now;
  assign holding_after = land ? !holding_now : holding_now;
  assign odd_drop = (restart && holding) || (phase_end && holding_after);

  always_ff @(posedge clk)
    if (!rst_n)
      holding <= 1'b0;
    else
      holding <= holding_after && !phase_end;

  // landing buffer, first word in the low half
  always_ff @(posedge clk) begin
    if (land && !holding_now)
      pair_data[LANE_BITS-1:0] <= landing;
    pair_data[DATA_BITS-1:LANE_BITS] <= landing;
    pair_addr <= write_addr;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= step;

endmodule
