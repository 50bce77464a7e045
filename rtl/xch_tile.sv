module xch_tile
  import xch_pkg::*;
#(
  parameter int SCHED_DEPTH = 48
) (
  input  logic                           clk_core,
  input  logic                           rst_n,

  input  logic                           scan_en,
  input  logic [TILE_CHAINS-1:0]         scan_in,
  output logic [TILE_CHAINS-1:0]         scan_out,

  input  logic [NUM_LANES*LANE_BITS-1:0] lane_in,
  output logic [LANE_BITS-1:0]           lane_out,

  output logic                           mem_rd_en,
  output logic [ADDR_BITS-1:0]           mem_rd_addr,
  input  logic [CODE_BITS-1:0]           mem_rd_data,
  output logic                           mem_wr0_en,
  output logic [ADDR_BITS-1:0]           mem_wr0_addr,
  output logic [CODE_BITS-1:0]           mem_wr0_data,
  output logic                           mem_wr1_en,
  output logic [ADDR_BITS-1:0]           mem_wr1_addr,
  output logic [CODE_BITS-1:0]           mem_wr1_data,

  input  logic                           cfg_sel,
  input  logic                           cfg_we,
  input  logic [CFG_ADDR_BITS-1:0]       cfg_addr,
  input  logic [31:0]                    cfg_wdata,
  output logic                           cfg_ack,
  output logic                           cfg_err,
  output logic [31:0]                    cfg_rdata,

  input  logic                           sync_go,
  output logic                           sync_rdy
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // configuration slave
  logic [31:0]                       staging;
  logic [31:0]                       write_data;
  logic                              sched_commit;
  logic [5:0]                        entry_index;
  logic                              desc_commit;
  logic [2:0]                        desc_index;
  logic                              arm_we;
  logic                              arm_value;
  logic                              corr_clear;
  logic                              uncorr_clear;
  logic [ENTRY_BITS-1:0]             read_entry;
  logic [NUM_DESC-1:0][DESC_BITS-1:0] descriptors;
  logic                              armed;
  logic                              busy;
  logic [5:0]                        pointer;
  logic [1:0]                        odd_drop;
  logic [7:0]                        corr_count;
  logic [7:0]                        uncorr_count;

  xt_cfg #(
    .SCHED_DEPTH (SCHED_DEPTH)
  ) u_cfg (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_sel      (cfg_sel),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata),
    .staging      (staging),
    .write_data   (write_data),
    .sched_commit (sched_commit),
    .entry_index  (entry_index),
    .desc_commit  (desc_commit),
    .desc_index   (desc_index),
    .arm_we       (arm_we),
    .arm_value    (arm_value),
    .corr_clear   (corr_clear),
    .uncorr_clear (uncorr_clear),
    .read_entry   (read_entry),
    .descriptors  (descriptors),
    .armed        (armed),
    .busy         (busy),
    .sync_rdy     (sync_rdy),
    .pointer      (pointer),
    .odd_drop     (odd_drop),
    .corr_count   (corr_count),
    .uncorr_count (uncorr_count)
  );

  // schedule table
  logic [5:0]            fetch_index;
  logic [ENTRY_BITS-1:0] fetch_entry;

  xt_sched #(
    .SCHED_DEPTH (SCHED_DEPTH)
  ) u_sched (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .commit       (sched_commit),
    .commit_index (entry_index),
    .commit_entry ({write_data[7:0], staging}),
    .fetch_index  (fetch_index),
    .fetch_entry  (fetch_entry),
    .read_index   (entry_index),
    .read_entry   (read_entry)
  );

  // phase sequencer
  logic            send_en;
  logic            send_start;
  logic [2:0]      send_desc;
  logic [1:0]      rx_select_en;
  logic [1:0][4:0] rx_lane;
  logic [1:0]      rx_land;
  logic [1:0]      rx_start;
  logic [1:0][2:0] rx_desc;
  logic            phase_end;
  logic            controls_enable;

  xt_seq #(
    .SCHED_DEPTH (SCHED_DEPTH)
  ) u_seq (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sync_go      (sync_go),
    .sync_rdy     (sync_rdy),
    .arm_we       (arm_we),
    .arm_value    (arm_value),
    .armed        (armed),
    .busy         (busy),
    .pointer      (pointer),
    .fetch_index  (fetch_index),
    .fetch_entry  (fetch_entry),
    .send_en      (send_en),
    .send_start   (send_start),
    .send_desc    (send_desc),
    .rx_select_en (rx_select_en),
    .rx_lane      (rx_lane),
    .rx_land      (rx_land),
    .rx_start     (rx_start),
    .rx_desc      (rx_desc),
    .phase_end    (phase_end),
    .controls_enable (controls_enable)
  );

  // address generators
  logic [ADDR_BITS-1:0]      send_addr;
  logic                      send_half;
  logic                      send_fresh;
  logic [1:0]                rx_step;
  logic [1:0][ADDR_BITS-1:0] rx_addr;

  xt_agen u_agen (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .desc_commit (desc_commit),
    .desc_index  (desc_index),
    .desc_value  ({write_data[0], staging}),
    .descriptors (descriptors),
    .send_en     (send_en),
    .send_start  (send_start),
    .send_desc   (send_desc),
    .send_addr   (send_addr),
    .send_half   (send_half),
    .send_fresh  (send_fresh),
    .rx_load     (rx_start),
    .rx_step     (rx_step),
    .rx_desc     (rx_desc),
    .rx_addr     (rx_addr)
  );

  // send path
  xt_send u_send (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .send_en      (send_en),
    .send_addr    (send_addr),
    .send_half    (send_half),
    .send_fresh   (send_fresh),
    .mem_rd_en    (mem_rd_en),
    .mem_rd_addr  (mem_rd_addr),
    .mem_rd_data  (mem_rd_data),
    .lane_out     (lane_out),
    .corr_clear   (corr_clear),
    .uncorr_clear (uncorr_clear),
    .corr_count   (corr_count),
    .uncorr_count (uncorr_count)
  );

  // receive ports and write ports
  logic [1:0]                pair_valid;
  logic [1:0][ADDR_BITS-1:0] pair_addr;
  logic [1:0][DATA_BITS-1:0] pair_data;
  logic [1:0]                wr_en;
  logic [1:0][ADDR_BITS-1:0] wr_addr;
  logic [1:0][CODE_BITS-1:0] wr_data;

  for (genvar k = 0; k < 2; k++) begin : g_port
    xt_recv u_recv (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .scan_en     (scan_en),
      .lane_in    (lane_in),
      .select_en  (rx_select_en[k]),
      .lane       (rx_lane[k]),
      .select_load (controls_enable),
      .land       (rx_land[k]),
      .restart    (rx_start[k]),
      .phase_end  (phase_end),
      .step       (rx_step[k]),
      .write_addr (rx_addr[k]),
      .pair_valid (pair_valid[k]),
      .pair_addr  (pair_addr[k]),
      .pair_data  (pair_data[k]),
      .odd_drop   (odd_drop[k])
    );

    xt_ecc_enc u_enc (
      .clk         (clk_core),
      .rst_n       (rst_n),
      .pair_valid  (pair_valid[k]),
      .pair_addr   (pair_addr[k]),
      .pair_data   (pair_data[k]),
      .mem_wr_en   (wr_en[k]),
      .mem_wr_addr (wr_addr[k]),
      .mem_wr_data (wr_data[k])
    );
  end

  assign mem_wr0_en = wr_en[0];
  assign mem_wr0_addr = wr_addr[0];
  assign mem_wr0_data = wr_data[0];
  assign mem_wr1_en = wr_en[1];
  assign mem_wr1_addr = wr_addr[1];
  assign mem_wr1_data = wr_data[1];

endmodule
