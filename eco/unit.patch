--- a/tests/unit/spine/spine_tb.sv
+++ b/tests/unit/spine/spine_tb.sv
@@ -638,12 +638,11 @@
     reg_write_word(6'h00, 32'hFF);
 
     // Read-only and unmapped addresses
-    reg_read(6'h1C, value);
     reg_write_word(6'h1C, 32'h1234);
-    reg_check(6'h1C, value, "UNMATCHED after a write");
+    reg_check(6'h1C, 32'h0, "UNMATCHED after a clear");
     reg_write_word(6'h01, 32'hFFFF_FFFF);
     reg_write_word(6'h03, 32'hFFFF_FFFF);
-    reg_check(6'h03, 32'h0, "unmapped 0x03");
+    reg_check(6'h03, 32'h0000_0201, "REVISION after a write");
     reg_check(6'h0F, 32'h0, "unmapped 0x0F");
     reg_check(6'h1E, 32'h0, "unmapped 0x1E");
     reg_check(6'h3F, 32'h0, "unmapped 0x3F");
@@ -703,26 +702,59 @@
   // cycle, including the cycle in which the low half wraps and its carry
   // is still on the way to the high half. The read select is checked in
   // every cycle against the same value, while its address is held.
+  // A write to a counter's address clears it in the write's own core
+  // cycle. In the next cycle both halves and the carry must be zero,
+  // whatever increment or carry the write's cycle held.
   logic [COUNTERS-1:0][31:0] exact_last;
   logic [COUNTERS-1:0][3:0]  increment_last;
+  logic [COUNTERS-1:0]       clear_last   = '0;
   logic                      exact_valid  = 1'b0;
   logic [5:0]                address_last = '0;
   int                        carry_cycles = 0;
+  int                        clear_cycles = 0;
+
+  // Core cycle number, the last cycle with an increment, and the counter
+  // state in the cycle of each clear
+  int          core_cycle    = 0;
+  realtime     clk_rise_last = 0;
+  realtime     clk_period    = 0;
+  int          event_cycle     [COUNTERS];
+  int          clear_cycle     [COUNTERS];
+  logic [3:0]  clear_increment [COUNTERS];
+  logic        clear_carry     [COUNTERS];
+  logic [15:0] clear_low       [COUNTERS];
 
   always @(posedge clk) begin
     logic [COUNTERS-1:0][31:0] exact;
+    logic [COUNTERS-1:0]       clear;
     logic [5:0]                address;
     for (int index = 0; index < COUNTERS; index++) begin
       exact[index] = {dut.u_counters.counter[index][31:16] + 16'(dut.u_counters.counter_carry[index]),
                       dut.u_counters.counter[index][15:0]};
-      if (exact_valid && dut.core_rst_n === 1'b1 &&
-          exact[index] !== exact_last[index] + 32'(increment_last[index])) begin
+      clear[index] = (dut.u_registers.write === 1'b1) && (dut.u_registers.request_address === 6'(16 + index));
+      if (exact_valid && dut.core_rst_n === 1'b1 && clear_last[index]) begin
+        if (dut.u_counters.counter[index] !== '0 || dut.u_counters.counter_carry[index] !== 1'b0) begin
+          fail($sformatf("counter %0d holds %h with carry %b in the cycle after its clear",
+                         index, dut.u_counters.counter[index], dut.u_counters.counter_carry[index]));
+        end
+      end else if (exact_valid && dut.core_rst_n === 1'b1 &&
+                   exact[index] !== exact_last[index] + 32'(increment_last[index])) begin
         fail($sformatf("counter %0d read %h after %h and an increment of %0d",
                        index, exact[index], exact_last[index], increment_last[index]));
       end
       if (dut.core_rst_n === 1'b1 && dut.u_counters.counter_carry[index] === 1'b1) begin
         carry_cycles++;
       end
+      if (dut.u_counters.increment[index] != '0) begin
+        event_cycle[index] = core_cycle;
+      end
+      if (clear[index]) begin
+        clear_cycle[index]     = core_cycle;
+        clear_increment[index] = dut.u_counters.increment[index];
+        clear_carry[index]     = dut.u_counters.counter_carry[index];
+        clear_low[index]       = dut.u_counters.counter[index][15:0];
+        clear_cycles++;
+      end
     end
     address = dut.u_registers.request_address;
     if (exact_valid && address === address_last && address[5:4] == 2'b01 && int'(address[3:0]) < COUNTERS &&
@@ -733,7 +765,13 @@
     address_last   = address;
     exact_last     = exact;
     increment_last = dut.u_counters.increment;
+    clear_last     = clear;
     exact_valid    = (dut.core_rst_n === 1'b1);
+
+    // This edge ends cycle core_cycle and starts the next one
+    core_cycle++;
+    clk_period    = $realtime - clk_rise_last;
+    clk_rise_last = $realtime;
   end
 
   task automatic test_counter_carry();
@@ -781,6 +819,240 @@
   endtask
 
   // --------------------------------------------------------------
+  // Counter clears
+  // --------------------------------------------------------------
+
+  localparam int UNMATCHED = TILES + 2 * PORTS;
+  localparam int DROPPED   = UNMATCHED + 1;
+
+  realtime reg_rise_last = 0;
+  realtime reg_period    = 0;
+
+  always @(posedge reg_clk) begin
+    reg_period    = $realtime - reg_rise_last;
+    reg_rise_last = $realtime;
+  end
+
+  // Called at the first falling edge of clk after reg_req rises. The
+  // request flop takes reg_req at the next rising edge of reg_clk, the
+  // synchronizer passes it on at the first and second rising edges of clk
+  // after that, and the write acts in the cycle that the second one
+  // starts. Returns -1 when the two clocks' edges are too close to order.
+  function automatic int write_cycle_ahead();
+    realtime request_rise;
+    realtime edge_time;
+    int      ahead;
+    request_rise = reg_rise_last + reg_period;
+    edge_time    = clk_rise_last;
+    ahead        = 0;
+    while (edge_time < request_rise) begin
+      edge_time += clk_period;
+      ahead++;
+    end
+    if ((edge_time - request_rise < 0.0005) || (request_rise - (edge_time - clk_period) < 0.0005)) begin
+      return -1;
+    end
+    return core_cycle + ahead + 1;
+  endfunction
+
+  function automatic logic [31:0] counter_now(input int index);
+    return {dut.u_counters.counter[index][31:16] + 16'(dut.u_counters.counter_carry[index]),
+            dut.u_counters.counter[index][15:0]};
+  endfunction
+
+  // Must be called at a falling edge of clk
+  task automatic wait_cycle(input int target);
+    while (core_cycle < target) begin
+      @(negedge clk);
+    end
+    if (core_cycle != target) begin
+      fail($sformatf("cycle %0d passed before the event could be driven", target));
+    end
+  endtask
+
+  // Drive one event of the given size so that it reaches counter index
+  // in cycle target. Warps and replies pass one register on the way,
+  // unmatched and dropped events two (the second is the sum register),
+  // and a request two after the tile issues it.
+  task automatic event_at(input int index, input int target, input int amount);
+    if (index < TILES) begin
+      wait_cycle(target - 1);
+      event_warp[index] = 1'b1;
+      @(negedge clk);
+      event_warp[index] = 1'b0;
+    end else if (index < TILES + PORTS) begin
+      // Queued after the tile model's falling edge, so it is issued at the next one
+      wait_cycle(target - 3);
+      #0.05;
+      queue_requests(0, index - TILES, 1);
+    end else if (index < UNMATCHED) begin
+      wait_cycle(target - 1);
+      cache_rsp_valid[index - TILES - PORTS] = 1'b1;
+      cache_rsp_tag[index - TILES - PORTS]   = 11'($urandom);
+      @(negedge clk);
+      cache_rsp_valid[index - TILES - PORTS] = 1'b0;
+    end else begin
+      wait_cycle(target - 2);
+      if (index == UNMATCHED) begin
+        event_unmatched = TILES'((1 << amount) - 1);
+      end else begin
+        event_dropped = TILES'((1 << amount) - 1);
+      end
+      @(negedge clk);
+      event_unmatched = '0;
+      event_dropped   = '0;
+    end
+  endtask
+
+  // Write counter index with an event that reaches it offset cycles after
+  // the write's core cycle, then check the count that a read returns
+  task automatic clear_with_event(input int index, input int offset, input int amount);
+    int          write_cycle;
+    logic [31:0] want;
+    write_cycle = -1;
+    fork
+      reg_write_word(6'(16 + index), $urandom);
+      begin
+        wait (reg_req === 1'b1);
+        @(negedge clk);
+        write_cycle = write_cycle_ahead();
+        if (write_cycle >= 0 && amount > 0) begin
+          event_at(index, write_cycle + offset, amount);
+        end
+      end
+    join
+    wait_cycles(4);
+    if (write_cycle < 0) begin
+      fail($sformatf("write to counter %0d could not be placed against clk", index));
+      return;
+    end
+    if (clear_cycle[index] != write_cycle) begin
+      fail($sformatf("write to counter %0d acted in cycle %0d, expected %0d", index, clear_cycle[index], write_cycle));
+    end
+    if (amount > 0 && event_cycle[index] != write_cycle + offset) begin
+      fail($sformatf("event reached counter %0d in cycle %0d, expected %0d", index, event_cycle[index], write_cycle + offset));
+    end
+    if (offset == 0 && amount > 0 && clear_increment[index] != 4'(amount)) begin
+      fail($sformatf("counter %0d took an increment of %0d in the cycle of its clear, expected %0d",
+                     index, clear_increment[index], amount));
+    end
+    want = (offset > 0) ? 32'(amount) : 32'h0;
+    reg_check(6'(16 + index), want, $sformatf("counter %0d after a clear with an event at %0d", index, offset));
+  endtask
+
+  // Count warps of one tile or dropped events until the counter holds value
+  task automatic fill_counter(input int index, input logic [31:0] value);
+    int events;
+    events = int'(value - counter_now(index));
+    while (events > 0) begin
+      @(negedge clk);
+      if (index < TILES) begin
+        event_warp[index] = 1'b1;
+        events--;
+      end else begin
+        event_dropped = TILES'((1 << ((events < TILES) ? events : TILES)) - 1);
+        events -= (events < TILES) ? events : TILES;
+      end
+    end
+    @(negedge clk);
+    event_warp    = '0;
+    event_dropped = '0;
+    wait_cycles(4);
+    if (counter_now(index) !== value) begin
+      fail($sformatf("counter %0d filled to %h, expected %h", index, counter_now(index), value));
+    end
+  endtask
+
+  task automatic test_counter_clear();
+    logic [31:0] held [COUNTERS];
+    int          clears;
+    int          carry_counters [2];
+    $display("test counter clear");
+    clears = clear_cycles;
+
+    // Every counter takes events first
+    @(negedge clk);
+    event_warp      = '1;
+    event_unmatched = 8'h01;
+    event_dropped   = 8'h03;
+    cache_rsp_valid = '1;
+    @(negedge clk);
+    event_warp      = '0;
+    event_unmatched = '0;
+    event_dropped   = '0;
+    cache_rsp_valid = '0;
+    queue_requests(1, 0, 2);
+    queue_requests(4, 1, 3);
+    wait_drained(200);
+    wait_cycles(10);
+    for (int index = 0; index < COUNTERS; index++) begin
+      reg_read(6'(16 + index), held[index]);
+      if (held[index] == 32'h0) begin
+        fail($sformatf("counter %0d reads 0 before the clears", index));
+      end
+    end
+
+    // Writes elsewhere, REVISION included, clear nothing
+    for (int address = 0; address < 64; address++) begin
+      if (address < 16 || address >= 16 + COUNTERS) begin
+        reg_write_word(6'(address), 32'hFFFF_FFFF);
+      end
+    end
+    reg_write_word(6'h03, 32'h0);
+    reg_check(6'h03, 32'h0000_0201, "REVISION after writes");
+    reg_check(6'h00, 32'hFF, "ENABLE after writes");
+    for (int index = 0; index < COUNTERS; index++) begin
+      reg_check(6'(16 + index), held[index], $sformatf("counter %0d after writes elsewhere", index));
+    end
+
+    // One clear at a time leaves the other counters as they were
+    for (int index = 0; index < COUNTERS; index++) begin
+      reg_write_word(6'(16 + index), $urandom);
+      held[index] = 32'h0;
+      for (int other = 0; other < COUNTERS; other++) begin
+        reg_check(6'(16 + other), held[other], $sformatf("counter %0d after a clear of counter %0d", other, index));
+      end
+    end
+
+    // An event one cycle before the clear's cycle is cleared, one in it is
+    // dropped, and one a cycle after it is counted
+    for (int index = 0; index < COUNTERS; index++) begin
+      for (int offset = -1; offset <= 1; offset++) begin
+        clear_with_event(index, offset, (index >= UNMATCHED) ? 3 : 1);
+      end
+    end
+
+    // Low half at ffff with an event in the clear's cycle, then a carry
+    // pending in it. The high half must not take the carry, and the
+    // counter must count on from zero.
+    carry_counters = '{3, DROPPED};
+    foreach (carry_counters[item]) begin
+      int index;
+      index = carry_counters[item];
+      fill_counter(index, 32'h0000_FFFF);
+      clear_with_event(index, 0, (index >= UNMATCHED) ? 3 : 1);
+      if (clear_low[index] !== 16'hFFFF || clear_carry[index] !== 1'b0) begin
+        fail($sformatf("counter %0d: low half %h and carry %b in the clear's cycle, expected ffff and 0",
+                       index, clear_low[index], clear_carry[index]));
+      end
+      fill_counter(index, 32'h0000_FFFF);
+      clear_with_event(index, -1, (index >= UNMATCHED) ? 3 : 1);
+      if (clear_carry[index] !== 1'b1) begin
+        fail($sformatf("counter %0d: no carry pending in the clear's cycle", index));
+      end
+      @(negedge clk);
+      event_at(index, core_cycle + 4, 1);
+      wait_cycles(4);
+      reg_check(6'(16 + index), 32'h1, $sformatf("counter %0d after one event past a clear with a carry", index));
+    end
+
+    if (clear_cycles - clears != 4 * COUNTERS + 4) begin
+      fail($sformatf("%0d counter clears seen, expected %0d", clear_cycles - clears, 4 * COUNTERS + 4));
+    end
+    reg_write_word(6'h02, 32'hFFFF_FFFF);
+  endtask
+
+  // --------------------------------------------------------------
   // Core reset, drain window and request counters
   // --------------------------------------------------------------
 
@@ -1000,6 +1272,7 @@
     test_replies();
     test_registers();
     test_counter_carry();
+    test_counter_clear();
     test_drain();
     test_reset_during_read();
     test_register_reset();
@@ -1012,7 +1285,11 @@
     if (carry_cycles == 0) begin
       fail("no counter carry was seen");
     end
-    $display("requests %0d, counter carries %0d, errors %0d", received_total, carry_cycles, errors);
+    if (clear_cycles == 0) begin
+      fail("no counter clear was seen");
+    end
+    $display("requests %0d, counter carries %0d, counter clears %0d, errors %0d",
+             received_total, carry_cycles, clear_cycles, errors);
     if (errors == 0) begin
       $display("SPINE PASS");
     end else begin
