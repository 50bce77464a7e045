module xt_seq
  import xch_pkg::*;
#(
  parameter int SCHED_DEPTH = 48
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  sync_go,
  output logic                  sync_rdy,

  input  logic                  arm_we,
  input  logic                  arm_value,
  output logic                  armed,
  output logic                  busy,
  output logic [5:0]            pointer,

  output logic [5:0]            fetch_index,
  input  logic [ENTRY_BITS-1:0] fetch_entry,

  output logic                  send_en,
  output logic                  send_start,
  output logic [2:0]            send_desc,

  output logic [1:0]            rx_select_en,
  output logic [1:0][4:0]       rx_lane,
  output logic [1:0]            rx_land,
  output logic [1:0]            rx_start,
  output logic [1:0][2:0]       rx_desc,
  output logic                  phase_end,
  output logic                  controls_enable
);

  localparam logic [5:0] LAST_ENTRY = 6'(SCHED_DEPTH - 1);
  localparam int DRAIN_CYCLES = PHASE_LEAD + WRITE_DELAY;
  localparam int SELECT_STAGE = PHASE_LEAD - 2;
  localparam int LAND_STAGE = PHASE_LEAD;

  function automatic logic [5:0] next_entry(logic [5:0] index);
    return index == LAST_ENTRY ? 6'd0 : index + 6'd1;
  endfunction

  logic                  running;
  logic [3:0]            drain;
  logic [5:0]            look;
  logic [1:0]            reload;
  logic [ENTRY_BITS-1:1] current;
  logic [ENTRY_BITS-1:1] following;
  logic [COUNT_BITS-1:0] remain;
  logic                  last;
  logic                  first;

  // fields of the current and following entries
  logic [1:0]            current_op;
  logic [COUNT_BITS-1:0] current_count;
  logic                  current_send_en;
  logic                  current_send_keep;
  logic [2:0]            current_send_desc;
  logic [1:0]            current_rx_en;
  logic [1:0]            current_rx_keep;
  logic [1:0][4:0]       current_rx_lane;
  logic [1:0][2:0]       current_rx_desc;
  logic [1:0]            following_op;
  logic [COUNT_BITS-1:0] following_count;

  assign current_op = current[39:38];
  assign current_count = current[37:26];
  assign current_send_en = current[25];
  assign current_send_keep = current[24];
  assign current_send_desc = current[23:21];
  assign current_rx_en = {current[10], current[20]};
  assign current_rx_keep = {current[9], current[19]};
  assign current_rx_lane = {current[8:4], current[18:14]};
  assign current_rx_desc = {current[3:1], current[13:11]};
  assign following_op = following[39:38];
  assign following_count = following[37:26];

  // sequencing decisions
  logic settled;
  logic current_xfer;
  logic current_halt;
  logic start;
  logic entry_done;
  logic advance;
  logic finish;
  logic halt;
  logic arming;
  logic idle_halt;
  logic refill;

  assign busy = running || drain != 4'd0;
  assign settled = reload == 2'd0;
  assign current_xfer = current_op == OP_XFER;
  assign current_halt = current_op[1];
  assign start = sync_go && armed && !busy && settled && current_xfer;
  assign entry_done = running && last;
  assign advance = entry_done && following_op == OP_XFER;
  assign finish = entry_done && following_op != OP_XFER;
  assign halt = entry_done && following_op[1];
  assign arming = arm_we && arm_value && !armed && !busy;
  assign idle_halt = armed && !running && settled && current_halt;
  assign refill = !running && !settled;
  assign fetch_index = look;

  // arm bit
  always_ff @(posedge clk)
    if (!rst_n)
      armed <= 1'b0;
    else if (arm_we)
      armed <= arm_value;
    else if (halt || idle_halt)
      armed <= 1'b0;

  // phase and drain
  always_ff @(posedge clk)
    if (!rst_n) begin
      running <= 1'b0;
      drain <= 4'd0;
    end else begin
      if (start)
        running <= 1'b1;
      else if (finish)
        running <= 1'b0;

      if (running)
        drain <= 4'(DRAIN_CYCLES);
      else if (drain != 4'd0)
        drain <= drain - 4'd1;
    end

  // entry pointer and prefetch index
  // look runs one entry ahead of following, so after a new pointer two
  // refill steps are needed before current and following are valid again
  always_ff @(posedge clk)
    if (!rst_n) begin
      pointer <= 6'd0;
      look <= 6'd0;
      reload <= 2'd0;
    end else if (arming) begin
      pointer <= 6'd0;
      look <= 6'd0;
      reload <= 2'd2;
    end else if (halt) begin
      pointer <= next_entry(pointer);
      look <= next_entry(pointer);
      reload <= 2'd2;
    end else if (finish) begin
      pointer <= look;
      reload <= 2'd2;
    end else if (advance) begin
      pointer <= next_entry(pointer);
      look <= next_entry(look);
    end else if (refill) begin
      look <= next_entry(look);
      reload <= reload - 2'd1;
    end

  // prefetched entries
  // each gate clocks at most 40 registers, as a schedule entry's does, so
  // that no gated branch needs a deeper tree than the entries'
  logic entry_clk;

  xch_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (advance || refill),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  logic following_clk;

  xch_clock_gate u_following_gate (
    .clk         (clk),
    .enable      (advance || refill),
    .test_enable (scan_en),
    .gated_clk   (following_clk)
  );

  always_ff @(posedge entry_clk)
    current <= following;

  always_ff @(posedge following_clk)
    following <= fetch_entry[ENTRY_BITS-1:1];

  // cycle count within an entry
  always_ff @(posedge clk)
    if (!rst_n) begin
      remain <= '0;
      last <= 1'b0;
      first <= 1'b0;
    end else if (start) begin
      remain <= current_count;
      last <= current_count == '0;
      first <= 1'b1;
    end else if (advance) begin
      remain <= following_count;
      last <= following_count == '0;
      first <= 1'b1;
    end else if (running) begin
      remain <= remain - 1'b1;
      last <= remain == COUNT_BITS'(1);
      first <= 1'b0;
    end

  always_ff @(posedge clk)
    if (!rst_n)
      sync_rdy <= 1'b0;
    else
      sync_rdy <= armed && !busy && settled && current_xfer && !sync_go;

  // stream controls, stage s holds phase cycle p from edge G+s+p
  logic [LAND_STAGE:1][1:0]        rx_en_pipe;
  logic [LAND_STAGE:1][1:0]        rx_start_pipe;
  logic [LAND_STAGE:1][1:0][2:0]   rx_desc_pipe;
  logic [SELECT_STAGE:1][1:0][4:0] rx_lane_pipe;
  logic [LAND_STAGE:1]             end_pipe;

  always_ff @(posedge clk)
    if (!rst_n) begin
      send_en <= 1'b0;
      send_start <= 1'b0;
    end else begin
      send_en <= running && current_send_en;
      send_start <= running && first && current_send_en && !current_send_keep;
    end

  // control pipeline clock gates
  // every later stage copies the one before it, so once the first stage's
  // inputs have stood still for LAND_STAGE edges the whole pipeline holds.
  // The gates stay open from a change until it has passed the last stage.
  logic [1:0]       rx_en_next;
  logic [1:0]       rx_start_next;
  logic             controls_change;
  logic [2:0]       settle;

  assign rx_en_next = {2{running}} & current_rx_en;
  assign rx_start_next = {2{running && first}} & current_rx_en & ~current_rx_keep;
  assign controls_change = {rx_en_next, rx_start_next, finish, current_send_desc, current_rx_desc, current_rx_lane}
                        != {rx_en_pipe[1], rx_start_pipe[1], end_pipe[1], send_desc, rx_desc_pipe[1], rx_lane_pipe[1]};
  assign controls_enable = !rst_n || controls_change || settle != 3'd0;

  always_ff @(posedge clk)
    if (!rst_n || controls_change)
      settle <= 3'(LAND_STAGE - 1);
    else if (settle != 3'd0)
      settle <= settle - 3'd1;

  localparam int DESC_SPLIT = LAND_STAGE / 2;
  localparam int LANE_SPLIT = SELECT_STAGE / 2;

  logic [4:0] controls_clk;

  for (genvar g = 0; g < 5; g++) begin : g_controls_gate
    xch_clock_gate u_gate (
      .clk         (clk),
      .enable      (controls_enable),
      .test_enable (scan_en),
      .gated_clk   (controls_clk[g])
    );
  end

  always_ff @(posedge controls_clk[0])
    if (!rst_n) begin
      rx_en_pipe <= '0;
      rx_start_pipe <= '0;
      end_pipe <= '0;
    end else begin
      rx_en_pipe[1] <= rx_en_next;
      rx_start_pipe[1] <= rx_start_next;
      end_pipe[1] <= finish;
      for (int s = 2; s <= LAND_STAGE; s++) begin
        rx_en_pipe[s] <= rx_en_pipe[s-1];
        rx_start_pipe[s] <= rx_start_pipe[s-1];
        end_pipe[s] <= end_pipe[s-1];
      end
    end

  always_ff @(posedge controls_clk[1]) begin
    send_desc <= current_send_desc;
    rx_desc_pipe[1] <= current_rx_desc;
    for (int s = 2; s <= DESC_SPLIT; s++)
      rx_desc_pipe[s] <= rx_desc_pipe[s-1];
  end

  always_ff @(posedge controls_clk[2])
    for (int s = DESC_SPLIT + 1; s <= LAND_STAGE; s++)
      rx_desc_pipe[s] <= rx_desc_pipe[s-1];

  always_ff @(posedge controls_clk[3]) begin
    rx_lane_pipe[1] <= current_rx_lane;
    for (int s = 2; s <= LANE_SPLIT; s++)
      rx_lane_pipe[s] <= rx_lane_pipe[s-1];
  end

  always_ff @(posedge controls_clk[4])
    for (int s = LANE_SPLIT + 1; s <= SELECT_STAGE; s++)
      rx_lane_pipe[s] <= rx_lane_pipe[s-1];

  assign rx_select_en = rx_en_pipe[SELECT_STAGE];
  assign rx_lane = rx_lane_pipe[SELECT_STAGE];
  assign rx_land = rx_en_pipe[LAND_STAGE];
  assign rx_start = rx_start_pipe[LAND_STAGE];
  assign rx_desc = rx_desc_pipe[LAND_STAGE];
  assign phase_end = end_pipe[LAND_STAGE];

endmodule
