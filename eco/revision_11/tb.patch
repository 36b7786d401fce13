--- a/tb/t1d_array_tb.sv
+++ b/tb/t1d_array_tb.sv
@@ -20 +20 @@
-  localparam logic [31:0] ID_VALUE = 32'h5431_4410;
+  localparam logic [31:0] ID_VALUE = 32'h5431_4411;
@@ -2614 +2614 @@
-    ahb_expect(REG_ID, 32'h5431_4410, 32'hFFFF_FFFF, "ID, metal revision 0x10");
+    ahb_expect(REG_ID, 32'h5431_4411, 32'hFFFF_FFFF, "ID, metal revision 0x11");
