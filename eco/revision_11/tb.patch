--- a/tb/t1d_array_tb.sv
+++ b/tb/t1d_array_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] REG_BIST_CTRL = 12'h018;
   localparam logic [11:0] REG_BIST_RESULT = 12'h01C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5431_4410;
+  localparam logic [31:0] ID_VALUE = 32'h5431_4411;
   localparam logic [31:0] ERR_HDR = 32'h1;
   localparam logic [31:0] ERR_SEG = 32'h2;
   localparam logic [31:0] ERR_PKT = 32'h4;
@@ -2611,7 +2611,7 @@
     end
 
     // identification and field widths
-    ahb_expect(REG_ID, 32'h5431_4410, 32'hFFFF_FFFF, "ID, revision 0x10");
+    ahb_expect(REG_ID, 32'h5431_4411, 32'hFFFF_FFFF, "ID, revision 0x11");
     expect_err(32'h0, "ERR reset");
     ahb_write(REG_IRQ_EN, 32'hFFFF_FFFF);
     ahb_expect(REG_IRQ_EN, 32'h1F, 32'hFFFF_FFFF, "IRQ_EN written with ones");
