// ==============================================================
// wmc_tile_tb.sv  Tile testbench with an SM driver and cache model
// ==============================================================

module wmc_tile_tb #(
  parameter int WIDTH = wmc_pkg::SORT_WIDTH
);

  localparam int THREADS = 32;

  // --------------------------------------------------------------
  // Clock, reset and design under test
  // --------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic           sm_req_valid = 1'b0;
  logic           sm_req_ready;
  logic [1:0]     sm_req_beat = '0;
  logic [319:0]   sm_req_addr = '0;
  logic [7:0]     sm_req_mask = '0;
  logic           sm_req_write = 1'b0;
  logic [3:0]     sm_req_tag = '0;
  logic           sm_rsp_valid;
  logic [255:0]   sm_rsp_data;
  logic [7:0]     sm_rsp_mask;
  logic [1:0]     sm_rsp_group;
  logic [3:0]     sm_rsp_tag;
  logic [1:0]     issue_valid;
  logic [1:0][32:0] issue_line;
  logic [1:0][3:0]  issue_sectors;
  logic [1:0]     issue_write;
  logic [1:0][7:0] issue_tag;
  logic [1:0]     issue_credit = '0;
  logic [1:0]     reply_valid = '0;
  logic [1:0][7:0] reply_tag = '0;
  logic [1:0][1:0] reply_sector = '0;
  logic [1:0][255:0] reply_data = '0;
  logic           event_warp;
  logic           event_dropped;
  logic           event_unmatched;
  logic           busy;
  logic [3:0]     scan_out;

  wmc_tile #(
    .WIDTH           (WIDTH)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'b0),
    .scan_out        (scan_out),
    .enable          (enable),
    .sm_req_valid    (sm_req_valid),
    .sm_req_ready    (sm_req_ready),
    .sm_req_beat     (sm_req_beat),
    .sm_req_addr     (sm_req_addr),
    .sm_req_mask     (sm_req_mask),
    .sm_req_write    (sm_req_write),
    .sm_req_tag      (sm_req_tag),
    .sm_rsp_valid    (sm_rsp_valid),
    .sm_rsp_data     (sm_rsp_data),
    .sm_rsp_mask     (sm_rsp_mask),
    .sm_rsp_group    (sm_rsp_group),
    .sm_rsp_tag      (sm_rsp_tag),
    .issue0_valid    (issue_valid[0]),
    .issue0_line     (issue_line[0]),
    .issue0_sectors  (issue_sectors[0]),
    .issue0_write    (issue_write[0]),
    .issue0_tag      (issue_tag[0]),
    .issue0_credit   (issue_credit[0]),
    .issue1_valid    (issue_valid[1]),
    .issue1_line     (issue_line[1]),
    .issue1_sectors  (issue_sectors[1]),
    .issue1_write    (issue_write[1]),
    .issue1_tag      (issue_tag[1]),
    .issue1_credit   (issue_credit[1]),
    .reply0_valid    (reply_valid[0]),
    .reply0_tag      (reply_tag[0]),
    .reply0_sector   (reply_sector[0]),
    .reply0_data     (reply_data[0]),
    .reply1_valid    (reply_valid[1]),
    .reply1_tag      (reply_tag[1]),
    .reply1_sector   (reply_sector[1]),
    .reply1_data     (reply_data[1]),
    .event_warp      (event_warp),
    .event_dropped   (event_dropped),
    .event_unmatched (event_unmatched),
    .busy            (busy)
  );

  // --------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------

  int errors = 0;
  int corrupt = 0;

  // Checks pause from a reset until the tile's outputs have cleared
  logic live = 1'b0;

  // Word of the cache model at a line and word index
  function automatic logic [31:0] word_of(input logic [32:0] line, input logic [4:0] word);
    logic [63:0] mixed;
    mixed = {31'b0, line} * 64'h9E37_79B9_7F4A_7C15;
    word_of = mixed[63:32] ^ {27'b0, word} ^ (32'(word) << 20);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Threads waiting for data, by SM tag and thread
  logic [15:0][THREADS-1:0]       waiting = '0;
  logic [31:0]                    expected [16][THREADS];

  // Lines that must be requested once each, with their exact sectors
  typedef struct {
    logic [32:0] line;
    logic [3:0]  sectors;
    logic        write;
  } line_t;

  line_t       lines [2][$];
  int          delivered = 0;
  int          store_requests = 0;
  int          load_requests = 0;
  int          warps_sent = 0;
  int          whole_warps = 0;
  int          warp_events = 0;
  int          dropped_events = 0;
  int          unmatched_events = 0;

  always @(negedge clk) begin
    if (live && sm_rsp_valid) begin
      for (int j = 0; j < 8; j++) begin
        if (sm_rsp_mask[j]) begin
          int thread;
          thread = 8 * int'(sm_rsp_group) + j;
          if (!waiting[sm_rsp_tag][thread]) begin
            fail($sformatf("tag %0d thread %0d delivered but not waiting", sm_rsp_tag, thread));
          end
          else if (sm_rsp_data[32*j +: 32] != expected[sm_rsp_tag][thread]) begin
            fail($sformatf("tag %0d thread %0d word %h expected %h", sm_rsp_tag, thread,
                           sm_rsp_data[32*j +: 32], expected[sm_rsp_tag][thread]));
          end
          waiting[sm_rsp_tag][thread] = 1'b0;
          delivered++;
        end
      end
    end
    if (live && $isunknown({sm_req_ready, sm_rsp_valid, issue_valid, event_warp, event_dropped,
                            event_unmatched, busy})) begin
      fail("control output unknown");
    end
    if (live) begin
      warp_events      += int'(event_warp);
      dropped_events   += int'(event_dropped);
      unmatched_events += int'(event_unmatched);
    end
  end

  // --------------------------------------------------------------
  // Cache model
  // --------------------------------------------------------------

  typedef struct {
    logic [32:0] line;
    logic [3:0]  sectors;
    logic [7:0]  tag;
    int          due;
  } request_t;

  request_t pending [2][$];
  int       credit_due [2][$];
  int       delay_min = 3;
  int       delay_span = 8;
  int       port_delay [2] = '{0, 0};
  int       credit_delay [2] = '{0, 0};
  int       credit_spread = 2;
  int       issue_log [2][$];
  int       first_issue = -1;
  int       issue_cycle [logic [32:0]];
  int       first_reply [logic [32:0]];

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      // Requests
      if (live && issue_valid[p]) begin
        request_t request;
        if (issue_line[p][0] != p[0]) begin
          fail($sformatf("line %h on port %0d", issue_line[p], p));
        end
        if (issue_sectors[p] == '0) begin
          fail("request without sectors");
        end
        if (first_issue < 0) begin
          first_issue = cycle;
        end
        issue_cycle[issue_line[p]] = cycle;
        issue_log[p].push_back(cycle);
        credit_due[p].push_back(cycle + 1 + credit_delay[p] + $urandom_range(0, credit_spread));
        if (lines[p].size() == 0) begin
          fail($sformatf("line %h on port %0d not expected", issue_line[p], p));
        end
        else if (lines[p][0].line != issue_line[p] || lines[p][0].sectors != issue_sectors[p] ||
                 lines[p][0].write != issue_write[p]) begin
          fail($sformatf("port %0d line %h sectors %b write %b, expected line %h sectors %b write %b",
                         p, issue_line[p], issue_sectors[p], issue_write[p], lines[p][0].line,
                         lines[p][0].sectors, lines[p][0].write));
          void'(lines[p].pop_front());
        end
        else begin
          void'(lines[p].pop_front());
        end
        if (issue_write[p]) begin
          store_requests++;
        end
        else begin
          load_requests++;
          request.line    = issue_line[p];
          request.sectors = issue_sectors[p];
          request.tag     = issue_tag[p];
          request.due     = cycle + delay_min + port_delay[p] + $urandom_range(0, delay_span);
          pending[p].push_back(request);
        end
      end

      // Credits, one a cycle
      issue_credit[p] <= 1'b0;
      if (credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
        void'(credit_due[p].pop_front());
        issue_credit[p] <= 1'b1;
      end

      // One sector a cycle, from a random ready request
      reply_valid[p] <= 1'b0;
      if (pending[p].size() > 0) begin
        int pick;
        pick = $urandom_range(0, pending[p].size() - 1);
        if (pending[p][pick].due <= cycle) begin
          int sector;
          sector = 0;
          for (int s = 3; s >= 0; s--) begin
            if (pending[p][pick].sectors[s]) begin
              sector = s;
            end
          end
          reply_valid[p]  <= 1'b1;
          if (!first_reply.exists(pending[p][pick].line)) begin
            first_reply[pending[p][pick].line] = cycle;
          end
          reply_tag[p]    <= pending[p][pick].tag;
          reply_sector[p] <= 2'(sector);
          for (int w = 0; w < 8; w++) begin
            reply_data[p][32*w +: 32] <= word_of(pending[p][pick].line, 5'(8 * sector + w)) ^
                                         32'(corrupt);
          end
          pending[p][pick].sectors[sector] = 1'b0;
          if (pending[p][pick].sectors == '0) begin
            pending[p].delete(pick);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------
  // SM driver
  // --------------------------------------------------------------

  int accept_cycle [$];

  task automatic send_beat(input logic [1:0] beat, input logic write, input logic [3:0] tag,
                           input logic [319:0] addr, input logic [7:0] mask);
    @(negedge clk);
    sm_req_valid = 1'b1;
    sm_req_beat  = beat;
    sm_req_addr  = addr;
    sm_req_mask  = mask;
    sm_req_write = write;
    sm_req_tag   = tag;
    while (!sm_req_ready) begin
      @(negedge clk);
    end
    accept_cycle.push_back(cycle);
    @(posedge clk);
    #1;
    sm_req_valid = 1'b0;
  endtask

  // Queues one warp with its expected results, then sends its beats
  task automatic send_warp(input logic write, input logic [39:0] addr [THREADS],
                           input logic [THREADS-1:0] mask);
    logic [3:0] tag;
    tag = 4'(warps_sent);
    while (waiting[tag] != '0) begin
      @(negedge clk);
    end
    for (int t = 0; t < THREADS; t++) begin
      expected[tag][t] = word_of(addr[t][39:7], addr[t][6:2]);
    end
    if (!write) begin
      waiting[tag] = mask;
    end
    expect_lines(write, addr, mask);
    warps_sent++;
    whole_warps++;
    for (int b = 0; b < 4; b++) begin
      logic [319:0] beat_addr;
      for (int j = 0; j < 8; j++) begin
        beat_addr[40*j +: 40] = addr[8*b + j];
      end
      send_beat(2'(b), write, tag, beat_addr, mask[8*b +: 8]);
    end
  endtask

  // Lines in the order the tile allocates them: step by step, each step's
  // new lines in ascending order, and a second pass where a step would need
  // a seventeenth line. Each port issues its own lines in this order.
  function automatic void expect_lines(input logic write, input logic [39:0] addr [THREADS],
                                       input logic [THREADS-1:0] mask);
    line_t       warp_lines [$];
    int          pass_start;
    pass_start = 0;
    for (int step = 0; step < THREADS / WIDTH; step++) begin
      logic [32:0] step_lines [$];
      logic [3:0]  step_sectors [$];
      int          fresh;
      for (int l = 0; l < WIDTH; l++) begin
        int t;
        int place;
        t = step * WIDTH + l;
        if (mask[t]) begin
          place = -1;
          foreach (step_lines[i]) begin
            if (step_lines[i] == addr[t][39:7]) begin
              place = i;
            end
          end
          if (place < 0) begin
            place = 0;
            while (place < step_lines.size() && step_lines[place] < addr[t][39:7]) begin
              place++;
            end
            step_lines.insert(place, addr[t][39:7]);
            step_sectors.insert(place, 4'b0);
          end
          step_sectors[place][addr[t][6:5]] = 1'b1;
        end
      end
      fresh = 0;
      foreach (step_lines[i]) begin
        int found;
        found = 0;
        for (int w = pass_start; w < warp_lines.size(); w++) begin
          found = found | int'(warp_lines[w].line == step_lines[i]);
        end
        fresh += (found == 0) ? 1 : 0;
      end
      if (warp_lines.size() - pass_start + fresh > 16) begin
        pass_start = warp_lines.size();
      end
      foreach (step_lines[i]) begin
        int found;
        found = -1;
        for (int w = pass_start; w < warp_lines.size(); w++) begin
          if (warp_lines[w].line == step_lines[i]) begin
            found = w;
          end
        end
        if (found < 0) begin
          warp_lines.push_back('{line: step_lines[i], sectors: step_sectors[i], write: write});
        end
        else begin
          warp_lines[found].sectors = warp_lines[found].sectors | step_sectors[i];
        end
      end
    end
    foreach (warp_lines[w]) begin
      lines[warp_lines[w].line[0]].push_back(warp_lines[w]);
    end
  endfunction

  // --------------------------------------------------------------
  // Address patterns
  // --------------------------------------------------------------

  typedef enum int { RANDOM, BROADCAST, COALESCED, DISTINCT, SECTOR, TRANSPOSE } pattern_t;

  function automatic void make_warp(input pattern_t pattern, output logic [39:0] addr [THREADS]);
    logic [32:0] base;
    base = {$urandom, 1'b0} ^ 33'($urandom);
    for (int t = 0; t < THREADS; t++) begin
      case (pattern)
        RANDOM:    addr[t] = {base + 33'($urandom_range(0, 11)), 5'($urandom), 2'b00};
        BROADCAST: addr[t] = {base, 7'd36};
        COALESCED: addr[t] = {base, 5'(t), 2'b00};
        DISTINCT:  addr[t] = {base + 33'(3 * t), 5'($urandom), 2'b00};
        TRANSPOSE: addr[t] = {base, 5'(8 * (t % 4) + t / 4), 2'b00};
        default:   addr[t] = {base, 2'(base[3:2]), 3'($urandom), 2'b00};
      endcase
    end
  endfunction

  // Every thread on one line, spread over the given number of sectors
  function automatic void make_line_warp(input logic [32:0] line, input int sectors,
                                         output logic [39:0] addr [THREADS]);
    for (int t = 0; t < THREADS; t++) begin
      addr[t] = {line, 2'(t % sectors), 3'(t / 4), 2'b00};
    end
  endfunction

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      if (busy || waiting != '0 || pending[0].size() > 0 || pending[1].size() > 0) begin
        quiet = 0;
      end
      else begin
        quiet++;
      end
    end
  endtask

  // --------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------

  logic [39:0]        addr [THREADS];
  logic [THREADS-1:0] mask;
  int                 latency;
  int                 start_cycle;
  int                 warps_before;

  initial begin
    if ($test$plusargs("corrupt")) begin
      corrupt = 1;
    end
    repeat (8) @(negedge clk);
    rst_n  = 1'b1;
    enable = 1'b1;
    live   = 1'b1;
    repeat (4) @(negedge clk);

    // First-line latency of an idle tile
    make_warp(BROADCAST, addr);
    accept_cycle.delete();
    send_warp(1'b0, addr, '1);
    wait_idle();
    latency = first_issue - accept_cycle[0];
    $display("FIGURE sort_width %0d", WIDTH);
    $display("FIGURE tile_issue_latency %0d", latency);
    // The spine passes an uncontended request to its port register in one cycle
    $display("FIGURE first_line_latency %0d", latency + 1);

    // Random mix of loads and stores
    for (int w = 0; w < 300; w++) begin
      pattern_t pattern;
      pattern = pattern_t'($urandom_range(0, 5));
      make_warp(pattern, addr);
      mask = $urandom;
      if ($urandom_range(0, 3) == 0) begin
        mask = '1;
      end
      if ($urandom_range(0, 15) == 0) begin
        mask = '0;
      end
      send_warp($urandom_range(0, 3) == 0, addr, mask);
    end
    wait_idle();
    $display("mixed warps done, %0d threads delivered", delivered);

    // Two passes with 32 distinct lines a warp
    for (int w = 0; w < 24; w++) begin
      make_warp(DISTINCT, addr);
      send_warp(w % 3 == 2, addr, '1);
    end
    wait_idle();
    $display("two-pass warps done, %0d threads delivered", delivered);

    // Warp cut after beat 1, then a whole warp
    begin
      logic [319:0] beat_addr;
      int dropped_before;
      dropped_before = dropped_events;
      make_warp(COALESCED, addr);
      for (int j = 0; j < 8; j++) begin
        beat_addr[40*j +: 40] = addr[j];
      end
      waiting[4'(warps_sent)] = 32'h0000_ffff;
      expect_lines(1'b0, addr, 32'h0000_ffff);
      for (int t = 0; t < 16; t++) begin
        expected[4'(warps_sent)][t] = word_of(addr[t][39:7], addr[t][6:2]);
      end
      for (int b = 0; b < 2; b++) begin
        for (int j = 0; j < 8; j++) begin
          beat_addr[40*j +: 40] = addr[8*b + j];
        end
        send_beat(2'(b), 1'b0, 4'(warps_sent), beat_addr, 8'hff);
      end
      warps_sent++;
      send_beat(2'd0, 1'b0, 4'(warps_sent), beat_addr, 8'hff);
      send_beat(2'd3, 1'b0, 4'(warps_sent), beat_addr, 8'hff);
      make_warp(RANDOM, addr);
      send_warp(1'b0, addr, '1);
      wait_idle();
      if (dropped_events - dropped_before != 2) begin
        fail($sformatf("%0d beats dropped, 2 expected", dropped_events - dropped_before));
      end
    end

    // Core reset in mid-traffic, then whole warps again
    begin
      logic [319:0] beat_addr;
      for (int w = 0; w < 3; w++) begin
        make_warp(RANDOM, addr);
        send_warp(1'b0, addr, '1);
      end
      repeat (6) @(negedge clk);
      make_warp(COALESCED, addr);
      for (int j = 0; j < 8; j++) begin
        beat_addr[40*j +: 40] = addr[j];
      end
      send_beat(2'd0, 1'b0, 4'(warps_sent), beat_addr, 8'hff);
      warps_sent++;
      @(negedge clk);
      sm_req_valid = 1'b1;
      rst_n = 1'b0;
      live  = 1'b0;
      @(negedge clk);
      if (sm_req_ready) begin
        fail("ready high after the reset was taken");
      end
      @(negedge clk);
      waiting = '0;
      for (int p = 0; p < 2; p++) begin
        lines[p].delete();
        pending[p].delete();
        credit_due[p].delete();
      end
      repeat (6) @(negedge clk);
      if (sm_req_ready) begin
        fail("ready high in reset");
      end
      sm_req_valid = 1'b0;
      rst_n = 1'b1;
      live  = 1'b1;
      for (int w = 0; w < 20; w++) begin
        make_warp(pattern_t'($urandom_range(0, 5)), addr);
        send_warp($urandom_range(0, 3) == 0, addr, '1);
      end
      wait_idle();
      $display("reset in traffic done, %0d threads delivered", delivered);
    end

    // Reservations for the oldest load. Five sectors are held by a slow port,
    // and the four-sector load waits for credits, so no load may issue until
    // the held sectors return.
    begin
      logic [32:0] base;
      base = {$urandom, 1'b0};
      credit_delay[0] = 100;
      port_delay[1]   = 60;
      for (int w = 0; w < 4; w++) begin
        make_line_warp(base + 33'(16 + 2 * w), 1, addr);
        send_warp(1'b1, addr, '1);
      end
      make_line_warp(base + 33'd1, 4, addr);
      send_warp(1'b0, addr, '1);
      make_line_warp(base + 33'd3, 1, addr);
      send_warp(1'b0, addr, '1);
      repeat (20) @(negedge clk);
      make_line_warp(base + 33'd8, 4, addr);
      send_warp(1'b0, addr, '1);
      make_line_warp(base + 33'd5, 1, addr);
      send_warp(1'b0, addr, '1);
      wait_idle();
      credit_delay[0] = 0;
      port_delay[1]   = 0;
      // The first held sector to return frees the fourth entry
      begin
        int held_return;
        held_return = first_reply[base + 33'd1];
        if (first_reply[base + 33'd3] < held_return) begin
          held_return = first_reply[base + 33'd3];
        end
        if (issue_cycle[base + 33'd5] <= held_return) begin
          fail($sformatf("a one-sector load issued in cycle %0d, before a held sector returned in %0d",
                         issue_cycle[base + 33'd5], held_return));
        end
      end
    end

    // Credit loop. The spine returns a credit two cycles after the issue
    // register when it is not contended, and four credits must then carry
    // one request a cycle. Eight store lines a warp, all on port 0.
    begin
      real credit_rate;
      credit_delay[0] = 1;
      credit_spread   = 0;
      issue_log[0].delete();
      for (int w = 0; w < 24; w++) begin
        logic [32:0] base;
        base = {$urandom, 1'b0};
        for (int t = 0; t < THREADS; t++) begin
          addr[t] = {base + 33'(2 * (t / 4)), 5'($urandom), 2'b00};
        end
        send_warp(1'b1, addr, '1);
      end
      wait_idle();
      credit_delay[0] = 0;
      credit_spread   = 2;
      credit_rate = 160.0 / real'(issue_log[0][180] - issue_log[0][20]);
      $display("FIGURE credit_loop_rate %0.2f", credit_rate);
      if (credit_rate < 0.99) begin
        fail($sformatf("port 0 sends %0.2f requests a cycle with two-cycle credits", credit_rate));
      end
    end

    // Port rate with one sector a warp and a quick cache
    delay_min  = 2;
    delay_span = 0;
    accept_cycle.delete();
    warps_before = warp_events;
    for (int w = 0; w < 40; w++) begin
      make_warp(BROADCAST, addr);
      send_warp(1'b0, addr, '1);
    end
    start_cycle = accept_cycle[0];
    $display("FIGURE warp_interval %0.2f", real'(accept_cycle[4 * 39] - start_cycle) / 39.0);
    wait_idle();

    // Final checks
    for (int p = 0; p < 2; p++) begin
      if (lines[p].size() != 0) begin
        fail($sformatf("%0d lines never requested on port %0d", lines[p].size(), p));
      end
    end
    if (waiting != '0) begin
      fail("threads still waiting");
    end
    if (warp_events != whole_warps) begin
      fail($sformatf("%0d warp events for %0d whole warps", warp_events, whole_warps));
    end
    if (unmatched_events != 0) begin
      fail($sformatf("%0d unmatched replies", unmatched_events));
    end
    if (busy) begin
      fail("tile busy at the end");
    end
    $display("%0d warps, %0d threads delivered, %0d load and %0d store requests",
             warps_sent, delivered, load_requests, store_requests);
    if (errors == 0) begin
      $display("TILE PASS");
    end
    else begin
      $display("TILE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // --------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------

  initial begin
    #2_000_000;
    $display("TILE FAIL (watchdog, %0d threads delivered)", delivered);
    $finish;
  end

endmodule
