--- rtl/east_stage.sv
+++ 1ghz/east_stage.sv
@@ -23,18 +23,28 @@
   logic         held_valid;
   logic [139:0] held_data;
   logic [139:0] held_next;
-  logic         held_clock;
   logic [BUFFER_DEPTH-1:0][139:0] buffer_entry;
   logic [BUFFER_DEPTH-1:0] entry_clock;
+  logic [139:0] buffer_head;
   logic [1:0]   write_index;
-  logic [1:0]   read_index;
+  logic [BUFFER_DEPTH-1:0] read_select;
   logic [2:0]   buffer_count;
   logic         buffer_empty;
   logic         transfer;
-  logic         load;
-  logic         from_buffer;
-  logic         bypass;
-  logic         push;
+
+  // Next state with the port stalled (index 0) and with it ready (index 1).
+  // Both are kept apart through synthesis, so that the late ready stays the
+  // last select in front of each register.
+  logic [1:0]         load;
+  logic [1:0]         from_buffer;
+  logic [1:0]         bypass;
+  logic [1:0]         push;
+  (* keep *) logic [1:0]                    valid_next;
+  (* keep *) logic [1:0][139:0]             data_next;
+  (* keep *) logic [1:0][1:0]               write_next;
+  (* keep *) logic [1:0][BUFFER_DEPTH-1:0]  read_next;
+  (* keep *) logic [1:0][2:0]               count_next;
+  (* keep *) logic [1:0]                    empty_next;
 
   // each port has a synchronizer of its own to drop valid from the second edge
   // of a core reset, without a long wire from the reset unit
@@ -44,37 +54,56 @@
     .q   (output_enable)
   );
 
-  // output register, loaded whenever it is empty or being taken
   assign port_valid = held_valid & output_enable;
   assign port_data = held_data;
   assign transfer = port_valid & port_ready;
-  assign load = ~held_valid | transfer;
 
-  assign buffer_empty = buffer_count == 3'd0;
-  assign from_buffer = load & ~buffer_empty;
-  assign bypass = load & buffer_empty & slice_valid;
-  assign push = slice_valid & ~bypass;
+  // buffer head by a one-hot read pointer
+  always_comb begin
+    buffer_head = '0;
+    for (int i = 0; i < BUFFER_DEPTH; i++) begin
+      buffer_head = buffer_head | (buffer_entry[i] & {140{read_select[i]}});
+    end
+  end
+
+  assign held_next = buffer_empty ? slice_data : buffer_head;
+
+  // the output register loads whenever it is empty or being taken
+  assign load[0] = ~held_valid;
+  assign load[1] = ~held_valid | port_valid;
+
+  for (genvar r = 0; r < 2; r++) begin : g_case
+    assign from_buffer[r] = load[r] & ~buffer_empty;
+    assign bypass[r] = load[r] & buffer_empty & slice_valid;
+    assign push[r] = slice_valid & ~bypass[r];
+    assign valid_next[r] = load[r] ? ~buffer_empty | slice_valid : held_valid;
+    assign data_next[r] = (from_buffer[r] | bypass[r] | core_reset) ? held_next : held_data;
+    assign write_next[r] = write_index + 2'(push[r]);
+    assign read_next[r] = from_buffer[r] ? {read_select[BUFFER_DEPTH-2:0], read_select[BUFFER_DEPTH-1]} : read_select;
+    assign count_next[r] = buffer_count + 3'(push[r]) - 3'(from_buffer[r]);
+    assign empty_next[r] = count_next[r] == 3'd0;
+  end
 
+  // The output register holds by a mux on the free-running clock, so that
+  // rastN_data leaves without the delay of a clock gate.
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       held_valid <= 1'b0;
-    end else if (load) begin
-      held_valid <= ~buffer_empty | slice_valid;
+      write_index <= '0;
+      read_select <= BUFFER_DEPTH'(1);
+      buffer_count <= '0;
+      buffer_empty <= 1'b1;
+    end else begin
+      held_valid <= valid_next[port_ready];
+      write_index <= write_next[port_ready];
+      read_select <= read_next[port_ready];
+      buffer_count <= count_next[port_ready];
+      buffer_empty <= empty_next[port_ready];
     end
   end
 
-  // the late ready only reaches this gate, and the data path does not wait for it
-  assign held_next = buffer_empty ? slice_data : buffer_entry[read_index];
-
-  clock_gate u_held_gate (
-    .clk         (core_clk),
-    .enable      (from_buffer | bypass | core_reset),
-    .test_enable (scan_en),
-    .gated_clk   (held_clock)
-  );
-
-  always_ff @(posedge held_clock) begin
-    held_data <= held_next;
+  always_ff @(posedge core_clk) begin
+    held_data <= data_next[port_ready];
   end
 
   // every arriving record is written at the tail, which advances only for a record that stays
@@ -95,18 +124,6 @@
     assign buffer_entry[i] = entry;
   end
 
-  always_ff @(posedge core_clk) begin
-    if (core_reset) begin
-      write_index <= '0;
-      read_index <= '0;
-      buffer_count <= '0;
-    end else begin
-      write_index <= write_index + 2'(push);
-      read_index <= read_index + 2'(from_buffer);
-      buffer_count <= buffer_count + 3'(push) - 3'(from_buffer);
-    end
-  end
-
   // slice credit and pair strobe
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
@@ -121,6 +138,6 @@
   // the slice keeps to its credits, checked only with core_rst_n high and core_reset low,
   // because core_reset comes from a synchronizer that can start low before any reset has acted
   buffer_overflow: assert property (@(posedge core_clk) disable iff (!core_rst_n || core_reset)
-    !(push && buffer_count == 3'(BUFFER_DEPTH)));
+    !(push[port_ready] && buffer_count == 3'(BUFFER_DEPTH)));
 
 endmodule
