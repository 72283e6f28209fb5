--- rtl/kfb_pkg.sv
+++ drop/kfb_pkg.sv
@@ -3,6 +3,7 @@
   // window sizing
   parameter int WINDOW_DEPTH = 64;
   parameter int ENTRY_BITS = 6;
+  parameter int WINDOW_CHANGES = 8;
 
   // west port credits and east stage credits
   parameter int CREDIT_POOL = 12;
@@ -26,6 +27,6 @@
   // REVISION at 0x050: base-layer release, metal ECO level, RTL revision
   parameter logic [7:0] LAYER_RELEASE = 8'h14;
   parameter logic [7:0] ECO_LEVEL = 8'h00;
-  parameter logic [7:0] RTL_REVISION = 8'h00;
+  parameter logic [7:0] RTL_REVISION = 8'h01;
 
 endpackage
