--- rtl/tile_picker.sv
+++ drop/tile_picker.sv
@@ -13,6 +13,8 @@
   input  logic [3:0]              next_column,
   output logic                    next_take,
 
+  input  logic [1:0][WINDOW_DEPTH-1:0][3:0] entry_epoch,
+
   input  logic                    pick_allowed,
   output logic                    pick,
   output logic                    tile_push,
@@ -23,6 +25,7 @@
 
   output logic                    pick_valid,
   output logic                    pick_header,
+  output logic                    pick_token,
   output logic                    pick_window,
   output logic [5:0]              pick_entry,
   output logic                    pick_tile_end
@@ -33,6 +36,7 @@
   logic                    current_last;
   logic                    current_first;
   logic                    current_header;
+  logic                    current_token;
   logic                    current_window_last;
   logic                    current_window;
   logic [4:0]              current_row;
@@ -43,6 +47,17 @@
   logic                    current_at_most_two;
   logic                    next_single;
 
+  logic                    token_pick;
+  logic                    run_start;
+  logic                    epoch_window;
+  logic [WINDOW_DEPTH-1:0] epoch_hit;
+  logic [WINDOW_DEPTH-1:0][3:0] window_epoch;
+  logic [3:0]              last_epoch;
+  logic [3:0]              run_epoch;
+  logic [WINDOW_DEPTH-1:0] run_match;
+  logic                    run_found;
+  logic                    run_single;
+
   // oldest hit of the current tile
   lowest_set #(
     .WIDTH      (WINDOW_DEPTH),
@@ -69,16 +84,50 @@
     .at_most_two ()
   );
 
+  // a token takes the pick slot and leaves the hit for the pair behind it
   assign pick = current_valid & pick_allowed;
-  assign next_take = next_valid & (~current_valid | (pick & current_last));
+  assign token_pick = pick & current_token;
+  assign next_take = next_valid & (~current_valid | (pick & current_last & ~current_token));
 
   assign tile_push = pick & current_first & ~current_header;
   assign tile_push_row = current_row;
   assign tile_push_column = current_column;
 
-  assign free_valid = pick & current_last & current_window_last;
+  assign free_valid = pick & current_last & current_window_last & ~current_token;
   assign free_window = current_window;
 
+  // Token decision for the next pick, a cycle ahead and off the find-oldest path.
+  // Epochs rise with the entry, so the oldest hit is in the run's epoch exactly
+  // when any hit is, and a pair leaves the next hit in it when at least two are.
+  assign run_start = ~current_valid | current_last;
+  assign epoch_window = run_start ? next_window : current_window;
+  assign epoch_hit = run_start ? next_hit : current_hit;
+  assign window_epoch = entry_epoch[epoch_window];
+
+  // the pick register holds the run's last record, or after a stall the oldest hit
+  assign last_epoch = window_epoch[pick_entry];
+  assign run_epoch = (run_start | current_first) ? 4'd0 : last_epoch;
+
+  always_comb begin
+    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
+      run_match[entry] = epoch_hit[entry] & (window_epoch[entry] == run_epoch);
+    end
+  end
+
+  assign run_found = |run_match;
+
+  lowest_set #(
+    .WIDTH      (WINDOW_DEPTH),
+    .INDEX_BITS (6)
+  ) u_run_count (
+    .bits        (run_match),
+    .onehot      (),
+    .remainder   (),
+    .index       (),
+    .at_most_one (run_single),
+    .at_most_two ()
+  );
+
   // current tile
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
@@ -87,6 +136,7 @@
       current_last <= 1'b0;
       current_first <= 1'b0;
       current_header <= 1'b0;
+      current_token <= 1'b0;
       current_window_last <= 1'b0;
       current_window <= 1'b0;
       current_row <= '0;
@@ -97,15 +147,20 @@
       current_last <= next_single;
       current_first <= 1'b1;
       current_header <= next_header;
+      current_token <= ~next_header & ~run_found;
       current_window_last <= next_window_last;
       current_window <= next_window;
       current_row <= next_row;
       current_column <= next_column;
+    end else if (token_pick) begin
+      current_first <= 1'b0;
+      current_token <= 1'b0;
     end else if (pick) begin
       current_valid <= ~current_last;
       current_hit <= current_rest;
       current_last <= current_at_most_two;
       current_first <= 1'b0;
+      current_token <= ~current_last & run_single;
     end
   end
 
@@ -114,12 +169,14 @@
     if (!rst_n) begin
       pick_valid <= 1'b0;
       pick_header <= 1'b0;
+      pick_token <= 1'b0;
       pick_window <= 1'b0;
       pick_entry <= '0;
       pick_tile_end <= 1'b0;
     end else begin
       pick_valid <= pick;
       pick_header <= current_header;
+      pick_token <= current_token;
       pick_window <= current_window;
       pick_entry <= current_entry;
       pick_tile_end <= current_last;
