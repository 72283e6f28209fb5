--- rtl/event_counters.sv
+++ 1ghz/event_counters.sv
@@ -18,6 +18,12 @@
   output logic [12:0][31:0] snapshot_counts
 );
 
+  // The low part is 7 bits, short enough that ordinary traffic carries out of
+  // it within a test case.
+  localparam int LOW_BITS = 7;
+  localparam int MIDDLE_BITS = 12;
+  localparam int HIGH_BITS = 32 - LOW_BITS - MIDDLE_BITS;
+
   logic              accept_seen;
   logic [7:0]        pair_seen;
   logic              stall_seen;
@@ -25,6 +31,13 @@
   logic [3:0]        close_flush_sum;
   logic [3:0]        close_state_sum;
   logic [12:0][3:0]  increment;
+  logic [12:0][LOW_BITS-1:0]    count_low;
+  logic [12:0][MIDDLE_BITS-1:0] count_middle;
+  logic [12:0][HIGH_BITS-1:0]   count_high;
+  logic [12:0]                  low_carry;
+  logic [12:0][LOW_BITS:0]      low_next;
+  logic [12:0][MIDDLE_BITS-1:0] middle_next;
+  logic [12:0][HIGH_BITS-1:0]   high_next;
   logic [12:0][31:0] counts;
 
   logic              snapshot_sync;
@@ -77,12 +90,32 @@
     increment[12] = 4'(stall_seen);
   end
 
+  // The carry out of each counter's low part is registered and added into the
+  // upper bits one edge later, so the count at any edge is the upper bits plus
+  // the pending carry, then the low part. The upper bits take the carry as a
+  // middle and a high part, and the high part's share skips the middle when
+  // that is all ones, so no add is longer than 13 bits.
+  always_comb begin
+    for (int i = 0; i < 13; i++) begin
+      low_next[i] = (LOW_BITS + 1)'(count_low[i]) + (LOW_BITS + 1)'(increment[i]);
+      middle_next[i] = count_middle[i] + MIDDLE_BITS'(low_carry[i]);
+      high_next[i] = count_high[i] + HIGH_BITS'(low_carry[i] & (&count_middle[i]));
+      counts[i] = {high_next[i], middle_next[i], count_low[i]};
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (core_reset | clear_now) begin
-      counts <= '0;
+      count_low <= '0;
+      low_carry <= '0;
+      count_middle <= '0;
+      count_high <= '0;
     end else begin
       for (int i = 0; i < 13; i++) begin
-        counts[i] <= counts[i] + 32'(increment[i]);
+        count_low[i] <= low_next[i][LOW_BITS-1:0];
+        low_carry[i] <= low_next[i][LOW_BITS];
+        count_middle[i] <= middle_next[i];
+        count_high[i] <= high_next[i];
       end
     end
   end
