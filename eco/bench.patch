--- a/tb/wmc_tb.sv
+++ b/tb/wmc_tb.sv
@@ -318,6 +318,11 @@
   realtime   core_release_time     = 0;
   realtime   register_release_time = 0;
 
+  // Events of each counter that its last clear surely took and may
+  // have taken
+  counter_counts_t cleared_least = '{default: 0};
+  counter_counts_t cleared_most  = '{default: 0};
+
   // --------------------------------------------------------------
   // Resets
   // --------------------------------------------------------------
@@ -326,6 +331,8 @@
     unmatched_bits     = '0;
     overflow_bits      = '0;
     expected_unmatched = 0;
+    cleared_least      = '{default: 0};
+    cleared_most       = '{default: 0};
   endfunction
 
   task automatic core_reset(int length);
@@ -433,21 +440,11 @@
   endtask
 
   task automatic check_registers();
-    int dropped_total;
     expect_register(REG_ENABLE, expected_enable, "ENABLE");
     expect_register(REG_STATUS, status_value(1'b0, 8'h00, CACHE_CREDITS, CACHE_CREDITS), "STATUS");
     expect_register(REG_ERROR, expected_error(), "ERROR");
-    for (int i = 0; i < TILES; i++)
-      expect_register(REG_WARPS + i, u_scoreboard.warps[i], $sformatf("WARPS_%0d", i));
-    expect_register(REG_REQUESTS,     u_scoreboard.requests[0], "REQUESTS_0");
-    expect_register(REG_REQUESTS + 1, u_scoreboard.requests[1], "REQUESTS_1");
-    expect_register(REG_REPLIES,      u_cache_0.replies,        "REPLIES_0");
-    expect_register(REG_REPLIES + 1,  u_cache_1.replies,        "REPLIES_1");
-    expect_register(REG_UNMATCHED,    expected_unmatched,       "UNMATCHED");
-    dropped_total = 0;
-    for (int i = 0; i < TILES; i++)
-      dropped_total += u_scoreboard.dropped[i];
-    expect_register(REG_DROPPED, dropped_total, "DROPPED");
+    for (int k = 0; k < COUNTERS; k++)
+      expect_counter(k);
   endtask
 
   task automatic clear_errors(bit [31:0] bits);
@@ -457,6 +454,114 @@
     u_scoreboard.dropped_bits  &= ~bits[23:16];
   endtask
 
+  // --------------------------------------------------------------
+  // Event counters
+  // --------------------------------------------------------------
+
+  // events since the last core reset, as seen at the ports
+  function automatic int event_count(int k);
+    int total;
+    if (k < TILES)
+      return u_scoreboard.warps[k];
+    if (k < TILES + PORTS)
+      return u_scoreboard.requests[k - TILES];
+    if (k < TILES + 2*PORTS)
+      return k == TILES + PORTS ? u_cache_0.replies : u_cache_1.replies;
+    if (k == COUNTERS - 2)
+      return expected_unmatched;
+    total = 0;
+    for (int i = 0; i < TILES; i++)
+      total += u_scoreboard.dropped[i];
+    return total;
+  endfunction
+
+  function automatic string counter_name(int k);
+    if (k < TILES)           return $sformatf("WARPS_%0d", k);
+    if (k < TILES + PORTS)   return $sformatf("REQUESTS_%0d", k - TILES);
+    if (k < TILES + 2*PORTS) return $sformatf("REPLIES_%0d", k - TILES - PORTS);
+    return k == COUNTERS - 2 ? "UNMATCHED" : "DROPPED";
+  endfunction
+
+  // The counts at every falling clk edge, when the scoreboard and the
+  // cache models have taken the edge's events. A reply is counted as
+  // it is driven, a cycle before the block takes it.
+  localparam int HISTORY = 16;
+  counter_counts_t count_history [HISTORY];
+  longint          falling_edges = 0;
+
+  always @(negedge clk) begin
+    for (int k = 0; k < COUNTERS; k++)
+      count_history[falling_edges % HISTORY][k] = event_count(k);
+    falling_edges++;
+  end
+
+  // A register access with the counts around it. Every event counted
+  // in earlier came more than 8 clk cycles before reg_req rose, and
+  // every event missing from later came after reg_ack rose.
+  task automatic watched_access(input  bit              write,
+                                input  bit [5:0]        address,
+                                input  bit [31:0]       wdata,
+                                input  bit              align,
+                                output bit [31:0]       value,
+                                output counter_counts_t earlier,
+                                output counter_counts_t later);
+    bit completed;
+    fork
+      u_reg.access(write, address, wdata, align, value, completed);
+      begin
+        do begin
+          @(negedge clk);
+          #(DRIVE_DELAY);
+        end while (reg_req !== 1'b1);
+        earlier = falling_edges > 10 ? count_history[(falling_edges - 11) % HISTORY] : '{default: 0};
+        do begin
+          @(negedge clk);
+          #(DRIVE_DELAY);
+        end while (reg_ack !== 1'b1);
+        later = count_history[(falling_edges - 1) % HISTORY];
+      end
+    join
+    if (!completed)
+      fail($sformatf("register %s of %02h did not complete", write ? "write" : "read", address));
+  endtask
+
+  // A counter lies between the events after its last clear that it
+  // must hold and those that it may hold. Once no event is in flight,
+  // the value read tells which events the clear took.
+  task automatic expect_counter(int k);
+    bit [31:0]       value;
+    counter_counts_t earlier;
+    counter_counts_t later;
+    int              least;
+    int              most;
+    watched_access(1'b0, REG_WARPS + 6'(k), '0, 1'b1, value, earlier, later);
+    least = earlier[k] - cleared_most[k];
+    most  = later[k] - cleared_least[k];
+    if (least == most && value !== 32'(least))
+      fail($sformatf("register %s (%02h) reads %08h, expected %08h", counter_name(k), REG_WARPS + 6'(k), value, least));
+    else if (int'(value) < least || int'(value) > most)
+      fail($sformatf("register %s (%02h) reads %0d, expected %0d to %0d", counter_name(k), REG_WARPS + 6'(k), value,
+                     least, most));
+    else if (earlier[k] == later[k] && cleared_least[k] != cleared_most[k]) begin
+      $display("note: the clear of %s took %0d of the %0d events in its window", counter_name(k),
+               earlier[k] - int'(value) - cleared_least[k], cleared_most[k] - cleared_least[k]);
+      cleared_least[k] = earlier[k] - int'(value);
+      cleared_most[k]  = cleared_least[k];
+    end
+  endtask
+
+  // A write of any value clears a counter
+  task automatic clear_counter(bit [5:0] address, bit [31:0] wdata, bit align = 1'b1);
+    bit [31:0]       unused;
+    counter_counts_t earlier;
+    counter_counts_t later;
+    int              k;
+    k = address - REG_WARPS;
+    watched_access(1'b1, address, wdata, align, unused, earlier, later);
+    cleared_least[k] = earlier[k];
+    cleared_most[k]  = later[k];
+  endtask
+
   // Clock cycles from the rise of reg_req to the end of the transfer
   task automatic measure_transfer(output int length);
     longint    start;
@@ -1923,7 +2028,7 @@
   // Run: register map
   // --------------------------------------------------------------
   task automatic run_registers();
-    bit [5:0]  unmapped [6] = '{6'h03, 6'h0f, 6'h1e, 6'h1f, 6'h20, 6'h3f};
+    bit [5:0]  unmapped [5] = '{6'h0f, 6'h1e, 6'h1f, 6'h20, 6'h3f};
     bit [31:0] value;
     wmc_warp   w;
     bit        completed;
@@ -1952,19 +2057,22 @@
     end
     foreach (unmapped[k])
       expect_register(unmapped[k], 32'h0, "unmapped");
+    expect_register(REG_REVISION, REVISION, "REVISION");
 
-    // writes that must be ignored
+    // writes that must be ignored, and counter clears
     u_reg.write(REG_STATUS, '1);
-    u_reg.write(REG_WARPS + 2, '1);
-    u_reg.write(REG_REQUESTS + 1, '1);
-    u_reg.write(REG_REPLIES, '1);
-    u_reg.write(REG_UNMATCHED, '1);
-    u_reg.write(REG_DROPPED, '1);
+    u_reg.write(REG_REVISION, '1);
+    clear_counter(REG_WARPS + 2, '1);
+    clear_counter(REG_REQUESTS + 1, '1);
+    clear_counter(REG_REPLIES, '1);
+    clear_counter(REG_UNMATCHED, '1);
+    clear_counter(REG_DROPPED, '1);
     foreach (unmapped[k])
       u_reg.write(unmapped[k], '1);
     check_registers();
     foreach (unmapped[k])
       expect_register(unmapped[k], 32'h0, "unmapped");
+    expect_register(REG_REVISION, REVISION, "REVISION");
 
     // tile enables
     u_reg.write(REG_ENABLE, 32'h0);
@@ -2073,6 +2181,160 @@
     for (int i = 0; i < TILES; i++)
       push_random(i, 3, 0);
     wait_quiet(4000, "traffic after drops");
+
+    // REVISION, counter clears in traffic and the first access after each reset
+    check_revision();
+    run_counter_clears();
+    run_first_accesses();
+  endtask
+
+  // --------------------------------------------------------------
+  // REVISION
+  // --------------------------------------------------------------
+  task automatic check_revision();
+    bit [31:0] written [2] = '{32'h0, 32'h0000_0102};
+    foreach (written[k]) begin
+      u_reg.write(REG_REVISION, written[k]);
+      expect_register(REG_REVISION, REVISION, "REVISION after a write");
+    end
+  endtask
+
+  // --------------------------------------------------------------
+  // Counter clears in traffic
+  // --------------------------------------------------------------
+
+  // Tiles 1 and 4 also send broken warps, and tile 7 sends stores
+  // alone, so that replies with unknown tags to it are dropped at once
+  // and never hold a reply buffer entry that a load needs.
+  function automatic wmc_warp clear_traffic_warp(int tile);
+    wmc_warp w;
+    if (tile == TILES - 1)
+      return spread_warp(random_range(1, 4), 1'b1, "store beside unknown tags");
+    w = random_warp();
+    if ((tile == 1 || tile == 4) && chance(30))
+      set_broken_order(w, random_range(0, 10));
+    if (chance(20))
+      w.gap[0] = random_range(1, 8);
+    return w;
+  endfunction
+
+  task automatic inject_unknown(int tile, bit port);
+    bit [10:0] tag;
+    bit [1:0]  sector;
+    tag    = {3'(tile), 3'(random_range(0, 7)), 1'(random_range(0, 1)), 4'(random_range(0, 15))};
+    sector = 2'(random_range(0, 3));
+    if (port) begin
+      u_cache_1.inject_tag    = tag;
+      u_cache_1.inject_sector = sector;
+      u_cache_1.inject_reply  = 1'b1;
+      do @(posedge clk); while (u_cache_1.inject_reply);
+    end
+    else begin
+      u_cache_0.inject_tag    = tag;
+      u_cache_0.inject_sector = sector;
+      u_cache_0.inject_reply  = 1'b1;
+      do @(posedge clk); while (u_cache_0.inject_reply);
+    end
+    unmatched_bits[tile] = 1'b1;
+    expected_unmatched++;
+  endtask
+
+  // Every counter is cleared once, in random order and with events of
+  // every counter around each clear. A register reset follows, and
+  // the first access after it clears REQUESTS_0.
+  task automatic run_counter_clears();
+    int order [COUNTERS];
+    bit clearing;
+    int windows_met;
+
+    set_latency(2, 30, 1'b0);
+    set_credit_delay(0, 6);
+    foreach (order[k])
+      order[k] = k;
+    for (int k = COUNTERS - 1; k > 0; k--) begin
+      int j;
+      int held;
+      j        = random_range(0, k);
+      held     = order[k];
+      order[k] = order[j];
+      order[j] = held;
+    end
+
+    clearing    = 1'b1;
+    windows_met = 0;
+    fork
+      while (clearing) begin
+        for (int i = 0; i < TILES; i++)
+          if (send_queue[i].size() < 2)
+            push(i, clear_traffic_warp(i));
+        @(posedge clk);
+      end
+
+      while (clearing) begin
+        inject_unknown(TILES - 1, random32() & 1);
+        cycles(random_range(4, 24));
+      end
+
+      begin
+        cycles(100);
+        foreach (order[n]) begin
+          clear_counter(REG_WARPS + 6'(order[n]), n == 0 ? 32'h0 : random32());
+          if (cleared_most[order[n]] > cleared_least[order[n]])
+            windows_met++;
+          if (n == COUNTERS / 2)
+            expect_register(REG_REVISION, REVISION, "REVISION in traffic");
+        end
+
+        @(posedge reg_clk);
+        #(DRIVE_DELAY) reg_rst_n = 1'b0;
+        repeat (REGISTER_RESET_MIN) @(posedge reg_clk);
+        #(DRIVE_DELAY) reg_rst_n = 1'b1;
+        clear_counter(REG_REQUESTS, random32(), 1'b0);
+        expect_register(REG_REVISION, REVISION, "REVISION after the register reset");
+        clearing = 1'b0;
+      end
+    join
+    $display("note: %0d of %0d counter clears met events in their window", windows_met, COUNTERS);
+    if (windows_met == 0)
+      fail("counter clears: no clear met an event in its window");
+
+    // a warp cut short closes when the next one starts
+    push(1, random_warp());
+    push(4, random_warp());
+    wait_quiet(4000, "traffic across counter clears");
+    check_registers();
+  endtask
+
+  // --------------------------------------------------------------
+  // REVISION first after a core reset and after both resets
+  // --------------------------------------------------------------
+
+  // Both resets come in the drain window of the core reset, so that
+  // one window serves the two cases.
+  task automatic run_first_accesses();
+    bit [31:0] value;
+    bit        completed;
+
+    for (int i = 0; i < TILES; i++)
+      push_random(i, 6, 10);
+    cycles(120);
+    for (int i = 0; i < TILES; i++)
+      send_queue[i].delete();
+    core_reset(CORE_RESET_MIN);
+    @(posedge reg_clk);
+    u_reg.access(1'b0, REG_REVISION, '0, 1'b0, value, completed);
+    if (!completed || value !== REVISION)
+      fail($sformatf("REVISION read after the core reset gave %08h (%s)", value, completed ? "completed" : "not completed"));
+
+    cycles(40);
+    both_resets(int'(random_range(0, 16)) - 8);
+    first_register_cycle();
+    u_reg.access(1'b0, REG_REVISION, '0, 1'b0, value, completed);
+    if (!completed || value !== REVISION)
+      fail($sformatf("REVISION read after both resets gave %08h (%s)", value, completed ? "completed" : "not completed"));
+    wait_drain();
+    for (int i = 0; i < TILES; i++)
+      push_random(i, 4, 10);
   endtask
 
   // --------------------------------------------------------------
@@ -2365,7 +2627,7 @@
     case (name)
       "reset_core": watchdog_ns = 40000.0;
       "reset_both": watchdog_ns = 30000.0;
-      "registers":  watchdog_ns = 25000.0;
+      "registers":  watchdog_ns = 35000.0;
       "hazards":    watchdog_ns = 25000.0;
       "credits":    watchdog_ns = 25000.0;
       "drain":      watchdog_ns = 20000.0;
--- a/tb/wmc_tb_pkg.sv
+++ b/tb/wmc_tb_pkg.sv
@@ -31,12 +31,20 @@
   localparam bit [5:0] REG_ENABLE    = 6'h00;
   localparam bit [5:0] REG_STATUS    = 6'h01;
   localparam bit [5:0] REG_ERROR     = 6'h02;
+  localparam bit [5:0] REG_REVISION  = 6'h03;
   localparam bit [5:0] REG_WARPS     = 6'h10;
   localparam bit [5:0] REG_REQUESTS  = 6'h18;
   localparam bit [5:0] REG_REPLIES   = 6'h1A;
   localparam bit [5:0] REG_UNMATCHED = 6'h1C;
   localparam bit [5:0] REG_DROPPED   = 6'h1D;
 
+  // release number, 2.1
+  localparam bit [31:0] REVISION = 32'h0000_0201;
+
+  // Counters from address 0x10, and their counts at one moment
+  localparam int COUNTERS = TILES + 2 * PORTS + 2;
+  typedef int counter_counts_t [COUNTERS];
+
   // --------------------------------------------------------------
   // Random numbers
   // --------------------------------------------------------------
