--- rtl/window_control.sv
+++ drop/window_control.sv
@@ -17,6 +17,7 @@
   output logic            insert_valid,
   output logic            insert_window,
   output logic [5:0]      insert_entry,
+  output logic [3:0]      insert_epoch,
 
   output logic [1:0]      drain_ready,
   output logic [1:0]      clear_window,
@@ -26,6 +27,7 @@
 
   logic        fill_window;
   logic [5:0]  fill_count;
+  logic [3:0]  fill_changes;
   logic        fill_nonempty;
   logic        fill_almost_full;
   logic [15:0] state_count;
@@ -34,6 +36,9 @@
   logic [1:0]  closed_mask;
 
   logic        insert;
+  logic        change_full;
+  logic        change_step;
+  logic [3:0]  changes_next;
   logic        close_before;
   logic        target_window;
   logic        close_full;
@@ -44,9 +49,14 @@
   logic [15:0] state_next;
   logic [1:0]  close_now;
 
-  // close, insert, then close on full or flush
+  // a window with entries spans eight state changes and closes on the ninth
   assign insert = record_insert;
-  assign close_before = record_close & fill_nonempty;
+  assign change_full = fill_changes == 4'(kfb_pkg::WINDOW_CHANGES);
+  assign change_step = record_close & fill_nonempty & ~change_full;
+  assign close_before = record_close & fill_nonempty & change_full;
+  assign changes_next = close_before ? 4'd0 : fill_changes + 4'(change_step);
+
+  // close, insert, then close on full or flush
   assign target_window = fill_window ^ close_before;
   assign close_full = insert & ~close_before & fill_almost_full;
   assign close_flush = record_flush & (insert | (~close_before & fill_nonempty));
@@ -65,12 +75,14 @@
     if (!rst_n) begin
       fill_window <= 1'b0;
       fill_count <= '0;
+      fill_changes <= '0;
       fill_nonempty <= 1'b0;
       fill_almost_full <= 1'b0;
       state_count <= '0;
     end else begin
       fill_window <= target_window ^ close_after;
       fill_count <= close_after ? 6'd0 : count_after[5:0];
+      fill_changes <= close_after ? 4'd0 : changes_next;
       fill_nonempty <= ~close_after & (insert | (~close_before & fill_nonempty));
       fill_almost_full <= ~close_after & (count_after == 7'(WINDOW_DEPTH - 1));
       state_count <= state_next;
@@ -83,11 +95,13 @@
       insert_valid <= 1'b0;
       insert_window <= 1'b0;
       insert_entry <= '0;
+      insert_epoch <= '0;
       closed_mask <= '0;
     end else begin
       insert_valid <= insert;
       insert_window <= target_window;
       insert_entry <= close_before ? 6'd0 : fill_count;
+      insert_epoch <= changes_next;
       closed_mask <= close_now;
     end
   end
