module xs_bridge (
  input  logic clk_axi,
  input  logic clk_core,
  input  logic axi_rst_n,
  input  logic core_sync_n,
  input  logic core_rst_n,
  input  logic bridge_rst_n,

  // clk_axi side
  input  logic issue,
  input  logic issue_write,
  input  logic [15:2] issue_address,
  input  logic [31:0] issue_wdata,
  output logic core_in_reset,
  output logic core_entering_reset,
  output logic complete,
  output logic complete_error,
  output logic [31:0] complete_rdata,

  // clk_core side
  output logic start,
  output logic request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_wdata,
  input  logic finish,
  input  logic finish_error,
  input  logic [31:0] finish_rdata
);

  logic core_reset_q;
  logic core_entering_reset_q;
  logic request_toggle_q;
  logic request_write_q;
  logic [15:2] request_address_q;
  logic [31:0] request_wdata_q;
  logic ack_sample_q;
  logic error_sample_q;
  logic [31:0] rdata_sample_q;

  logic request_sample_q;
  logic ack_toggle_q;
  logic busy_q;
  logic response_error_q;
  logic [31:0] response_rdata_q;

  // clk_core to clk_axi
  // the clocks are synchronous, so these flops take clk_core registers
  // straight, without synchronizer, on a path timed over one clk_core period;
  // the core reset is seen twice: from the pipeline's last stage, with the
  // logic behind the slave, for the answer, the issue and the request
  // toggle; and for the offer of ready alone from the synchronizer's
  // output, ahead of the pipeline, so that no ready is offered once that
  // logic is in reset, ORed with the last stage so that it ends with it,
  // after the clk_core side has left reset
  always_ff @(posedge clk_axi) begin
    core_reset_q <= ~core_rst_n;
    core_entering_reset_q <= ~core_sync_n | ~core_rst_n;
    ack_sample_q <= ack_toggle_q;
    error_sample_q <= response_error_q;
    rdata_sample_q <= response_rdata_q;
  end

  // request toggle and holding registers
  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n || core_reset_q) begin
      request_toggle_q <= 1'b0;
    end else if (issue) begin
      request_toggle_q <= ~request_toggle_q;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (issue) begin
      request_write_q <= issue_write;
      request_address_q <= issue_address;
      request_wdata_q <= issue_wdata;
    end
  end

  assign core_in_reset = core_reset_q;
  assign core_entering_reset = core_entering_reset_q;
  assign complete = request_toggle_q == ack_sample_q;
  assign complete_error = error_sample_q;
  assign complete_rdata = rdata_sample_q;

  // clk_axi to clk_core
  // the request toggle is sampled the same way; the holding registers are
  // read by the configuration master one edge later
  always_ff @(posedge clk_core) begin
    if (!bridge_rst_n) begin
      request_sample_q <= 1'b0;
      ack_toggle_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      request_sample_q <= request_toggle_q;
      if (start) begin
        busy_q <= 1'b1;
      end else if (finish) begin
        busy_q <= 1'b0;
        ack_toggle_q <= ~ack_toggle_q;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (finish) begin
      response_error_q <= finish_error;
      response_rdata_q <= finish_rdata;
    end
  end

  assign start = (request_sample_q != ack_toggle_q) & ~busy_q;
  assign request_write = request_write_q;
  assign request_address = request_address_q;
  assign request_wdata = request_wdata_q;

endmodule
