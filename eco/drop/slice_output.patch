--- rtl/slice_output.sv
+++ drop/slice_output.sv
@@ -19,7 +19,7 @@
   logic         credit_return;
   logic [2:0]   credits;
   logic         credit_left;
-  logic         is_pair;
+  logic         has_tile;
   logic [5:0]   tile_x;
   logic [5:0]   tile_y;
   logic         data_clock;
@@ -44,10 +44,10 @@
     end
   end
 
-  // global tile of a pair, zero for a window record
-  assign is_pair = head_word[127:126] == kfb_pkg::KIND_PAIR;
-  assign tile_x = is_pair ? {head_column, slice_number[1:0]} : 6'd0;
-  assign tile_y = is_pair ? {head_row, slice_number[2]} : 6'd0;
+  // global tile of a pair or token, zero for a window record
+  assign has_tile = head_word[127:126] != kfb_pkg::KIND_WINDOW;
+  assign tile_x = has_tile ? {head_column, slice_number[1:0]} : 6'd0;
+  assign tile_y = has_tile ? {head_row, slice_number[2]} : 6'd0;
 
   clock_gate u_data_gate (
     .clk         (core_clk),
