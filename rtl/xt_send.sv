module xt_send
  import xch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 send_en,
  input  logic [ADDR_BITS-1:0] send_addr,
  input  logic                 send_half,
  input  logic                 send_fresh,

  output logic                 mem_rd_en,
  output logic [ADDR_BITS-1:0] mem_rd_addr,
  input  logic [CODE_BITS-1:0] mem_rd_data,

  output logic [LANE_BITS-1:0] lane_out,

  input  logic                 corr_clear,
  input  logic                 uncorr_clear,
  output logic [7:0]           corr_count,
  output logic [7:0]           uncorr_count
);

  localparam int MEMORY_LATENCY = 3;
  localparam int PRESENT_STAGES = PHASE_LEAD - READ_LEAD;

  // read port
  logic request;

  assign request = send_en && send_fresh;

  always_ff @(posedge clk)
    if (!rst_n) begin
      mem_rd_en <= 1'b0;
      mem_rd_addr <= '0;
    end else begin
      mem_rd_en <= request;
      mem_rd_addr <= request ? send_addr : '0;
    end

  // presentation controls, stage s holds phase cycle p from edge G+2+s+p
  logic [PRESENT_STAGES-1:0] present_valid;
  logic [PRESENT_STAGES-1:0] present_half;
  logic [MEMORY_LATENCY-1:0] returning;

  always_ff @(posedge clk)
    if (!rst_n) begin
      present_valid <= '0;
      present_half <= '0;
      returning <= '0;
    end else begin
      present_valid <= {present_valid[PRESENT_STAGES-2:0], send_en};
      present_half <= {present_half[PRESENT_STAGES-2:0], send_half};
      returning <= {returning[MEMORY_LATENCY-2:0], mem_rd_en};
    end

  // input register
  logic [CODE_BITS-1:0] code_word;

  always_ff @(posedge clk)
    code_word <= mem_rd_data;

  // syndrome stage
  logic [DATA_BITS-1:0] check_data;
  logic [6:0]           syndrome;
  logic                 parity_error;
  logic                 check_valid;
  logic [6:0]           recomputed;

  always_comb
    for (int j = 0; j < 7; j++)
      recomputed[j] = ^(code_word[DATA_BITS-1:0] & check_mask(3'(j)));

  always_ff @(posedge clk)
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= returning[MEMORY_LATENCY-1];

  always_ff @(posedge clk) begin
    check_data <= code_word[DATA_BITS-1:0];
    syndrome <= code_word[DATA_BITS+6:DATA_BITS] ^ recomputed;
    parity_error <= ^code_word;
  end

  // correction stage into the alignment buffer
  logic [DATA_BITS-1:0] flip;
  logic                 correctable;
  logic                 uncorrectable;
  logic [DATA_BITS-1:0] aligned;

  always_comb
    for (int i = 0; i < DATA_BITS; i++)
      flip[i] = parity_error && syndrome == code_position(i);

  assign correctable = parity_error && syndrome < 7'(CODE_BITS);
  assign uncorrectable = parity_error ? syndrome >= 7'(CODE_BITS) : syndrome != 7'd0;

  always_ff @(posedge clk)
    if (!rst_n)
      aligned <= '0;
    else if (check_valid)
      aligned <= check_data ^ flip;

  // error counters
  logic corr_clk;
  logic uncorr_clk;

  xch_clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (!rst_n || corr_clear || (check_valid && correctable)),
    .test_enable (scan_en),
    .gated_clk   (corr_clk)
  );

  xch_clock_gate u_uncorr_gate (
    .clk         (clk),
    .enable      (!rst_n || uncorr_clear || (check_valid && uncorrectable)),
    .test_enable (scan_en),
    .gated_clk   (uncorr_clk)
  );

  always_ff @(posedge corr_clk)
    if (!rst_n)
      corr_count <= 8'd0;
    else if (corr_clear)
      corr_count <= {7'd0, check_valid && correctable};
    else if (check_valid && correctable && corr_count != 8'hFF)
      corr_count <= corr_count + 8'd1;

  always_ff @(posedge uncorr_clk)
    if (!rst_n)
      uncorr_count <= 8'd0;
    else if (uncorr_clear)
      uncorr_count <= {7'd0, check_valid && uncorrectable};
    else if (check_valid && uncorrectable && uncorr_count != 8'hFF)
      uncorr_count <= uncorr_count + 8'd1;

  // send register
  always_ff @(posedge clk)
    if (!rst_n)
      lane_out <= '0;
    else if (!present_valid[PRESENT_STAGES-1])
      lane_out <= '0;
    else if (present_half[PRESENT_STAGES-1])
      lane_out <= aligned[2*LANE_BITS-1:LANE_BITS];
    else
      lane_out <= aligned[LANE_BITS-1:0];

endmodule
