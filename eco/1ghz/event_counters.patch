--- rtl/event_counters.sv
+++ 1ghz/event_counters.sv
@@ -18,6 +18,11 @@
   output logic [12:0][31:0] snapshot_counts
 );
 
+  // The low half is short enough that the traffic of a testbench case
+  // carries into the high half.
+  localparam int LOW_BITS = 8;
+  localparam int HIGH_BITS = 32 - LOW_BITS;
+
   logic              accept_seen;
   logic [7:0]        pair_seen;
   logic              stall_seen;
@@ -25,6 +30,11 @@
   logic [3:0]        close_flush_sum;
   logic [3:0]        close_state_sum;
   logic [12:0][3:0]  increment;
+  logic [12:0][LOW_BITS-1:0]  count_low;
+  logic [12:0][HIGH_BITS-1:0] count_high;
+  logic [12:0]                low_carry;
+  logic [12:0][LOW_BITS:0]    low_next;
+  logic [12:0][HIGH_BITS-1:0] high_next;
   logic [12:0][31:0] counts;
 
   logic              snapshot_sync;
@@ -77,12 +87,27 @@
     increment[12] = 4'(stall_seen);
   end
 
+  // Each counter is a low and a high half, and the carry out of the low half
+  // reaches the high half one edge later, so no add spans 32 bits. The count
+  // at any edge is the high half plus the pending carry, then the low half.
+  always_comb begin
+    for (int i = 0; i < 13; i++) begin
+      low_next[i] = (LOW_BITS + 1)'(count_low[i]) + (LOW_BITS + 1)'(increment[i]);
+      high_next[i] = count_high[i] + HIGH_BITS'(low_carry[i]);
+      counts[i] = {high_next[i], count_low[i]};
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (core_reset | clear_now) begin
-      counts <= '0;
+      count_low <= '0;
+      low_carry <= '0;
+      count_high <= '0;
     end else begin
       for (int i = 0; i < 13; i++) begin
-        counts[i] <= counts[i] + 32'(increment[i]);
+        count_low[i] <= low_next[i][LOW_BITS-1:0];
+        low_carry[i] <= low_next[i][LOW_BITS];
+        count_high[i] <= high_next[i];
       end
     end
   end
