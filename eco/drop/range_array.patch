--- rtl/range_array.sv
+++ drop/range_array.sv
@@ -12,6 +12,7 @@
   input  logic [3:0]                         write_column_last,
   input  logic [4:0]                         write_row_first,
   input  logic [4:0]                         write_row_last,
+  input  logic [3:0]                         write_epoch,
 
   input  logic [1:0]                         clear_window,
 
@@ -19,7 +20,8 @@
   output logic [1:0][WINDOW_DEPTH-1:0][3:0]  column_first,
   output logic [1:0][WINDOW_DEPTH-1:0][3:0]  column_last,
   output logic [1:0][WINDOW_DEPTH-1:0][4:0]  row_first,
-  output logic [1:0][WINDOW_DEPTH-1:0][4:0]  row_last
+  output logic [1:0][WINDOW_DEPTH-1:0][4:0]  row_last,
+  output logic [1:0][WINDOW_DEPTH-1:0][3:0]  entry_epoch
 );
 
   for (genvar window = 0; window < 2; window++) begin : g_window
@@ -31,6 +33,7 @@
       logic [3:0] last_column;
       logic [4:0] first_row;
       logic [4:0] last_row;
+      logic [3:0] epoch;
 
       assign selected = write_valid & (write_window == 1'(window)) & (write_entry == 6'(entry));
 
@@ -49,12 +52,14 @@
           last_column <= '0;
           first_row <= '0;
           last_row <= '0;
+          epoch <= '0;
         end else begin
           valid <= selected;
           first_column <= write_column_first;
           last_column <= write_column_last;
           first_row <= write_row_first;
           last_row <= write_row_last;
+          epoch <= write_epoch;
         end
       end
 
@@ -63,6 +68,7 @@
       assign column_last[window][entry] = last_column;
       assign row_first[window][entry] = first_row;
       assign row_last[window][entry] = last_row;
+      assign entry_epoch[window][entry] = epoch;
     end
   end
 
