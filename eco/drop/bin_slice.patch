--- rtl/bin_slice.sv
+++ drop/bin_slice.sv
@@ -34,6 +34,7 @@
   logic                               insert_valid;
   logic                               insert_window;
   logic [5:0]                         insert_entry;
+  logic [3:0]                         insert_epoch;
 
   logic [1:0]                         drain_ready;
   logic [1:0]                         clear_window;
@@ -44,6 +45,7 @@
   logic [1:0][WINDOW_DEPTH-1:0][3:0]  column_last;
   logic [1:0][WINDOW_DEPTH-1:0][4:0]  row_first;
   logic [1:0][WINDOW_DEPTH-1:0][4:0]  row_last;
+  logic [1:0][WINDOW_DEPTH-1:0][3:0]  entry_epoch;
 
   logic [1:0][31:0][15:0]             bitmap;
   logic [1:0][31:0]                   row_occupied;
@@ -79,6 +81,7 @@
   logic                               free_window;
   logic                               pick_valid;
   logic                               pick_header;
+  logic                               pick_token;
   logic                               pick_window;
   logic [5:0]                         pick_entry;
   logic                               pick_tile_end;
@@ -135,6 +138,7 @@
     .insert_valid  (insert_valid),
     .insert_window (insert_window),
     .insert_entry  (insert_entry),
+    .insert_epoch  (insert_epoch),
     .drain_ready   (drain_ready),
     .clear_window  (clear_window),
     .state_number  (state_number),
@@ -154,12 +158,14 @@
     .write_column_last  (insert_column_last),
     .write_row_first    (insert_row_first),
     .write_row_last     (insert_row_last),
+    .write_epoch        (insert_epoch),
     .clear_window       (clear_window),
     .entry_valid        (entry_valid),
     .column_first       (column_first),
     .column_last        (column_last),
     .row_first          (row_first),
-    .row_last           (row_last)
+    .row_last           (row_last),
+    .entry_epoch        (entry_epoch)
   );
 
   occupancy_bitmap u_bitmap (
@@ -240,6 +246,7 @@
     .next_row         (next_row),
     .next_column      (next_column),
     .next_take        (next_take),
+    .entry_epoch      (entry_epoch),
     .pick_allowed     (pick_allowed),
     .pick             (pick),
     .tile_push        (tile_push),
@@ -249,6 +256,7 @@
     .free_window      (free_window),
     .pick_valid       (pick_valid),
     .pick_header      (pick_header),
+    .pick_token       (pick_token),
     .pick_window      (pick_window),
     .pick_entry       (pick_entry),
     .pick_tile_end    (pick_tile_end)
@@ -262,8 +270,10 @@
     .write_window  (insert_window),
     .write_entry   (insert_entry),
     .write_payload (insert_payload),
+    .write_epoch   (insert_epoch),
     .read_valid    (pick_valid),
     .read_header   (pick_header),
+    .read_token    (pick_token),
     .read_window   (pick_window),
     .read_entry    (pick_entry),
     .read_tile_end (pick_tile_end),
