module xs_axi (
  input  logic clk,
  input  logic rst_n,
  input  logic core_in_reset,
  input  logic core_entering_reset,

  // write address, data and response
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

  // read address and data
  input  logic [15:0] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,

  // bridge
  output logic issue,
  output logic issue_write,
  output logic [15:2] issue_address,
  output logic [31:0] issue_wdata,
  input  logic complete,
  input  logic complete_error,
  input  logic [31:0] complete_rdata
);

  logic write_ready_q;
  logic read_ready_q;
  logic read_turn_q;
  logic waiting_q;
  logic waiting_write_q;
  logic bvalid_q;
  logic berror_q;
  logic rvalid_q;
  logic rerror_q;
  logic [31:0] rdata_q;

  logic write_waits;
  logic read_waits;
  logic offer;
  logic offer_write;
  logic offer_read;
  logic write_accept;
  logic read_accept;
  logic write_refused;
  logic answer;
  logic answer_error;

  // offer
  // no ready is offered from the edge at which the core reset has left the
  // synchronizer; the rest of the slave takes the reset from the pipeline's
  // last stage, with the logic behind it
  assign write_waits = s_axi_awvalid & s_axi_wvalid;
  assign read_waits = s_axi_arvalid;
  assign offer = ~(write_ready_q | read_ready_q | waiting_q | bvalid_q | rvalid_q | core_entering_reset);
  assign offer_write = write_waits & (~read_waits | ~read_turn_q);
  assign offer_read = read_waits & (~write_waits | read_turn_q);

  // accept
  assign write_accept = write_ready_q & write_waits;
  assign read_accept = read_ready_q & read_waits;
  assign write_refused = s_axi_wstrb != 4'hF;
  assign issue = ~core_in_reset & (read_accept | (write_accept & ~write_refused));
  assign issue_write = write_accept;
  assign issue_address = write_accept ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
  assign issue_wdata = write_accept ? s_axi_wdata : '0;

  // answer
  // a finished access wins over a core reset seen on the same edge; an access
  // still open when the core reset is seen is answered with an error
  assign answer = waiting_q & (complete | core_in_reset);
  assign answer_error = ~complete | complete_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
      read_turn_q <= 1'b0;
      waiting_q <= 1'b0;
      waiting_write_q <= 1'b0;
    end else begin
      write_ready_q <= offer & offer_write;
      read_ready_q <= offer & offer_read;
      if (offer & write_waits & read_waits) begin
        read_turn_q <= ~read_turn_q;
      end
      if (issue) begin
        waiting_q <= 1'b1;
        waiting_write_q <= issue_write;
      end else if (answer) begin
        waiting_q <= 1'b0;
      end
    end
  end

  // write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      berror_q <= 1'b0;
    end else if (write_accept & ~issue) begin
      bvalid_q <= 1'b1;
      berror_q <= 1'b1;
    end else if (answer & waiting_write_q) begin
      bvalid_q <= 1'b1;
      berror_q <= answer_error;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
      berror_q <= 1'b0;
    end
  end

  // read response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rerror_q <= 1'b0;
      rdata_q <= '0;
    end else if (read_accept & ~issue) begin
      rvalid_q <= 1'b1;
      rerror_q <= 1'b1;
      rdata_q <= '0;
    end else if (answer & ~waiting_write_q) begin
      rvalid_q <= 1'b1;
      rerror_q <= answer_error;
      rdata_q <= answer_error ? '0 : complete_rdata;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
      rerror_q <= 1'b0;
      rdata_q <= '0;
    end
  end

  assign s_axi_awready = write_ready_q;
  assign s_axi_wready = write_ready_q;
  assign s_axi_arready = read_ready_q;
  assign s_axi_bvalid = bvalid_q;
  // responses are OKAY (0) or SLVERR (2)
  assign s_axi_bresp = {berror_q, 1'b0};
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = {rerror_q, 1'b0};
  assign s_axi_rdata = rdata_q;

endmodule
