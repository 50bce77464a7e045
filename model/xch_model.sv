package xch_model_pkg;

  import xch_code_pkg::*;
  import xch_tables_pkg::*;

  localparam int TILES = 8;
  localparam int LANES = 32;
  localparam int MAX_DEPTH = 48;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_EITHER = 4;

  localparam int SYNC_LOW = 0;
  localparam int SYNC_HIGH = 1;
  localparam int SYNC_FREE = 2;

  // rows of the sync history: sync_rdy and running of each tile, the
  // spine's condition and the observed sync_req
  localparam int HISTORY_READY = 0;
  localparam int HISTORY_RUNNING = TILES;
  localparam int HISTORY_CONDITION = 2 * TILES;
  localparam int HISTORY_REQUEST = 2 * TILES + 1;
  localparam int HISTORY_ROWS = 2 * TILES + 2;

  class xch_model;

    // the interface gives no edge for a CTRL.ARM write to reach sync_rdy, for
    // ARM to clear after arming onto a halt entry, or for STRAY to set, so the
    // model allows this window after each
    int window_cycles = 16;

    // sync_req follows the spine's condition two edges later, as the
    // interface gives it; the set of lags starts with that one alone
    bit [8:1] request_lags;

    int depth;
    int errors;
    longint now;

    // configuration state
    xch_tables tables [TILES];
    xch_tables tables_alt [TILES];
    logic [7:0] sync_mask;
    logic [7:0] sync_mask_alt;
    bit sync_mask_has_alt;
    bit mask_pending;
    bit stray;
    longint stray_at;

    // sequencer state
    bit armed [TILES];
    int pointer [TILES];
    bit pointer_known [TILES];
    bit phase_active [TILES];
    longint phase_start [TILES];
    longint phase_length [TILES];
    longint busy_until [TILES];
    bit phase_clears_arm [TILES];
    bit ctrl_pending [TILES];
    longint ctrl_done_at [TILES];
    longint arm_cleared_at [TILES];
    bit odd_flag [TILES][2];
    int corrected_low [TILES];
    int corrected_high [TILES];
    int uncorrectable_low [TILES];
    int uncorrectable_high [TILES];
    int corrected_at_start [TILES];
    int uncorrectable_at_start [TILES];

    // stream state
    logic [15:0] send_base [TILES];
    logic [15:0] send_stride [TILES];
    bit send_half [TILES];
    int send_word [TILES];
    int send_read [TILES];
    logic [15:0] receive_base [TILES][2];
    logic [15:0] receive_stride [TILES][2];
    int receive_pair [TILES][2];
    bit receive_pending [TILES][2];
    logic [31:0] receive_first [TILES][2];

    // scheduled port events, keyed by cycle
    logic [15:0] read_event [TILES][longint];
    int capture_event [TILES][longint];
    int send_event [TILES][longint];
    logic [21:0] land_event [TILES][2][longint];
    logic [87:0] write_event [TILES][2][longint];
    logic [63:0] read_data [int];
    bit read_captured [int];
    int next_read;

    logic [31:0] lane_history [LANES][16];
    bit send_history [TILES][16];

    // sync, with the last 256 cycles of its history
    longint last_release;
    longint phases_started;
    bit history_begun;
    longint history_start;
    int sync_history [HISTORY_ROWS][256];

    // resets
    bit core_in_reset;
    longint core_reset_start;
    longint core_reset_end;
    bit axi_in_reset;

    // the access in flight
    bit access_active;
    bit access_write;
    logic [15:0] access_addr;
    logic [31:0] access_data;
    logic [3:0] access_strb;
    longint access_start;
    bit access_core_reset;
    bit access_applied;

    longint cut_okay;
    longint cut_slverr;
    longint dropped;

    // throughput
    longint words_sent;
    longint words_landed;
    longint transfer_cycles;
    longint mem_enables [TILES];

    function new();
      depth = 0;
      errors = 0;
      now = 0;
      for (int t = 0; t < TILES; t++) begin
        tables[t] = new();
        tables_alt[t] = null;
        mem_enables[t] = 0;
      end
      clear_core();
      next_read = 0;
      last_release = -1000;
      phases_started = 0;
      history_begun = 0;
      history_start = 0;
      request_lags = 8'b0000_0010;
      core_in_reset = 0;
      core_reset_start = -1000;
      core_reset_end = -1000;
      axi_in_reset = 0;
      access_active = 0;
      words_sent = 0;
      words_landed = 0;
      cut_okay = 0;
      cut_slverr = 0;
      dropped = 0;
      transfer_cycles = 0;
    endfunction

    function void mismatch(string message);
      errors++;
      xch_report_pkg::fail($sformatf("cycle %0d: %s", now, message));
    endfunction

    // core reset

    function void clear_core();
      sync_mask = 8'hFF;
      sync_mask_has_alt = 0;
      mask_pending = 0;
      stray = 0;
      stray_at = -1000;
      for (int t = 0; t < TILES; t++) begin
        armed[t] = 0;
        pointer[t] = 0;
        pointer_known[t] = 0;
        phase_active[t] = 0;
        phase_start[t] = -1000;
        phase_length[t] = 0;
        busy_until[t] = -1000;
        phase_clears_arm[t] = 0;
        ctrl_pending[t] = 0;
        ctrl_done_at[t] = -1000;
        arm_cleared_at[t] = -1000;
        send_base[t] = '0;
        send_stride[t] = '0;
        send_half[t] = 0;
        send_word[t] = 0;
        corrected_low[t] = 0;
        corrected_high[t] = 0;
        uncorrectable_low[t] = 0;
        uncorrectable_high[t] = 0;
        for (int k = 0; k < 2; k++) begin
          odd_flag[t][k] = 0;
          receive_pending[t][k] = 0;
          receive_base[t][k] = '0;
          receive_stride[t][k] = '0;
          receive_pair[t][k] = 0;
          land_event[t][k].delete();
          write_event[t][k].delete();
        end
        read_event[t].delete();
        capture_event[t].delete();
        send_event[t].delete();
        for (int i = 0; i < 16; i++) send_history[t][i] = 0;
      end
      for (int l = 0; l < TILES; l++)
        for (int i = 0; i < 16; i++) lane_history[l][i] = '0;
    endfunction

    // sequencer

    function bit entry_known(int t, int e);
      return &tables[t].sched_known[e][39:38];
    endfunction

    function logic [1:0] entry_op(int t, int e);
      return tables[t].sched[e][39:38];
    endfunction

    function bit busy(int t);
      return now < busy_until[t];
    endfunction

    // a released tile keeps sync_rdy until edge G = A+3, runs from G to
    // G+N+10 and can raise sync_rdy again at G+N+11, where busy ends
    function bit running_at(int t, longint n);
      return phase_active[t] && n >= phase_start[t] + 3 && n < busy_until[t];
    endfunction

    function bit resting_on_halt(int t);
      return pointer_known[t] && entry_known(t, pointer[t]) && entry_op(t, pointer[t]) >= 2'd2;
    endfunction

    // sync_rdy in cycle n: 0 not ready, 1 ready, 2 either
    function int tile_ready(int t, longint n);
      if (ctrl_pending[t] || n < ctrl_done_at[t] + window_cycles) return 2;
      if (phase_active[t] && n < phase_start[t] + 3) return 1;
      if (running_at(t, n)) return 0;
      if (!armed[t]) return 0;
      if (!pointer_known[t] || !entry_known(t, pointer[t])) return 2;
      return entry_op(t, pointer[t]) == 2'd0;
    endfunction

    // every tile of the mask ready, with the mask settled and not 0
    function int spine_condition(longint n);
      bit open_question;
      int ready;
      if (mask_pending || sync_mask_has_alt) return 2;
      if (sync_mask == 0) return 0;
      open_question = 0;
      for (int t = 0; t < TILES; t++) begin
        if (!sync_mask[t]) continue;
        ready = tile_ready(t, n);
        if (ready == 0) return 0;
        if (ready == 2) open_question = 1;
      end
      return open_question ? 2 : 1;
    endfunction

    function int history(int row, longint n);
      if (!history_begun || n < history_start || n > now || n <= now - 256) return 2;
      return sync_history[row][n & 255];
    endfunction

    // one value if every cycle from first to last agrees, else 2
    function int history_span(int row, longint first, longint last);
      int value;
      value = history(row, last);
      for (longint m = first; m < last; m++) if (history(row, m) != value) return 2;
      return value;
    endfunction

    function int expected_sync_req(longint n);
      int value;
      int expected;
      if (n >= core_reset_start && n < core_reset_start + 8) return SYNC_FREE;
      if (n >= last_release + 1 && n <= last_release + 8) return SYNC_LOW;
      expected = -1;
      for (int k = 1; k <= 8; k++) begin
        if (!request_lags[k]) continue;
        value = history(HISTORY_CONDITION, n - k);
        if (value == 2 || (expected >= 0 && value != expected)) return SYNC_FREE;
        expected = value;
      end
      return expected < 0 ? SYNC_FREE : expected;
    endfunction

    // drop every lag that the sync_req seen in cycle n contradicts
    function void narrow_request_lags(longint n, bit request);
      bit [8:1] kept;
      int value;
      if (n >= core_reset_start && n < core_reset_start + 8) return;
      if (n >= last_release + 1 && n <= last_release + 8) return;
      kept = request_lags;
      for (int k = 1; k <= 8; k++) begin
        value = history(HISTORY_CONDITION, n - k);
        if (value != 2 && value != int'(request)) kept[k] = 0;
      end
      if (kept != 0) request_lags = kept;
    endfunction

    function int request_lag();
      for (int k = 1; k <= 8; k++) if (request_lags == 8'(1 << (k - 1))) return k;
      return -1;
    endfunction

    function string readiness(longint n);
      string text;
      text = "";
      for (int t = 0; t < TILES; t++) text = {text, $sformatf("%0d", tile_ready(t, n))};
      return text;
    endfunction

    function void drop_unpaired(int t);
      for (int k = 0; k < 2; k++)
        if (receive_pending[t][k]) begin
          receive_pending[t][k] = 0;
          odd_flag[t][k] = 1;
        end
    endfunction

    function void start_send(int t, int d);
      if (tables[t].desc_known[d] !== {33{1'b1}})
        mismatch($sformatf("tile %0d send stream uses descriptor %0d before it was written", t, d));
      send_base[t] = tables[t].desc[d][15:0];
      send_stride[t] = tables[t].desc[d][31:16];
      send_half[t] = tables[t].desc[d][32];
      send_word[t] = 0;
    endfunction

    function void start_receive(int t, int k, int d);
      if (tables[t].desc_known[d][31:0] !== '1)
        mismatch($sformatf("tile %0d receive port %0d uses descriptor %0d before it was written", t, k, d));
      if (receive_pending[t][k]) begin
        receive_pending[t][k] = 0;
        odd_flag[t][k] = 1;
      end
      receive_base[t][k] = tables[t].desc[d][15:0];
      receive_stride[t][k] = tables[t].desc[d][31:16];
      receive_pair[t][k] = 0;
    endfunction

    function void plan_cycle(int t, logic [39:0] entry, int i, longint sync_edge, longint p);
      int position;
      logic [15:0] address;
      bit enable;
      bit keep;
      logic [4:0] lane;
      logic [2:0] d;

      // send stream
      if (entry[25]) begin
        if (i == 0 && !entry[24]) start_send(t, entry[23:21]);
        position = send_word[t] + send_half[t];
        address = send_base[t] + 16'(position >> 1) * send_stride[t];
        if (send_word[t] == 0 || position % 2 == 0) begin
          send_read[t] = next_read;
          next_read++;
          read_event[t][sync_edge + 5 + p] = address;
          capture_event[t][sync_edge + 7 + p] = send_read[t];
        end
        send_event[t][sync_edge + 11 + p] = send_read[t] * 2 + position % 2;
        send_word[t]++;
      end

      // receive ports
      for (int k = 0; k < 2; k++) begin
        enable = k ? entry[10] : entry[20];
        keep = k ? entry[9] : entry[19];
        lane = k ? entry[8:4] : entry[18:14];
        d = k ? entry[3:1] : entry[13:11];
        if (!enable) continue;
        if (i == 0 && !keep) start_receive(t, k, d);
        if (!receive_pending[t][k]) begin
          land_event[t][k][sync_edge + 11 + p] = {lane, 1'b0, 16'h0000};
          receive_pending[t][k] = 1;
        end else begin
          address = receive_base[t][k] + 16'(receive_pair[t][k]) * receive_stride[t][k];
          land_event[t][k][sync_edge + 11 + p] = {lane, 1'b1, address};
          receive_pair[t][k]++;
          receive_pending[t][k] = 0;
        end
      end
    endfunction

    function void start_phase(int t, longint sync_edge);
      longint p;
      int entries;
      logic [39:0] entry;
      int length;

      phase_active[t] = 1;
      phase_start[t] = sync_edge;
      corrected_at_start[t] = corrected_low[t];
      uncorrectable_at_start[t] = uncorrectable_low[t];
      p = 0;
      entries = 0;
      while (1) begin
        if (tables[t].sched_known[pointer[t]] !== {40{1'b1}}) begin
          mismatch($sformatf("tile %0d runs entry %0d, which was never fully written", t, pointer[t]));
          pointer_known[t] = 0;
          break;
        end
        entry = tables[t].sched[pointer[t]];
        if (entry[39:38] == 2'd0) begin
          length = int'(entry[37:26]) + 1;
          for (int i = 0; i < length; i++) begin
            plan_cycle(t, entry, i, sync_edge, p);
            p++;
          end
          pointer[t] = (pointer[t] + 1) % depth;
        end else if (entry[39:38] == 2'd1) begin
          pointer[t] = (pointer[t] + 1) % depth;
          drop_unpaired(t);
          if (resting_on_halt(t)) armed[t] = 0;
          break;
        end else begin
          drop_unpaired(t);
          armed[t] = 0;
          break;
        end
        entries++;
        if (entries > depth) begin
          mismatch($sformatf("tile %0d schedule has no end entry", t));
          break;
        end
      end
      phase_length[t] = p;
      busy_until[t] = sync_edge + 14 + p;
      phase_clears_arm[t] = !armed[t];
      transfer_cycles += p;
    endfunction

    function void release_tiles(longint sync_edge, bit observed_request);
      int ready;
      if (!observed_request) begin
        stray = 1;
        stray_at = sync_edge;
        return;
      end
      if (mask_pending || sync_mask_has_alt)
        mismatch("sync_ack answered while the participation mask was unsettled");
      if (access_active && access_write && ctrl_pending_target() >= 0) apply_access_early();
      for (int t = 0; t < TILES; t++) begin
        if (!sync_mask[t]) continue;
        if (running_at(t, sync_edge - 1)) begin
          mismatch($sformatf("sync_req was high while tile %0d still ran its phase", t));
          continue;
        end
        ready = armed[t] && pointer_known[t] && entry_known(t, pointer[t]) && entry_op(t, pointer[t]) == 2'd0;
        if (!ready) begin
          mismatch($sformatf("sync_req was high while tile %0d was not ready (armed %0d)", t, armed[t]));
          continue;
        end
      end
      last_release = sync_edge;
      phases_started++;
      for (int t = 0; t < TILES; t++) begin
        if (!sync_mask[t]) continue;
        if (!(armed[t] && pointer_known[t] && entry_known(t, pointer[t]) && entry_op(t, pointer[t]) == 2'd0)) continue;
        start_phase(t, sync_edge);
      end
    endfunction

    // one clk_core cycle: compare the outputs seen in cycle n, then take its inputs

    function void step(longint n, logic [767:0] lane_in, logic [71:0] rd_data [TILES], bit sync_ack,
                       bit rst_core_n, bit rst_axi_n, logic [255:0] lane_out, logic [TILES-1:0] rd_en,
                       logic [15:0] rd_addr [TILES], logic [1:0] wr_en [TILES], logic [15:0] wr_addr [TILES][2],
                       logic [71:0] wr_data [TILES][2], bit sync_req);
      bit free;
      logic [31:0] send_value [TILES];
      logic [31:0] expected_lane;
      logic [15:0] expected_address;
      logic [71:0] expected_data;
      bit expected_enable;
      logic [21:0] landing;
      logic [31:0] landed;
      logic [63:0] corrected;
      word_state_e state;
      int id;
      int sync_expect;

      now = n;

      // resets
      if (!rst_core_n && !core_in_reset) begin
        core_in_reset = 1;
        core_reset_start = n;
        clear_core();
        if (access_active) access_core_reset = 1;
      end else if (rst_core_n && core_in_reset) begin
        core_in_reset = 0;
        core_reset_end = n;
      end
      if (access_active && !rst_core_n) access_core_reset = 1;
      axi_in_reset = !rst_axi_n;
      free = n >= core_reset_start && n < core_reset_start + 8;

      for (int t = 0; t < TILES; t++)
        if (phase_active[t] && n >= busy_until[t]) phase_active[t] = 0;

      // sync history of cycle n
      if (!history_begun) begin
        history_begun = 1;
        history_start = n;
      end
      for (int t = 0; t < TILES; t++) begin
        sync_history[HISTORY_READY + t][n & 255] = free ? 2 : tile_ready(t, n);
        sync_history[HISTORY_RUNNING + t][n & 255] = free ? 2 : running_at(t, n);
      end
      sync_history[HISTORY_CONDITION][n & 255] = free ? 2 : spine_condition(n);
      sync_history[HISTORY_REQUEST][n & 255] = sync_req;

      // send registers of cycle n
      for (int t = 0; t < TILES; t++) begin
        send_value[t] = '0;
        send_history[t][n & 15] = 0;
        if (send_event[t].exists(n)) begin
          id = send_event[t][n] / 2;
          if (!read_captured.exists(id)) mismatch($sformatf("tile %0d sends word %0d that was never read", t, id));
          else send_value[t] = (send_event[t][n] % 2) ? read_data[id][63:32] : read_data[id][31:0];
          send_history[t][n & 15] = 1;
          send_event[t].delete(n);
        end
        lane_history[t][n & 15] = send_value[t];
      end

      // compare
      if (!free) begin
        for (int t = 0; t < TILES; t++) begin
          expected_lane = lane_history[t][(n - 2) & 15];
          if (lane_out[32*t +: 32] !== expected_lane)
            mismatch($sformatf("lane_out tile %0d is %h, expected %h", t, lane_out[32*t +: 32], expected_lane));
          else if (send_history[t][(n - 2) & 15])
            words_sent++;

          expected_enable = read_event[t].exists(n);
          expected_address = 16'h0000;
          if (expected_enable) expected_address = read_event[t][n];
          if (rd_en[t] !== expected_enable || rd_addr[t] !== expected_address)
            mismatch($sformatf("mem%0d_rd_en %b rd_addr %h, expected %b %h", t, rd_en[t], rd_addr[t],
                               expected_enable, expected_address));
          if (expected_enable) read_event[t].delete(n);

          for (int k = 0; k < 2; k++) begin
            expected_enable = write_event[t][k].exists(n);
            {expected_address, expected_data} = 88'h0;
            if (expected_enable) {expected_address, expected_data} = write_event[t][k][n];
            if (wr_en[t][k] !== expected_enable || wr_addr[t][k] !== expected_address || wr_data[t][k] !== expected_data)
              mismatch($sformatf("mem%0d_wr%0d en %b addr %h data %h, expected %b %h %h", t, k, wr_en[t][k],
                                 wr_addr[t][k], wr_data[t][k], expected_enable, expected_address, expected_data));
            else if (expected_enable)
              words_landed += 2;
            if (expected_enable) write_event[t][k].delete(n);
          end
        end
        sync_expect = expected_sync_req(n);
        if (sync_expect != SYNC_FREE && sync_req !== sync_expect[0])
          mismatch($sformatf("sync_req is %b, expected %0d (mask %h, tile readiness %s, lags %b)", sync_req,
                             sync_expect, sync_mask, readiness(n), request_lags));
        narrow_request_lags(n, sync_req);
      end else begin
        for (int t = 0; t < TILES; t++) begin
          read_event[t].delete(n);
          for (int k = 0; k < 2; k++) write_event[t][k].delete(n);
        end
      end
      for (int t = 0; t < TILES; t++) begin
        if (rd_en[t] === 1'b1) mem_enables[t]++;
        for (int k = 0; k < 2; k++) if (wr_en[t][k] === 1'b1) mem_enables[t]++;
      end

      // inputs of cycle n
      for (int l = TILES; l < LANES; l++) lane_history[l][n & 15] = lane_in[32*(l-TILES) +: 32];

      for (int t = 0; t < TILES; t++) begin
        if (capture_event[t].exists(n)) begin
          id = capture_event[t][n];
          state = decode(rd_data[t], corrected);
          read_data[id] = corrected;
          read_captured[id] = 1;
          if (state == WORD_CORRECTED) begin
            if (corrected_low[t] < 255) corrected_low[t]++;
            if (corrected_high[t] < 255) corrected_high[t]++;
          end else if (state == WORD_UNCORRECTABLE) begin
            if (uncorrectable_low[t] < 255) uncorrectable_low[t]++;
            if (uncorrectable_high[t] < 255) uncorrectable_high[t]++;
          end
          capture_event[t].delete(n);
          if (read_data.exists(id - 65536)) begin
            read_data.delete(id - 65536);
            read_captured.delete(id - 65536);
          end
        end

        for (int k = 0; k < 2; k++) begin
          if (!land_event[t][k].exists(n)) continue;
          landing = land_event[t][k][n];
          landed = lane_history[landing[21:17]][(n - 2) & 15];
          if (!landing[16]) receive_first[t][k] = landed;
          else write_event[t][k][n + 2] = {landing[15:0], encode({landed, receive_first[t][k]})};
          land_event[t][k].delete(n);
        end
      end

      // the spine samples sync_ack at the edge that ends cycle n
      if (sync_ack === 1'b1 && rst_core_n && !core_in_reset && n >= core_reset_end + 8)
        release_tiles(n + 1, sync_req === 1'b1);
    endfunction

    // configuration

    function bit tile_address(logic [15:0] addr, output int t, output int w);
      t = addr[14:12];
      w = addr[11:2];
      return addr[15];
    endfunction

    function int ctrl_pending_target();
      int t;
      int w;
      if (!tile_address(access_addr, t, w)) return -1;
      return w == 10'h0C0 ? t : -1;
    endfunction

    // refusal of a table write: 0 taken, 1 refused, 2 either
    // a released tile is armed until G and running from G, so it refuses
    // over the whole span from its release to the end of busy
    function int table_refusal(int t);
      if (ctrl_pending[t] || access_start < arm_cleared_at[t] + window_cycles) return 2;
      if (armed[t] || now < busy_until[t]) return 1;
      if (access_start < busy_until[t]) return 2;
      return 0;
    endfunction

    function int write_response(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
      int t;
      int w;
      int refusal;
      if (strb != 4'hF) return RESP_SLVERR;
      if (!tile_address(addr, t, w)) begin
        case (addr[14:2])
          0: return RESP_EITHER;
          1, 2: return RESP_OKAY;
          default: return RESP_SLVERR;
        endcase
      end
      if (w < 2 * depth || (w >= 10'h080 && w < 10'h090)) begin
        refusal = table_refusal(t);
        return refusal == 0 ? RESP_OKAY : (refusal == 1 ? RESP_SLVERR : RESP_EITHER);
      end
      if (w >= 10'h0C0 && w <= 10'h0C3) return RESP_OKAY;
      if (w == 10'h0C4) return RESP_EITHER;
      return RESP_SLVERR;
    endfunction

    function void apply_table_write(xch_tables table_set, int w, logic [31:0] data);
      int e;
      if (w < 2 * depth) begin
        e = w / 2;
        if (w % 2 == 0) begin
          table_set.staging = data;
          table_set.staging_known = '1;
        end else begin
          table_set.sched[e] = {data[7:0], table_set.staging};
          table_set.sched_known[e] = {8'hFF, table_set.staging_known};
        end
      end else begin
        e = (w - 10'h080) / 2;
        if (w % 2 == 0) begin
          table_set.staging = data;
          table_set.staging_known = '1;
        end else begin
          table_set.desc[e] = {data[0], table_set.staging};
          table_set.desc_known[e] = {1'b1, table_set.staging_known};
        end
      end
    endfunction

    // ambiguous: the write may or may not have reached its register
    function void apply_write(logic [15:0] addr, logic [31:0] data, bit ambiguous);
      int t;
      int w;
      if (!tile_address(addr, t, w)) begin
        case (addr[14:2])
          1: begin
            if (ambiguous) begin
              sync_mask_alt = sync_mask;
              sync_mask_has_alt = 1;
            end
            sync_mask = data[7:0];
          end
          2: if (data[9] && !ambiguous) stray = 0;
          default: ;
        endcase
        return;
      end
      if (w < 2 * depth || (w >= 10'h080 && w < 10'h090)) begin
        if (ambiguous) tables_alt[t] = tables[t].copy();
        else if (tables_alt[t] != null) apply_table_write(tables_alt[t], w, data);
        apply_table_write(tables[t], w, data);
        if (tables_alt[t] != null && tables_alt[t].same_as(tables[t])) tables_alt[t] = null;
        return;
      end
      case (w)
        10'h0C0: begin
          if (data[0] && !armed[t] && !phase_active[t]) begin
            pointer[t] = 0;
            pointer_known[t] = 1;
          end
          armed[t] = data[0];
          if (armed[t] && resting_on_halt(t)) begin
            armed[t] = 0;
            arm_cleared_at[t] = now;
          end
        end
        10'h0C1: begin
          if (data[3]) odd_flag[t][0] = 0;
          if (data[4]) odd_flag[t][1] = 0;
        end
        10'h0C2: begin
          corrected_low[t] = 0;
          corrected_high[t] = busy(t) ? corrected_high[t] : 0;
        end
        10'h0C3: begin
          uncorrectable_low[t] = 0;
          uncorrectable_high[t] = busy(t) ? uncorrectable_high[t] : 0;
        end
        default: ;
      endcase
    endfunction

    function void access_begin(bit write, logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
      int t;
      int w;
      if (access_active) mismatch("bench issued an access while another was in flight");
      access_active = 1;
      access_write = write;
      access_addr = addr;
      access_data = data;
      access_strb = strb;
      access_start = now;
      access_core_reset = core_in_reset;
      access_applied = 0;
      if (write && strb == 4'hF) begin
        if (tile_address(addr, t, w)) begin
          if (w == 10'h0C0) ctrl_pending[t] = 1;
        end else if (addr[14:2] == 1) mask_pending = 1;
      end
    endfunction

    function void close_pending();
      int t;
      t = ctrl_pending_target();
      if (t >= 0 && ctrl_pending[t]) begin
        ctrl_pending[t] = 0;
        ctrl_done_at[t] = now;
      end
      mask_pending = 0;
    endfunction

    // a release shows that an arming write in flight has taken effect
    function void apply_access_early();
      if (access_applied) return;
      if (write_response(access_addr, access_data, access_strb) == RESP_OKAY)
        apply_write(access_addr, access_data, 0);
      access_applied = 1;
      close_pending();
    endfunction

    function void access_end(logic [1:0] resp, logic [31:0] rdata);
      int expected;
      logic [31:0] value;
      logic [31:0] care;
      logic [31:0] low;
      logic [31:0] high;
      if (!access_active) begin
        mismatch("response without an access");
        return;
      end
      if (access_write) begin
        expected = write_response(access_addr, access_data, access_strb);
        if (access_core_reset) begin
          if (resp != RESP_OKAY && resp != RESP_SLVERR)
            mismatch($sformatf("write %h cut by a core reset answered %0d", access_addr, resp));
          if (resp == RESP_OKAY) cut_okay++;
          else cut_slverr++;
          if (write_response(access_addr, access_data, access_strb) != RESP_SLVERR)
            apply_write(access_addr, access_data, 1);
        end else begin
          if (expected != RESP_EITHER && resp != expected[1:0])
            mismatch($sformatf("write %h data %h strb %h answered %0d, expected %0d", access_addr, access_data,
                               access_strb, resp, expected));
          if (expected == RESP_EITHER && resp != RESP_OKAY && resp != RESP_SLVERR)
            mismatch($sformatf("write %h answered %0d", access_addr, resp));
          if (!access_applied && resp == RESP_OKAY && access_strb == 4'hF) apply_write(access_addr, access_data, 0);
        end
      end else begin
        read_expectation(access_addr, expected, value, care, low, high);
        if (access_core_reset) begin
          if (resp != RESP_OKAY && resp != RESP_SLVERR)
            mismatch($sformatf("read %h cut by a core reset answered %0d", access_addr, resp));
          if (resp == RESP_OKAY) cut_okay++;
          else cut_slverr++;
        end else begin
          if (resp != expected[1:0])
            mismatch($sformatf("read %h answered %0d, expected %0d", access_addr, resp, expected));
          else if (care != 0 && ((rdata ^ value) & care) != 0 && !resolve_read(access_addr, rdata))
            mismatch($sformatf("read %h returned %h, expected %h (mask %h)", access_addr, rdata, value, care));
          else if (rdata < low || rdata > high)
            mismatch($sformatf("read %h returned %0d, expected %0d to %0d", access_addr, rdata, low, high));
          else settle_read(access_addr, rdata);
        end
      end
      close_pending();
      access_active = 0;
    endfunction

    // an AXI reset took the response away; a write that reached its tile still counts
    function void access_drop();
      if (!access_active) return;
      dropped++;
      if (access_write && !access_applied
          && write_response(access_addr, access_data, access_strb) inside {RESP_OKAY, RESP_EITHER})
        apply_write(access_addr, access_data, 1);
      close_pending();
      access_active = 0;
    endfunction

    function bit arm_clearing(int t);
      return access_start < arm_cleared_at[t] + window_cycles;
    endfunction

    // a halt clears ARM at some edge of its phase, which ends with busy
    function bit arm_unsettled(int t);
      return arm_clearing(t) || (phase_clears_arm[t] && access_start < busy_until[t]);
    endfunction

    function int longest_request_lag();
      for (int k = 8; k > 1; k--) if (request_lags[k]) return k;
      return 1;
    endfunction

    function bit counter_register(int w);
      return w == 10'h0C2 || w == 10'h0C3;
    endfunction

    // expectation of a read: bits under care must match, and the whole word must lie in low..high
    function void read_expectation(logic [15:0] addr, output int resp, output logic [31:0] value,
                                   output logic [31:0] care, output logic [31:0] low, output logic [31:0] high);
      int t;
      int w;
      int e;
      int seen;
      resp = RESP_OKAY;
      value = '0;
      care = '1;
      low = 0;
      high = 32'hFFFF_FFFF;
      if (!tile_address(addr, t, w)) begin
        case (addr[14:2])
          0: value = 32'h5843_4801;
          1: begin
            value = {24'h0, sync_mask};
            if (mask_pending || sync_mask_has_alt) care = 0;
          end
          2: begin
            for (int i = 0; i < TILES; i++) begin
              seen = history_span(HISTORY_READY + i, access_start - longest_request_lag(), now);
              if (seen == 2) care[i] = 0;
              else value[i] = seen[0];
            end
            seen = history_span(HISTORY_REQUEST, access_start, now);
            if (seen == 2) care[8] = 0;
            else value[8] = seen[0];
            value[9] = stray;
            if (stray_at + window_cycles > access_start) care[9] = 0;
          end
          default: begin
            resp = RESP_SLVERR;
            care = 0;
          end
        endcase
        return;
      end
      if (w < 2 * depth) begin
        e = w / 2;
        if (w % 2 == 0) begin
          value = tables[t].sched[e][31:0];
          care = tables[t].sched_known[e][31:0];
        end else begin
          value = {24'h0, tables[t].sched[e][39:32]};
          care = {24'hFF_FFFF, tables[t].sched_known[e][39:32]};
        end
        return;
      end
      if (w >= 10'h080 && w < 10'h090) begin
        e = (w - 10'h080) / 2;
        if (w % 2 == 0) begin
          value = tables[t].desc[e][31:0];
          care = tables[t].desc_known[e][31:0];
        end else begin
          value = {31'h0, tables[t].desc[e][32]};
          care = {31'h7FFF_FFFF, tables[t].desc_known[e][32]};
        end
        return;
      end
      case (w)
        10'h0C0: begin
          value = {31'h0, armed[t]};
          if (arm_unsettled(t)) care[0] = 0;
        end
        10'h0C1: begin
          value = {18'h0, 6'(pointer[t]), 3'h0, odd_flag[t][1], odd_flag[t][0], 2'b00, armed[t]};
          if (arm_unsettled(t)) care[0] = 0;
          seen = history_span(HISTORY_RUNNING + t, access_start, now);
          if (seen == 2) care[1] = 0;
          else value[1] = seen[0];
          seen = history_span(HISTORY_READY + t, access_start, now);
          if (seen == 2) care[2] = 0;
          else value[2] = seen[0];
          if (access_start < busy_until[t]) care[4:3] = 0;
          if (!pointer_known[t] || access_start < busy_until[t]) care[13:8] = 0;
        end
        10'h0C2: begin
          value = corrected_low[t];
          if (access_start < busy_until[t]) begin
            care = 32'hFFFF_FF00;
            low = corrected_at_start[t] < corrected_low[t] ? corrected_at_start[t] : 0;
            high = 255;
          end else begin
            care = 32'hFFFF_FF00;
            low = corrected_low[t];
            high = corrected_high[t];
          end
        end
        10'h0C3: begin
          value = uncorrectable_low[t];
          if (access_start < busy_until[t]) begin
            care = 32'hFFFF_FF00;
            low = uncorrectable_at_start[t] < uncorrectable_low[t] ? uncorrectable_at_start[t] : 0;
            high = 255;
          end else begin
            care = 32'hFFFF_FF00;
            low = uncorrectable_low[t];
            high = uncorrectable_high[t];
          end
        end
        10'h0C4: begin
          value = depth;
          if (depth == 0) begin
            care = 32'hFFFF_FFC0;
            low = 32;
            high = 48;
          end
        end
        default: begin
          resp = RESP_SLVERR;
          value = 0;
        end
      endcase
    endfunction

    // a read that matches the other outcome of an ambiguous write settles it
    function bit resolve_read(logic [15:0] addr, logic [31:0] rdata);
      int t;
      int w;
      xch_tables kept;
      int resp;
      logic [31:0] value;
      logic [31:0] care;
      logic [31:0] low;
      logic [31:0] high;
      if (!tile_address(addr, t, w)) begin
        if (addr[14:2] == 1 && sync_mask_has_alt && rdata[7:0] == sync_mask_alt) begin
          sync_mask = sync_mask_alt;
          sync_mask_has_alt = 0;
          return 1;
        end
        return 0;
      end
      if (tables_alt[t] == null) return 0;
      kept = tables[t];
      tables[t] = tables_alt[t];
      read_expectation(addr, resp, value, care, low, high);
      if (((rdata ^ value) & care) == 0) begin
        tables_alt[t] = null;
        return 1;
      end
      tables[t] = kept;
      return 0;
    endfunction

    function void settle_read(logic [15:0] addr, logic [31:0] rdata);
      int t;
      int w;
      if (!tile_address(addr, t, w)) begin
        if (addr[14:2] == 1) sync_mask_has_alt = 0;
        return;
      end
      if (w == 10'h0C4 && depth == 0) depth = rdata;
      if (tables_alt[t] != null) begin
        xch_tables kept;
        int resp;
        logic [31:0] value;
        logic [31:0] care;
        logic [31:0] low;
        logic [31:0] high;
        kept = tables[t];
        tables[t] = tables_alt[t];
        read_expectation(addr, resp, value, care, low, high);
        tables[t] = kept;
        if (((rdata ^ value) & care) != 0) tables_alt[t] = null;
      end
      if (counter_register(w) && !busy(t)) begin
        if (w == 10'h0C2) begin
          corrected_low[t] = rdata;
          corrected_high[t] = rdata;
        end else begin
          uncorrectable_low[t] = rdata;
          uncorrectable_high[t] = rdata;
        end
      end
    endfunction

    function bit settled();
      for (int t = 0; t < TILES; t++) if (busy(t) || ctrl_pending[t]) return 0;
      return !access_active && !mask_pending;
    endfunction

  endclass

endpackage
