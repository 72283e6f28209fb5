--- rtl/issue_broadcast.sv
+++ drop/issue_broadcast.sv
@@ -49,9 +49,12 @@
 
   logic [7:0]            free;
   logic [ENTRY_BITS-1:0] open_count [8];
+  logic [3:0]            open_changes [8];
   logic [1:0]            closed_count [8];
   logic [7:0]            open_empty;
   logic [7:0]            open_last;
+  logic [7:0]            open_change_full;
+  logic [7:0]            open_closes;
   logic [7:0]            has_open;
   logic [7:0]            open_after_close;
   logic [7:0]            slice_ok;
@@ -61,6 +64,7 @@
   logic                  close_act;
   logic                  flush_act;
   logic [7:0]            insert_act;
+  logic [7:0]            change_step;
   logic [7:0]            state_close;
   logic [7:0]            full_close;
   logic [7:0]            flush_close;
@@ -149,22 +153,25 @@
   for (genvar s = 0; s < 8; s++) begin : g_state
     assign open_empty[s] = open_count[s] == '0;
     assign open_last[s] = open_count[s] == ENTRY_BITS'(WINDOW_DEPTH - 1);
+    assign open_change_full[s] = open_changes[s] == 4'(WINDOW_CHANGES);
+    assign open_closes[s] = issue_close & ~open_empty[s] & open_change_full[s];
     assign has_open[s] = closed_count[s] != 2'd2;
     assign open_after_close[s] = (closed_count[s] == 2'd0) | ((closed_count[s] == 2'd1) & open_empty[s]);
-    assign slice_ok[s] = ~touch[s] | (issue_close ? open_after_close[s] : has_open[s]);
+    assign slice_ok[s] = ~touch[s] | (open_closes[s] ? open_after_close[s] : has_open[s]);
   end
 
-  // issue or split
+  // issue, or split when the close ends a window that would be waited for
   assign can_issue = &slice_ok;
   assign whole = issue_valid & can_issue;
-  assign split = issue_valid & issue_close & ~can_issue;
-  assign close_act = issue_valid & issue_close;
+  assign split = issue_valid & issue_close & ~can_issue & (|open_closes);
+  assign close_act = (whole | split) & issue_close;
   assign flush_act = whole & issue_flush;
   assign insert_act = touch & {8{whole}};
 
-  // the model follows the slice rules: close, then insert, then flush
+  // the model follows the slice rules: close or count the change, then insert, then flush
   for (genvar s = 0; s < 8; s++) begin : g_model
-    assign state_close[s] = close_act & ~open_empty[s];
+    assign change_step[s] = close_act & ~open_empty[s] & ~open_change_full[s];
+    assign state_close[s] = close_act & open_closes[s];
     assign full_close[s] = insert_act[s] & open_last[s] & ~state_close[s];
     assign flush_close[s] = flush_act & (insert_act[s] ? ~full_close[s] : ~open_empty[s] & ~state_close[s]);
 
@@ -180,6 +187,16 @@
       end
     end
 
+    always_ff @(posedge core_clk) begin
+      if (core_reset) begin
+        open_changes[s] <= '0;
+      end else if (state_close[s] | full_close[s] | flush_close[s]) begin
+        open_changes[s] <= '0;
+      end else if (change_step[s]) begin
+        open_changes[s] <= open_changes[s] + 4'd1;
+      end
+    end
+
     always_ff @(posedge core_clk) begin
       if (core_reset) begin
         closed_count[s] <= '0;
