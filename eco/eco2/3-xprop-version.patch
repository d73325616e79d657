--- a/tests/xprop/cle_xprop_tb.sv
+++ b/tests/xprop/cle_xprop_tb.sv
@@ -518,8 +518,8 @@
       note("PLL locked, core up");
     ring_read(REG_VERSION, value);
     note($sformatf("VERSION = %04h", value));
-    if (value !== 16'h0202)
-      fail($sformatf("VERSION = %04h, expected 0202", value));
+    if (value !== 16'h0302)
+      fail($sformatf("VERSION = %04h, expected 0302", value));
     ring_read(16'h0014, value);
     note($sformatf("RECORDS = %04h", value));
     if (value !== 16'h0000)
