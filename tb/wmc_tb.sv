// ==============================================================
// wmc_tb.sv  Top-level testbench of the warp memory coalescer
// ==============================================================

`timescale 1ns/1ps

module wmc_tb;

  import wmc_tb_pkg::*;

  // --------------------------------------------------------------
  // Clocks, resets and test inputs
  // --------------------------------------------------------------
  real         period_ns     = 0.943;
  real         reg_period_ns = 5.0;
  logic        clk           = 1'b0;
  logic        reg_clk       = 1'b0;
  logic        rst_n         = 1'b0;
  logic        reg_rst_n     = 1'b0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [34:0] scan_in       = '0;
  logic [34:0] scan_out;
  logic [63:0] cycle         = '0;
  real         watchdog_ns   = 15000.0;

  // --------------------------------------------------------------
  // Port nets
  // --------------------------------------------------------------
  logic [TILES-1:0]        sm_req_valid;
  logic [TILES-1:0]        sm_req_ready;
  logic [TILES-1:0][1:0]   sm_req_beat;
  logic [TILES-1:0][319:0] sm_req_addr;
  logic [TILES-1:0][7:0]   sm_req_mask;
  logic [TILES-1:0]        sm_req_write;
  logic [TILES-1:0][3:0]   sm_req_tag;
  logic [TILES-1:0]        sm_rsp_valid;
  logic [TILES-1:0][255:0] sm_rsp_data;
  logic [TILES-1:0][7:0]   sm_rsp_mask;
  logic [TILES-1:0][1:0]   sm_rsp_group;
  logic [TILES-1:0][3:0]   sm_rsp_tag;

  logic [PORTS-1:0]        cache_req_valid;
  logic [PORTS-1:0][32:0]  cache_req_line;
  logic [PORTS-1:0][3:0]   cache_req_sectors;
  logic [PORTS-1:0]        cache_req_write;
  logic [PORTS-1:0][10:0]  cache_req_tag;
  logic [PORTS-1:0]        cache_req_credit;
  logic [PORTS-1:0]        cache_rsp_valid;
  logic [PORTS-1:0][10:0]  cache_rsp_tag;
  logic [PORTS-1:0][1:0]   cache_rsp_sector;
  logic [PORTS-1:0][255:0] cache_rsp_data;

  logic                    reg_req;
  logic                    reg_write;
  logic [5:0]              reg_addr;
  logic [31:0]             reg_wdata;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;

  // --------------------------------------------------------------
  // Design
  // --------------------------------------------------------------
  wmc_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .sm0_req_valid      (sm_req_valid[0]),
    .sm0_req_ready      (sm_req_ready[0]),
    .sm0_req_beat       (sm_req_beat[0]),
    .sm0_req_addr       (sm_req_addr[0]),
    .sm0_req_mask       (sm_req_mask[0]),
    .sm0_req_write      (sm_req_write[0]),
    .sm0_req_tag        (sm_req_tag[0]),
    .sm0_rsp_valid      (sm_rsp_valid[0]),
    .sm0_rsp_data       (sm_rsp_data[0]),
    .sm0_rsp_mask       (sm_rsp_mask[0]),
    .sm0_rsp_group      (sm_rsp_group[0]),
    .sm0_rsp_tag        (sm_rsp_tag[0]),
    .sm1_req_valid      (sm_req_valid[1]),
    .sm1_req_ready      (sm_req_ready[1]),
    .sm1_req_beat       (sm_req_beat[1]),
    .sm1_req_addr       (sm_req_addr[1]),
    .sm1_req_mask       (sm_req_mask[1]),
    .sm1_req_write      (sm_req_write[1]),
    .sm1_req_tag        (sm_req_tag[1]),
    .sm1_rsp_valid      (sm_rsp_valid[1]),
    .sm1_rsp_data       (sm_rsp_data[1]),
    .sm1_rsp_mask       (sm_rsp_mask[1]),
    .sm1_rsp_group      (sm_rsp_group[1]),
    .sm1_rsp_tag        (sm_rsp_tag[1]),
    .sm2_req_valid      (sm_req_valid[2]),
    .sm2_req_ready      (sm_req_ready[2]),
    .sm2_req_beat       (sm_req_beat[2]),
    .sm2_req_addr       (sm_req_addr[2]),
    .sm2_req_mask       (sm_req_mask[2]),
    .sm2_req_write      (sm_req_write[2]),
    .sm2_req_tag        (sm_req_tag[2]),
    .sm2_rsp_valid      (sm_rsp_valid[2]),
    .sm2_rsp_data       (sm_rsp_data[2]),
    .sm2_rsp_mask       (sm_rsp_mask[2]),
    .sm2_rsp_group      (sm_rsp_group[2]),
    .sm2_rsp_tag        (sm_rsp_tag[2]),
    .sm3_req_valid      (sm_req_valid[3]),
    .sm3_req_ready      (sm_req_ready[3]),
    .sm3_req_beat       (sm_req_beat[3]),
    .sm3_req_addr       (sm_req_addr[3]),
    .sm3_req_mask       (sm_req_mask[3]),
    .sm3_req_write      (sm_req_write[3]),
    .sm3_req_tag        (sm_req_tag[3]),
    .sm3_rsp_valid      (sm_rsp_valid[3]),
    .sm3_rsp_data       (sm_rsp_data[3]),
    .sm3_rsp_mask       (sm_rsp_mask[3]),
    .sm3_rsp_group      (sm_rsp_group[3]),
    .sm3_rsp_tag        (sm_rsp_tag[3]),
    .sm4_req_valid      (sm_req_valid[4]),
    .sm4_req_ready      (sm_req_ready[4]),
    .sm4_req_beat       (sm_req_beat[4]),
    .sm4_req_addr       (sm_req_addr[4]),
    .sm4_req_mask       (sm_req_mask[4]),
    .sm4_req_write      (sm_req_write[4]),
    .sm4_req_tag        (sm_req_tag[4]),
    .sm4_rsp_valid      (sm_rsp_valid[4]),
    .sm4_rsp_data       (sm_rsp_data[4]),
    .sm4_rsp_mask       (sm_rsp_mask[4]),
    .sm4_rsp_group      (sm_rsp_group[4]),
    .sm4_rsp_tag        (sm_rsp_tag[4]),
    .sm5_req_valid      (sm_req_valid[5]),
    .sm5_req_ready      (sm_req_ready[5]),
    .sm5_req_beat       (sm_req_beat[5]),
    .sm5_req_addr       (sm_req_addr[5]),
    .sm5_req_mask       (sm_req_mask[5]),
    .sm5_req_write      (sm_req_write[5]),
    .sm5_req_tag        (sm_req_tag[5]),
    .sm5_rsp_valid      (sm_rsp_valid[5]),
    .sm5_rsp_data       (sm_rsp_data[5]),
    .sm5_rsp_mask       (sm_rsp_mask[5]),
    .sm5_rsp_group      (sm_rsp_group[5]),
    .sm5_rsp_tag        (sm_rsp_tag[5]),
    .sm6_req_valid      (sm_req_valid[6]),
    .sm6_req_ready      (sm_req_ready[6]),
    .sm6_req_beat       (sm_req_beat[6]),
    .sm6_req_addr       (sm_req_addr[6]),
    .sm6_req_mask       (sm_req_mask[6]),
    .sm6_req_write      (sm_req_write[6]),
    .sm6_req_tag        (sm_req_tag[6]),
    .sm6_rsp_valid      (sm_rsp_valid[6]),
    .sm6_rsp_data       (sm_rsp_data[6]),
    .sm6_rsp_mask       (sm_rsp_mask[6]),
    .sm6_rsp_group      (sm_rsp_group[6]),
    .sm6_rsp_tag        (sm_rsp_tag[6]),
    .sm7_req_valid      (sm_req_valid[7]),
    .sm7_req_ready      (sm_req_ready[7]),
    .sm7_req_beat       (sm_req_beat[7]),
    .sm7_req_addr       (sm_req_addr[7]),
    .sm7_req_mask       (sm_req_mask[7]),
    .sm7_req_write      (sm_req_write[7]),
    .sm7_req_tag        (sm_req_tag[7]),
    .sm7_rsp_valid      (sm_rsp_valid[7]),
    .sm7_rsp_data       (sm_rsp_data[7]),
    .sm7_rsp_mask       (sm_rsp_mask[7]),
    .sm7_rsp_group      (sm_rsp_group[7]),
    .sm7_rsp_tag        (sm_rsp_tag[7]),
    .cache0_req_valid   (cache_req_valid[0]),
    .cache0_req_line    (cache_req_line[0]),
    .cache0_req_sectors (cache_req_sectors[0]),
    .cache0_req_write   (cache_req_write[0]),
    .cache0_req_tag     (cache_req_tag[0]),
    .cache0_req_credit  (cache_req_credit[0]),
    .cache0_rsp_valid   (cache_rsp_valid[0]),
    .cache0_rsp_tag     (cache_rsp_tag[0]),
    .cache0_rsp_sector  (cache_rsp_sector[0]),
    .cache0_rsp_data    (cache_rsp_data[0]),
    .cache1_req_valid   (cache_req_valid[1]),
    .cache1_req_line    (cache_req_line[1]),
    .cache1_req_sectors (cache_req_sectors[1]),
    .cache1_req_write   (cache_req_write[1]),
    .cache1_req_tag     (cache_req_tag[1]),
    .cache1_req_credit  (cache_req_credit[1]),
    .cache1_rsp_valid   (cache_rsp_valid[1]),
    .cache1_rsp_tag     (cache_rsp_tag[1]),
    .cache1_rsp_sector  (cache_rsp_sector[1]),
    .cache1_rsp_data    (cache_rsp_data[1]),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata)
  );

  // --------------------------------------------------------------
  // SM drivers, cache ports, register master and checks
  // --------------------------------------------------------------
  for (genvar i = 0; i < TILES; i++) begin : g_sm
    wmc_sm_driver #(.TILE(i)) u_driver (
      .clk       (clk),
      .req_ready (sm_req_ready[i]),
      .req_valid (sm_req_valid[i]),
      .req_beat  (sm_req_beat[i]),
      .req_addr  (sm_req_addr[i]),
      .req_mask  (sm_req_mask[i]),
      .req_write (sm_req_write[i]),
      .req_tag   (sm_req_tag[i])
    );
  end

  wmc_cache_model #(.PORT(0)) u_cache_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .req_valid   (cache_req_valid[0]),
    .req_line    (cache_req_line[0]),
    .req_sectors (cache_req_sectors[0]),
    .req_write   (cache_req_write[0]),
    .req_tag     (cache_req_tag[0]),
    .req_credit  (cache_req_credit[0]),
    .rsp_valid   (cache_rsp_valid[0]),
    .rsp_tag     (cache_rsp_tag[0]),
    .rsp_sector  (cache_rsp_sector[0]),
    .rsp_data    (cache_rsp_data[0])
  );

  wmc_cache_model #(.PORT(1)) u_cache_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .req_valid   (cache_req_valid[1]),
    .req_line    (cache_req_line[1]),
    .req_sectors (cache_req_sectors[1]),
    .req_write   (cache_req_write[1]),
    .req_tag     (cache_req_tag[1]),
    .req_credit  (cache_req_credit[1]),
    .rsp_valid   (cache_rsp_valid[1]),
    .rsp_tag     (cache_rsp_tag[1]),
    .rsp_sector  (cache_rsp_sector[1]),
    .rsp_data    (cache_rsp_data[1])
  );

  wmc_register_driver u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  wmc_scoreboard u_scoreboard (
    .clk               (clk),
    .rst_n             (rst_n),
    .cycle             (cycle),
    .sm_req_valid      (sm_req_valid),
    .sm_req_ready      (sm_req_ready),
    .sm_req_beat       (sm_req_beat),
    .sm_req_addr       (sm_req_addr),
    .sm_req_mask       (sm_req_mask),
    .sm_req_write      (sm_req_write),
    .sm_req_tag        (sm_req_tag),
    .sm_rsp_valid      (sm_rsp_valid),
    .sm_rsp_data       (sm_rsp_data),
    .sm_rsp_mask       (sm_rsp_mask),
    .sm_rsp_group      (sm_rsp_group),
    .sm_rsp_tag        (sm_rsp_tag),
    .cache_req_valid   (cache_req_valid),
    .cache_req_line    (cache_req_line),
    .cache_req_sectors (cache_req_sectors),
    .cache_req_write   (cache_req_write),
    .cache_req_tag     (cache_req_tag),
    .cache_rsp_valid   (cache_rsp_valid),
    .cache_rsp_tag     (cache_rsp_tag),
    .cache_rsp_sector  (cache_rsp_sector)
  );

  // --------------------------------------------------------------
  // Clock generation
  // --------------------------------------------------------------
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // The register clock starts off phase so its edges stay clear of
  // the core clock's at the start.
  initial begin
    #1.3;
    forever begin
      #(reg_period_ns / 2.0) reg_clk = 1'b1;
      #(reg_period_ns / 2.0) reg_clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------
  // Test state
  // --------------------------------------------------------------
  string     test_name             = "workload";
  int        seed                  = 1;
  bit [31:0] expected_enable       = 32'h0000_00ff;
  bit [7:0]  unmatched_bits        = '0;
  bit [1:0]  overflow_bits         = '0;
  int        expected_unmatched    = 0;
  bit [32:0] common_lines [$];
  bit        fairness_done         = 1'b0;
  realtime   core_release_time     = 0;
  realtime   register_release_time = 0;

  // --------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------
  function automatic void forget_core_state();
    expected_enable    = 32'h0000_00ff;
    unmatched_bits     = '0;
    overflow_bits      = '0;
    expected_unmatched = 0;
  endfunction

  task automatic core_reset(int length);
    @(posedge clk);
    #(DRIVE_DELAY) rst_n = 1'b0;
    forget_core_state();
    repeat (length) @(posedge clk);
    #(DRIVE_DELAY) rst_n = 1'b1;
  endtask

  // A positive lead starts the core reset that many clk cycles before
  // the register reset, a negative one after it. Each reset is held
  // for its minimum length, and the task returns when both are over.
  task automatic both_resets(int lead);
    #(DRIVE_DELAY);
    forget_core_state();
    fork
      begin
        if (lead < 0) #(-lead * period_ns);
        rst_n = 1'b0;
        repeat (CORE_RESET_MIN) @(posedge clk);
        #(DRIVE_DELAY) rst_n = 1'b1;
        core_release_time = $realtime;
      end
      begin
        if (lead > 0) #(lead * period_ns);
        reg_rst_n = 1'b0;
        repeat (REGISTER_RESET_MIN) @(posedge reg_clk);
        #(DRIVE_DELAY) reg_rst_n = 1'b1;
        register_release_time = $realtime;
      end
    join
  endtask

  // Places the caller in the first reg_clk cycle after the later of
  // the two releases.
  task automatic first_register_cycle();
    if (core_release_time > register_release_time) @(posedge reg_clk);
  endtask

  task automatic wait_drain();
    do @(posedge clk);
    while (rst_n !== 1'b1 || u_scoreboard.since_release < DRAIN_CYCLES + 8);
  endtask

  // --------------------------------------------------------------
  // Waiting for the design to go quiet
  // --------------------------------------------------------------
  function automatic bit quiet();
    for (int i = 0; i < TILES; i++)
      if (send_queue[i].size() != 0 || being_sent[i] != null) return 1'b0;
    return u_scoreboard.open_count() == 0 && u_cache_0.outstanding() == 0 && u_cache_1.outstanding() == 0;
  endfunction

  // Quiet in two cycles running, because the drivers, the scoreboard
  // and this process all act at the same clock edge.
  task automatic wait_quiet(int limit, string what);
    int waited;
    int calm;
    waited = 0;
    calm   = 0;
    while (calm < 2) begin
      @(posedge clk);
      calm = quiet() ? calm + 1 : 0;
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: traffic still open after %0d cycles", what, limit));
        u_scoreboard.report_open();
        return;
      end
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // --------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------
  function automatic bit [31:0] status_value(bit draining, bit [7:0] busy, int credits_0, int credits_1);
    bit [31:0] value;
    value        = '0;
    value[0]     = draining;
    value[15:8]  = busy;
    value[20:16] = credits_0[4:0];
    value[25:21] = credits_1[4:0];
    return value;
  endfunction

  function automatic bit [31:0] expected_error();
    bit [31:0] value;
    value        = '0;
    value[7:0]   = unmatched_bits;
    value[9:8]   = overflow_bits;
    value[23:16] = u_scoreboard.dropped_bits;
    return value;
  endfunction

  task automatic expect_register(bit [5:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    u_reg.read(address, value);
    if (value !== expected)
      fail($sformatf("register %s (%02h) reads %08h, expected %08h", name, address, value, expected));
  endtask

  task automatic check_registers();
    int dropped_total;
    expect_register(REG_ENABLE, expected_enable, "ENABLE");
    expect_register(REG_STATUS, status_value(1'b0, 8'h00, CACHE_CREDITS, CACHE_CREDITS), "STATUS");
    expect_register(REG_ERROR, expected_error(), "ERROR");
    for (int i = 0; i < TILES; i++)
      expect_register(REG_WARPS + i, u_scoreboard.warps[i], $sformatf("WARPS_%0d", i));
    expect_register(REG_REQUESTS,     u_scoreboard.requests[0], "REQUESTS_0");
    expect_register(REG_REQUESTS + 1, u_scoreboard.requests[1], "REQUESTS_1");
    expect_register(REG_REPLIES,      u_cache_0.replies,        "REPLIES_0");
    expect_register(REG_REPLIES + 1,  u_cache_1.replies,        "REPLIES_1");
    expect_register(REG_UNMATCHED,    expected_unmatched,       "UNMATCHED");
    dropped_total = 0;
    for (int i = 0; i < TILES; i++)
      dropped_total += u_scoreboard.dropped[i];
    expect_register(REG_DROPPED, dropped_total, "DROPPED");
  endtask

  task automatic clear_errors(bit [31:0] bits);
    u_reg.write(REG_ERROR, bits);
    unmatched_bits             &= ~bits[7:0];
    overflow_bits              &= ~bits[9:8];
    u_scoreboard.dropped_bits  &= ~bits[23:16];
  endtask

  // Clock cycles from the rise of reg_req to the end of the transfer
  task automatic measure_transfer(output int length);
    longint    start;
    bit [31:0] value;
    fork
      u_reg.read(REG_ENABLE, value);
      begin
        do @(posedge clk); while (reg_req !== 1'b1);
        start = cycle;
      end
    join
    length = cycle - start;
  endtask

  // --------------------------------------------------------------
  // Cache settings
  // --------------------------------------------------------------
  task automatic set_latency(int low, int high, bit in_order);
    u_cache_0.latency_min = low;
    u_cache_0.latency_max = high;
    u_cache_0.in_order    = in_order;
    u_cache_1.latency_min = low;
    u_cache_1.latency_max = high;
    u_cache_1.in_order    = in_order;
  endtask

  task automatic set_credit_delay(int low, int high);
    u_cache_0.credit_delay_min = low;
    u_cache_0.credit_delay_max = high;
    u_cache_1.credit_delay_min = low;
    u_cache_1.credit_delay_max = high;
  endtask

  task automatic set_idle(int percent);
    u_cache_0.idle_percent = percent;
    u_cache_1.idle_percent = percent;
  endtask

  task automatic set_cross(int percent);
    u_cache_0.cross_percent = percent;
    u_cache_1.cross_percent = percent;
  endtask

  // --------------------------------------------------------------
  // Warp builders
  // --------------------------------------------------------------
  function automatic void set_thread(wmc_warp w, int t, bit [32:0] line, int word);
    w.addr[t]   = {line, word[4:0], 2'b00};
    w.active[t] = 1'b1;
  endfunction

  function automatic wmc_warp new_warp(bit write, string label);
    wmc_warp w;
    w       = new();
    w.write = write;
    w.label = label;
    return w;
  endfunction

  // every thread on a random word of one sector
  function automatic wmc_warp virus_warp(bit parity);
    wmc_warp   w;
    bit [32:0] line;
    int        sector;
    w      = new_warp(1'b0, "power virus");
    line   = random_line(parity);
    sector = random_range(0, 3);
    for (int t = 0; t < WARP_THREADS; t++)
      set_thread(w, t, line, 8*sector + random_range(0, 7));
    return w;
  endfunction

  // thread t on word t, one sector a beat
  function automatic wmc_warp four_sector_warp(bit parity);
    wmc_warp   w;
    bit [32:0] line;
    w    = new_warp(1'b0, "four sectors");
    line = random_line(parity);
    for (int t = 0; t < WARP_THREADS; t++)
      set_thread(w, t, line, t);
    return w;
  endfunction

  // thread t on word 8 (t mod 4) + t / 4, every sector serves every group
  function automatic wmc_warp transpose_warp(bit parity);
    wmc_warp   w;
    bit [32:0] line;
    w    = new_warp(1'b0, "transpose");
    line = random_line(parity);
    for (int t = 0; t < WARP_THREADS; t++)
      set_thread(w, t, line, 8*(t % 4) + t / 4);
    return w;
  endfunction

  // thread t on line t mod count, random words
  function automatic wmc_warp spread_warp(int count, bit write, string label);
    wmc_warp   w;
    bit [32:0] lines [$];
    w = new_warp(write, label);
    for (int k = 0; k < count; k++)
      lines.push_back(random_line(random32() & 1));
    for (int t = 0; t < WARP_THREADS; t++)
      set_thread(w, t, lines[t % count], random_range(0, 31));
    return w;
  endfunction

  // lines named by number, so that beats can repeat lines of others
  function automatic wmc_warp numbered_warp(int number [WARP_THREADS], bit write, string label);
    wmc_warp   w;
    bit [32:0] lines [WARP_THREADS];
    w = new_warp(write, label);
    foreach (lines[k])
      lines[k] = random_line(random32() & 1);
    for (int t = 0; t < WARP_THREADS; t++)
      if (number[t] >= 0) set_thread(w, t, lines[number[t]], random_range(0, 31));
    return w;
  endfunction

  // count lines on one cache port, thread t on line t mod count
  function automatic wmc_warp port_warp(int count, bit parity, bit write, string label);
    wmc_warp   w;
    bit [32:0] lines [$];
    w = new_warp(write, label);
    for (int k = 0; k < count; k++)
      lines.push_back(random_line(parity));
    for (int t = 0; t < WARP_THREADS; t++)
      set_thread(w, t, lines[t % count], random_range(0, 31));
    return w;
  endfunction

  function automatic wmc_warp random_warp();
    wmc_warp   w;
    bit [32:0] lines [$];
    int        count;
    int        mask_kind;
    int        word_kind;
    int        fixed_word;
    int        line_counts [12] = '{1, 1, 2, 2, 3, 4, 6, 8, 12, 16, 20, 32};

    w     = new_warp(chance(25), "random");
    count = line_counts[random_range(0, 11)];
    for (int k = 0; k < count; k++)
      if (chance(35))
        lines.push_back(common_lines[random_range(0, common_lines.size() - 1)]);
      else
        lines.push_back(random_line(random32() & 1));
    mask_kind  = random_range(0, 99);
    word_kind  = random_range(0, 99);
    fixed_word = random_range(0, 31);
    for (int t = 0; t < WARP_THREADS; t++) begin
      bit        on;
      bit [32:0] line;
      int        word;
      bit [1:0]  low;
      if (mask_kind < 45)      on = 1'b1;
      else if (mask_kind < 80) on = chance(60);
      else if (mask_kind < 96) on = (t / THREADS) != (mask_kind % BEATS);
      else                     on = 1'b0;
      line = lines[random_range(0, count - 1)];
      if (word_kind < 10)      word = fixed_word;
      else if (word_kind < 40) word = 8*(fixed_word / 8) + random_range(0, 7);
      else                     word = random_range(0, 31);
      low = chance(20) ? 2'(random_range(0, 3)) : 2'b00;
      w.addr[t]   = {line, word[4:0], low};
      w.active[t] = on;
    end
    return w;
  endfunction

  function automatic void push(int tile, wmc_warp w);
    send_queue[tile].push_back(w);
  endfunction

  function automatic void push_random(int tile, int count, int gap_percent);
    for (int n = 0; n < count; n++) begin
      wmc_warp w;
      w = random_warp();
      if (chance(gap_percent)) w.gap[0] = random_range(1, 12);
      for (int b = 1; b < BEATS; b++)
        if (chance(gap_percent / 2)) w.gap[b] = random_range(1, 3);
      push(tile, w);
    end
  endfunction

  // Mean cycles between accepted warps of one tile, from warp skip on
  function automatic real interval_since(int tile, int first_serial, int skip, int last);
    longint times [$];
    foreach (u_scoreboard.accepted_log[k])
      if (u_scoreboard.accepted_log[k].tile == tile && u_scoreboard.accepted_log[k].serial >= first_serial)
        times.push_back(u_scoreboard.accepted_log[k].accept_cycle);
    if (last >= times.size()) last = times.size() - 1;
    if (last <= skip) return 0.0;
    return real'(times[last] - times[skip]) / real'(last - skip);
  endfunction


  // --------------------------------------------------------------
  // Warp slots cycled behind late threads
  // --------------------------------------------------------------

  // The target thread is alone on sector 3 of its line, which the cache
  // answers late. Up to three other lanes of its group share one early
  // sector of another line, so the target is the last thread waiting.
  function automatic wmc_warp late_thread_warp(int tile, int thread);
    wmc_warp   w;
    bit [32:0] late_line;
    bit [32:0] early_line;
    int        group;
    int        sector;
    w          = new_warp(1'b0, "late thread");
    w.target   = thread;
    late_line  = random_line(tile % 2);
    early_line = random_line(tile % 2);
    group      = thread / THREADS;
    sector     = random_range(0, 2);
    set_thread(w, thread, late_line, 24 + random_range(0, 7));
    repeat (random_range(0, 3)) begin
      int t;
      t = THREADS*group + random_range(0, THREADS - 1);
      if (t != thread) set_thread(w, t, early_line, 8*sector + random_range(0, 7));
    end
    return w;
  endfunction

  // While every slot holds a warp that waits for its late thread, the
  // next warp takes the slot of the oldest as it frees, so warp k gets
  // the slot of warp k - 8. Its target is a thread not yet last in that
  // slot. Slots are only known from the request tags, so a round that
  // guesses wrong is followed by another for what it missed.
  task automatic cycle_slots(int tile);
    wmc_warp sent [$];
    bit      planned [8][WARP_THREADS];
    int      missing;
    int      first;
    int      waited;

    for (int round = 0; round < 3; round++) begin
      foreach (planned[s, t]) planned[s][t] = 1'b0;
      foreach (sent[k])
        if (sent[k].slot >= 0) planned[sent[k].slot][sent[k].target] = 1'b1;
      missing = 0;
      foreach (planned[s, t])
        if (!planned[s][t]) missing++;
      if (missing == 0) break;

      first = sent.size();
      while (missing > 0) begin
        int slot;
        int thread;
        do @(posedge clk); while (send_queue[tile].size() != 0);
        slot   = sent.size() - first >= 8 ? sent[sent.size() - 8].slot : -1;
        thread = -1;
        if (slot >= 0)
          for (int t = 0; t < WARP_THREADS; t++)
            if (thread < 0 && !planned[slot][t]) thread = t;
        if (thread < 0)
          thread = random_range(0, WARP_THREADS - 1);
        else begin
          planned[slot][thread] = 1'b1;
          missing--;
        end
        sent.push_back(late_thread_warp(tile, thread));
        push(tile, sent[sent.size() - 1]);
      end

      waited = 0;
      while (waited < 3000 && (send_queue[tile].size() != 0 || being_sent[tile] != null ||
                               u_scoreboard.open_warps[tile].size() != 0)) begin
        @(posedge clk);
        waited++;
      end
      if (waited == 3000) begin
        fail($sformatf("late threads: tile %0d still has warps open after 3000 cycles", tile));
        return;
      end
    end

    foreach (planned[s, t]) planned[s][t] = 1'b0;
    foreach (sent[k])
      if (sent[k].slot >= 0) planned[sent[k].slot][sent[k].target] = 1'b1;
    missing = 0;
    foreach (planned[s, t])
      if (!planned[s][t]) missing++;
    if (missing != 0)
      fail($sformatf("late threads: tile %0d left %0d slot and thread pairs untried after %0d warps",
                     tile, missing, sent.size()));
    else if (tile == 0)
      $display("note: tile 0 made every thread of every slot the last one waiting in %0d warps", sent.size());
  endtask

  task automatic run_late_threads();
    set_latency(2, 12, 1'b0);
    set_credit_delay(0, 4);
    set_idle(0);
    set_cross(0);
    u_cache_0.late_sector    = 3;
    u_cache_1.late_sector    = 3;
    u_cache_0.late_latency   = 64;
    u_cache_1.late_latency   = 64;
    u_cache_0.early_credits  = 1'b1;
    u_cache_1.early_credits  = 1'b1;
    u_cache_0.earliest_first = 1'b1;
    u_cache_1.earliest_first = 1'b1;
    fork
      cycle_slots(0);
      cycle_slots(1);
      cycle_slots(2);
      cycle_slots(3);
      cycle_slots(4);
      cycle_slots(5);
      cycle_slots(6);
      cycle_slots(7);
    join
    u_cache_0.late_sector    = -1;
    u_cache_1.late_sector    = -1;
    u_cache_0.early_credits  = 1'b0;
    u_cache_1.early_credits  = 1'b0;
    u_cache_0.earliest_first = 1'b0;
    u_cache_1.earliest_first = 1'b0;
  endtask

  // --------------------------------------------------------------
  // Loads alternating between the ports
  // --------------------------------------------------------------

  // Every line has four sectors. Across beats each beat takes one line
  // and the port alternates from beat to beat. Within a beat two
  // adjacent lines are taken, and the lower one, allocated first, is
  // on the port that the beat starts with.
  function automatic wmc_warp alternating_warp(bit start_port, bit within_beat);
    wmc_warp   w;
    bit [32:0] line;
    w = new_warp(1'b0, within_beat ? "ports alternate in a beat" : "ports alternate by beat");
    for (int b = 0; b < BEATS; b++) begin
      line = random_line(start_port ^ b[0]);
      for (int j = 0; j < THREADS; j++)
        if (within_beat)
          set_thread(w, THREADS*b + j, j < 4 ? line : line + 1, 8*(j % 4) + random_range(0, 7));
        else
          set_thread(w, THREADS*b + j, line, 8*(j / 2) + random_range(0, 7));
    end
    return w;
  endfunction

  // one-sector loads on one port, four lines a warp
  function automatic wmc_warp one_sector_warp(bit port);
    wmc_warp   w;
    bit [32:0] lines [4];
    w = new_warp(1'b0, "one-sector loads");
    foreach (lines[k]) lines[k] = random_line(port);
    for (int t = 0; t < WARP_THREADS; t++)
      set_thread(w, t, lines[t % 4], random_range(0, 7));
    return w;
  endfunction

  // one to six lines on random ports, each with one to four sectors
  function automatic wmc_warp mixed_port_warp();
    wmc_warp   w;
    bit [32:0] lines [$];
    int        sectors [$];
    int        count;
    w     = new_warp(1'b0, "mixed ports");
    count = random_range(1, 6);
    for (int k = 0; k < count; k++) begin
      lines.push_back(random_line(random32() & 1));
      sectors.push_back(chance(60) ? 4 : random_range(1, 3));
    end
    for (int t = 0; t < WARP_THREADS; t++)
      set_thread(w, t, lines[t % count], 8*((t / count) % sectors[t % count]) + random_range(0, 7));
    return w;
  endfunction

  // Each tile alone, so that both of its ports reach the cache without
  // contention and the age of its loads shows at the cache ports. The
  // reply buffer is often too full for both port heads, and the mixed
  // warps move the oldest load through every queue entry.
  task automatic run_alternating_ports();
    wmc_warp w;
    set_latency(6, 12, 1'b0);
    set_credit_delay(0, 0);
    set_cross(0);
    for (int i = 0; i < TILES; i++) begin
      u_scoreboard.age_check[i] = 1'b1;
      for (int n = 0; n < 4; n++)
        push(i, alternating_warp(n % 2 == 0, n >= 2));
      for (int n = 0; n < 6; n++) begin
        if (n == 1) begin
          w = four_sector_warp(1'b1);
          w.label = "four sectors on port 1";
          push(i, w);
        end
        push(i, one_sector_warp(1'b0));
      end
      for (int n = 0; n < 24; n++)
        push(i, mixed_port_warp());
      wait_quiet(4000, "alternating ports");
      u_scoreboard.age_check[i] = 1'b0;
    end

    // Port 1 runs out of credits while port 0 goes on. Each port must
    // still keep its order of allocation.
    set_latency(4, 16, 1'b0);
    set_credit_delay(0, 6);
    u_cache_1.hold_credits = 1'b1;
    for (int i = 0; i < TILES; i++)
      for (int n = 0; n < 3; n++) begin
        w = alternating_warp(random32() & 1, chance(50));
        w.write = chance(30);
        push(i, w);
      end
    wait_credits_gone(1);
    cycles(100);
    u_cache_1.hold_credits = 1'b0;
    wait_quiet(4000, "port 1 without credits");
  endtask

  // --------------------------------------------------------------
  // Lines that differ in few bits
  // --------------------------------------------------------------

  // Each line keeps to one sector, picked by its low bits, so the
  // replies stay few.
  function automatic void set_near_thread(wmc_warp w, int t, bit [32:0] line);
    set_thread(w, t, line, 8*int'(line[2:1]) + random_range(0, 7));
  endfunction

  // Every beat holds up to four adjacent lines on random lanes. Lines
  // that agree in every higher bit make each compare of the sort
  // network turn on the lowest bits.
  function automatic wmc_warp adjacent_line_warp(bit write);
    wmc_warp   w;
    bit [32:0] base;
    w = new_warp(write, "adjacent lines");
    for (int b = 0; b < BEATS; b++) begin
      base = random_line(1'b0) & ~33'h3;
      for (int j = 0; j < THREADS; j++)
        set_near_thread(w, THREADS*b + j, base | 33'(random_range(0, 3)));
    end
    return w;
  endfunction

  // Beat b holds two lines that differ only in bit first_bit + b, in a
  // random lane pattern with both lines present.
  function automatic wmc_warp one_bit_warp(int first_bit, bit write);
    wmc_warp   w;
    bit [32:0] line;
    bit [7:0]  pattern;
    int        position;
    w = new_warp(write, "lines one bit apart");
    for (int b = 0; b < BEATS; b++) begin
      position = (first_bit + b) % 33;
      line     = random_line(random32() & 1);
      do pattern = 8'(random32()); while (pattern == 8'h00 || pattern == 8'hff);
      for (int j = 0; j < THREADS; j++)
        set_near_thread(w, THREADS*b + j, pattern[j] ? line ^ (33'h1 << position) : line);
    end
    return w;
  endfunction

  // Line 0 and the top line follow beats with few distinct lines, whose
  // unused slots hold zeros.
  function automatic wmc_warp zero_line_warp(int kind);
    wmc_warp   w;
    bit [32:0] lines [5];
    w = new_warp(1'b0, $sformatf("line 0 case %0d", kind));
    foreach (lines[k]) lines[k] = random_line(random32() & 1);
    for (int j = 0; j < THREADS; j++) begin
      case (kind)
        0: begin
          set_thread(w, j, lines[0], random_range(0, 31));
          set_thread(w, THREADS + j, '0, random_range(0, 31));
        end
        1: begin
          set_thread(w, j, lines[j % 2], random_range(0, 31));
          if (j % 4 == 0) set_thread(w, THREADS + j, '0, random_range(0, 31));
        end
        2: set_thread(w, THREADS + j, j < 4 ? 33'h0 : 33'h1_ffff_ffff, random_range(0, 31));
        default: begin
          set_thread(w, j, lines[j % 5], random_range(0, 31));
          set_thread(w, THREADS + j, j % 2 ? 33'h0 : lines[0], random_range(0, 31));
        end
      endcase
      if (kind != 1) set_thread(w, 2*THREADS + j, lines[4], random_range(0, 31));
      set_thread(w, 3*THREADS + j, j % 3 ? 33'h1_ffff_ffff : 33'h0, random_range(0, 31));
    end
    return w;
  endfunction

  task automatic run_near_lines();
    set_latency(2, 20, 1'b0);
    set_credit_delay(0, 6);
    for (int i = 0; i < TILES; i++) begin
      for (int kind = 0; kind < 4; kind++)
        push(i, zero_line_warp(kind));
      for (int n = 0; n < 4; n++)
        push(i, adjacent_line_warp(n == 3));
      for (int n = 0; n < 2; n++)
        push(i, one_bit_warp(8*i + 4*n, n == 1));
    end
    wait_quiet(3000, "lines a few bits apart");
  endtask

  // --------------------------------------------------------------
  // Reservation rounds on a lone tile
  // --------------------------------------------------------------

  // One-sector loads on one port fill the reply buffer, then a warp
  // with a four-sector load on the other port in beat 0 and younger
  // one-sector loads in its later beats. The round sizes vary so that
  // the four-sector load moves through the queue entries.
  function automatic wmc_warp reservation_round(bit port, bit four_sectors);
    wmc_warp   w;
    bit [32:0] lines [$];
    bit [32:0] line;
    int        count;
    w     = new_warp(1'b0, four_sectors ? "oldest four-sector load" : "one-sector loads ahead");
    count = random_range(four_sectors ? 1 : 5, four_sectors ? 6 : 9);
    for (int k = 0; k < count; k++) lines.push_back(random_line(~port));
    if (four_sectors) begin
      line = random_line(port);
      for (int j = 0; j < THREADS; j++) set_thread(w, j, line, 8*(j % 4) + random_range(0, 7));
    end
    for (int t = four_sectors ? THREADS : 0; t < WARP_THREADS; t++)
      set_thread(w, t, lines[t % count], 8*int'(lines[t % count][2:1]) + random_range(0, 7));
    return w;
  endfunction

  task automatic run_reservation_rounds();
    set_latency(11, 11, 1'b1);
    set_credit_delay(0, 0);
    set_cross(0);
    for (int i = 0; i < TILES; i++) begin
      u_scoreboard.age_check[i] = 1'b1;
      for (int n = 0; n < 8; n++) begin
        push(i, reservation_round((n + i) % 2 == 1, 1'b0));
        push(i, reservation_round((n + i) % 2 == 1, 1'b1));
      end
      wait_quiet(3000, "reservation rounds");
      u_scoreboard.age_check[i] = 1'b0;
    end
  endtask

  // --------------------------------------------------------------
  // Oldest load in every queue entry
  // --------------------------------------------------------------

  // fixed in-order latency, ages checked on one tile
  task automatic start_age_check(int tile, int latency);
    set_latency(latency, latency, 1'b1);
    set_credit_delay(0, 0);
    set_cross(0);
    u_scoreboard.age_check[tile] = 1'b1;
  endtask

  // one-sector loads or stores on port 1
  function automatic wmc_warp one_sector_lines(int count, bit write, string label);
    wmc_warp   w;
    bit [32:0] lines [$];
    w = new_warp(write, label);
    for (int k = 0; k < count; k++) lines.push_back(random_line(1'b1));
    for (int t = 0; t < WARP_THREADS; t++)
      set_thread(w, t, lines[t % count], 8*int'(lines[t % count][2:1]) + random_range(0, 7));
    return w;
  endfunction

  // Seven one-sector loads on port 1 leave one reply entry free. Eight
  // stores on port 0 follow after a gap, and a four-sector load on port 0
  // with a younger one-sector load on port 1 becomes eligible while those
  // stores still head port 0. The four-sector load is then the oldest load
  // without reply entries, and the younger load must not leave.
  function automatic wmc_warp store_ahead_warp();
    wmc_warp w;
    w        = port_warp(8, 1'b0, 1'b1, "stores ahead of the oldest load");
    w.gap[0] = 6;
    return w;
  endfunction

  function automatic wmc_warp waiting_load_warp();
    wmc_warp   w;
    bit [32:0] line;
    bit [32:0] younger;
    w       = new_warp(1'b0, "four-sector load behind stores");
    line    = random_line(1'b0);
    younger = random_line(1'b1);
    for (int j = 0; j < THREADS; j++) set_thread(w, j, line, 8*(j % 4) + random_range(0, 7));
    for (int t = THREADS; t < WARP_THREADS; t++)
      set_thread(w, t, younger, 8*int'(younger[2:1]) + random_range(0, 7));
    return w;
  endfunction

  // A round allocates 17 lines on an idle tile, and they leave in
  // allocation order. Released entries are taken again in that order, so
  // the four-sector load moves on by one queue entry a round and sixteen
  // rounds place it in every entry.
  task automatic run_oldest_load_entries(int tile);
    wmc_warp fill;
    wmc_warp stores;
    wmc_warp waiting;
    int      held;

    start_age_check(tile, 11);
    held = 0;
    for (int round = 0; round < 16; round++) begin
      fill    = one_sector_lines(7, 1'b0, "seven one-sector loads");
      stores  = store_ahead_warp();
      waiting = waiting_load_warp();
      push(tile, fill);
      push(tile, stores);
      push(tile, waiting);
      wait_quiet(1000, "oldest load in every entry");

      // the four-sector load must have waited for reply entries
      begin
        longint older_last;
        longint waiting_first;
        older_last    = -1;
        waiting_first = -1;
        foreach (u_scoreboard.accepted_log[k]) begin
          wmc_warp seen;
          seen = u_scoreboard.accepted_log[k];
          if (seen.stimulus == fill || seen.stimulus == stores)
            for (int r = 0; r < seen.request_count; r++)
              if (seen.request_cycle[r] > older_last) older_last = seen.request_cycle[r];
          if (seen.stimulus == waiting) waiting_first = seen.request_cycle[0];
        end
        if (waiting_first > older_last + 4) held++;
      end
    end
    u_scoreboard.age_check[tile] = 1'b0;
    $display("note: the four-sector load of tile %0d waited for reply entries in %0d of 16 rounds", tile, held);
    if (held != 16)
      fail($sformatf("oldest load: the reply buffer was short in only %0d of 16 rounds", held));
  endtask

  // --------------------------------------------------------------
  // Two waiting loads in fixed queue entries
  // --------------------------------------------------------------

  // On a tile fresh from reset the free list holds entries 0 to 15 in
  // order. Nine stores take entries 0 to 8 and leave in that order, so
  // eight one-sector loads then take 9 to 15 and 0 and fill the reply
  // buffer. The next one-sector load, on port 0, takes entry 1. Eight
  // stores on port 1 take 2 to 9 and leave, and a last one-sector load
  // on port 1 takes entry 10. Both loads wait for the first freed reply
  // entry, which must go to the older one on port 0.
  function automatic wmc_warp one_line_warp(bit port, bit write, string label);
    wmc_warp   w;
    bit [32:0] line;
    w    = new_warp(write, label);
    line = random_line(port);
    for (int t = 0; t < WARP_THREADS; t++)
      set_thread(w, t, line, 8*int'(line[2:1]) + random_range(0, 7));
    return w;
  endfunction

  task automatic run_waiting_pair(int tile);
    wmc_warp older;
    wmc_warp younger;
    longint  fill_last;

    start_age_check(tile, 60);
    push(tile, one_sector_lines(9, 1'b1, "stores moving the free list"));
    push(tile, one_sector_lines(8, 1'b0, "eight one-sector loads"));
    older        = one_line_warp(1'b0, 1'b0, "older load in entry 1");
    // held back until every load ahead has left, so that it cannot go
    // out together with the last of them
    older.gap[0] = 20;
    push(tile, older);
    push(tile, one_sector_lines(8, 1'b1, "stores between the loads"));
    younger = one_line_warp(1'b1, 1'b0, "younger load in entry 10");
    push(tile, younger);
    wait_quiet(1000, "waiting pair");
    u_scoreboard.age_check[tile] = 1'b0;

    // both loads must have waited together for a reply entry
    fill_last = -1;
    foreach (u_scoreboard.accepted_log[k]) begin
      wmc_warp seen;
      seen = u_scoreboard.accepted_log[k];
      if (seen.tile != tile) continue;
      if (seen.label == "eight one-sector loads")
        for (int r = 0; r < seen.request_count; r++)
          if (seen.request_cycle[r] > fill_last) fill_last = seen.request_cycle[r];
      if (seen.stimulus == older) older = seen;
      if (seen.stimulus == younger) younger = seen;
    end
    $display("note: the loads in entries 1 and 10 left %0d and %0d cycles after the younger closed",
             older.request_cycle[0] - younger.accept_cycle, younger.request_cycle[0] - younger.accept_cycle);
    if (older.request_cycle[0] <= younger.accept_cycle + 4 || older.request_cycle[0] <= fill_last + 4)
      fail("waiting pair: the load in entry 1 did not wait for a reply entry");
  endtask

  // --------------------------------------------------------------
  // Queue entries in changing age order
  // --------------------------------------------------------------

  // Cache credits are held on one port at a time, so one port's entries
  // wait while the other's leave. Entries are released out of their
  // allocation order, and later warps take them in a new order.
  function automatic wmc_warp scatter_port_warp();
    wmc_warp   w;
    bit [32:0] lines [$];
    int        count;
    w     = new_warp(chance(40), "random ports");
    count = random_range(6, 16);
    for (int k = 0; k < count; k++) lines.push_back(random_line(random32() & 1));
    for (int t = 0; t < WARP_THREADS; t++)
      set_thread(w, t, lines[t % count], 8*int'(lines[t % count][2:1]) + random_range(0, 7));
    return w;
  endfunction

  function automatic bit sent_all();
    for (int i = 0; i < TILES; i++)
      if (send_queue[i].size() != 0 || being_sent[i] != null) return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_queue_order();
    set_latency(2, 24, 1'b0);
    set_credit_delay(0, 4);
    for (int i = 0; i < TILES; i++)
      for (int n = 0; n < 28; n++)
        push(i, scatter_port_warp());
    while (u_scoreboard.open_count() != 0 || !sent_all()) begin
      u_cache_0.hold_credits = 1'b1;
      cycles(random_range(20, 60));
      u_cache_0.hold_credits = 1'b0;
      u_cache_1.hold_credits = 1'b1;
      cycles(random_range(20, 60));
      u_cache_1.hold_credits = 1'b0;
      cycles(random_range(0, 10));
    end
    wait_quiet(2000, "queue order");
  endtask

  // --------------------------------------------------------------
  // Sectors dropped after the last return
  // --------------------------------------------------------------

  // Eight sectors with unknown tags pass through every reply buffer
  // entry of an idle tile, the one of its last return included. The
  // return port must not change while they are dropped.
  task automatic run_dropped_sectors();
    for (int i = 0; i < TILES; i++) begin
      push(i, one_sector_warp(i % 2));
      wait_quiet(1000, "load before unknown tags");
      for (int n = 0; n < 8; n++) begin
        u_cache_0.inject_tag    = {3'(i), 3'(random_range(0, 7)), 1'(n % 2), 4'(random_range(0, 15))};
        u_cache_0.inject_sector = 2'(n);
        u_cache_0.inject_reply  = 1'b1;
        do @(posedge clk); while (u_cache_0.inject_reply);
        expected_unmatched++;
      end
      unmatched_bits[i] = 1'b1;
    end
    cycles(20);
    check_registers();
    clear_errors(32'h0000_00ff);
    expect_register(REG_ERROR, expected_error(), "ERROR");
  endtask

  // --------------------------------------------------------------
  // Broken beat sequences
  // --------------------------------------------------------------

  // A beat that is not the expected one is dropped, and so is every
  // beat up to the next beat 0. Kinds 0 to 8 break a warp at each
  // position. Kinds 9 and 10 start with stray beats.
  function automatic void set_broken_order(wmc_warp w, int kind);
    case (kind)
      0:       w.beat_order = '{0, 2, 3};
      1:       w.beat_order = '{0, 3, 1, 2};
      2:       w.beat_order = '{0, 1, 3};
      3:       w.beat_order = '{0, 1, 2, 1};
      4:       w.beat_order = '{0, 0, 1, 2, 3};
      5:       w.beat_order = '{0, 1, 1, 2, 3};
      6:       w.beat_order = '{0, 1, 2, 2, 3};
      7:       w.beat_order = '{0, 1, 2, 0, 1, 2, 3};
      8:       w.beat_order = '{0, 1, 0, 2, 3};
      9:       w.beat_order = '{1, 2, 3, 0, 1, 2, 3};
      default: w.beat_order = '{3, 3, 0, 1, 2, 3};
    endcase
  endfunction

  task automatic run_broken_beats(int first_kind, int last_kind);
    wmc_warp w;
    for (int i = 0; i < TILES; i++) begin
      for (int n = first_kind; n <= last_kind; n++) begin
        w = random_warp();
        set_broken_order(w, first_kind + (n - first_kind + i) % (last_kind - first_kind + 1));
        if (chance(30)) w.gap[1] = random_range(1, 4);
        push(i, w);
      end
      push(i, random_warp());
    end
    wait_quiet(4000, "broken beat sequences");
    check_registers();
  endtask

  // --------------------------------------------------------------
  // Beats spread over idle and held cycles
  // --------------------------------------------------------------

  // beats 1 to 3 waiting on ready
  int held_beats [TILES] = '{default: 0};
  bit count_held         = 1'b0;

  always @(posedge clk)
    if (count_held)
      for (int i = 0; i < TILES; i++)
        if (sm_req_valid[i] === 1'b1 && sm_req_ready[i] === 1'b0 && sm_req_beat[i] != 2'd0)
          held_beats[i]++;

  // Every thread is active, so a beat lost after a gap also leaves its
  // threads undelivered and its warp open.
  function automatic wmc_warp spread_beat_warp(string label);
    wmc_warp w;
    w       = spread_warp(random_range(1, 8), chance(25), "");
    w.label = label;
    return w;
  endfunction

  task automatic run_spread_beats();
    int      lengths [2] = '{1, 5};
    wmc_warp w;

    // one gap before beat 1, 2 or 3
    set_latency(2, 20, 1'b0);
    set_credit_delay(0, 4);
    for (int i = 0; i < TILES; i++) begin
      for (int b = 1; b < BEATS; b++)
        foreach (lengths[k]) begin
          w        = spread_beat_warp($sformatf("%0d idle before beat %0d", lengths[k], b));
          w.gap[b] = lengths[k];
          push(i, w);
        end
      w = spread_beat_warp("idle before every beat");
      for (int b = 1; b < BEATS; b++) w.gap[b] = random_range(1, 7);
      push(i, w);
    end
    wait_quiet(3000, "idle cycles between beats");
    check_registers();

    // Without credits every warp slot fills and the beat buffer backs
    // up to the port, so later beats are held by ready.
    for (int i = 0; i < TILES; i++) held_beats[i] = 0;
    count_held             = 1'b1;
    u_cache_0.hold_credits = 1'b1;
    u_cache_1.hold_credits = 1'b1;
    for (int i = 0; i < TILES; i++)
      for (int n = 0; n < 12; n++) begin
        w = spread_beat_warp("beats held by ready");
        for (int b = 1; b < BEATS; b++)
          if (chance(40)) w.gap[b] = random_range(1, 6);
        push(i, w);
      end
    cycles(200);
    u_cache_0.hold_credits = 1'b0;
    u_cache_1.hold_credits = 1'b0;
    wait_quiet(4000, "beats held by ready");
    count_held = 1'b0;
    for (int i = 0; i < TILES; i++)
      if (held_beats[i] == 0)
        fail($sformatf("spread beats: ready never held beat 1, 2 or 3 of tile %0d", i));
    check_registers();
  endtask

  // --------------------------------------------------------------
  // Run: power-virus workload
  // --------------------------------------------------------------
  task automatic run_workload();
    int     worst_latency;
    int     first_serial;
    int     count;
    int     base [TILES];
    int     fewest;
    longint window_start;
    longint window_end;
    longint busy_start [PORTS];
    longint busy_end [PORTS];
    real    interval;
    real    worst_interval;
    real    occupancy;
    real    lowest_occupancy;
    int     sort_width;

    // A model latency of 11 puts each sector and credit on the port 12
    // cycles after its request.
    set_latency(11, 11, 1'b1);
    set_credit_delay(0, 0);
    wait_drain();

    // first-line latency at an idle tile
    worst_latency = 0;
    for (int i = 0; i < TILES; i++) begin
      wmc_warp seen;
      push(i, virus_warp(i % 2));
      wait_quiet(400, "latency warp");
      if (u_scoreboard.accepted_log.size() == 0) continue;
      seen = u_scoreboard.accepted_log[$];
      if (seen.first_request_cycle - 1 - seen.first_beat_cycle > worst_latency)
        worst_latency = seen.first_request_cycle - 1 - seen.first_beat_cycle;
    end

    // Tile t starts in cycle t mod 4 and tiles t and t + 4 take
    // opposite ports, alternating each warp, so each cache port gets
    // one request in every cycle.
    count        = 160;
    first_serial = u_scoreboard.serial;
    @(negedge clk);
    for (int i = 0; i < TILES; i++) begin
      base[i] = u_scoreboard.warps[i];
      for (int n = 0; n < count; n++) begin
        wmc_warp w;
        w = virus_warp((n + i / 4) % 2);
        if (n == 0) w.gap[0] = i % 4;
        push(i, w);
      end
    end

    // steady-state window
    do begin
      @(posedge clk);
      fewest = count;
      for (int i = 0; i < TILES; i++)
        if (u_scoreboard.warps[i] - base[i] < fewest) fewest = u_scoreboard.warps[i] - base[i];
    end while (fewest < 32);
    window_start = cycle;
    for (int p = 0; p < PORTS; p++) busy_start[p] = u_scoreboard.port_valid_cycles[p];
    do begin
      @(posedge clk);
      fewest = count;
      for (int i = 0; i < TILES; i++)
        if (u_scoreboard.warps[i] - base[i] < fewest) fewest = u_scoreboard.warps[i] - base[i];
    end while (fewest < count - 16);
    window_end = cycle;
    for (int p = 0; p < PORTS; p++) busy_end[p] = u_scoreboard.port_valid_cycles[p];
    wait_quiet(4000, "workload");

    // figures
    worst_interval = 0.0;
    for (int i = 0; i < TILES; i++) begin
      interval = interval_since(i, first_serial, 32, count - 16);
      if (interval > worst_interval) worst_interval = interval;
    end
    lowest_occupancy = 1.0;
    for (int p = 0; p < PORTS; p++) begin
      occupancy = real'(busy_end[p] - busy_start[p]) / real'(window_end - window_start);
      if (occupancy < lowest_occupancy) lowest_occupancy = occupancy;
    end

    // The sort width shows at the port: at width 4 ready is low in the
    // cycle after every transfer.
    sort_width = u_scoreboard.sort_width();
    $display("FIGURE sort_width %0d", sort_width);
    $display("FIGURE warp_interval %0.2f", worst_interval);
    $display("FIGURE first_line_latency %0d", worst_latency);
    $display("FIGURE port_occupancy %0.1f", 100.0 * lowest_occupancy);
  endtask

  // --------------------------------------------------------------
  // Run: random traffic
  // --------------------------------------------------------------
  // Reads while traffic runs. A counter lags its events by up to 8
  // cycles, so it must lie between the count 10 cycles before the
  // transfer and the count at its end.
  task automatic register_reads(int count);
    bit [31:0] value;
    int        tile;
    int        low;
    for (int n = 0; n < count; n++) begin
      tile = random_range(0, TILES - 1);
      low  = u_scoreboard.warps[tile];
      cycles(10);
      u_reg.read(REG_WARPS + tile, value);
      if (value < low || value > u_scoreboard.warps[tile])
        fail($sformatf("WARPS_%0d reads %0d while the count went from %0d to %0d", tile, value, low,
                       u_scoreboard.warps[tile]));
      expect_register(REG_ENABLE, expected_enable, "ENABLE");
      u_reg.read(REG_STATUS, value);
      if (value[0] !== 1'b0 || value[20:16] > CACHE_CREDITS || value[25:21] > CACHE_CREDITS)
        fail($sformatf("STATUS reads %08h during traffic", value));
    end
  endtask

  task automatic run_random();
    int longest;
    longest = seed % 2 == 1 ? 40 : 90;
    set_latency(1, longest, 1'b0);
    set_credit_delay(0, 20);
    set_idle(10);
    set_cross(30);
    wait_drain();
    for (int i = 0; i < TILES; i++)
      push_random(i, 36, 30);

    fork
      register_reads(12);

      // credit stalls on each port in turn
      begin
        cycles(250);
        u_cache_0.hold_credits = 1'b1;
        cycles(120);
        u_cache_0.hold_credits = 1'b0;
        cycles(150);
        u_cache_1.hold_credits    = 1'b1;
        u_cache_1.credit_interval = 4;
        cycles(150);
        u_cache_1.hold_credits = 1'b0;
        cycles(150);
        u_cache_1.credit_interval = 0;
      end
    join
    wait_quiet(6000, "random traffic");
  endtask

  // --------------------------------------------------------------
  // Run: warps of 17 to 32 lines
  // --------------------------------------------------------------
  function automatic wmc_warp overflow_case(int kind, bit write);
    int number [WARP_THREADS];
    for (int t = 0; t < WARP_THREADS; t++) begin
      int b;
      int j;
      b = t / THREADS;
      j = t % THREADS;
      case (kind)
        // 16 lines, no overflow
        0: number[t] = 4*b + j % 4;
        // a 17th line in beat 2, replayed with seven older lines
        1: number[t] = b == 0 ? j : b == 1 ? 8 + j : b == 2 ? (j == 7 ? 16 : 2*j) : random_range(0, 16);
        // 32 lines
        2: number[t] = t;
        // 16 lines after beat 2, two more in beat 3
        3: number[t] = b == 0 ? j % 6 : b == 1 ? 6 + j % 6 : b == 2 ? 12 + j % 4 : 16 + j % 2;
        // exactly 16 after beat 3
        4: number[t] = b < 3 ? 4*b + j % 4 : (j < 4 ? 12 + j : j - 4);
        // replayed beat repeated by beat 3
        5: number[t] = b == 0 ? j : b == 1 ? 8 + j : b == 2 ? 12 + j % 6 : 12 + (j + 3) % 6;
        // overflow beat with inactive threads
        6: number[t] = b == 0 ? j : b == 1 ? 8 + j : (j % 3 == 0 ? -1 : 16 + j);
        // 24 lines
        7: number[t] = t % 24;
        default: number[t] = random_range(0, random_range(16, 31));
      endcase
    end
    return numbered_warp(number, write, $sformatf("overflow case %0d", kind));
  endfunction

  task automatic run_overflow();
    int first_serial;
    set_latency(2, 30, 1'b0);
    set_credit_delay(0, 8);
    set_cross(20);
    wait_drain();
    for (int i = 0; i < TILES; i++) begin
      wmc_warp w;
      for (int kind = 0; kind < 9; kind++) begin
        push(i, overflow_case((kind + i) % 9, (i + kind) % 3 == 0));
        if (chance(40)) push(i, random_warp());
      end

      // pass 0 returns while the SM holds back beat 3
      w = overflow_case(i % 2 ? 1 : 5, 1'b0);
      w.gap[3] = 120;
      push(i, w);
      push(i, overflow_case(8, 1'b0));
      push(i, overflow_case(8, 1'b1));
    end
    wait_quiet(6000, "overflow warps");

    // On an idle tile pass 0 issues and returns while beat 3 waits.
    first_serial = u_scoreboard.serial;
    for (int n = 0; n < 4; n++) begin
      wmc_warp w;
      w = overflow_case(n % 2 ? 1 : 5, n == 3);
      w.gap[3] = 150;
      push(n, w);
    end
    wait_quiet(2000, "beat 3 held back");
    foreach (u_scoreboard.accepted_log[k])
      if (u_scoreboard.accepted_log[k].serial >= first_serial &&
          u_scoreboard.accepted_log[k].first_request_cycle > u_scoreboard.accepted_log[k].accept_cycle)
        fail($sformatf("overflow: %s sent nothing before its last beat", u_scoreboard.accepted_log[k].describe()));
  endtask

  // --------------------------------------------------------------
  // Run: credits exhausted under a many-line store
  // --------------------------------------------------------------
  task automatic wait_credits_gone(int port);
    int waited;
    waited = 0;
    while ((port == 0 ? u_cache_0.credits_free : u_cache_1.credits_free) != 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 400)
      fail($sformatf("credits: port %0d still has credits after 400 cycles", port));
  endtask

  // Tile 7's store requests on port 0, once due, must be granted
  // within eight grants of the round-robin arbiter. The highest tile
  // number is the one that a fixed priority would starve.
  task automatic watch_fairness();
    wmc_warp store;
    int      others;
    int      worst;
    store  = null;
    others = 0;
    worst  = 0;
    while (!fairness_done) begin
      @(posedge clk);
      if (store == null)
        foreach (u_scoreboard.accepted_log[k])
          if (u_scoreboard.accepted_log[k].label == "32-line store") store = u_scoreboard.accepted_log[k];
      if (cache_req_valid[0] !== 1'b1) continue;
      if (cache_req_tag[0][10:8] == 3'd7)
        others = 0;
      else if (store != null && store.requests_left > 0 && cycle > store.accept_cycle + 24) begin
        others++;
        if (others > worst) worst = others;
      end
    end
    $display("note: at most %0d grants to other tiles between grants to the waiting tile", worst);
    if (worst > 7)
      fail($sformatf("credits: a waiting tile saw %0d grants to others in a row", worst));
  endtask

  task automatic run_credits();
    bit [31:0] value;
    set_latency(4, 16, 1'b0);
    set_credit_delay(0, 6);
    wait_drain();

    fairness_done = 1'b0;
    fork
      watch_fairness();
      begin
        // other tiles take every credit of port 0
        u_cache_0.hold_credits = 1'b1;
        for (int i = 0; i < TILES - 1; i++)
          for (int n = 0; n < 2; n++)
            push(i, port_warp(4, 1'b0, 1'b0, "port 0 load"));
        wait_credits_gone(0);

        // the store, and traffic granted around it
        push(7, port_warp(32, 1'b0, 1'b1, "32-line store"));
        for (int i = 0; i < TILES - 1; i++)
          for (int n = 0; n < 4; n++)
            push(i, port_warp(random_range(1, 6), random32() & 1, chance(30), "port mix"));
        cycles(150);
        u_reg.read(REG_STATUS, value);
        if (value[20:16] !== 5'd0)
          fail($sformatf("credits: STATUS shows %0d port 0 credits while none are left", value[20:16]));

        // held credits come back in a burst, then are held again
        u_cache_0.hold_credits = 1'b0;
        cycles(40);
        u_cache_0.hold_credits = 1'b1;
        wait_credits_gone(0);
        cycles(60);

        // then slowly, then at full rate
        u_cache_0.credit_interval = 3;
        u_cache_0.hold_credits    = 1'b0;
        cycles(300);
        u_cache_0.credit_interval = 0;
        wait_quiet(10000, "credit run");
        fairness_done = 1'b1;
      end
    join

    // one credit above CACHE_CREDITS
    u_cache_0.inject_credits = 1;
    overflow_bits[0]         = 1'b1;
    cycles(20);
    expect_register(REG_STATUS, status_value(1'b0, 8'h00, CACHE_CREDITS, CACHE_CREDITS), "STATUS");
    expect_register(REG_ERROR, expected_error(), "ERROR");
    clear_errors(32'h0000_0100);
    expect_register(REG_ERROR, expected_error(), "ERROR");

    run_alternating_ports();
    run_queue_order();
    for (int i = 0; i < TILES; i++)
      push_random(i, 4, 10);
  endtask

  // --------------------------------------------------------------
  // Run: rates of a lone tile
  // --------------------------------------------------------------
  task automatic run_rates();
    int  first_serial;
    real four_sector;
    real transpose;
    int  most_cycles;
    int  fewest_cycles;

    // cache latency of 12 cycles, port to port
    set_latency(11, 11, 1'b1);
    set_credit_delay(0, 0);
    wait_drain();

    first_serial = u_scoreboard.serial;
    for (int n = 0; n < 64; n++)
      push(0, four_sector_warp(n % 2));
    wait_quiet(4000, "four-sector warps");
    four_sector = interval_since(0, first_serial, 24, 56);
    $display("FIGURE lone_tile_interval %0.2f", four_sector);

    first_serial = u_scoreboard.serial;
    for (int n = 0; n < 48; n++)
      push(0, transpose_warp(n % 2));
    wait_quiet(4000, "transpose warps");
    most_cycles   = 0;
    fewest_cycles = 1000;
    foreach (u_scoreboard.accepted_log[k]) begin
      wmc_warp w;
      w = u_scoreboard.accepted_log[k];
      if (w.serial < first_serial) continue;
      if (w.return_cycles > most_cycles) most_cycles = w.return_cycles;
      if (w.return_cycles < fewest_cycles) fewest_cycles = w.return_cycles;
    end
    if (most_cycles != 16 || fewest_cycles != 16)
      fail($sformatf("transpose: %0d to %0d return cycles a warp, expected 16", fewest_cycles, most_cycles));
    transpose = interval_since(0, first_serial, 16, 44);
    $display("FIGURE transpose_return_cycles %0d", most_cycles);
    $display("FIGURE transpose_interval %0.2f", transpose);

    // limits of the specification
    if (four_sector > 11.0)
      fail($sformatf("lone tile: a four-sector warp every %0.2f cycles, the limit is 11", four_sector));
    if (transpose > 16.5)
      fail($sformatf("transpose: a warp every %0.2f cycles, the specification states 16", transpose));
  endtask

  // --------------------------------------------------------------
  // Run: pipeline hazards
  // --------------------------------------------------------------
  task automatic run_hazards();
    bit [32:0] line_a;
    bit [32:0] line_b;
    bit [32:0] pool [6];
    int        waited;
    wmc_warp   w;

    wait_drain();
    run_waiting_pair(5);
    run_near_lines();
    run_spread_beats();

    // Reply reservation: a four-sector load on port 0 among one-sector
    // loads on port 1. The older ones fill the reply buffer, and the
    // younger ones would take each entry as it frees.
    set_latency(30, 30, 1'b1);
    set_credit_delay(0, 0);
    for (int n = 0; n < 62; n++) begin
      if (n == 2) begin
        w = four_sector_warp(1'b0);
        w.label = "reservation";
        push(2, w);
      end
      w = new_warp(1'b0, "one-sector loads");
      begin
        bit [32:0] lines [4];
        foreach (lines[k]) lines[k] = random_line(1'b1);
        for (int j = 0; j < THREADS; j++) set_thread(w, j, lines[j % 4], random_range(0, 7));
      end
      push(2, w);
    end
    wait_quiet(4000, "reservation case");
    // The wait counts from the last request of the older warps, when
    // the four-sector load became the oldest eligible load.
    begin
      longint older_last;
      older_last = 0;
      foreach (u_scoreboard.accepted_log[k]) begin
        wmc_warp seen;
        seen = u_scoreboard.accepted_log[k];
        if (seen.tile != 2) continue;
        if (seen.label == "reservation") begin
          waited = seen.request_cycle[0] - (older_last > seen.accept_cycle ? older_last : seen.accept_cycle);
          $display("note: four-sector load issued %0d cycles after it became the oldest load", waited);
          if (waited > 100)
            fail($sformatf("reservation: four-sector load waited %0d cycles behind one-sector loads", waited));
          break;
        end
        for (int r = 0; r < seen.request_count; r++)
          if (seen.request_cycle[r] > older_last) older_last = seen.request_cycle[r];
      end
    end
    run_reservation_rounds();
    run_oldest_load_entries(6);

    // Two replies for one tile in one cycle: each warp has one line
    // on each port, requested and returned in the same cycles.
    set_latency(20, 20, 1'b1);
    for (int n = 0; n < 8; n++) begin
      line_a = random_line(1'b0);
      line_b = random_line(1'b1);
      w = new_warp(1'b0, "one line a port");
      for (int t = 0; t < WARP_THREADS; t++)
        set_thread(w, t, t < 16 ? line_a : line_b, random_range(0, 31));
      push(7, w);
    end
    wait_quiet(2000, "replies in one cycle");

    set_latency(2, 60, 1'b0);
    set_credit_delay(0, 10);

    // Store then load and load then store on one line of one SM leave
    // in warp order, and two SMs on one line send a request each.
    line_a = random_line(1'b0);
    for (int n = 0; n < 6; n++) begin
      w = new_warp(n % 2 == 0, "one line, stores and loads");
      for (int t = 0; t < WARP_THREADS; t++) set_thread(w, t, line_a, random_range(0, 31));
      push(4, w);
      w = new_warp(1'b0, "one line from two SMs");
      for (int t = 0; t < WARP_THREADS; t++) set_thread(w, t, line_a, random_range(0, 31));
      push(5, w);
      w = new_warp(1'b0, "one line from two SMs");
      for (int t = 0; t < WARP_THREADS; t++) set_thread(w, t, line_a, random_range(0, 31));
      push(6, w);
    end

    // Stale hits: every warp of tile 0 uses the same two lines, so
    // each must allocate afresh after the table is cleared.
    line_a = random_line(1'b0);
    line_b = random_line(1'b1);
    for (int n = 0; n < 24; n++) begin
      w = new_warp(n % 3 == 2, "same lines");
      for (int t = 0; t < WARP_THREADS; t++)
        set_thread(w, t, t % 2 ? line_a : line_b, random_range(0, 31));
      push(0, w);
    end
    push(0, overflow_case(1, 1'b0));
    for (int n = 0; n < 4; n++) begin
      w = new_warp(1'b0, "same lines after overflow");
      for (int t = 0; t < WARP_THREADS; t++)
        set_thread(w, t, t % 3 ? line_a : line_b, random_range(0, 31));
      push(0, w);
    end

    // Stale thread records: slots of tile 1 are reused by stores,
    // empty warps and partial masks on the lines of earlier loads.
    for (int round = 0; round < 5; round++) begin
      w = new_warp(1'b0, "full load");
      for (int t = 0; t < WARP_THREADS; t++) set_thread(w, t, line_a, t);
      push(1, w);
      w = new_warp(1'b1, "store");
      for (int t = 0; t < WARP_THREADS; t++) set_thread(w, t, t % 2 ? line_a : line_b, t);
      push(1, w);
      push(1, new_warp(1'b0, "empty"));
      w = new_warp(1'b0, "partial load");
      for (int t = 0; t < WARP_THREADS; t++)
        if (chance(25)) set_thread(w, t, t % 2 ? line_a : line_b, t);
      push(1, w);
      w = new_warp(1'b0, "last beat only");
      for (int t = 3*THREADS; t < WARP_THREADS; t++) set_thread(w, t, line_a, random_range(0, 31));
      push(1, w);
    end

    // Back-to-back beats on lines allocated one and two beats before,
    // each beat taking four lines of a window that moves by one
    foreach (pool[k]) pool[k] = random_line(k % 2);
    for (int n = 0; n < 20; n++) begin
      w = new_warp(n % 4 == 3, "pool of six lines");
      for (int t = 0; t < WARP_THREADS; t++)
        set_thread(w, t, pool[(t / THREADS + n + random_range(0, 3)) % 6], random_range(0, 31));
      push(3, w);
    end
    w = new_warp(1'b0, "lines of the previous beat");
    for (int t = 0; t < WARP_THREADS; t++) begin
      int b;
      b = t / THREADS;
      case (b)
        0: set_thread(w, t, pool[t % 2], 8*b + t % 8);
        1: set_thread(w, t, pool[t % 3], 8*b + t % 8);
        2: set_thread(w, t, pool[2 + t % 2], 8*b + t % 8);
        default: set_thread(w, t, t % 2 ? pool[0] : pool[3], 8*b + t % 8);
      endcase
    end
    push(3, w);
    wait_quiet(6000, "hazard cases");

    // Counterexamples of the protocol models follow. First, every warp
    // slot is held by slow replies, so beat 0 of the next warp waits in
    // S5 across the clear of the table of the warp ahead, on its lines.
    set_latency(100, 150, 1'b0);
    line_a = random_line(1'b0);
    line_b = random_line(1'b1);
    for (int n = 0; n < 16; n++) begin
      w = new_warp(1'b0, "slots held, same lines");
      for (int t = 0; t < WARP_THREADS; t++)
        set_thread(w, t, t % 2 ? line_a : line_b, random_range(0, 31));
      push(1, w);
    end
    wait_quiet(4000, "slots held");

    // Warps whose first beats are empty, followed at once by more
    // warps that could take their slot too early
    set_latency(20, 40, 1'b0);
    for (int n = 0; n < 6; n++) begin
      w = new_warp(1'b0, "empty first beat");
      set_thread(w, THREADS + 1, line_a, random_range(0, 31));
      push(2, w);
      push(2, random_warp());
    end
    wait_quiet(4000, "empty first beats");

    // Stores that cannot issue hold every slot, then loads on the same
    // lines reuse those slots, and their pass 0 returns before their
    // last beat is taken.
    set_latency(2, 20, 1'b0);
    foreach (pool[k]) pool[k] = random_line(k % 2);
    u_cache_0.hold_credits = 1'b1;
    u_cache_1.hold_credits = 1'b1;
    for (int n = 0; n < 8; n++) begin
      bit [32:0] lines [4];
      foreach (lines[k]) lines[k] = random_line(k % 2);
      w = new_warp(1'b1, "store holding a slot");
      for (int t = 0; t < WARP_THREADS; t++)
        set_thread(w, t, t < 8 ? pool[t % 6] : lines[t % 4], random_range(0, 31));
      push(3, w);
    end
    cycles(300);
    u_cache_0.hold_credits = 1'b0;
    u_cache_1.hold_credits = 1'b0;
    wait_quiet(4000, "stores holding slots");
    for (int n = 0; n < 8; n++) begin
      w = overflow_case(1, 1'b0);
      for (int t = 0; t < THREADS; t++)
        if (t < 6) w.addr[t] = {pool[t], w.addr[t][6:0]};
      w.label  = "load reusing a store slot";
      w.gap[3] = 40;
      push(3, w);
    end
    wait_quiet(4000, "loads reusing store slots");

    // The heads of both ports are loads of four sectors, which
    // together need the whole reply buffer.
    set_latency(20, 20, 1'b1);
    for (int n = 0; n < 16; n++) begin
      line_a = random_line(1'b0);
      line_b = random_line(1'b1);
      w = new_warp(1'b0, "four sectors on each port");
      for (int t = 0; t < WARP_THREADS; t++)
        set_thread(w, t, t % 2 ? line_a : line_b, t);
      push(4, w);
    end
    wait_quiet(4000, "four sectors on each port");

    // first-line latency of an idle tile
    push(4, virus_warp(1'b0));
    wait_quiet(400, "latency warp");
    w = u_scoreboard.accepted_log.size() > 0 ? u_scoreboard.accepted_log[$] : new_warp(1'b0, "");
    $display("note: first-line latency of idle tile 4 is %0d cycles", w.first_request_cycle - 1 - w.first_beat_cycle);

    // every slot freed only after its last thread
    run_late_threads();
  endtask

  // --------------------------------------------------------------
  // Run: register map
  // --------------------------------------------------------------
  task automatic run_registers();
    bit [5:0]  unmapped [6] = '{6'h03, 6'h0f, 6'h1e, 6'h1f, 6'h20, 6'h3f};
    bit [31:0] value;
    wmc_warp   w;
    bit        completed;

    // accesses in the drain window
    cycles(20);
    expect_register(REG_STATUS, status_value(1'b1, 8'h00, CACHE_CREDITS, CACHE_CREDITS), "STATUS in the drain window");
    u_reg.write(REG_ENABLE, 32'h0f);
    expect_register(REG_ENABLE, 32'h0f, "ENABLE in the drain window");
    u_reg.write(REG_ENABLE, 32'hff);
    wait_drain();

    // stray beats first after the reset, then sequences broken in mid-warp
    run_broken_beats(9, 10);
    run_broken_beats(0, 8);
    clear_errors(32'h00ff_0000);
    check_registers();
    run_dropped_sectors();

    // back-to-back reads, each request raised as the last acknowledge falls
    u_reg.read(REG_ENABLE, value);
    for (int n = 0; n < 4; n++) begin
      u_reg.access(1'b0, n % 2 ? REG_STATUS : REG_ENABLE, '0, 1'b0, value, completed);
      if (!completed || value !== (n % 2 ? status_value(1'b0, 8'h00, CACHE_CREDITS, CACHE_CREDITS) : expected_enable))
        fail($sformatf("back-to-back register read %0d gave %08h", n, value));
    end
    foreach (unmapped[k])
      expect_register(unmapped[k], 32'h0, "unmapped");

    // writes that must be ignored
    u_reg.write(REG_STATUS, '1);
    u_reg.write(REG_WARPS + 2, '1);
    u_reg.write(REG_REQUESTS + 1, '1);
    u_reg.write(REG_REPLIES, '1);
    u_reg.write(REG_UNMATCHED, '1);
    u_reg.write(REG_DROPPED, '1);
    foreach (unmapped[k])
      u_reg.write(unmapped[k], '1);
    check_registers();
    foreach (unmapped[k])
      expect_register(unmapped[k], 32'h0, "unmapped");

    // tile enables
    u_reg.write(REG_ENABLE, 32'h0);
    expected_enable             = 32'h0;
    u_scoreboard.disabled_tiles = 8'hff;
    for (int i = 0; i < TILES; i++)
      push(i, random_warp());
    cycles(80);
    expect_register(REG_STATUS, status_value(1'b0, 8'h00, CACHE_CREDITS, CACHE_CREDITS), "STATUS");
    u_scoreboard.disabled_tiles = 8'h0f;
    u_reg.write(REG_ENABLE, 32'hffff_fff0);
    expected_enable = 32'h0000_00f0;
    expect_register(REG_ENABLE, expected_enable, "ENABLE");
    cycles(100);
    u_scoreboard.disabled_tiles = 8'h00;
    u_reg.write(REG_ENABLE, 32'hff);
    expected_enable = 32'hff;
    wait_quiet(2000, "enable case");

    // enable cleared in the middle of a warp
    w = random_warp();
    w.gap[2] = 150;
    push(0, w);
    do @(posedge clk); while (!(u_scoreboard.synced[0] && u_scoreboard.expected_beat[0] == 2));
    u_reg.write(REG_ENABLE, 32'hfe);
    expected_enable             = 32'hfe;
    u_scoreboard.disabled_tiles = 8'h01;
    cycles(200);
    u_scoreboard.disabled_tiles = 8'h00;
    u_reg.write(REG_ENABLE, 32'hff);
    expected_enable = 32'hff;
    wait_quiet(2000, "enable in mid-warp");

    // Busy and credit fields with replies held back. One sector a line
    // keeps the reply reservations within the buffer.
    set_latency(300, 300, 1'b1);
    w = new_warp(1'b0, "status");
    begin
      bit [32:0] lines [4];
      lines[0] = random_line(1'b0);
      lines[1] = random_line(1'b0);
      lines[2] = random_line(1'b0);
      lines[3] = random_line(1'b1);
      for (int t = 0; t < WARP_THREADS; t++) set_thread(w, t, lines[t % 4], random_range(0, 7));
    end
    push(3, w);
    cycles(60);
    if (u_cache_0.credits_free != CACHE_CREDITS - 3 || u_cache_1.credits_free != CACHE_CREDITS - 1)
      fail($sformatf("status case: the cache saw %0d and %0d credits left, expected 13 and 15",
                     u_cache_0.credits_free, u_cache_1.credits_free));
    expect_register(REG_STATUS, status_value(1'b0, 8'h08, CACHE_CREDITS - 3, CACHE_CREDITS - 1), "STATUS");
    set_latency(4, 20, 1'b0);
    wait_quiet(1000, "status case");

    // event counters
    for (int i = 0; i < TILES; i++)
      push_random(i, 6, 10);
    wait_quiet(4000, "counter traffic");
    check_registers();

    // Dropped beats: a stray beat, beats after a reset-free resync, and
    // warps cut short by an unexpected beat, which still complete.
    w = random_warp();
    w.beat_order = '{1};
    push(3, w);
    w = random_warp();
    w.beat_order = '{2, 3};
    push(6, w);
    w = random_warp();
    w.beat_order = '{0, 1, 0, 1, 2, 3};
    push(2, w);
    w = random_warp();
    w.write      = 1'b1;
    w.beat_order = '{0, 2, 3};
    push(4, w);
    for (int i = 0; i < TILES; i++)
      push_random(i, 2, 0);
    wait_quiet(2000, "stray beats");
    u_cache_0.inject_tag    = {3'd5, 3'd2, 1'b0, 4'd7};
    u_cache_0.inject_sector = 2'd1;
    u_cache_0.inject_reply  = 1'b1;
    unmatched_bits[5]       = 1'b1;
    expected_unmatched++;
    cycles(20);
    u_cache_1.inject_credits = 1;
    overflow_bits[1]         = 1'b1;
    cycles(20);
    check_registers();

    // write one to clear
    clear_errors(32'h0);
    expect_register(REG_ERROR, expected_error(), "ERROR");
    clear_errors(32'h0008_0000);
    expect_register(REG_ERROR, expected_error(), "ERROR");
    clear_errors(32'h0000_0220);
    expect_register(REG_ERROR, expected_error(), "ERROR");
    w = random_warp();
    w.beat_order = '{3};
    push(3, w);
    wait_quiet(200, "stray beat");
    expect_register(REG_ERROR, expected_error(), "ERROR");
    clear_errors(32'hffff_ffff);
    expect_register(REG_ERROR, 32'h0, "ERROR");

    // tiles take warps again after the drops
    for (int i = 0; i < TILES; i++)
      push_random(i, 3, 0);
    wait_quiet(4000, "traffic after drops");
  endtask

  // --------------------------------------------------------------
  // Run: core reset alone
  // --------------------------------------------------------------
  task automatic run_reset_core();
    bit [31:0] value;
    bit        completed;
    int        length;
    int        made_before;
    int        made_after;
    bit [7:0]  waiting;

    set_latency(5, 40, 1'b0);
    set_credit_delay(0, 10);
    u_cache_0.spread_after_reset = 1'b1;
    u_cache_1.spread_after_reset = 1'b1;
    wait_drain();

    // Tile 0 streams one-line stores so that its port stays ready and
    // the reset lands after each beat in turn.
    for (int k = 0; k < BEATS; k++) begin
      for (int n = 0; n < 30; n++)
        push(0, spread_warp(1, 1'b1, "store stream"));
      for (int i = 1; i < TILES; i++)
        push_random(i, 12, 10);
      cycles(80 + 5*k);
      do @(posedge clk);
      while (!(sm_req_valid[0] === 1'b1 && sm_req_ready[0] === 1'b1 && sm_req_beat[0] == (k + 1) % BEATS));
      #(DRIVE_DELAY) rst_n = 1'b0;
      forget_core_state();
      repeat (k == 0 ? CORE_RESET_MIN : CORE_RESET_MIN + random_range(0, 24)) @(posedge clk);
      #(DRIVE_DELAY) rst_n = 1'b1;

      // register access in the first reg_clk cycle after the reset
      @(posedge reg_clk);
      u_reg.access(1'b0, REG_STATUS, '0, 1'b0, value, completed);
      if (!completed || value !== status_value(1'b1, 8'h00, CACHE_CREDITS, CACHE_CREDITS))
        fail($sformatf("STATUS read after the core reset gave %08h (%s)", value, completed ? "completed" : "not completed"));
      expect_register(REG_WARPS, 32'h0, "WARPS_0");

      // the SM ports open when the drain window ends
      do @(posedge clk); while (u_scoreboard.since_release < DRAIN_CYCLES);
      waiting = sm_req_valid;
      repeat (12) begin
        @(posedge clk);
        waiting &= ~(sm_req_valid & sm_req_ready);
      end
      if (waiting != '0)
        fail($sformatf("tiles %08b took no beat in the 12 cycles after the drain window", waiting));
      send_queue[0].delete();
      cycles(120);
    end
    for (int b = 0; b < BEATS; b++)
      $display("note: core reset after beat %0d of tile 0: %0d times", b, u_scoreboard.reset_after_beat[0][b]);

    // Core reset swept across a register read of ENABLE. The read
    // returns the value written before or the reset value, never
    // anything else.
    measure_transfer(length);
    made_before = 0;
    made_after  = 0;
    for (int d = 0; d <= length + 2; d++) begin
      u_reg.write(REG_ENABLE, 32'h5a);
      fork
        u_reg.access(1'b0, REG_ENABLE, '0, 1'b1, value, completed);
        begin
          do @(posedge clk); while (reg_req !== 1'b1);
          repeat (d) @(posedge clk);
          #(DRIVE_DELAY) rst_n = 1'b0;
          forget_core_state();
          repeat (CORE_RESET_MIN) @(posedge clk);
          #(DRIVE_DELAY) rst_n = 1'b1;
        end
      join
      if (!completed)
        fail($sformatf("register read with a core reset %0d cycles in did not complete", d));
      else if (value === 32'h5a)
        made_before++;
      else if (value === 32'hff)
        made_after++;
      else
        fail($sformatf("register read with a core reset %0d cycles in returned %08h", d, value));
    end
    $display("note: core reset across a %0d-cycle read: %0d reads made before it, %0d after",
             length, made_before, made_after);

    // The same for a write of ENABLE, which survives only if the core
    // made it after the reset.
    made_before = 0;
    made_after  = 0;
    for (int d = 0; d <= length + 2; d += 2) begin
      fork
        u_reg.access(1'b1, REG_ENABLE, 32'ha5, 1'b1, value, completed);
        begin
          do @(posedge clk); while (reg_req !== 1'b1);
          repeat (d) @(posedge clk);
          #(DRIVE_DELAY) rst_n = 1'b0;
          forget_core_state();
          repeat (CORE_RESET_MIN) @(posedge clk);
          #(DRIVE_DELAY) rst_n = 1'b1;
        end
      join
      if (!completed)
        fail($sformatf("register write with a core reset %0d cycles in did not complete", d));
      u_reg.read(REG_ENABLE, value);
      if (value === 32'hff)
        made_before++;
      else if (value === 32'ha5)
        made_after++;
      else
        fail($sformatf("ENABLE reads %08h after a write with a core reset %0d cycles in", d, value));
      u_reg.write(REG_ENABLE, 32'hff);
    end
    $display("note: core reset across a write: %0d writes made before it, %0d after", made_before, made_after);
    wait_drain();
    for (int i = 0; i < TILES; i++)
      push_random(i, 6, 10);
  endtask

  // --------------------------------------------------------------
  // Run: register reset alone
  // --------------------------------------------------------------
  task automatic run_reset_reg();
    bit [31:0] value;
    bit [31:0] known;
    bit [31:0] written;
    bit [31:0] after;
    bit        completed;
    bit        completed_after;
    int        length;

    set_latency(2, 30, 1'b0);
    set_credit_delay(0, 8);
    wait_drain();
    measure_transfer(length);
    length = int'(real'(length) * period_ns / reg_period_ns) + 3;

    known = 32'hff;
    fork
      // traffic in the core domain throughout
      for (int n = 0; n < 8; n++) begin
        for (int i = 0; i < TILES; i++)
          push_random(i, 3, 40);
        cycles(300);
      end

      // Tile 7 may be disabled for a while by these writes, which is
      // why its enable bit is the one that changes.
      for (int d = -1; d <= length; d++)
        for (int op = 0; op < 2; op++) begin
          written = known == 32'hff ? 32'h7f : 32'hff;
          fork
            u_reg.access(op == 1, REG_ENABLE, written, 1'b1, value, completed);
            begin
              @(posedge reg_clk);
              repeat (d + 1) @(posedge reg_clk);
              #(DRIVE_DELAY) reg_rst_n = 1'b0;
              repeat (REGISTER_RESET_MIN) @(posedge reg_clk);
              #(DRIVE_DELAY) reg_rst_n = 1'b1;
            end
          join
          if (completed && op == 0 && value !== known)
            fail($sformatf("ENABLE read with a register reset %0d cycles in gave %08h, expected %08h", d, value, known));
          if (completed && op == 1)
            known = written;

          // access in the first reg_clk cycle after the reset
          u_reg.access(1'b0, REG_ENABLE, '0, 1'b0, after, completed_after);
          if (!completed_after)
            fail($sformatf("ENABLE read right after a register reset (%0d cycles in) did not complete", d));
          else if (op == 1 && !completed && (after === known || after === written))
            known = after;
          else if (after !== known)
            fail($sformatf("ENABLE reads %08h after a register reset %0d cycles into a %s, expected %08h",
                           after, d, op == 1 ? "write" : "read", known));
        end
    join
    u_reg.write(REG_ENABLE, 32'hff);
    expected_enable = 32'hff;
  endtask

  // --------------------------------------------------------------
  // Run: both resets together
  // --------------------------------------------------------------
  task automatic run_reset_both();
    bit [31:0] value;
    bit        completed;
    int        length;

    // The first resets start from whatever state the design powered
    // up in, with no traffic and no register transfer.
    cycles(20);
    both_resets(0);
    first_register_cycle();
    u_reg.access(1'b0, REG_ENABLE, '0, 1'b0, value, completed);
    if (!completed || value !== 32'hff)
      fail($sformatf("ENABLE after the first resets reads %08h (%s)", value, completed ? "completed" : "not completed"));
    expect_register(REG_STATUS, status_value(1'b1, 8'h00, CACHE_CREDITS, CACHE_CREDITS), "STATUS");

    // traffic in flight at the first reset of the sweep
    set_latency(4, 30, 1'b0);
    set_credit_delay(0, 8);
    u_cache_0.spread_after_reset = 1'b1;
    u_cache_1.spread_after_reset = 1'b1;
    wait_drain();
    for (int i = 0; i < TILES; i++)
      push_random(i, 8, 10);
    cycles(100);

    measure_transfer(length);
    for (int d = 0; d <= length + 2; d++) begin
      u_reg.write(REG_ENABLE, 32'h5a);
      fork
        u_reg.access(1'b0, REG_ENABLE, '0, 1'b1, value, completed);
        begin
          do @(posedge clk); while (reg_req !== 1'b1);
          repeat (d) @(posedge clk);
          both_resets(4 * (d % 5) - 8);
        end
      join
      if (completed && value !== 32'h5a && value !== 32'hff)
        fail($sformatf("ENABLE read with both resets %0d cycles in returned %08h", d, value));
      first_register_cycle();
      u_reg.access(1'b0, REG_ENABLE, '0, 1'b0, value, completed);
      if (!completed || value !== 32'hff)
        fail($sformatf("ENABLE read right after both resets (%0d cycles in) gave %08h (%s)", d, value,
                       completed ? "completed" : "not completed"));
    end
    wait_drain();
    for (int i = 0; i < TILES; i++)
      push_random(i, 6, 10);
  endtask

  // --------------------------------------------------------------
  // Run: drain window
  // --------------------------------------------------------------
  task automatic run_drain();
    set_latency(60, 250, 1'b0);
    set_credit_delay(0, 40);
    u_cache_0.spread_after_reset = 1'b1;
    u_cache_1.spread_after_reset = 1'b1;
    wait_drain();
    // Store credits are outstanding at the reset as well as loads.
    for (int i = 0; i < TILES; i++) begin
      push_random(i, 10, 0);
      push(i, port_warp(8, i % 2, 1'b1, "store at the reset"));
    end
    cycles(250);
    $display("note: %0d sectors and credits outstanding at the core reset",
             u_cache_0.outstanding() + u_cache_1.outstanding());
    for (int i = 0; i < TILES; i++)
      send_queue[i].delete();
    core_reset(CORE_RESET_MIN);

    // Stale replies and credits keep arriving through the window and
    // must change nothing.
    while (u_scoreboard.since_release < DRAIN_CYCLES - 100) begin
      expect_register(REG_STATUS, status_value(1'b1, 8'h00, CACHE_CREDITS, CACHE_CREDITS), "STATUS in the drain window");
      expect_register(REG_ERROR, 32'h0, "ERROR in the drain window");
    end
    wait_drain();
    if (u_cache_0.outstanding() + u_cache_1.outstanding() != 0)
      fail("drain: the cache model still holds items from before the reset");

    // the warps that the SMs were sending resume after the window
    wait_quiet(4000, "warps after the drain window");
    check_registers();

    // a reply with an unknown tag after the window
    u_cache_1.inject_tag    = {3'd6, 3'd1, 1'b1, 4'd3};
    u_cache_1.inject_sector = 2'd2;
    u_cache_1.inject_reply  = 1'b1;
    unmatched_bits[6]       = 1'b1;
    expected_unmatched++;
    cycles(20);
    check_registers();
    for (int i = 0; i < TILES; i++)
      push_random(i, 8, 10);
  endtask

  // --------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------
  // About twice the simulated time that each run needs
  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "reset_core": watchdog_ns = 40000.0;
      "reset_both": watchdog_ns = 30000.0;
      "registers":  watchdog_ns = 25000.0;
      "hazards":    watchdog_ns = 25000.0;
      "credits":    watchdog_ns = 25000.0;
      "drain":      watchdog_ns = 20000.0;
      default:      watchdog_ns = 15000.0;
    endcase
    #(watchdog_ns);
    fail($sformatf("watchdog: %s did not finish in %0.0f ns", test_name, watchdog_ns));
    u_scoreboard.report_open();
    $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------
  initial begin
    int unsigned name_hash;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    name_hash = 0;
    for (int k = 0; k < test_name.len(); k++)
      name_hash = name_hash * 31 + test_name[k];
    seed_random(name_hash ^ seed);
    for (int k = 0; k < 12; k++)
      common_lines.push_back(random_line(k % 2));

    // power-on reset, except where the run starts from an unknown state
    if (test_name == "reset_both") begin
      rst_n     = 1'b1;
      reg_rst_n = 1'b1;
    end
    else
      fork
        begin
          repeat (16) @(posedge clk);
          #(DRIVE_DELAY) rst_n = 1'b1;
        end
        begin
          repeat (6) @(posedge reg_clk);
          #(DRIVE_DELAY) reg_rst_n = 1'b1;
        end
      join

    case (test_name)
      "workload":   run_workload();
      "random":     run_random();
      "overflow":   run_overflow();
      "credits":    run_credits();
      "reset_core": run_reset_core();
      "reset_reg":  run_reset_reg();
      "reset_both": run_reset_both();
      "rates":      run_rates();
      "hazards":    run_hazards();
      "registers":  run_registers();
      "drain":      run_drain();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(6000, "end of run");
    check_registers();
    $display("note: %0d warps completed, %0d register transfers", u_scoreboard.completed, u_reg.transfers);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
