--- rtl/kfb_pkg.sv
+++ drop/kfb_pkg.sv
@@ -3,6 +3,7 @@
   // window sizing
   parameter int WINDOW_DEPTH = 64;
   parameter int ENTRY_BITS = 6;
+  parameter int WINDOW_CHANGES = 8;
 
   // west port credits and east stage credits
   parameter int CREDIT_POOL = 12;
