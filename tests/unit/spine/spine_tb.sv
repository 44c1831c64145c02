// ==============================================================
// spine_tb.sv  Unit testbench of the spine
// ==============================================================

`timescale 1ns/1ps

module spine_tb;

  import wmc_pkg::*;

  localparam real CLK_HALF     = 0.4715;
  localparam real REG_CLK_HALF = 2.5;
  localparam int  COUNTERS     = TILES + 2 * PORTS + 2;

  // ==============================================================
  // Clocks and device
  // ==============================================================

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en   = 1'b0;
  logic test_mode = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // reg_clk starts at an odd offset so its edges wander against clk
  initial begin
    #1.313;
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  logic                                           tile_rst_n;
  logic [TILES-1:0]                               tile_enable;
  logic [TILES-1:0][PORTS-1:0]                    issue_valid     = '0;
  logic [TILES-1:0][PORTS-1:0][LINE_BITS-1:0]     issue_line      = '0;
  logic [TILES-1:0][PORTS-1:0][3:0]               issue_sectors   = '0;
  logic [TILES-1:0][PORTS-1:0]                    issue_write     = '0;
  logic [TILES-1:0][PORTS-1:0][TILE_TAG_BITS-1:0] issue_tag       = '0;
  logic [TILES-1:0][PORTS-1:0]                    issue_credit;
  logic [PORTS-1:0][TILES-1:0]                    reply_valid;
  logic [PORTS-1:0][TILE_TAG_BITS-1:0]            reply_tag;
  logic [PORTS-1:0][1:0]                          reply_sector;
  logic [PORTS-1:0][SECTOR_BITS-1:0]              reply_data;
  logic [TILES-1:0]                               event_warp      = '0;
  logic [TILES-1:0]                               event_dropped   = '0;
  logic [TILES-1:0]                               event_unmatched = '0;
  logic [TILES-1:0]                               busy            = '0;
  logic [PORTS-1:0]                               cache_req_valid;
  logic [PORTS-1:0][LINE_BITS-1:0]                cache_req_line;
  logic [PORTS-1:0][3:0]                          cache_req_sectors;
  logic [PORTS-1:0]                               cache_req_write;
  logic [PORTS-1:0][CACHE_TAG_BITS-1:0]           cache_req_tag;
  logic [PORTS-1:0]                               cache_req_credit = '0;
  logic [PORTS-1:0]                               cache_rsp_valid  = '0;
  logic [PORTS-1:0][CACHE_TAG_BITS-1:0]           cache_rsp_tag    = '0;
  logic [PORTS-1:0][1:0]                          cache_rsp_sector = '0;
  logic [PORTS-1:0][SECTOR_BITS-1:0]              cache_rsp_data   = '0;
  logic                                           reg_req          = 1'b0;
  logic                                           reg_write        = 1'b0;
  logic [5:0]                                     reg_addr         = '0;
  logic [31:0]                                    reg_wdata        = '0;
  logic                                           reg_ack;
  logic [31:0]                                    reg_rdata;

  wmc_spine dut (.*);

  // ==============================================================
  // Error count and watchdog
  // ==============================================================

  int errors = 0;

  // Outputs are judged only once the first reset has acted
  bit started = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endtask

  initial begin
    #400000;
    $display("ERROR watchdog expired");
    $display("SPINE FAIL");
    $finish;
  end

  // ==============================================================
  // Tile models
  // ==============================================================

  // Each tile port keeps its own credit count and sends a pending
  // request whenever it holds a credit. Inputs are driven at the falling
  // edge, because the buffer entries sit behind clock gates. A credit seen
  // on the pin is spent TILE_CREDIT_LAG cycles later, as in the tile, whose
  // credit input register, counter and issue register each take a cycle.
  localparam int TILE_CREDIT_LAG = 3;

  typedef struct packed {
    logic [LINE_BITS-1:0]     line;
    logic [3:0]               sectors;
    logic                     write;
    logic [TILE_TAG_BITS-1:0] tag;
  } request_t;

  request_t pending  [TILES][PORTS][$];
  request_t expected [TILES][PORTS][$];
  int       tile_credits [TILES][PORTS];
  int       credit_ready [TILES][PORTS][$];
  int       issue_cycle  [TILES][PORTS];
  int       credit_cycle [TILES][PORTS];
  int       tile_cycle     = 0;
  int       issued_total   = 0;
  int       received_total = 0;

  initial begin
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < PORTS; p++) begin
        tile_credits[t][p] = SPINE_DEPTH;
        issue_cycle[t][p]  = -1;
        credit_cycle[t][p] = -1;
      end
    end
  end

  function automatic request_t random_request(input int port);
    request_t request;
    request.line    = {$urandom, 1'b0};
    request.line[0] = port[0];
    request.sectors = 4'($urandom_range(1, 15));
    request.write   = 1'($urandom);
    request.tag     = 8'($urandom);
    return request;
  endfunction

  task automatic queue_requests(input int tile, input int port, input int count);
    for (int index = 0; index < count; index++) begin
      pending[tile][port].push_back(random_request(port));
    end
  endtask

  always @(negedge clk) begin
    tile_cycle++;
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (started && issue_credit[t][p] === 1'b1) begin
          credit_ready[t][p].push_back(tile_cycle + TILE_CREDIT_LAG);
        end
        while ((credit_ready[t][p].size() > 0) && (credit_ready[t][p][0] <= tile_cycle)) begin
          void'(credit_ready[t][p].pop_front());
          tile_credits[t][p]++;
          credit_cycle[t][p] = tile_cycle;
          if (tile_credits[t][p] > SPINE_DEPTH) begin
            fail($sformatf("tile %0d port %0d holds %0d credits", t, p, tile_credits[t][p]));
          end
        end
        if (tile_rst_n && (pending[t][p].size() > 0) && (tile_credits[t][p] > 0)) begin
          request_t request;
          request = pending[t][p].pop_front();
          issue_valid[t][p]   = 1'b1;
          issue_line[t][p]    = request.line;
          issue_sectors[t][p] = request.sectors;
          issue_write[t][p]   = request.write;
          issue_tag[t][p]     = request.tag;
          expected[t][p].push_back(request);
          tile_credits[t][p]--;
          issue_cycle[t][p] = tile_cycle;
          issued_total++;
        end else begin
          issue_valid[t][p]   = 1'b0;
          issue_line[t][p]    = 'x;
          issue_sectors[t][p] = 'x;
          issue_write[t][p]   = 'x;
          issue_tag[t][p]     = 'x;
        end
      end
    end
  end

  // ==============================================================
  // Cache model
  // ==============================================================

  // credit_delay < 0 holds every credit until release_credits is called
  int cache_credits [PORTS];
  int held_credits  [PORTS];
  int credit_delay  = 1;
  int credit_due    [PORTS][$];
  int cycle         = 0;
  int grant_log     [PORTS][$];
  int send_log      [PORTS][$];

  // Credits that a test returns beside the model's own
  logic [PORTS-1:0] extra_credit = '0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      cache_credits[p] = CACHE_CREDITS;
      held_credits[p]  = 0;
    end
  end

  task automatic release_credits(input int port, input int count);
    held_credits[port] -= count;
    for (int index = 0; index < count; index++) begin
      credit_due[port].push_back(cycle + 1 + index);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    for (int p = 0; p < PORTS; p++) begin
      if (started && cache_req_valid[p] === 1'b1) begin
        int       tile;
        request_t seen;
        tile = int'(cache_req_tag[p][CACHE_TAG_BITS-1 -: 3]);
        seen = '{cache_req_line[p], cache_req_sectors[p], cache_req_write[p], cache_req_tag[p][TILE_TAG_BITS-1:0]};
        received_total++;
        grant_log[p].push_back(tile);
        send_log[p].push_back(cycle);
        if (cache_credits[p] <= 0) begin
          fail($sformatf("port %0d sent a request without a cache credit", p));
        end
        cache_credits[p]--;
        if (expected[tile][p].size() == 0) begin
          fail($sformatf("port %0d sent a request that tile %0d never issued", p, tile));
        end else if (seen !== expected[tile][p][0]) begin
          fail($sformatf("port %0d tile %0d request %h, expected %h", p, tile, seen, expected[tile][p][0]));
          void'(expected[tile][p].pop_front());
        end else begin
          void'(expected[tile][p].pop_front());
        end
        if (credit_delay < 0) begin
          held_credits[p]++;
        end else begin
          credit_due[p].push_back(cycle + credit_delay + int'($urandom_range(0, 3)));
        end
      end
      cache_req_credit[p] = extra_credit[p];
      if ((credit_due[p].size() > 0) && (credit_due[p][0] <= cycle)) begin
        void'(credit_due[p].pop_front());
        cache_req_credit[p] = 1'b1;
        cache_credits[p]++;
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while (issued_total != received_total || pending_count() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests still open after %0d cycles: issued %0d, sent %0d, pending %0d",
                       limit, issued_total, received_total, pending_count()));
        return;
      end
    end
  endtask

  function automatic int pending_count();
    int count = 0;
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < PORTS; p++) begin
        count += pending[t][p].size();
      end
    end
    return count;
  endfunction

  // ==============================================================
  // Register port
  // ==============================================================

  int reg_ack_rises = 0;
  logic reg_ack_last = 1'b0;

  always @(negedge reg_clk) begin
    if (started && reg_ack === 1'b1 && reg_ack_last !== 1'b1) begin
      reg_ack_rises++;
    end
    reg_ack_last = reg_ack;
  end

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (waited >= 200) begin
      fail($sformatf("no acknowledge for address %h", address));
    end
    read_data = reg_rdata;
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
    if (waited >= 200) begin
      fail($sformatf("acknowledge stuck for address %h", address));
    end
  endtask

  task automatic reg_write_word(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_check(input logic [5:0] address, input logic [31:0] want, input string name);
    logic [31:0] value;
    reg_access(1'b0, address, 'x, value);
    if (value !== want) begin
      fail($sformatf("%s (0x%h) read %h, expected %h", name, address, value, want));
    end
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 'x, value);
  endtask

  // ==============================================================
  // Resets
  // ==============================================================

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_drain_end();
    int waited = 0;
    while (dut.draining !== 1'b0 && waited < 2 * DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(2);
  endtask

  // No access may complete in the core while its reset is active
  always @(posedge clk) begin
    if (dut.core_rst_n === 1'b0 && dut.u_registers.access === 1'b1) begin
      fail("register access made during a core reset");
    end
  end

  // ==============================================================
  // Tests
  // ==============================================================

  // --------------------------------------------------------------
  // Pass-through latency and credit return
  // --------------------------------------------------------------

  task automatic test_bypass();
    int latency;
    int credit_seen;
    $display("test bypass");
    credit_delay = 1;
    wait_cycles(4);

    // Queued between falling edges, the request is issued at the next one
    @(posedge clk);
    queue_requests(5, 1, 1);
    latency      = -1;
    credit_seen  = -1;
    for (int index = 1; index <= 6; index++) begin
      @(negedge clk);
      if (cache_req_valid[1] === 1'b1 && latency < 0) begin
        latency = index;
      end
      if (issue_credit[5][1] === 1'b1 && credit_seen < 0) begin
        credit_seen = index;
      end
    end

    // Issued at the first falling edge, taken into the input register,
    // then sent and credited one cycle later
    if (latency != 3) begin
      fail($sformatf("pass-through request seen at falling edge %0d, expected 3", latency));
    end
    if (credit_seen != 3) begin
      fail($sformatf("pass-through credit seen at falling edge %0d, expected 3", credit_seen));
    end
    wait_drained(100);
  endtask

  // --------------------------------------------------------------
  // Credit loop and sustained rate of one tile
  // --------------------------------------------------------------

  // The loop runs from a request leaving the tile to its credit being
  // spent again. One tile alone can send SPINE_DEPTH requests per loop on
  // each port, at most one a cycle.
  task automatic test_rate();
    int  loop;
    int  first;
    int  last;
    real rate;
    real expected_rate;
    $display("test rate");
    credit_delay = 1;
    wait_cycles(10);

    queue_requests(3, 0, 1);
    wait_drained(100);
    wait_cycles(10);
    loop = credit_cycle[3][0] - issue_cycle[3][0];
    $display("credit loop %0d cycles", loop);
    if (loop != 5) begin
      fail($sformatf("credit loop of %0d cycles, expected 5", loop));
    end

    expected_rate = (SPINE_DEPTH >= loop) ? 1.0 : real'(SPINE_DEPTH) / real'(loop);
    for (int p = 0; p < PORTS; p++) begin
      send_log[p].delete();
    end
    queue_requests(3, 0, 200);
    queue_requests(3, 1, 200);
    wait_drained(1000);
    for (int p = 0; p < PORTS; p++) begin
      first = send_log[p][20];
      last  = send_log[p][180];
      rate  = 160.0 / real'(last - first);
      $display("one tile on port %0d: %0.2f requests a cycle", p, rate);
      if (rate < expected_rate - 0.02 || rate > expected_rate + 0.02) begin
        fail($sformatf("port %0d rate %0.2f, expected %0.2f", p, rate, expected_rate));
      end
    end
  endtask

  // --------------------------------------------------------------
  // Round-robin order under full load
  // --------------------------------------------------------------

  task automatic test_fairness();
    int count [TILES];
    $display("test fairness");
    credit_delay = 1;
    grant_log[0].delete();
    for (int t = 0; t < TILES; t++) begin
      queue_requests(t, 0, 40);
    end
    wait_drained(2000);
    for (int t = 0; t < TILES; t++) begin
      count[t] = 0;
    end
    for (int index = 0; index < grant_log[0].size(); index++) begin
      count[grant_log[0][index]]++;
      if (index >= 8 && index < 280) begin
        if (grant_log[0][index] != ((grant_log[0][index-1] + 1) % TILES)) begin
          fail($sformatf("grant %0d went to tile %0d after tile %0d", index, grant_log[0][index], grant_log[0][index-1]));
        end
      end
    end
    for (int t = 0; t < TILES; t++) begin
      if (count[t] != 40) begin
        fail($sformatf("tile %0d got %0d grants, expected 40", t, count[t]));
      end
    end
  endtask

  // --------------------------------------------------------------
  // Cache credits gate the arbiter
  // --------------------------------------------------------------

  task automatic test_credit_gating();
    int sent_before;
    logic [31:0] status;
    $display("test credit gating");
    credit_delay = -1;
    wait_cycles(4);
    sent_before = received_total;
    for (int t = 0; t < TILES; t++) begin
      queue_requests(t, 0, 5);
    end
    queue_requests(3, 0, 35);
    wait_cycles(80);
    if (received_total - sent_before != CACHE_CREDITS) begin
      fail($sformatf("%0d requests sent on 16 credits", received_total - sent_before));
    end
    reg_read(6'h01, status);
    if (status[20:16] !== 5'd0) begin
      fail($sformatf("STATUS shows %0d port 0 credits, expected 0", status[20:16]));
    end
    release_credits(0, 1);
    wait_cycles(10);
    if (received_total - sent_before != CACHE_CREDITS + 1) begin
      fail($sformatf("one credit let %0d requests out", received_total - sent_before - CACHE_CREDITS));
    end
    release_credits(0, 5);
    wait_cycles(20);
    if (received_total - sent_before != CACHE_CREDITS + 6) begin
      fail($sformatf("six credits let %0d requests out", received_total - sent_before - CACHE_CREDITS));
    end
    credit_delay = 1;
    release_credits(0, held_credits[0]);
    wait_drained(3000);
    wait_cycles(20);
    reg_read(6'h01, status);
    if (status[20:16] !== 5'd16) begin
      fail($sformatf("STATUS shows %0d port 0 credits after the burst, expected 16", status[20:16]));
    end
  endtask

  // --------------------------------------------------------------
  // Random traffic on both ports
  // --------------------------------------------------------------

  task automatic test_random();
    $display("test random");
    for (int round = 0; round < 30; round++) begin
      credit_delay = $urandom_range(1, 25);
      for (int index = 0; index < 12; index++) begin
        queue_requests($urandom_range(0, TILES - 1), $urandom_range(0, PORTS - 1), $urandom_range(1, 6));
      end
      wait_cycles($urandom_range(2, 30));
    end
    credit_delay = 1;
    wait_drained(5000);
  endtask

  // --------------------------------------------------------------
  // Credit overflow
  // --------------------------------------------------------------

  task automatic test_overflow();
    logic [31:0] status;
    $display("test overflow");
    wait_cycles(40);
    reg_check(6'h02, 32'h0, "ERROR before overflow");
    @(negedge clk);
    credit_due[1].push_back(cycle + 1);
    wait_cycles(10);
    reg_check(6'h02, 32'h200, "ERROR after a port 1 overflow");
    reg_read(6'h01, status);
    if (status[25:21] !== 5'd16) begin
      fail($sformatf("port 1 credits read %0d after an overflow", status[25:21]));
    end
    cache_credits[1]--;
    @(negedge clk);
    credit_due[0].push_back(cycle + 1);
    wait_cycles(10);
    cache_credits[0]--;
    reg_check(6'h02, 32'h300, "ERROR after both overflows");
    reg_write_word(6'h02, 32'h100);
    reg_check(6'h02, 32'h200, "ERROR after clearing bit 8");
    reg_write_word(6'h02, 32'hFFFF_FFFF);
    reg_check(6'h02, 32'h0, "ERROR after clearing all");
  endtask

  // --------------------------------------------------------------
  // Reply decode
  // --------------------------------------------------------------

  task automatic test_replies();
    logic [PORTS-1:0]                       sent_valid;
    logic [PORTS-1:0][CACHE_TAG_BITS-1:0]   sent_tag;
    logic [PORTS-1:0][1:0]                  sent_sector;
    logic [PORTS-1:0][SECTOR_BITS-1:0]      sent_data;
    int                                     replies [PORTS];
    logic [31:0]                            value;
    $display("test replies");
    reg_read(6'h1A, value);
    replies[0] = int'(value);
    reg_read(6'h1B, value);
    replies[1] = int'(value);
    sent_valid = '0;
    for (int index = 0; index < 600; index++) begin
      @(negedge clk);
      for (int p = 0; p < PORTS; p++) begin
        logic [PORTS-1:0][TILES-1:0] want;
        want[p] = sent_valid[p] ? (TILES'(1) << sent_tag[p][CACHE_TAG_BITS-1 -: 3]) : '0;
        if (reply_valid[p] !== want[p]) begin
          fail($sformatf("port %0d reply valid %b, expected %b", p, reply_valid[p], want[p]));
        end
        if (sent_valid[p] && ((reply_tag[p] !== sent_tag[p][TILE_TAG_BITS-1:0]) ||
                              (reply_sector[p] !== sent_sector[p]) || (reply_data[p] !== sent_data[p]))) begin
          fail($sformatf("port %0d reply fields differ", p));
        end
        sent_valid[p]  = 1'($urandom_range(0, 3) != 0);
        sent_tag[p]    = 11'($urandom);
        sent_sector[p] = 2'($urandom);
        for (int word = 0; word < SECTOR_BITS / 32; word++) begin
          sent_data[p][32*word +: 32] = $urandom;
        end
        cache_rsp_valid[p]  = sent_valid[p];
        cache_rsp_tag[p]    = sent_tag[p];
        cache_rsp_sector[p] = sent_sector[p];
        cache_rsp_data[p]   = sent_data[p];
        replies[p] += int'(sent_valid[p]);
      end
    end
    @(negedge clk);
    cache_rsp_valid = '0;
    wait_cycles(4);
    reg_check(6'h1A, 32'(replies[0]), "REPLIES_0");
    reg_check(6'h1B, 32'(replies[1]), "REPLIES_1");
  endtask

  // --------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] unmatched;
    logic [31:0] dropped;
    int          warps [TILES];
    $display("test registers");
    reg_check(6'h00, 32'hFF, "ENABLE after reset");
    reg_write_word(6'h00, 32'hFFFF_FF5A);
    reg_check(6'h00, 32'h5A, "ENABLE written");
    wait_cycles(4);
    if (tile_enable !== 8'h5A) begin
      fail($sformatf("tile enable %h, expected 5a", tile_enable));
    end
    reg_write_word(6'h00, 32'hFF);

    // Read-only and unmapped addresses
    reg_read(6'h1C, value);
    reg_write_word(6'h1C, 32'h1234);
    reg_check(6'h1C, value, "UNMATCHED after a write");
    reg_write_word(6'h01, 32'hFFFF_FFFF);
    reg_write_word(6'h03, 32'hFFFF_FFFF);
    reg_check(6'h03, 32'h0, "unmapped 0x03");
    reg_check(6'h0F, 32'h0, "unmapped 0x0F");
    reg_check(6'h1E, 32'h0, "unmapped 0x1E");
    reg_check(6'h3F, 32'h0, "unmapped 0x3F");
    reg_check(6'h00, 32'hFF, "ENABLE after writes elsewhere");

    // Busy bits
    @(negedge clk);
    busy = 8'hA5;
    reg_read(6'h01, value);
    if (value[15:8] !== 8'hA5 || value[0] !== 1'b0) begin
      fail($sformatf("STATUS %h with busy a5", value));
    end
    @(negedge clk);
    busy = '0;

    // Event counters and error bits
    reg_read(6'h1C, unmatched);
    reg_read(6'h1D, dropped);
    for (int t = 0; t < TILES; t++) begin
      reg_read(6'h10 + 6'(t), value);
      warps[t] = int'(value);
    end
    for (int index = 0; index < 50; index++) begin
      @(negedge clk);
      event_warp = 8'($urandom);
      for (int t = 0; t < TILES; t++) begin
        warps[t] += int'(event_warp[t]);
      end
    end
    @(negedge clk);
    event_warp = '0;
    event_unmatched = 8'b0010_0110;
    event_dropped   = 8'b1000_0001;
    @(negedge clk);
    event_unmatched = 8'b0000_0001;
    event_dropped   = 8'b1111_1111;
    @(negedge clk);
    event_unmatched = '0;
    event_dropped   = '0;
    wait_cycles(6);
    for (int t = 0; t < TILES; t++) begin
      reg_check(6'h10 + 6'(t), 32'(warps[t]), $sformatf("WARPS_%0d", t));
    end
    reg_check(6'h1C, unmatched + 32'd4, "UNMATCHED");
    reg_check(6'h1D, dropped + 32'd10, "DROPPED");
    reg_check(6'h02, 32'h00FF_0027, "ERROR after tile events");
    reg_write_word(6'h02, 32'h00F0_0004);
    reg_check(6'h02, 32'h000F_0023, "ERROR after a partial clear");
    reg_write_word(6'h02, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------
  // Counter halves across the carry
  // --------------------------------------------------------------

  // The value a read takes must step by exactly the increment of each
  // cycle, including the cycle in which the low half wraps and its carry
  // is still on the way to the high half. The read select is checked in
  // every cycle against the same value, while its address is held.
  logic [COUNTERS-1:0][31:0] exact_last;
  logic [COUNTERS-1:0][3:0]  increment_last;
  logic                      exact_valid  = 1'b0;
  logic [5:0]                address_last = '0;
  int                        carry_cycles = 0;

  always @(posedge clk) begin
    logic [COUNTERS-1:0][31:0] exact;
    logic [5:0]                address;
    for (int index = 0; index < COUNTERS; index++) begin
      exact[index] = {dut.u_counters.counter[index][31:16] + 16'(dut.u_counters.counter_carry[index]),
                      dut.u_counters.counter[index][15:0]};
      if (exact_valid && dut.core_rst_n === 1'b1 &&
          exact[index] !== exact_last[index] + 32'(increment_last[index])) begin
        fail($sformatf("counter %0d read %h after %h and an increment of %0d",
                       index, exact[index], exact_last[index], increment_last[index]));
      end
      if (dut.core_rst_n === 1'b1 && dut.u_counters.counter_carry[index] === 1'b1) begin
        carry_cycles++;
      end
    end
    address = dut.u_registers.request_address;
    if (exact_valid && address === address_last && address[5:4] == 2'b01 && int'(address[3:0]) < COUNTERS &&
        dut.u_registers.counter_value !== exact[address[3:0]]) begin
      fail($sformatf("read select of address %h gives %h, expected %h",
                     address, dut.u_registers.counter_value, exact[address[3:0]]));
    end
    address_last   = address;
    exact_last     = exact;
    increment_last = dut.u_counters.increment;
    exact_valid    = (dut.core_rst_n === 1'b1);
  end

  task automatic test_counter_carry();
    logic [31:0] start_value;
    logic [31:0] value;
    logic [31:0] previous;
    int          events;
    $display("test counter carry");
    reg_read(6'h1D, start_value);
    events = 0;

    // Eight dropped beats a cycle take DROPPED past 65535 in about 8,200
    // cycles. Reads taken meanwhile must never step back. Between reads
    // the idle address stays on DROPPED, so the read select is checked
    // in the cycle of the carry.
    previous = start_value;
    fork
      begin
        for (int index = 0; index < 8400; index++) begin
          @(negedge clk);
          event_dropped = (index % 7 == 3) ? 8'h7F : 8'hFF;
          events += (index % 7 == 3) ? 7 : 8;
        end
        @(negedge clk);
        event_dropped = '0;
      end
      begin
        while (events < 8300 * 7) begin
          reg_read(6'h1D, value);
          if (value < previous) begin
            fail($sformatf("DROPPED read %h after %h", value, previous));
          end
          previous = value;
          reg_addr = 6'h1D;
          wait_cycles(100);
        end
      end
    join
    wait_cycles(6);
    reg_check(6'h1D, start_value + 32'(events), "DROPPED after the carry");
    if (start_value + 32'(events) < 32'h0001_0000) begin
      fail("DROPPED did not pass the low half");
    end
    reg_write_word(6'h02, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------
  // Core reset, drain window and request counters
  // --------------------------------------------------------------

  task automatic test_drain();
    int first_reply;
    int first_enable;
    $display("test drain");
    reg_write_word(6'h00, 32'hC3);
    core_reset(8);

    // Locate the cycle in which the synchronized reset ends
    while (tile_rst_n !== 1'b1) begin
      @(negedge clk);
    end
    first_reply  = -1;
    first_enable = -1;
    for (int index = 0; index < DRAIN_CYCLES + 20; index++) begin
      // Credits stop a few cycles before the window closes, so any that
      // were counted show up as an overflow
      cache_rsp_valid[0] = 1'b1;
      cache_rsp_tag[0]   = 11'h6AA;
      extra_credit[1]    = (index < DRAIN_CYCLES - 4);
      @(negedge clk);
      if (reply_valid[0] !== '0 && first_reply < 0) begin
        first_reply = index + 1;
      end
      if (tile_enable !== '0 && first_enable < 0) begin
        first_enable = index + 1;
        if (tile_enable !== 8'hFF) begin
          fail($sformatf("tile enable %h after the drain, expected ff", tile_enable));
        end
      end
    end
    cache_rsp_valid[0] = 1'b0;
    extra_credit[1]    = 1'b0;

    // A reply offered in cycle DRAIN_CYCLES is the first one taken
    if (first_reply != DRAIN_CYCLES + 1) begin
      fail($sformatf("first reply passed %0d cycles after reset, expected %0d", first_reply, DRAIN_CYCLES + 1));
    end
    if (first_enable != DRAIN_CYCLES + 1) begin
      fail($sformatf("tiles enabled %0d cycles after reset, expected %0d", first_enable, DRAIN_CYCLES + 1));
    end
    wait_cycles(4);
    reg_check(6'h1A, 32'd20, "REPLIES_0 after the drain");
    reg_check(6'h02, 32'h0, "ERROR after credits in the drain window");
    reg_check(6'h18, 32'd0, "REQUESTS_0 after reset");

    // Requests after the drain are counted
    queue_requests(2, 0, 3);
    queue_requests(6, 1, 5);
    wait_drained(200);
    wait_cycles(10);
    reg_check(6'h18, 32'd3, "REQUESTS_0");
    reg_check(6'h19, 32'd5, "REQUESTS_1");
  endtask

  // --------------------------------------------------------------
  // Core reset swept across a register read
  // --------------------------------------------------------------

  task automatic test_reset_during_read();
    int done_before = 0;
    int done_after  = 0;
    $display("test core reset during a register read");
    for (int offset = 0; offset < 48; offset += 1) begin
      logic [31:0] value;
      realtime     ack_time;
      realtime     reset_time;
      int          rises;
      reg_write_word(6'h00, 32'h5A);
      rises      = reg_ack_rises;
      ack_time   = 0;
      reset_time = 0;
      fork
        reg_access(1'b0, 6'h00, 'x, value);
        begin
          wait (reg_req === 1'b1);
          wait_cycles(offset);
          core_reset(8);
        end
        begin
          wait (reg_req === 1'b1);
          fork
            begin
              wait (dut.u_registers.ack_core === 1'b1);
              ack_time = $realtime;
            end
            begin
              wait (dut.core_rst_n === 1'b0);
              reset_time = $realtime;
            end
          join
        end
      join
      if (value !== 32'h5A && value !== 32'hFF) begin
        fail($sformatf("offset %0d: read %h during a core reset", offset, value));
      end
      if (ack_time < reset_time && value !== 32'h5A) begin
        fail($sformatf("offset %0d: access done before the reset returned %h", offset, value));
      end
      if (ack_time > reset_time && value !== 32'hFF) begin
        fail($sformatf("offset %0d: access after the reset returned %h", offset, value));
      end
      if (ack_time < reset_time) begin
        done_before++;
      end else begin
        done_after++;
      end
      if (reg_ack_rises != rises + 1) begin
        fail($sformatf("offset %0d: %0d acknowledges for one read", offset, reg_ack_rises - rises));
      end
      wait_cycles(12);
    end
    $display("reads completed before the reset %0d, after it %0d", done_before, done_after);
    wait_drain_end();
  endtask

  // --------------------------------------------------------------
  // Register-domain reset during a transfer
  // --------------------------------------------------------------

  task automatic test_register_reset();
    $display("test register reset during a transfer");
    reg_write_word(6'h00, 32'h3C);
    for (int offset = 0; offset < 8; offset++) begin
      @(negedge reg_clk);
      reg_req  = 1'b1;
      reg_write = 1'b0;
      reg_addr = 6'h00;
      repeat (offset) @(negedge reg_clk);
      reg_rst_n = 1'b0;
      reg_req   = 1'b0;
      repeat (4) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      repeat (2) @(negedge reg_clk);
      if (reg_ack !== 1'b0) begin
        fail($sformatf("offset %0d: acknowledge high after a register reset", offset));
      end
      reg_check(6'h00, 32'h3C, $sformatf("ENABLE after register reset at offset %0d", offset));
    end

    // The host may also hold its request through the reset. Exactly one
    // acknowledge must follow, with the data of a new access.
    for (int offset = 0; offset < 8; offset++) begin
      int          rises;
      int          waited;
      logic [31:0] value;
      @(negedge reg_clk);
      reg_req   = 1'b1;
      reg_write = 1'b0;
      reg_addr  = 6'h00;
      repeat (offset) @(negedge reg_clk);
      reg_rst_n = 1'b0;
      repeat (4) @(negedge reg_clk);
      rises     = reg_ack_rises;
      reg_rst_n = 1'b1;
      waited    = 0;
      while (reg_ack !== 1'b1 && waited < 200) begin
        @(negedge reg_clk);
        waited++;
      end
      value   = reg_rdata;
      reg_req = 1'b0;
      repeat (12) @(negedge reg_clk);
      if (reg_ack_rises != rises + 1 || value !== 32'h3C) begin
        fail($sformatf("offset %0d: %0d acknowledges and data %h after a reset with the request held",
                       offset, reg_ack_rises - rises, value));
      end
    end
    reg_write_word(6'h00, 32'hFF);
  endtask

  // --------------------------------------------------------------
  // Reset bypass in test mode
  // --------------------------------------------------------------

  task automatic test_reset_bypass();
    $display("test reset bypass");
    @(negedge clk);
    test_mode = 1'b1;
    rst_n     = 1'b0;
    #0.1;
    if (tile_rst_n !== 1'b0) begin
      fail("test mode does not pass the core reset straight through");
    end
    @(negedge clk);
    rst_n = 1'b1;
    #0.1;
    if (tile_rst_n !== 1'b1) begin
      fail("test mode does not release the core reset straight away");
    end
    @(negedge clk);
    test_mode = 1'b0;
    wait_drain_end();
  endtask

  // ==============================================================
  // Sequence
  // ==============================================================

  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    started   = 1'b1;
    wait_drain_end();

    test_bypass();
    test_rate();
    test_fairness();
    test_credit_gating();
    test_random();
    test_overflow();
    test_replies();
    test_registers();
    test_counter_carry();
    test_drain();
    test_reset_during_read();
    test_register_reset();
    test_reset_bypass();

    wait_cycles(20);
    if (issued_total != received_total) begin
      fail($sformatf("%0d requests issued, %0d sent", issued_total, received_total));
    end
    if (carry_cycles == 0) begin
      fail("no counter carry was seen");
    end
    $display("requests %0d, counter carries %0d, errors %0d", received_total, carry_cycles, errors);
    if (errors == 0) begin
      $display("SPINE PASS");
    end else begin
      $display("SPINE FAIL");
    end
    $finish;
  end

endmodule
