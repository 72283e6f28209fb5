--- rtl/ahb_regfile.sv
+++ eco1/ahb_regfile.sv
@@ -27,6 +27,9 @@
   localparam logic [9:0]  STATUS_WORD = 10'h001;
   localparam logic [9:0]  CONTROL_WORD = 10'h002;
   localparam logic [9:0]  COUNTER_WORD = 10'h004;
+  localparam logic [7:0]  RTL_REVISION = 8'h01;
+  localparam logic [7:0]  ECO_LEVEL = 8'h01;
+  localparam logic [9:0]  REVISION_WORD = 10'h014;
 
   logic              taken;
   logic [9:0]        word;
@@ -35,6 +38,7 @@
   logic              read_status;
   logic              read_control;
   logic [12:0]       read_counter;
+  logic              read_revision;
   logic [31:0]       read_value;
 
   logic [2:0]        settle;
@@ -67,6 +71,7 @@
       read_status <= 1'b0;
       read_control <= 1'b0;
       read_counter <= '0;
+      read_revision <= 1'b0;
     end else begin
       control_write <= taken & hwrite & (word == CONTROL_WORD);
       read_id <= taken & ~hwrite & (word == ID_WORD);
@@ -75,6 +80,7 @@
       for (int i = 0; i < 13; i++) begin
         read_counter[i] <= taken & ~hwrite & (word == COUNTER_WORD + 10'(i));
       end
+      read_revision <= taken & ~hwrite & (word == REVISION_WORD);
     end
   end
 
@@ -89,6 +95,7 @@
   assign hrdata = (ID_VALUE & {32{read_id}})
                 | ({29'd0, core_in_reset, clear_busy, snapshot_busy} & {32{read_status}})
                 | ({30'd0, clear_busy, snapshot_busy} & {32{read_control}})
+                | ({16'd0, ECO_LEVEL, RTL_REVISION} & {32{read_revision}})
                 | read_value;
 
   // acknowledge and core reset synchronizers
