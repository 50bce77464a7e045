module xt_cfg
  import xch_pkg::*;
#(
  parameter int SCHED_DEPTH = 48
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               cfg_sel,
  input  logic                               cfg_we,
  input  logic [CFG_ADDR_BITS-1:0]           cfg_addr,
  input  logic [31:0]                        cfg_wdata,
  output logic                               cfg_ack,
  output logic                               cfg_err,
  output logic [31:0]                        cfg_rdata,

  output logic [31:0]                        staging,
  output logic [31:0]                        write_data,
  output logic                               sched_commit,
  output logic [5:0]                         entry_index,
  output logic                               desc_commit,
  output logic [2:0]                         desc_index,
  output logic                               arm_we,
  output logic                               arm_value,
  output logic                               corr_clear,
  output logic                               uncorr_clear,

  input  logic [ENTRY_BITS-1:0]              read_entry,
  input  logic [NUM_DESC-1:0][DESC_BITS-1:0] descriptors,
  input  logic                               armed,
  input  logic                               busy,
  input  logic                               sync_rdy,
  input  logic [5:0]                         pointer,
  input  logic [1:0]                         odd_drop,
  input  logic [7:0]                         corr_count,
  input  logic [7:0]                         uncorr_count
);

  localparam logic [CFG_ADDR_BITS-1:0] SCHED_WORDS = CFG_ADDR_BITS'(2 * SCHED_DEPTH);

  // request register, held until the next request
  logic                     request;
  logic                     write;
  logic [CFG_ADDR_BITS-1:0] word;

  always_ff @(posedge clk)
    if (!rst_n)
      request <= 1'b0;
    else
      request <= cfg_sel;

  logic request_clk;

  xch_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_sel),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk)
    if (cfg_sel) begin
      write <= cfg_we;
      word <= cfg_addr;
      write_data <= cfg_wdata;
    end

  // register decode
  logic access;
  logic is_sched;
  logic is_desc;
  logic is_ctrl;
  logic is_status;
  logic is_corr;
  logic is_uncorr;
  logic is_depth;

  always_ff @(posedge clk)
    if (!rst_n)
      access <= 1'b0;
    else
      access <= request;

  // the decode and the read-back word are used only in the access cycle, so
  // they are loaded only in the cycle before it
  logic decode_clk;

  xch_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    is_sched <= word < SCHED_WORDS;
    is_desc <= word[CFG_ADDR_BITS-1:4] == REG_DESC[CFG_ADDR_BITS-1:4];
    is_ctrl <= word == REG_CTRL;
    is_status <= word == REG_STATUS;
    is_corr <= word == REG_ECC_CORR;
    is_uncorr <= word == REG_ECC_UNCORR;
    is_depth <= word == REG_DEPTH;
  end

  // access outcome
  logic high;
  logic table_write;
  logic refused;
  logic error;
  logic accepted;

  assign high = word[0];
  assign entry_index = word[6:1];
  assign desc_index = word[3:1];
  assign table_write = access && write && (is_sched || is_desc);
  assign refused = table_write && (armed || busy);
  assign error = !(is_sched || is_desc || is_ctrl || is_status || is_corr || is_uncorr || is_depth)
              || refused
              || (write && is_depth);
  assign accepted = access && write && !error;

  // writes take effect
  logic [1:0] odd_flag;

  assign sched_commit = accepted && is_sched && high;
  assign desc_commit = accepted && is_desc && high;
  assign arm_we = accepted && is_ctrl;
  assign arm_value = write_data[0];
  assign corr_clear = accepted && is_corr;
  assign uncorr_clear = accepted && is_uncorr;

  logic staging_load;
  logic staging_clk;

  assign staging_load = accepted && (is_sched || is_desc) && !high;

  xch_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk)
    if (staging_load)
      staging <= write_data;

  always_ff @(posedge clk)
    if (!rst_n)
      odd_flag <= 2'b00;
    else if (accepted && is_status)
      odd_flag <= (odd_flag & ~write_data[4:3]) | odd_drop;
    else
      odd_flag <= odd_flag | odd_drop;

  // read-back
  // the table and descriptors are read one cycle early, which returns the
  // same value because only a configuration write changes them and the
  // spine never overlaps two accesses
  logic [ENTRY_BITS-1:0] stored;
  logic [31:0]           stored_word;
  logic [31:0]           status_word;
  logic [31:0]           read_word;
  logic [31:0]           read_back;
  logic                  answer;
  logic                  answer_err;

  always_ff @(posedge decode_clk)
    if (word[7])
      stored <= ENTRY_BITS'(descriptors[desc_index]);
    else
      stored <= read_entry;

  assign stored_word = high ? {24'd0, stored[ENTRY_BITS-1:32]} : stored[31:0];
  assign status_word = {18'd0, pointer, 3'd0, odd_flag, sync_rdy, busy, armed};

  always_comb begin
    read_word = '0;
    if (is_sched || is_desc)
      read_word |= stored_word;
    if (is_ctrl)
      read_word |= {31'd0, armed};
    if (is_status)
      read_word |= status_word;
    if (is_corr)
      read_word |= {24'd0, corr_count};
    if (is_uncorr)
      read_word |= {24'd0, uncorr_count};
    if (is_depth)
      read_word |= 32'(SCHED_DEPTH);
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      answer <= 1'b0;
      answer_err <= 1'b0;
    end else begin
      answer <= access;
      answer_err <= access && error;
    end

  // read_back is cleared in the cycle after an access and cfg_rdata one
  // cycle later, so their clocks run only from an access until then
  logic read_back_clk;
  logic rdata_clk;

  xch_clock_gate u_read_back_gate (
    .clk         (clk),
    .enable      (!rst_n || access || answer),
    .test_enable (scan_en),
    .gated_clk   (read_back_clk)
  );

  always_ff @(posedge read_back_clk)
    if (!rst_n)
      read_back <= '0;
    else
      read_back <= access && !write && !error ? read_word : '0;

  // response
  always_ff @(posedge clk)
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      cfg_ack <= answer;
      cfg_err <= answer_err;
    end

  xch_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (!rst_n || answer || cfg_ack),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    if (!rst_n)
      cfg_rdata <= '0;
    else
      cfg_rdata <= read_back;

endmodule
