--- a/rtl/wmc_event_counters.sv
+++ b/rtl/wmc_event_counters.sv
@@ -13,6 +13,7 @@
   input  logic [TILES-1:0]               unmatched,
   input  logic [PORTS-1:0]               request,
   input  logic [PORTS-1:0]               reply,
+  input  logic [TILES+2*PORTS+1:0]       clear,
   output logic [TILES+2*PORTS+1:0][31:0] counter,
   output logic [TILES+2*PORTS+1:0]       counter_carry
 );
@@ -76,6 +77,8 @@
   // registered and added into the high half one cycle later, which halves
   // the adder depth. Until then counter_carry is set, and a reader takes
   // the high half plus that carry, so a read is exact in every cycle.
+  // A clear zeroes both halves and the carry, and so drops the event and
+  // the carry of its own cycle.
   logic [COUNTERS-1:0][15:0] low;
   logic [COUNTERS-1:0][15:0] high;
   logic [COUNTERS-1:0][16:0] low_sum;
@@ -88,7 +91,7 @@
 
   always_ff @(posedge clk) begin
     for (int index = 0; index < COUNTERS; index++) begin
-      if (!rst_n) begin
+      if (!rst_n || clear[index]) begin
         low[index]           <= '0;
         high[index]          <= '0;
         counter_carry[index] <= 1'b0;
--- a/rtl/wmc_register_block.sv
+++ b/rtl/wmc_register_block.sv
@@ -23,10 +23,12 @@
   input  logic [PORTS-1:0]                  overflow,
   input  logic [TILES+2*PORTS+1:0][31:0]    counter,
   input  logic [TILES+2*PORTS+1:0]          counter_carry,
-  output logic [TILES-1:0]                  enable
+  output logic [TILES-1:0]                  enable,
+  output logic [TILES+2*PORTS+1:0]          counter_clear
 );
 
   localparam int COUNTERS = TILES + 2 * PORTS + 2;
+  localparam logic [15:0] REVISION = 16'h0201;
 
   // --------------------------------------------------------------
   // Request synchronizer
@@ -107,6 +109,16 @@
   end
 
   // --------------------------------------------------------------
+  // Counter clears
+  // --------------------------------------------------------------
+
+  always_comb begin
+    for (int index = 0; index < COUNTERS; index++) begin
+      counter_clear[index] = write && (request_address == 6'(16 + index));
+    end
+  end
+
+  // --------------------------------------------------------------
   // Read data
   // --------------------------------------------------------------
 
@@ -147,6 +159,9 @@
         read_value[9:8]   = overflow_error;
         read_value[23:16] = dropped_error;
       end
+      6'h03: begin
+        read_value[15:0] = REVISION;
+      end
       default: begin
         if (request_address[5:4] == 2'b01) begin
           read_value = counter_value;
--- a/rtl/wmc_spine.sv
+++ b/rtl/wmc_spine.sv
@@ -215,6 +215,7 @@
 
   logic [COUNTERS-1:0][31:0] counter;
   logic [COUNTERS-1:0]       counter_carry;
+  logic [COUNTERS-1:0]       counter_clear;
 
   wmc_event_counters u_counters (
     .clk           (clk),
@@ -224,6 +225,7 @@
     .unmatched     (unmatched_seen),
     .request       (request_sent),
     .reply         (reply_received),
+    .clear         (counter_clear),
     .counter       (counter),
     .counter_carry (counter_carry)
   );
@@ -277,7 +279,8 @@
     .overflow        (credit_overflow),
     .counter         (counter),
     .counter_carry   (counter_carry),
-    .enable          (enable_mask)
+    .enable          (enable_mask),
+    .counter_clear   (counter_clear)
   );
 
   // --------------------------------------------------------------
