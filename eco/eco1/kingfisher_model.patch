--- model/kingfisher_model.py
+++ eco1/kingfisher_model.py
@@ -44,6 +44,10 @@
 REGISTERS = {0x000: "ID", 0x004: "STATUS", 0x008: "CONTROL", 0x040: "STALL"}
 REGISTERS.update({0x010 + 4 * index: name for index, name in enumerate(COUNTER_NAMES)})
 
+# REVISION holds the ECO level in bits 15:8 and the RTL revision in bits 7:0, and reads zero in the base
+REVISION_OFFSET = 0x050
+REVISION_VALUES = {"base": 0, "drop": 0x00000101}
+
 
 def window_depth(package=PACKAGE):
     text = Path(package).read_text()
@@ -67,6 +71,8 @@
     # any access size reads the aligned word, and haddr has 12 bits
     if revision not in REVISIONS:
         raise ValueError(f"unknown revision {revision!r}")
+    if offset & 0xFFC == REVISION_OFFSET:
+        return REVISION_VALUES[revision]
     name = REGISTERS.get(offset & 0xFFC)
     if name is None:
         return 0
@@ -360,7 +366,8 @@
         expect(f"unlisted offsets in the {revision}", [register_read(offset, revision) for offset in unlisted],
                [0] * len(unlisted))
     expect("0x050 in the base", register_read(0x050), 0)
-    expect("0x050 in the drop", register_read(0x050, "drop"), 0)
+    expect("REVISION in the drop", register_read(0x050, "drop"), 0x00000101)
+    expect("REVISION by a byte read", register_read(0x052, "drop"), 0x00000101)
     expect("STATUS not modelled", refused(lambda: register_read(0x004)), True)
     expect("STALL not modelled", refused(lambda: register_read(0x040, "drop")), True)
     expect("register read of an unknown revision", refused(lambda: register_read(0x000, "final")), True)
