--- rtl/event_counters.sv
+++ 1ghz/event_counters.sv
@@ -25,6 +25,11 @@
   logic [3:0]        close_flush_sum;
   logic [3:0]        close_state_sum;
   logic [12:0][3:0]  increment;
+  logic [12:0][15:0] count_low;
+  logic [12:0][15:0] count_high;
+  logic [12:0]       low_carry;
+  logic [12:0][16:0] low_next;
+  logic [12:0][15:0] high_next;
   logic [12:0][31:0] counts;
 
   logic              snapshot_sync;
@@ -77,12 +82,27 @@
     increment[12] = 4'(stall_seen);
   end
 
+  // Each counter is a low and a high half, and the carry out of the low half
+  // reaches the high half one edge later, so neither add spans 32 bits. The
+  // count at any edge is the high half plus the pending carry, then the low half.
+  always_comb begin
+    for (int i = 0; i < 13; i++) begin
+      low_next[i] = 17'(count_low[i]) + 17'(increment[i]);
+      high_next[i] = count_high[i] + 16'(low_carry[i]);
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
+        count_low[i] <= low_next[i][15:0];
+        low_carry[i] <= low_next[i][16];
+        count_high[i] <= high_next[i];
       end
     end
   end
