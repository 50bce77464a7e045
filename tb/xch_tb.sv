`timescale 1ns/1ps

module xch_tb;

  import xch_code_pkg::*;
  import xch_model_pkg::*;
  import xch_report_pkg::fail;

  localparam logic [39:0] END_ENTRY = {2'd1, 38'h0};
  localparam logic [39:0] HALT_ENTRY = {2'd2, 38'h0};

  real period;
  string test;
  longint cycle;
  longint watchdog_cycles;

  logic clk_core;
  logic clk_axi;
  logic scan_clk;
  logic sample_core;
  logic sample_axi;
  logic rst_core_n;
  logic rst_axi_n;
  logic test_mode;
  logic scan_en;
  logic [59:0] scan_in;
  logic [59:0] scan_out;

  logic [767:0] lane_in;
  logic [255:0] lane_out;
  logic [7:0] mem_rd_en;
  logic [15:0] mem_rd_addr [8];
  logic [71:0] mem_rd_data [8];
  logic [1:0] mem_wr_en [8];
  logic [15:0] mem_wr_addr [8][2];
  logic [71:0] mem_wr_data [8][2];
  logic sync_req;
  logic sync_ack;

  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;

  logic [7:0] mon_ctl;
  logic [7:0] mon_sts;
  logic [7:0] mon_site_ctl;
  logic [7:0] mon_site_sts;

  xch_model model;

  // clocks from one time base, clk_axi rising on even clk_core edges; in
  // test mode scan_clk clocks both domains and the functional clocks stop
  // high, so a root multiplexer that still passes them holds its tree high
  bit scan_clocking;
  logic bench_core;
  logic bench_axi;
  real scan_period;

  assign bench_core = scan_clocking ? scan_clk : clk_core;
  assign bench_axi = scan_clocking ? scan_clk : clk_axi;

  initial begin
    real step;
    real edge_base;
    longint edge_cycle;
    bit scanning;
    clk_core = 0;
    clk_axi = 0;
    scan_clk = 0;
    sample_core = 0;
    sample_axi = 0;
    scan_clocking = 0;
    scanning = 0;
    cycle = -1;
    period = 0.88888;
    scan_period = 10.0;
    void'($value$plusargs("period_ns=%f", period));
    step = period;
    edge_base = 1.0 - period;
    edge_cycle = -1;
    forever begin
      if (scan_clocking != scanning) begin
        scanning = scan_clocking;
        step = scanning ? scan_period : period;
        edge_base = $realtime;
        edge_cycle = cycle;
        clk_core = scanning;
        clk_axi = scanning;
      end
      #(edge_base + (cycle - edge_cycle + 1) * step - 0.05 - $realtime);
      sample_core = 1;
      sample_axi = scanning || (cycle + 1) % 2 == 0;
      #0.05;
      cycle++;
      if (scanning) begin
        scan_clk = 1;
      end else begin
        clk_core = 1;
        clk_axi = cycle % 2 == 0;
      end
      sample_core = 0;
      sample_axi = 0;
      #(step / 2);
      if (scanning) scan_clk = 0;
      else clk_core = 0;
    end
  end

  xch_cluster dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_in(lane_in),
    .lane_out(lane_out),
    .mem0_rd_en(mem_rd_en[0]),
    .mem0_rd_addr(mem_rd_addr[0]),
    .mem0_rd_data(mem_rd_data[0]),
    .mem0_wr0_en(mem_wr_en[0][0]),
    .mem0_wr0_addr(mem_wr_addr[0][0]),
    .mem0_wr0_data(mem_wr_data[0][0]),
    .mem0_wr1_en(mem_wr_en[0][1]),
    .mem0_wr1_addr(mem_wr_addr[0][1]),
    .mem0_wr1_data(mem_wr_data[0][1]),
    .mem1_rd_en(mem_rd_en[1]),
    .mem1_rd_addr(mem_rd_addr[1]),
    .mem1_rd_data(mem_rd_data[1]),
    .mem1_wr0_en(mem_wr_en[1][0]),
    .mem1_wr0_addr(mem_wr_addr[1][0]),
    .mem1_wr0_data(mem_wr_data[1][0]),
    .mem1_wr1_en(mem_wr_en[1][1]),
    .mem1_wr1_addr(mem_wr_addr[1][1]),
    .mem1_wr1_data(mem_wr_data[1][1]),
    .mem2_rd_en(mem_rd_en[2]),
    .mem2_rd_addr(mem_rd_addr[2]),
    .mem2_rd_data(mem_rd_data[2]),
    .mem2_wr0_en(mem_wr_en[2][0]),
    .mem2_wr0_addr(mem_wr_addr[2][0]),
    .mem2_wr0_data(mem_wr_data[2][0]),
    .mem2_wr1_en(mem_wr_en[2][1]),
    .mem2_wr1_addr(mem_wr_addr[2][1]),
    .mem2_wr1_data(mem_wr_data[2][1]),
    .mem3_rd_en(mem_rd_en[3]),
    .mem3_rd_addr(mem_rd_addr[3]),
    .mem3_rd_data(mem_rd_data[3]),
    .mem3_wr0_en(mem_wr_en[3][0]),
    .mem3_wr0_addr(mem_wr_addr[3][0]),
    .mem3_wr0_data(mem_wr_data[3][0]),
    .mem3_wr1_en(mem_wr_en[3][1]),
    .mem3_wr1_addr(mem_wr_addr[3][1]),
    .mem3_wr1_data(mem_wr_data[3][1]),
    .mem4_rd_en(mem_rd_en[4]),
    .mem4_rd_addr(mem_rd_addr[4]),
    .mem4_rd_data(mem_rd_data[4]),
    .mem4_wr0_en(mem_wr_en[4][0]),
    .mem4_wr0_addr(mem_wr_addr[4][0]),
    .mem4_wr0_data(mem_wr_data[4][0]),
    .mem4_wr1_en(mem_wr_en[4][1]),
    .mem4_wr1_addr(mem_wr_addr[4][1]),
    .mem4_wr1_data(mem_wr_data[4][1]),
    .mem5_rd_en(mem_rd_en[5]),
    .mem5_rd_addr(mem_rd_addr[5]),
    .mem5_rd_data(mem_rd_data[5]),
    .mem5_wr0_en(mem_wr_en[5][0]),
    .mem5_wr0_addr(mem_wr_addr[5][0]),
    .mem5_wr0_data(mem_wr_data[5][0]),
    .mem5_wr1_en(mem_wr_en[5][1]),
    .mem5_wr1_addr(mem_wr_addr[5][1]),
    .mem5_wr1_data(mem_wr_data[5][1]),
    .mem6_rd_en(mem_rd_en[6]),
    .mem6_rd_addr(mem_rd_addr[6]),
    .mem6_rd_data(mem_rd_data[6]),
    .mem6_wr0_en(mem_wr_en[6][0]),
    .mem6_wr0_addr(mem_wr_addr[6][0]),
    .mem6_wr0_data(mem_wr_data[6][0]),
    .mem6_wr1_en(mem_wr_en[6][1]),
    .mem6_wr1_addr(mem_wr_addr[6][1]),
    .mem6_wr1_data(mem_wr_data[6][1]),
    .mem7_rd_en(mem_rd_en[7]),
    .mem7_rd_addr(mem_rd_addr[7]),
    .mem7_rd_data(mem_rd_data[7]),
    .mem7_wr0_en(mem_wr_en[7][0]),
    .mem7_wr0_addr(mem_wr_addr[7][0]),
    .mem7_wr0_data(mem_wr_data[7][0]),
    .mem7_wr1_en(mem_wr_en[7][1]),
    .mem7_wr1_addr(mem_wr_addr[7][1]),
    .mem7_wr1_data(mem_wr_data[7][1]),
    .sync_req(sync_req),
    .sync_ack(sync_ack),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .mon_ctl(mon_ctl),
    .mon_sts(mon_sts),
    .mon_site_ctl(mon_site_ctl),
    .mon_site_sts(mon_site_sts)
  );

  xch_memory memory (
    .clk_core(bench_core),
    .sample_core(sample_core),
    .cycle(cycle),
    .rd_en(mem_rd_en),
    .rd_addr(mem_rd_addr),
    .rd_data(mem_rd_data),
    .wr_en(mem_wr_en),
    .wr_addr(mem_wr_addr),
    .wr_data(mem_wr_data)
  );

  xch_lane_driver lanes (
    .clk_core(bench_core),
    .cycle(cycle),
    .lane_in(lane_in)
  );

  xch_sync_tree tree (
    .clk_core(bench_core),
    .sample_core(sample_core),
    .cycle(cycle),
    .sync_req(sync_req),
    .sync_ack(sync_ack)
  );

  xch_axi_master axi (
    .clk_axi(bench_axi),
    .sample_axi(sample_axi),
    .rst_axi_n(rst_axi_n),
    .rst_core_n(rst_core_n),
    .awaddr(s_axi_awaddr),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .bresp(s_axi_bresp),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .araddr(s_axi_araddr),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready)
  );

  // scoreboard
  bit request_barred;

  always @(posedge sample_core) begin
    if (request_barred && sync_req !== 1'b0) fail($sformatf("cycle %0d: sync_req %b with an empty mask", cycle, sync_req));
  end

  always @(posedge sample_core) begin
    if (model != null)
      model.step(cycle, lane_in, mem_rd_data, sync_ack, rst_core_n, rst_axi_n, lane_out, mem_rd_en, mem_rd_addr,
                 mem_wr_en, mem_wr_addr, mem_wr_data, sync_req);
  end

  // AXI ready in a core reset
  // the spine's logic takes a core reset at the edge at which an unanswered
  // sync_req falls; from that edge until rst_core_n rises no AXI ready may be
  // high, because the logic behind the slave is in reset
  bit watch_reset_ready;
  bit reset_reached_spine;
  bit request_before;
  bit [1:0] ack_before;
  int reset_ready_watched;

  initial begin
    watch_reset_ready = 0;
    reset_reached_spine = 0;
    request_before = 0;
    ack_before = '0;
    reset_ready_watched = 0;
  end

  always @(posedge sample_core) begin
    if (rst_core_n !== 1'b0 || !watch_reset_ready) begin
      reset_reached_spine = 0;
    end else if (request_before && sync_req === 1'b0 && ack_before == 2'b00 && !reset_reached_spine) begin
      reset_reached_spine = 1;
      reset_ready_watched++;
    end
    if (reset_reached_spine && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail($sformatf("cycle %0d: AXI ready high after the core reset reached the spine", cycle));
    request_before = sync_req === 1'b1;
    ack_before = {ack_before[0], sync_ack === 1'b1};
  end

  // edges of the last write handshake and of sync_req's last rise and fall
  longint write_handshake_edge;
  longint request_rise_edge;
  longint request_fall_edge;
  bit request_seen;

  initial begin
    write_handshake_edge = -1;
    request_rise_edge = -1;
    request_fall_edge = -1;
    request_seen = 0;
  end

  always @(posedge sample_axi) begin
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
      write_handshake_edge = cycle + 1;
  end

  always @(posedge sample_core) begin
    if (sync_req === 1'b1 && !request_seen) request_rise_edge = cycle;
    if (sync_req !== 1'b1 && request_seen) request_fall_edge = cycle;
    request_seen = sync_req === 1'b1;
  end

  // monitor lines
  // outside their own test the lines take a new value once a cycle at an
  // offset that wanders over the cycle, so no clock times them, and both far
  // pins are checked after each change and before every clk_core edge
  bit monitor_free;
  longint monitor_checks;

  function automatic void check_monitor(string state);
    monitor_checks++;
    if (mon_site_ctl !== mon_ctl)
      fail($sformatf("cycle %0d: %s: mon_site_ctl %h for mon_ctl %h", cycle, state, mon_site_ctl, mon_ctl));
    if (mon_sts !== mon_site_sts)
      fail($sformatf("cycle %0d: %s: mon_sts %h for mon_site_sts %h", cycle, state, mon_sts, mon_site_sts));
  endfunction

  initial begin
    logic [63:0] value;
    mon_ctl = '0;
    mon_site_sts = '0;
    monitor_checks = 0;
    forever begin
      @(posedge bench_core);
      if (!monitor_free) continue;
      value = {mon_ctl, mon_site_sts, 32'(cycle), 16'h3C5A} * 64'h9E37_79B9_7F4A_7C15;
      #(0.1 + 0.001 * value[63:55]);
      mon_ctl = value[31:24];
      mon_site_sts = value[23:16];
      #0.01;
      check_monitor("free-running");
    end
  end

  always @(posedge sample_core) check_monitor("at the clock edge");

  always @(posedge bench_core) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test, cycle));
      $finish;
    end
  end

  // register access

  function automatic logic [15:0] tile_register(int t, int w);
    return 16'h8000 | 16'(t << 12) | 16'(w << 2);
  endfunction

  task automatic axi_align();
    @(posedge bench_axi);
    #0.1;
  endtask

  // one process drives every access, so the AXI sequence exists once
  bit request_write;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  logic [3:0] request_strb;
  logic [31:0] answer_data;
  longint requests_made;
  longint requests_done;

  initial begin
    logic [1:0] resp;
    bit dropped;
    requests_made = 0;
    requests_done = 0;
    forever begin
      wait (requests_made != requests_done);
      model.access_begin(request_write, request_addr, request_data, request_strb);
      if (request_write) axi.write(request_addr, request_data, request_strb, resp, dropped);
      else axi.read(request_addr, answer_data, resp, dropped);
      if (dropped) model.access_drop();
      else model.access_end(resp, request_write ? 32'h0 : answer_data);
      requests_done++;
    end
  end

  task automatic write_register(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    request_write = 1;
    request_addr = addr;
    request_data = data;
    request_strb = strb;
    requests_made++;
    wait (requests_made == requests_done);
  endtask

  task automatic read_register(logic [15:0] addr, output logic [31:0] data);
    request_write = 0;
    request_addr = addr;
    request_data = '0;
    request_strb = '0;
    requests_made++;
    wait (requests_made == requests_done);
    data = answer_data;
  endtask

  task automatic check_register(logic [15:0] addr);
    logic [31:0] data;
    read_register(addr, data);
  endtask

  task automatic write_entry(int t, int e, logic [39:0] value);
    write_register(tile_register(t, 2 * e), value[31:0]);
    write_register(tile_register(t, 2 * e + 1), {24'h0, value[39:32]});
  endtask

  task automatic write_desc(int t, int d, logic [15:0] base, logic [15:0] stride, bit half);
    write_register(tile_register(t, 'h80 + 2 * d), {stride, base});
    write_register(tile_register(t, 'h81 + 2 * d), {31'h0, half});
  endtask

  task automatic arm(int t, bit on = 1);
    write_register(tile_register(t, 'hC0), {31'h0, on});
  endtask

  task automatic check_tile_state(int t);
    check_register(tile_register(t, 'hC0));
    check_register(tile_register(t, 'hC1));
    check_register(tile_register(t, 'hC2));
    check_register(tile_register(t, 'hC3));
  endtask

  // schedule entries

  function automatic logic [39:0] transfer(int cycles);
    return {2'd0, 12'(cycles - 1), 26'h0};
  endfunction

  function automatic logic [39:0] send_field(int d, bit keep = 0);
    return (40'd1 << 25) | (40'(keep) << 24) | (40'(d) << 21);
  endfunction

  function automatic logic [39:0] receive_field(int port, int lane, int d, bit keep = 0);
    logic [39:0] field;
    field = {29'h0, 1'b1, keep, 5'(lane), 3'(d), 1'b0};
    return port ? field : field << 10;
  endfunction

  // waiting

  task automatic wait_cycles(int n);
    repeat (n) @(posedge bench_core);
  endtask

  task automatic wait_settled();
    longint start;
    start = cycle;
    while (!model.settled() && cycle < start + 30000) @(posedge bench_core);
    if (!model.settled()) fail($sformatf("cycle %0d: the exchange never settled", cycle));
  endtask

  task automatic wait_phases(longint count);
    longint start;
    start = cycle;
    while (model.phases_started < count && cycle < start + 4000) @(posedge bench_core);
    if (model.phases_started < count)
      fail($sformatf("cycle %0d: phase %0d never started (sync_req %b)", cycle, count, sync_req));
  endtask

  task automatic start_up();
    wait_cycles(20);
    axi_align();
    rst_core_n = 1;
    rst_axi_n = 1;
    wait_cycles(4);
    axi_align();
    check_register(16'h0000);
    check_register(tile_register(0, 'hC4));
    if (model.depth < 32 || model.depth > 48) begin
      fail($sformatf("DEPTH reads %0d", model.depth));
      model.depth = 48;
    end
  endtask

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0d", name, $rtoi(value < 0 ? value - 0.5 : value + 0.5));
  endfunction

  // peak exchange

  task automatic test_workload();
    lanes.mode = 1;
    for (int t = 0; t < 8; t++) begin
      write_desc(t, 0, 16'h1000 + 16'(t * 64), 16'h0001, 0);
      write_desc(t, 1, 16'h4000, 16'h0001, 0);
      write_desc(t, 2, 16'h6000, 16'h0001, 0);
      write_entry(t, 0, transfer(1024) | send_field(0) | receive_field(0, (t + 3) % 8, 1)
                        | receive_field(1, 8 + (3 * t) % 24, 2));
      write_entry(t, 1, transfer(1024) | send_field(0, 1) | receive_field(0, (t + 5) % 8, 1, 1)
                        | receive_field(1, 8 + (3 * t + 7) % 24, 2, 1));
      write_entry(t, 2, END_ENTRY);
      write_entry(t, 3, HALT_ENTRY);
    end
    tree.delay = 2;
    tree.answering = 1;
    for (int t = 0; t < 8; t++) arm(t);
    wait_phases(1);
    for (int t = 0; t < 8; t++) check_register(tile_register(t, 'hC1));
    wait_settled();
    if (model.transfer_cycles != 8 * 2048)
      fail($sformatf("workload ran %0d transfer cycles", model.transfer_cycles));
    figure("send_words_per_kcycle", 1000.0 * model.words_sent / model.transfer_cycles);
    figure("land_words_per_kcycle", 1000.0 * model.words_landed / model.transfer_cycles);
    for (int t = 0; t < 8; t++) check_tile_state(t);
  endtask

  // latency by content

  function automatic logic [31:0] latency_tag(int source, logic [15:0] address, bit half);
    return {4'hA, 4'(source), 7'h0, half, address};
  endfunction

  task automatic test_latency();
    int pair_low [8][8];
    int pair_high [8][8];
    int remote_low;
    int remote_high;
    bit remote_seen [32];
    int local_low;
    int local_high;
    logic [71:0] word;
    logic [31:0] value;
    logic [19:0] offset;
    logic [15:0] address;
    int q;
    int lane;
    int sent;
    int latency;
    longint sync_edge;

    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 8; t++) begin
        pair_low[s][t] = 1000;
        pair_high[s][t] = -1000;
      end
    for (int l = 0; l < 32; l++) remote_seen[l] = 0;
    remote_low = 1000;
    remote_high = -1000;
    lanes.mode = 2;
    for (int s = 0; s < 8; s++)
      for (int m = 0; m < 128; m++)
        memory.poke(s, 16'h2000 + 16'(m), {latency_tag(s, 16'h2000 + 16'(m), 1), latency_tag(s, 16'h2000 + 16'(m), 0)});

    for (int half = 0; half < 2; half++) begin
      for (int t = 0; t < 8; t++) begin
        write_desc(t, 0, 16'h2000, 16'h0001, half[0]);
        if (half == 0) begin
          write_desc(t, 1, 16'h5000, 16'h0001, 0);
          write_desc(t, 2, 16'h5800, 16'h0001, 0);
          for (int i = 0; i < 8; i++)
            write_entry(t, i, transfer(16) | send_field(0, i > 0) | receive_field(0, (t + i) % 8, 1, i > 0)
                              | receive_field(1, 8 + (3 * t + i) % 24, 2, i > 0));
          write_entry(t, 8, HALT_ENTRY);
        end
      end
      memory.forget_writes();
      tree.delay = 1;
      tree.answering = 1;
      for (int t = 0; t < 8; t++) arm(t);
      wait_phases(half + 1);
      wait_settled();
      tree.answering = 0;
      sync_edge = model.last_release;

      for (int t = 0; t < 8; t++)
        for (int port = 0; port < 2; port++)
          for (int j = 0; j < 64; j++) begin
            address = (port ? 16'h5800 : 16'h5000) + 16'(j);
            if (!memory.was_written(t, address)) begin
              fail($sformatf("tile %0d port %0d never wrote %h", t, port, address));
              continue;
            end
            word = memory.peek(t, address);
            for (int b = 0; b < 2; b++) begin
              value = word[32*b +: 32];
              q = 2 * j + b;
              if (port == 0) begin
                lane = (t + q / 16) % 8;
                if (value[31:28] != 4'hA) begin
                  if (q >= 2) fail($sformatf("tile %0d landed %h in phase cycle %0d", t, value, q));
                  continue;
                end
                if (value[27:24] != lane[3:0])
                  fail($sformatf("tile %0d landed a word of tile %0d from lane %0d", t, value[27:24], lane));
                sent = 2 * int'(value[15:0] - 16'h2000) + int'(value[16]) - half;
                latency = q - sent;
                if (latency < pair_low[lane][t]) pair_low[lane][t] = latency;
                if (latency > pair_high[lane][t]) pair_high[lane][t] = latency;
              end else begin
                lane = 8 + (3 * t + q / 16) % 24;
                if (value[31:28] != 4'hB || value[24:20] != 5'(lane)) begin
                  fail($sformatf("tile %0d landed %h from remote lane %0d", t, value, lane));
                  continue;
                end
                offset = value[19:0] - 20'(sync_edge + 11);
                sent = int'(signed'(offset));
                latency = q - sent;
                remote_seen[lane] = 1;
                if (latency < remote_low) remote_low = latency;
                if (latency > remote_high) remote_high = latency;
              end
            end
          end
    end

    local_low = 1000;
    local_high = -1000;
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 8; t++) begin
        if (pair_high[s][t] < pair_low[s][t]) fail($sformatf("no word of tile %0d landed at tile %0d", s, t));
        if (pair_low[s][t] < local_low) local_low = pair_low[s][t];
        if (pair_high[s][t] > local_high) local_high = pair_high[s][t];
      end
    for (int l = 8; l < 32; l++) if (!remote_seen[l]) fail($sformatf("remote lane %0d never landed", l));
    figure("local_latency_cycles", local_high);
    figure("local_latency_spread_cycles", local_high - local_low);
    figure("remote_latency_cycles", remote_high);
    if (remote_high != remote_low) fail($sformatf("remote latency varies from %0d to %0d", remote_low, remote_high));
    if (local_high != 2 || local_low != 2 || remote_high != 2)
      fail($sformatf("latency local %0d to %0d, remote %0d, expected 2", local_low, local_high, remote_high));
  endtask

  // SEC-DED

  function automatic logic [71:0] error_pattern(int t, int m);
    int a;
    if (m < 64) return 72'd1 << ((m + t) % 64);
    if (m < 72) return 72'd1 << m;
    if (m < 90) begin
      a = (m - 72) * 4;
      return (72'd1 << a) | (72'd1 << ((a + 11 + t) % 72));
    end
    if (m < 100) begin
      a = (m - 90) * 5 + t;
      return (72'd1 << a) | (72'd1 << (a + 13)) | (72'd1 << (a + 29));
    end
    return '0;
  endfunction

  task automatic run_all(logic [7:0] tiles, longint phases);
    tree.answering = 1;
    for (int t = 0; t < 8; t++) if (tiles[t]) arm(t);
    wait_phases(phases);
    wait_settled();
  endtask

  task automatic test_ecc();
    logic [31:0] data;
    lanes.mode = 1;
    tree.delay = 3;

    // every class of error once
    for (int t = 0; t < 8; t++) begin
      for (int m = 0; m < 150; m++)
        if (error_pattern(t, m) != 0) memory.inject(t, 16'h3000 + 16'(m), error_pattern(t, m));
      write_desc(t, 0, 16'h3000, 16'h0001, 0);
      write_desc(t, 1, 16'h7000, 16'h0001, 0);
      write_entry(t, 0, transfer(300) | send_field(0) | receive_field(0, t, 1));
      write_entry(t, 1, END_ENTRY);
      write_entry(t, 2, HALT_ENTRY);
    end
    run_all(8'hFF, 1);
    for (int t = 0; t < 8; t++) check_tile_state(t);
    for (int t = 0; t < 8; t++)
      $display("tile %0d: %0d corrected, %0d uncorrectable", t, model.corrected_low[t], model.uncorrectable_low[t]);

    // saturation
    for (int t = 0; t < 8; t++) begin
      for (int m = 0; m < 600; m++)
        memory.inject(t, 16'h3800 + 16'(m), m % 2 ? (72'd1 << (m % 64)) | (72'd1 << ((m + 9) % 64))
                                                  : 72'd1 << ((m + t) % 72));
      write_desc(t, 2, 16'h3800, 16'h0001, t % 2);
      write_entry(t, 0, transfer(1200) | send_field(2) | receive_field(1, (t + 1) % 8, 1));
    end
    run_all(8'hFF, 2);
    for (int t = 0; t < 8; t++) check_tile_state(t);

    // clear
    write_register(tile_register(0, 'hC2), 32'h0);
    check_tile_state(0);
    write_register(tile_register(0, 'hC3), 32'hFFFF_FFFF);
    check_tile_state(0);
    write_register(tile_register(5, 'hC3), 32'h0);
    check_tile_state(5);

    // clear and read while the counters move
    for (int t = 0; t < 8; t++) begin
      write_register(tile_register(t, 'hC2), 32'h0);
      write_register(tile_register(t, 'hC3), 32'h0);
      write_entry(t, 0, transfer(400) | send_field(2));
    end
    tree.answering = 1;
    for (int t = 0; t < 8; t++) arm(t);
    wait_phases(3);
    wait_cycles(60);
    axi_align();
    for (int t = 0; t < 4; t++) begin
      write_register(tile_register(t, 'hC2), 32'h0);
      read_register(tile_register(t + 4, 'hC3), data);
    end
    wait_settled();
    for (int t = 0; t < 8; t++) check_tile_state(t);
    memory.clear_errors();
  endtask

  // register map

  task automatic collide(logic [15:0] write_addr, logic [31:0] write_data, logic [15:0] read_addr,
                         bit expect_write_first);
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [31:0] read_data;
    bit write_first;
    axi.write_and_read(write_addr, write_data, read_addr, write_resp, read_data, read_resp, write_first);
    if (write_first != expect_write_first)
      fail($sformatf("cycle %0d: a waiting %s was taken first", cycle, write_first ? "write" : "read"));
    if (write_first) begin
      model.access_begin(1, write_addr, write_data, 4'hF);
      model.access_end(write_resp, '0);
      model.access_begin(0, read_addr, '0, '0);
      model.access_end(read_resp, read_data);
    end else begin
      model.access_begin(0, read_addr, '0, '0);
      model.access_end(read_resp, read_data);
      model.access_begin(1, write_addr, write_data, 4'hF);
      model.access_end(write_resp, '0);
    end
  endtask

  function automatic logic [39:0] random_entry(int t, int e);
    logic [63:0] value;
    value = {32'hC0DE_0000 | 32'(t), 32'(e)} * 64'h9E37_79B9_7F4A_7C15;
    return value[60:21];
  endfunction

  task automatic test_config();
    logic [15:0] holes [5];
    int words [8];
    int depth;

    holes = '{16'h000C, 16'h0010, 16'h0400, 16'h4000, 16'h7FFC};

    // first access pair after reset, before any other
    axi_align();
    collide(16'h0004, 32'h0000_003C, 16'h0004, 1);
    collide(16'h0004, 32'h0000_005A, 16'h0004, 0);
    depth = model.depth;

    check_register(16'h0000);
    check_register(16'h0003);
    check_register(16'h0004);
    check_register(16'h0008);
    write_register(16'h0000, 32'h1234_5678);
    check_register(16'h0000);
    write_register(16'h0004, 32'hFFFF_FF00);
    check_register(16'h0004);
    write_register(16'h0006, 32'h0000_00A5);
    check_register(16'h0004);
    write_register(16'h0004, 32'h0000_00FF, 4'h1);
    check_register(16'h0004);
    write_register(16'h0004, 32'h0000_00FF);
    foreach (holes[i]) begin
      write_register(holes[i], 32'hFFFF_FFFF);
      check_register(holes[i]);
    end
    check_register(16'h0004);

    // tables of every tile, with the response held for a few cycles on some
    for (int t = 0; t < 8; t++) begin
      axi.ready_delay = t % 3;
      check_register(tile_register(t, 'hC4));
      write_register(tile_register(t, 'hC4), 32'h0000_0011);
      check_register(tile_register(t, 'hC4));
      for (int d = 0; d < 8; d++)
        write_desc(t, d, random_entry(t, 100 + d)[15:0], random_entry(t, 100 + d)[31:16], random_entry(t, 100 + d)[32]);
      for (int w = 'h80; w < 'h90; w++) check_register(tile_register(t, w));
      for (int e = 0; e < depth; e++) write_entry(t, e, random_entry(t, e));
      for (int e = 0; e < depth; e++) begin
        check_register(tile_register(t, 2 * e));
        check_register(tile_register(t, 2 * e + 1) | 16'h0003);
      end
      check_tile_state(t);
      check_register(tile_register(t, 'hC4));
    end

    axi.ready_delay = 0;

    // unmapped tile words and entries past the depth
    words = '{2 * depth, 2 * depth + 1, 'h7F, 'h90, 'hBF, 'hC5, 'hFF, 'h3FF};
    foreach (words[i]) begin
      write_register(tile_register(3, words[i]), 32'h0);
      check_register(tile_register(3, words[i]));
    end

    // staging: partial strobes change nothing, and it is shared by entries and descriptors
    write_register(tile_register(2, 6), 32'h1111_2222);
    write_register(tile_register(2, 6), 32'h3333_4444, 4'h7);
    write_register(tile_register(2, 7), 32'h0000_0055, 4'hE);
    write_register(tile_register(2, 7), 32'h0000_0033);
    check_register(tile_register(2, 6));
    check_register(tile_register(2, 7));
    write_register(tile_register(2, 'h88), 32'h5555_6666);
    write_register(tile_register(2, 11), 32'h0000_0044);
    check_register(tile_register(2, 10));
    check_register(tile_register(2, 11));
    write_register(tile_register(2, 'hC0), 32'h1, 4'h1);
    check_tile_state(2);

    // refusals while armed
    tree.answering = 0;
    write_register(16'h0004, 32'h0);
    write_register(tile_register(2, 0), 32'h0000_0000);
    write_register(tile_register(2, 1), 32'h0000_0000);
    write_register(tile_register(2, 12), 32'h0C0C_0C0C);
    arm(2);
    arm(2);
    check_tile_state(2);
    check_register(16'h0008);
    write_register(tile_register(2, 12), 32'hDEAD_BEEF);
    write_register(tile_register(2, 13), 32'h0000_0077);
    write_register(tile_register(2, 'h80), 32'hDEAD_BEEF);
    write_register(tile_register(2, 'h81), 32'h0000_0001);
    check_register(tile_register(2, 12));
    check_register(tile_register(2, 13));
    check_register(tile_register(2, 'h80));
    check_register(tile_register(2, 'h81));
    arm(2, 0);
    check_tile_state(2);

    // descriptor and entry refusals on every tile
    for (int t = 0; t < 8; t++) begin
      if (t == 2) continue;
      write_entry(t, 0, transfer(1));
      arm(t);
      write_register(tile_register(t, 'h8A), 32'hFACE_0000 | 32'(t));
      write_register(tile_register(t, 'h8B), 32'h0000_0001);
      write_register(tile_register(t, 2), 32'hFACE_0100 | 32'(t));
      write_register(tile_register(t, 3), 32'h0000_0031);
      check_register(tile_register(t, 'h8A));
      check_register(tile_register(t, 'h8B));
      check_register(tile_register(t, 2));
      check_register(tile_register(t, 3));
      arm(t, 0);
    end
    write_register(tile_register(2, 13), 32'h0000_0012);
    check_register(tile_register(2, 12));
    check_register(tile_register(2, 13));

    // refusals while running
    write_entry(3, 0, transfer(1500));
    write_entry(3, 1, END_ENTRY);
    write_entry(3, 2, HALT_ENTRY);
    write_entry(3, 5, random_entry(3, 5));
    write_register(16'h0004, 32'h0000_0008);
    tree.delay = 0;
    tree.answering = 1;
    arm(3);
    wait_phases(1);
    wait_cycles(30);
    axi_align();
    arm(3, 0);
    write_register(tile_register(3, 10), 32'h0BAD_0BAD);
    write_register(tile_register(3, 11), 32'h0000_0001);
    write_register(tile_register(3, 'h8F), 32'h0000_0001);
    check_register(tile_register(3, 'hC4));
    check_register(16'h0000);
    wait_settled();
    check_tile_state(3);
    check_register(tile_register(3, 10));
    check_register(tile_register(3, 11));
    check_register(16'h0008);
    write_register(16'h0004, 32'h0000_00FF);
    check_register(16'h0004);
  endtask

  // sync merge, mask and release

  task automatic load_short_schedule(int t, int first);
    write_desc(t, 0, 16'h0100 + 16'(64 * t) + 16'(first), 16'h0001, first % 2);
    write_desc(t, 1, 16'h0900, 16'h0001, 0);
    write_entry(t, 0, transfer(8 + first) | send_field(0) | receive_field(0, t, 1));
    write_entry(t, 1, END_ENTRY);
    write_entry(t, 2, transfer(1) | send_field(0, 1) | receive_field(1, 8 + t, 1));
    write_entry(t, 3, END_ENTRY);
    write_entry(t, 4, HALT_ENTRY);
  endtask

  task automatic test_sync();
    longint phases;
    longint enables;
    longint start;
    lanes.mode = 1;
    tree.delay = 3;
    tree.answering = 1;

    // merge: no request until the last tile of the mask is armed
    for (int t = 0; t < 8; t++) load_short_schedule(t, 0);
    for (int t = 0; t < 7; t++) begin
      arm(t);
      wait_cycles(40);
      axi_align();
    end
    check_register(16'h0008);
    arm(7);
    wait_phases(2);
    wait_settled();
    check_register(16'h0008);
    for (int t = 0; t < 8; t++) check_tile_state(t);

    // each tile alone in the mask, so its own sync_rdy times the request
    // that follows its first phase; STATUS is read back to back over both
    // phases and the gap between them
    for (int t = 0; t < 8; t++) begin
      write_register(16'h0004, 32'h1 << t);
      phases = model.phases_started;
      arm(t);
      for (int i = 0; i < 40 && (model.phases_started < phases + 2 || model.busy(t)); i++)
        check_register(tile_register(t, 'hC1));
      wait_phases(phases + 2);
      wait_settled();
      check_tile_state(t);
    end

    // tile 7 outside the mask stays idle while armed
    write_register(16'h0004, 32'h0000_007F);
    for (int t = 0; t < 8; t++) load_short_schedule(t, 1);
    enables = model.mem_enables[7];
    phases = model.phases_started;
    arm(7);
    for (int t = 0; t < 7; t++) arm(t);
    wait_phases(phases + 2);
    wait_settled();
    if (model.mem_enables[7] != enables) fail("tile 7 used its memory ports outside the mask");
    check_register(16'h0008);
    check_tile_state(7);

    // an empty mask never requests, and acks without a request are stray
    tree.answering = 0;
    write_register(16'h0004, 32'h0);
    request_barred = 1;
    wait_cycles(60);
    start = cycle;
    for (int i = 0; i < 6; i++) tree.pulse(start + 4 + 5 * i);
    wait_cycles(60);
    axi_align();
    check_register(16'h0008);
    write_register(16'h0008, 32'h0000_0200);
    check_register(16'h0008);
    request_barred = 0;
    write_register(16'h0004, 32'h0000_0080);
    tree.answering = 1;
    wait_phases(phases + 4);
    wait_settled();
    check_tile_state(7);

    // acks during a table load release nothing, and the full new table runs
    tree.answering = 0;
    write_register(16'h0004, 32'h0000_00FF);
    for (int t = 1; t < 8; t++) begin
      load_short_schedule(t, 2);
      arm(t);
    end
    start = cycle;
    for (int i = 0; i < 700; i++) tree.pulse(start + 2 + i);
    load_short_schedule(0, 3);
    write_entry(0, 0, transfer(5) | send_field(0) | receive_field(0, 3, 1) | receive_field(1, 17, 1));
    while (cycle < start + 705) @(posedge bench_core);
    axi_align();
    check_register(16'h0008);
    write_register(16'h0008, 32'h0000_0200);
    phases = model.phases_started;
    tree.answering = 1;
    arm(0);
    wait_phases(phases + 2);
    wait_settled();

    // an arming write meets an ack in each cycle around it
    tree.answering = 0;
    write_register(16'h0004, 32'h0000_0001);
    load_short_schedule(0, 1);
    write_entry(0, 2, HALT_ENTRY);
    for (int offset = 0; offset < 24; offset++) begin
      tree.answering = 0;
      phases = model.phases_started;
      tree.pulse(cycle + 1 + offset);
      arm(0);
      wait_cycles(30);
      tree.answering = 1;
      wait_phases(phases + 1);
      wait_settled();
      axi_align();
    end
    check_register(16'h0008);
    write_register(16'h0008, 32'h0000_0200);
    write_register(16'h0004, 32'h0000_00FF);

    hold_off_edges();
  endtask

  // a mask write that the model does not see, for a write landing inside the hold-off
  task automatic write_mask_unseen(logic [7:0] mask, longint release_edge);
    logic [1:0] resp;
    bit dropped;
    fork
      axi.write(16'h0004, {24'h0, mask}, 4'hF, resp, dropped);
      begin
        while (cycle < release_edge) @(posedge bench_core);
        model.mask_pending = 1;
      end
    join
    if (resp != 2'b00 || dropped) fail($sformatf("cycle %0d: SYNC_MASK write answered %0d", cycle, resp));
    model.sync_mask = mask;
    model.mask_pending = 0;
  endtask

  // sync_req low from edge A+1 to A+8 and high again at A+9: a mask write
  // that lands inside the hold-off brings a ready tile into the mask
  task automatic hold_off_edges();
    longint issue;
    longint fall;
    longint release_edge;
    longint phases;
    tree.answering = 0;
    write_register(16'h0004, 32'h0000_0001);
    for (int t = 0; t < 2; t++) begin
      load_short_schedule(t, 1);
      write_entry(t, 2, HALT_ENTRY);
      arm(t);
    end
    wait_cycles(40);
    axi_align();

    // how long a mask write takes to reach sync_req
    issue = cycle;
    fall = -1;
    fork
      write_register(16'h0004, 32'h0);
      while (fall < 0) begin
        @(posedge sample_core);
        if (sync_req === 1'b0) fall = cycle;
      end
    join
    write_register(16'h0004, 32'h0000_0001);
    wait_cycles(40);
    if (sync_req !== 1'b1) fail($sformatf("cycle %0d: sync_req %b with tile 0 ready", cycle, sync_req));

    // the new mask lands at edge A+3
    axi_align();
    phases = model.phases_started;
    release_edge = cycle + (fall - issue) - 4;
    tree.pulse(release_edge - 1);
    fork
      write_mask_unseen(8'h02, release_edge);
      begin
        while (cycle < release_edge - 1) @(posedge sample_core);
        @(posedge sample_core);
        if (sync_req !== 1'b1) fail($sformatf("cycle %0d: sync_req %b when acknowledged", cycle, sync_req));
        for (int i = 1; i <= 9; i++) begin
          @(posedge sample_core);
          if (i <= 8 && sync_req !== 1'b0)
            fail($sformatf("cycle %0d: sync_req %b at A+%0d", cycle, sync_req, i));
          if (i == 9 && sync_req !== 1'b1)
            fail($sformatf("cycle %0d: sync_req %b at A+9 with tile 1 ready and in the mask", cycle, sync_req));
        end
      end
    join
    if (model.phases_started != phases + 1 || model.last_release != release_edge)
      fail($sformatf("the acknowledge at edge %0d released no tile", release_edge));
    wait_settled();
    tree.answering = 1;
    wait_phases(phases + 2);
    wait_settled();
    tree.answering = 0;
    check_tile_state(0);
    check_tile_state(1);
    write_register(16'h0004, 32'h0000_00FF);
  endtask

  // resets

  task automatic hold_reset(bit core, bit axi_domain, int core_cycles);
    if (core) rst_core_n = 0;
    if (axi_domain) rst_axi_n = 0;
    wait_cycles(core_cycles);
    #0.1;
    rst_core_n = 1;
    rst_axi_n = 1;
  endtask

  task automatic load_traffic(int cycles);
    for (int t = 0; t < 8; t++) begin
      write_desc(t, 0, 16'h1800 + 16'(t * 8), 16'h0001, t % 2);
      write_desc(t, 1, 16'hA000, 16'h0001, 0);
      write_desc(t, 2, 16'hB000, 16'h0002, 0);
      write_entry(t, 0, transfer(cycles) | send_field(0) | receive_field(0, (t + 1) % 8, 1)
                        | receive_field(1, 8 + 2 * t, 2));
      write_entry(t, 1, END_ENTRY);
      write_entry(t, 2, HALT_ENTRY);
    end
  endtask

  task automatic read_back_tile(int t);
    for (int e = 0; e < model.depth; e++) begin
      check_register(tile_register(t, 2 * e));
      check_register(tile_register(t, 2 * e + 1));
    end
    for (int w = 'h80; w < 'h90; w++) check_register(tile_register(t, w));
    check_tile_state(t);
  endtask

  task automatic cut_transfer(int kind, int parity, int offset, int e);
    longint issue;
    for (int i = 0; i < parity; i++) check_register(16'h0000);
    write_register(tile_register(1, 2 * e), 32'hA0A0_0000 | 32'(e));
    write_register(tile_register(1, 2 * e + 1), 32'h0000_0010 | 32'(kind));
    issue = cycle;
    fork
      write_register(tile_register(1, 2 * e + 2), 32'hC0C0_0000 | 32'(offset));
      begin
        while (cycle < issue + offset) @(posedge bench_core);
        #0.1;
        hold_reset(kind != 0, kind != 1, 16);
      end
    join
    axi_align();
    write_register(tile_register(1, 2 * e + 3), 32'h0000_00D0 | 32'(parity));
    check_register(tile_register(1, 2 * e));
    check_register(tile_register(1, 2 * e + 1));
    check_register(tile_register(1, 2 * e + 2));
    check_register(tile_register(1, 2 * e + 3));
    check_register(tile_register(0, 0));
    check_register(tile_register(0, 1));
    check_register(tile_register(1, 'hC0));
    check_register(16'h0004);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int write_effect;
    int acknowledged_early;
    longint enables [8];
    longint phases;
    longint issue;
    int transfer_cycles;
    int e;
    lanes.mode = 1;
    tree.delay = 2;

    // AXI reset alone in mid-phase, with a read cut off and a read in its first cycle after
    write_register(16'h0004, 32'h0000_005A);
    load_traffic(700);
    tree.answering = 1;
    for (int t = 0; t < 8; t++) arm(t);
    wait_phases(1);
    wait_cycles(120);
    axi_align();
    fork
      read_register(tile_register(0, 'hC4), data);
      begin
        wait_cycles(5);
        hold_reset(0, 1, 16);
      end
    join
    check_register(16'h0004);
    wait_settled();
    for (int t = 0; t < 8; t++) check_tile_state(t);

    // AXI reset alone in mid-phase under mask 0xFF, then a barrier that releases all eight
    write_register(16'h0004, 32'h0000_00FF);
    phases = model.phases_started;
    for (int t = 0; t < 8; t++) arm(t);
    wait_phases(phases + 1);
    wait_cycles(100);
    axi_align();
    hold_reset(0, 1, 16);
    wait_settled();
    tree.answering = 0;
    for (int t = 0; t < 8; t++) begin
      arm(t);
      enables[t] = model.mem_enables[t];
    end
    phases = model.phases_started;
    tree.answering = 1;
    wait_phases(phases + 1);
    wait_settled();
    for (int t = 0; t < 8; t++)
      if (model.mem_enables[t] == enables[t]) fail($sformatf("tile %0d was not released after the AXI reset", t));

    // core reset alone in mid-phase: outputs drop, sequencers and arm clear, tables stay
    tree.answering = 1;
    phases = model.phases_started;
    for (int t = 0; t < 8; t++) arm(t);
    wait_phases(phases + 1);
    wait_cycles(150);
    tree.answering = 0;
    axi_align();
    hold_reset(1, 0, 16);
    check_register(tile_register(0, 'hC1));
    check_register(16'h0004);
    check_register(16'h0008);
    for (int t = 0; t < 8; t++) check_tile_state(t);
    read_back_tile(3);
    write_register(16'h0004, 32'h0000_00FF);
    tree.answering = 1;
    phases = model.phases_started;
    for (int t = 0; t < 8; t++) arm(t);
    wait_phases(phases + 1);
    wait_cycles(200);

    // both together in mid-phase
    tree.answering = 0;
    axi_align();
    hold_reset(1, 1, 16);
    check_register(16'h0000);
    for (int t = 0; t < 8; t++) check_tile_state(t);

    // core reset while every receive port holds an unpaired word; the next
    // phase restarts both ports, so no odd stream is flagged
    for (int t = 0; t < 8; t++) begin
      write_desc(t, 3, 16'hC000 + 16'(t * 16), 16'h0001, 0);
      write_desc(t, 4, 16'hD000 + 16'(t * 16), 16'h0003, 0);
      write_entry(t, 0, transfer(1) | receive_field(0, 8 + t, 3) | receive_field(1, 16 + t, 4));
      write_entry(t, 1, transfer(600) | send_field(0));
    end
    tree.answering = 1;
    phases = model.phases_started;
    for (int t = 0; t < 8; t++) arm(t);
    wait_phases(phases + 1);
    wait_cycles(100);
    tree.answering = 0;
    axi_align();
    hold_reset(1, 0, 16);
    for (int t = 0; t < 8; t++) begin
      check_tile_state(t);
      write_entry(t, 0, transfer(6) | send_field(0) | receive_field(0, 8 + t, 4) | receive_field(1, 16 + t, 3));
      write_entry(t, 1, END_ENTRY);
    end
    tree.answering = 1;
    phases = model.phases_started;
    for (int t = 0; t < 8; t++) arm(t);
    wait_phases(phases + 1);
    wait_settled();
    tree.answering = 0;
    for (int t = 0; t < 8; t++) check_tile_state(t);

    // core reset in mid-phase, then every stream kept without a restart; port
    // 1 lands one cycle behind port 0, so the write ports never name memory
    // word 0 in the same cycle
    for (int t = 0; t < 8; t++)
      write_entry(t, 0, transfer(600) | send_field(0) | receive_field(0, (t + 1) % 8, 4)
                        | receive_field(1, 8 + 2 * t, 3));
    tree.answering = 1;
    phases = model.phases_started;
    for (int t = 0; t < 8; t++) arm(t);
    wait_phases(phases + 1);
    wait_cycles(100);
    tree.answering = 0;
    axi_align();
    hold_reset(1, 0, 16);
    for (int t = 0; t < 8; t++) begin
      memory.poke(t, 16'h0000, {32'h5EC1_0000 | 32'(t), 32'h5EC0_0000 | 32'(t)});
      write_entry(t, 0, transfer(1) | send_field(0, 1) | receive_field(0, (t + 1) % 8, 4, 1));
      write_entry(t, 1, transfer(5) | send_field(0, 1) | receive_field(0, (t + 1) % 8, 4, 1)
                        | receive_field(1, 8 + 2 * t, 3, 1));
      write_entry(t, 2, transfer(1) | send_field(0, 1) | receive_field(1, 8 + 2 * t, 3, 1));
      write_entry(t, 3, END_ENTRY);
      write_entry(t, 4, HALT_ENTRY);
    end
    tree.answering = 1;
    phases = model.phases_started;
    for (int t = 0; t < 8; t++) arm(t);
    wait_phases(phases + 1);
    wait_settled();
    tree.answering = 0;
    for (int t = 0; t < 8; t++) check_tile_state(t);

    // each cycle of a transfer, after an even and an odd number of completed transfers
    axi_align();
    issue = cycle;
    write_register(tile_register(1, 0), 32'h0);
    transfer_cycles = int'(cycle - issue);
    $display("configuration write takes %0d clk_core cycles", transfer_cycles);
    e = 0;
    for (int offset = 0; offset <= transfer_cycles + 2; offset++)
      for (int parity = 0; parity < 2; parity++)
        for (int kind = 0; kind < 3; kind++) begin
          if (kind == 2 && offset % 3 != 0) continue;
          cut_transfer(kind, parity, offset, e);
          e = (e + 4) % (model.depth - 3);
        end

    // a read that waits while a core reset reaches the slave
    for (int offset = 0; offset < 12; offset++) begin
      axi_align();
      issue = cycle;
      fork
        hold_reset(1, 0, 16);
        begin
          while (cycle < issue + offset) @(posedge bench_core);
          axi_align();
          read_register(tile_register(1, 'hC4), data);
        end
      join
      axi_align();
      check_register(tile_register(1, 'hC4));
    end

    // an access raised around the edge at which a core reset reaches the
    // spine: with every tile ready and the sync tree silent, sync_req falls
    // at that edge, and from then until the pin rises no AXI ready may be high
    for (int t = 0; t < 8; t++) begin
      write_entry(t, 0, transfer(4) | send_field(0));
      write_entry(t, 1, END_ENTRY);
      write_entry(t, 2, HALT_ENTRY);
    end
    tree.answering = 0;
    for (int offset = 0; offset < 12; offset++) begin
      for (int t = 0; t < 8; t++) arm(t);
      issue = cycle;
      while (sync_req !== 1'b1 && cycle < issue + 200) @(posedge bench_core);
      if (sync_req !== 1'b1) fail($sformatf("cycle %0d: sync_req never rose", cycle));
      axi_align();
      issue = cycle;
      watch_reset_ready = 1;
      fork
        hold_reset(1, 0, 16);
        begin
          while (cycle < issue + offset) @(posedge bench_core);
          axi_align();
          if (offset % 2) write_register(16'h0004, 32'h0000_00FF);
          else check_register(16'h0000);
        end
      join
      axi_align();
      watch_reset_ready = 0;
    end
    if (reset_ready_watched == 0) fail("no core reset reached the spine under watch");

    // a write whose tile acknowledge the spine takes before a core reset
    // reaches the spine's logic is answered with its own result; the spine
    // takes the acknowledge two edges after the write takes effect, which an
    // arming write shows five edges before sync_req rises, and the reset
    // reaches the spine's logic where an unanswered sync_req falls
    write_register(16'h0004, 32'h0000_00FE);
    for (int t = 1; t < 7; t++) arm(t);
    wait_cycles(20);
    axi_align();
    arm(7);
    issue = cycle;
    while (sync_req !== 1'b1 && cycle < issue + 100) @(posedge bench_core);
    if (sync_req !== 1'b1) fail($sformatf("cycle %0d: sync_req never rose", cycle));
    write_effect = int'(request_rise_edge - 5 - write_handshake_edge);
    $display("a tile register write takes effect %0d clk_core edges after its handshake", write_effect);
    acknowledged_early = 0;
    for (int offset = 2; offset < 18; offset++) begin
      logic [31:0] entry_high;
      longint handshake;
      longint refused;
      bit refused_write;
      write_register(16'h0004, 32'h0000_00FE);
      for (int t = 1; t < 8; t++) arm(t);
      issue = cycle;
      while (sync_req !== 1'b1 && cycle < issue + 200) @(posedge bench_core);
      if (sync_req !== 1'b1) fail($sformatf("cycle %0d: sync_req never rose", cycle));
      axi_align();
      issue = cycle;
      refused = model.cut_slverr;
      fork
        write_register(tile_register(0, 21), 32'(offset + 1));
        begin
          wait (write_handshake_edge > issue);
          handshake = write_handshake_edge;
          while (cycle < handshake + offset - 1) @(posedge bench_core);
          #0.1;
          hold_reset(1, 0, 16);
        end
      join
      refused_write = model.cut_slverr != refused;
      axi_align();
      read_register(tile_register(0, 21), entry_high);
      if (handshake + write_effect + 2 < request_fall_edge) begin
        acknowledged_early++;
        if (refused_write)
          fail($sformatf("cycle %0d: a write acknowledged at edge %0d, before the core reset reached the spine at %0d, answered SLVERR",
                         cycle, handshake + write_effect + 2, request_fall_edge));
        else if (entry_high[7:0] != 8'(offset + 1))
          fail($sformatf("cycle %0d: a write acknowledged at edge %0d, before the core reset reached the spine at %0d, left entry 10 at %h",
                         cycle, handshake + write_effect + 2, request_fall_edge, entry_high));
      end
    end
    if (acknowledged_early == 0) fail("no write acknowledged before a core reset reached the spine");

    // nothing unrequested anywhere
    read_back_tile(0);
    read_back_tile(1);
    for (int t = 2; t < 8; t++) check_tile_state(t);
    check_register(16'h0004);
    check_register(16'h0008);
    $display("accesses cut by a core reset: %0d answered OKAY, %0d SLVERR; %0d dropped by an AXI reset",
             model.cut_okay, model.cut_slverr, model.dropped);
  endtask

  // streams

  task automatic test_streams();
    logic [39:0] entry;
    int depth;
    longint phases;
    lanes.mode = 1;
    tree.delay = 1;
    depth = model.depth;

    // tile 0: strides, halves, keep, one-cycle entries, odd receive streams, end then halt
    write_desc(0, 0, 16'h0200, 16'h0003, 0);
    write_desc(0, 1, 16'h0300, 16'hFFFE, 1);
    write_desc(0, 2, 16'h0400, 16'h0000, 0);
    write_desc(0, 3, 16'h0500, 16'h0001, 0);
    write_entry(0, 0, transfer(5) | send_field(0) | receive_field(0, 0, 3));
    write_entry(0, 1, transfer(1) | send_field(0, 1));
    write_entry(0, 2, transfer(1));
    write_entry(0, 3, transfer(1) | send_field(0, 1) | receive_field(0, 0, 3, 1));
    write_entry(0, 4, transfer(3) | send_field(1) | receive_field(0, 1, 3, 1));
    write_entry(0, 5, transfer(4) | send_field(2) | receive_field(0, 2, 3, 1));
    write_entry(0, 6, END_ENTRY);
    write_entry(0, 7, transfer(3) | send_field(1, 1) | receive_field(1, 8, 3));
    write_entry(0, 8, END_ENTRY);
    write_entry(0, 9, HALT_ENTRY);

    // tile 1: negative and zero receive strides, restart over an unpaired word
    write_desc(1, 0, 16'h0600, 16'h0001, 1);
    write_desc(1, 1, 16'h0700, 16'hFFFF, 0);
    write_desc(1, 2, 16'h0800, 16'h0000, 0);
    write_entry(1, 0, transfer(6) | send_field(0) | receive_field(0, 0, 1) | receive_field(1, 9, 2));
    write_entry(1, 1, transfer(1) | receive_field(0, 2, 1, 1));
    write_entry(1, 2, transfer(1) | receive_field(0, 3, 1));
    write_entry(1, 3, transfer(2) | send_field(0, 1) | receive_field(0, 4, 1, 1) | receive_field(1, 10, 2, 1));
    write_entry(1, 4, END_ENTRY);
    write_entry(1, 5, transfer(2) | send_field(0) | receive_field(0, 1, 1));
    write_entry(1, 6, END_ENTRY);
    write_entry(1, 7, HALT_ENTRY);

    // tile 2: a phase that wraps past the last entry
    write_desc(2, 0, 16'h0900, 16'h0005, 1);
    write_desc(2, 1, 16'h0A00, 16'h0001, 0);
    write_entry(2, 0, transfer(2) | send_field(0) | receive_field(1, 2, 1));
    write_entry(2, 1, END_ENTRY);
    for (int e = 2; e < depth; e++) begin
      entry = transfer(1 + e % 2) | send_field(0, 1);
      if (e % 3 == 0) entry = entry | receive_field((e / 3) % 2, 8 + e % 24, 1, e > 6);
      write_entry(2, e, entry);
    end

    // tile 3: end then halt
    write_desc(3, 0, 16'h0B00, 16'h0003, 0);
    write_entry(3, 0, transfer(4) | receive_field(1, 20, 0));
    write_entry(3, 1, END_ENTRY);
    write_entry(3, 2, HALT_ENTRY);

    write_register(16'h0004, 32'h0000_000F);
    tree.answering = 1;
    for (int t = 0; t < 4; t++) arm(t);
    wait_phases(1);
    wait_settled();
    tree.answering = 0;
    for (int t = 0; t < 4; t++) check_tile_state(t);
    write_register(tile_register(0, 'hC1), 32'h0000_0008);
    write_register(tile_register(1, 'hC1), 32'h0000_0010);
    check_tile_state(0);
    check_tile_state(1);

    // arming an armed idle tile keeps its pointer
    arm(0);
    check_tile_state(0);

    // tile 2 is disarmed while it runs the wrapping phase
    write_register(16'h0004, 32'h0000_0007);
    tree.answering = 1;
    wait_phases(2);
    arm(2, 0);
    wait_settled();
    for (int t = 0; t < 4; t++) check_tile_state(t);
    check_register(16'h0008);
    write_register(tile_register(0, 'hC1), 32'h0000_0018);
    check_tile_state(0);

    // tile 3 halts inside a phase, armed again while it runs
    write_entry(3, 0, transfer(200));
    write_entry(3, 1, HALT_ENTRY);
    write_register(16'h0004, 32'h0000_0008);
    phases = model.phases_started;
    arm(3);
    wait_phases(phases + 1);
    arm(3, 0);
    arm(3);
    while (model.busy(3)) check_register(tile_register(3, 'hC1));
    wait_settled();
    check_tile_state(3);

    // arming on a halt, reserved or end entry
    write_entry(3, 0, HALT_ENTRY);
    write_entry(1, 0, {2'd3, 38'h0});
    write_entry(0, 0, END_ENTRY);
    write_register(16'h0004, 32'h0000_000B);
    arm(0);
    arm(1);
    arm(3);
    wait_cycles(40);
    check_tile_state(0);
    check_tile_state(1);
    check_tile_state(3);
    check_register(16'h0008);
    arm(0, 0);
    check_tile_state(0);
    write_register(16'h0004, 32'h0000_00FF);
  endtask

  // streams through every descriptor

  function automatic logic [32:0] descriptor_value(int t, int d);
    logic [63:0] value;
    value = {32'hDE5C_0000 | 32'(t), 32'(d)} * 64'h9E37_79B9_7F4A_7C15;
    return value[59:27];
  endfunction

  // each descriptor starts a send stream and a stream on each receive port,
  // and each receive stream pauses for a few cycles between its pairs
  task automatic test_descriptors();
    logic [32:0] value;
    int send;
    int other;
    lanes.mode = 1;
    tree.delay = 2;
    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t < 8; t++) begin
        for (int d = 0; d < 8; d++) begin
          value = descriptor_value(t, d) ^ {33{round[0]}};
          write_desc(t, d, value[15:0], value[31:16], value[32]);
        end
        if (round > 0) continue;
        for (int d = 0; d < 8; d++) begin
          send = (d + 5) % 8;
          other = (d + 3) % 8;
          write_entry(t, 3 * d, transfer(3) | send_field(send) | receive_field(0, 8 + (t + d) % 24, d)
                                | receive_field(1, (t + d + 1) % 8, other));
          write_entry(t, 3 * d + 1, transfer(2 + d % 2) | send_field(send, 1));
          write_entry(t, 3 * d + 2, transfer(3) | send_field(send, 1) | receive_field(0, 8 + (t + 2 * d) % 24, d, 1)
                                    | receive_field(1, (t + 2 * d + 3) % 8, other, 1));
        end
        write_entry(t, 24, END_ENTRY);
        write_entry(t, 25, HALT_ENTRY);
      end
      run_all(8'hFF, round + 1);
      for (int t = 0; t < 8; t++) check_tile_state(t);
    end
  endtask

  // test mode: scan_clk clocks both roots in capture (scan_en 0), and the
  // reset pins act directly
  task automatic test_scan_clocking();
    axi_align();
    rst_core_n = 0;
    rst_axi_n = 0;
    wait_cycles(16);
    test_mode = 1;
    scan_clocking = 1;
    wait_cycles(16);
    #0.1;
    rst_core_n = 1;
    rst_axi_n = 1;
    wait_cycles(4);
    axi_align();
    check_register(16'h0000);
    write_register(16'h0004, 32'h0000_005A);
    check_register(16'h0004);
    write_register(16'h0004, 32'h0000_00FF);
    check_register(16'h0004);

    // lanes through the broadcast and egress registers
    lanes.mode = 1;
    tree.delay = 1;
    load_traffic(64);
    run_all(8'hFF, 1);
    for (int t = 0; t < 8; t++) check_tile_state(t);

    // core reset at its pin in mid-phase, then a phase in its first cycles after
    tree.answering = 1;
    for (int t = 0; t < 8; t++) arm(t);
    wait_phases(2);
    wait_cycles(30);
    tree.answering = 0;
    axi_align();
    hold_reset(1, 0, 16);
    for (int t = 0; t < 8; t++) check_tile_state(t);
    run_all(8'hFF, 3);
    for (int t = 0; t < 8; t++) check_tile_state(t);
  endtask

  // monitor lines, each alone at 1 and at 0, then all of them, with the
  // status lines on the complement; every far pin is checked 10 ps after
  // its change, with no clock edge anywhere in the sweep
  // in shift, scan_en is high only between two clock edges, so that no
  // register shifts: the netlist's scan flops would put chain data on the
  // outputs, which the model does not follow
  task automatic sweep_monitor(string state, bit shift = 0);
    logic [7:0] patterns [$];
    longint start;
    patterns = {8'h00, 8'hFF};
    for (int b = 0; b < 8; b++) patterns.push_back(8'h01 << b);
    for (int b = 0; b < 8; b++) patterns.push_back(~(8'h01 << b));
    @(posedge bench_core);
    #0.05;
    start = cycle;
    scan_en = shift;
    foreach (patterns[i]) begin
      mon_ctl = patterns[i];
      mon_site_sts = ~patterns[i];
      #0.01;
      check_monitor(state);
    end
    scan_en = 0;
    if (cycle != start) fail($sformatf("cycle %0d: a clock edge fell inside the %s sweep", cycle, state));
  endtask

  task automatic reset_sweep(bit core, bit axi_domain, string state);
    axi_align();
    if (core) rst_core_n = 0;
    if (axi_domain) rst_axi_n = 0;
    sweep_monitor({state, ", first cycle"});
    wait_cycles(16);
    sweep_monitor(state);
    #0.1;
    rst_core_n = 1;
    rst_axi_n = 1;
    wait_cycles(4);
  endtask

  task automatic test_monitor();
    sweep_monitor("out of reset");
    reset_sweep(1, 0, "rst_core_n low");
    reset_sweep(0, 1, "rst_axi_n low");
    reset_sweep(1, 1, "both resets low");
    check_register(16'h0000);

    // test mode, shift and capture, with both reset pins low and then high
    axi_align();
    rst_core_n = 0;
    rst_axi_n = 0;
    wait_cycles(16);
    test_mode = 1;
    scan_clocking = 1;
    wait_cycles(4);
    sweep_monitor("shift in reset", 1);
    sweep_monitor("capture in reset");
    #0.1;
    rst_core_n = 1;
    rst_axi_n = 1;
    wait_cycles(4);
    sweep_monitor("capture");
    $display("monitor lines: %0d checks", monitor_checks);
  endtask

  initial begin
    rst_core_n = 0;
    rst_axi_n = 0;
    test_mode = 0;
    request_barred = 0;
    scan_en = 0;
    scan_in = '0;
    watchdog_cycles = 80000;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    monitor_free = test != "monitor";
    model = new();
    start_up();
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "ecc": test_ecc();
      "config": test_config();
      "sync": test_sync();
      "resets": test_resets();
      "streams": test_streams();
      "descriptors": test_descriptors();
      "testmode": test_scan_clocking();
      "monitor": test_monitor();
      default: fail($sformatf("unknown test %s", test));
    endcase
    tree.answering = 0;
    wait_settled();
    wait_cycles(40);
    if (model.access_active) fail("an access was left open");
    $display("test %s: %0d clk_core cycles, %0d phases, %0d words sent, %0d words landed, sync_req lag %s", test,
             cycle, model.phases_started, model.words_sent, model.words_landed,
             model.request_lag() > 0 ? $sformatf("%0d", model.request_lag()) : "not yet seen");
    if (xch_report_pkg::failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d mismatches)", xch_report_pkg::failures);
    $finish;
  end

endmodule
