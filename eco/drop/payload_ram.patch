--- rtl/payload_ram.sv
+++ drop/payload_ram.sv
@@ -7,9 +7,11 @@
   input  logic            write_window,
   input  logic [5:0]      write_entry,
   input  logic [124:0]    write_payload,
+  input  logic [3:0]      write_epoch,
 
   input  logic            read_valid,
   input  logic            read_header,
+  input  logic            read_token,
   input  logic            read_window,
   input  logic [5:0]      read_entry,
   input  logic            read_tile_end,
@@ -28,8 +30,11 @@
 
   logic         stage_valid;
   logic         stage_header;
+  logic         stage_token;
   logic         stage_window;
   logic         stage_tile_end;
+  logic [3:0]   token_epoch;
+  logic [15:0]  token_state;
 
   assign write_address = {write_window, write_entry};
   assign read_enable = read_valid & ~read_header;
@@ -47,13 +52,15 @@
     .rd_data (read_low)
   );
 
+  // A token never carries epoch 0, so the three spare bits keep the epoch with
+  // epoch 8 stored as 0.
   sram_2p_128x64 u_high (
     .clk     (core_clk),
     .rst_n   (rst_n),
     .scan_en (scan_en),
     .wr_en   (write_valid),
     .wr_addr (write_address),
-    .wr_data ({3'b000, write_payload[124:64]}),
+    .wr_data ({write_epoch[2:0], write_payload[124:64]}),
     .rd_en   (read_enable),
     .rd_addr (read_address),
     .rd_data (read_high)
@@ -64,20 +71,26 @@
     if (!rst_n) begin
       stage_valid <= 1'b0;
       stage_header <= 1'b0;
+      stage_token <= 1'b0;
       stage_window <= 1'b0;
       stage_tile_end <= 1'b0;
     end else begin
       stage_valid <= read_valid;
       stage_header <= read_header;
+      stage_token <= read_token;
       stage_window <= read_window;
       stage_tile_end <= read_tile_end;
     end
   end
 
-  // pair word, or the window record
+  // state of the pairs behind a token
+  assign token_epoch = {read_high[63:61] == 3'd0, read_high[63:61]};
+  assign token_state = state_number[stage_window] + 16'(token_epoch);
+
+  // pair word, token or the window record
   assign word_valid = stage_valid;
-  assign word = stage_header
-              ? {kfb_pkg::KIND_WINDOW, 1'b0, 109'd0, state_number[stage_window]}
+  assign word = stage_header ? {kfb_pkg::KIND_WINDOW, 1'b0, 109'd0, state_number[stage_window]}
+              : stage_token ? {kfb_pkg::KIND_TOKEN, 1'b0, 109'd0, token_state}
               : {kfb_pkg::KIND_PAIR, stage_tile_end, read_high[60:0], read_low};
 
 endmodule
