package xch_pkg;

  // cluster shape
  localparam int NUM_TILES = 8;
  localparam int NUM_LANES = 32;
  localparam int NUM_REMOTE = 24;
  localparam int LANE_BITS = 32;

  // monitor lines: control to the monitor site and status back, each way
  localparam int MON_BITS = 8;

  // memory words
  localparam int ADDR_BITS = 16;
  localparam int DATA_BITS = 64;
  localparam int CODE_BITS = 72;

  // schedule and descriptors
  localparam int ENTRY_BITS = 40;
  localparam int COUNT_BITS = 12;
  localparam int NUM_DESC = 8;
  localparam int DESC_BITS = 33;

  localparam logic [1:0] OP_XFER = 2'd0;
  localparam logic [1:0] OP_END = 2'd1;
  localparam logic [1:0] OP_HALT = 2'd2;

  // sec-ded code
  // data bit i takes the (i+1)th position from 3 upwards that is not a power of two
  function automatic logic [6:0] code_position(int unsigned data_index);
    int unsigned skipped = 0;
    for (int unsigned k = 0; k < 8; k++)
      if (data_index + 1 + skipped >= (1 << skipped))
        skipped++;
    return 7'(data_index + 1 + skipped);
  endfunction

  function automatic logic [DATA_BITS-1:0] check_mask(logic [2:0] check_index);
    logic [DATA_BITS-1:0] mask;
    logic [6:0] position;
    position = 7'd2;
    for (int unsigned i = 0; i < DATA_BITS; i++) begin
      position++;
      if ((position & (position - 7'd1)) == 7'd0)
        position++;
      mask[i] = position[check_index];
    end
    return mask;
  endfunction

  // exchange timing in clk_core edges
  localparam int GO_DELAY = 3;
  localparam int PHASE_LEAD = 8;
  localparam int READ_LEAD = 2;
  localparam int WRITE_DELAY = 2;
  localparam int SYNC_HOLDOFF = 8;

  // configuration bus
  localparam int CFG_ADDR_BITS = 10;
  localparam int CFG_ACK_DELAY = 3;

  // tile register words
  localparam logic [9:0] REG_DESC = 10'h080;
  localparam logic [9:0] REG_CTRL = 10'h0C0;
  localparam logic [9:0] REG_STATUS = 10'h0C1;
  localparam logic [9:0] REG_ECC_CORR = 10'h0C2;
  localparam logic [9:0] REG_ECC_UNCORR = 10'h0C3;
  localparam logic [9:0] REG_DEPTH = 10'h0C4;

  // cluster register bytes
  localparam logic [31:0] CLUSTER_ID = 32'h5843_4801;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SYNC_MASK = 16'h0004;
  localparam logic [15:0] REG_SYNC_STATUS = 16'h0008;

  // scan chains
  localparam int TILE_CHAINS = 7;
  localparam int SPINE_CHAINS = 3;
  localparam int SCAN_CHAINS = NUM_TILES * TILE_CHAINS + SPINE_CHAINS;

endpackage
