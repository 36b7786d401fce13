--- a/tb/t1d_array_tb.sv
+++ b/tb/t1d_array_tb.sv
@@ -2611,7 +2611,7 @@
     end
 
     // identification and field widths
-    ahb_expect(REG_ID, 32'h5431_4401, 32'hFFFF_FFFF, "ID, metal revision 0x01");
+    ahb_expect(REG_ID, 32'h5431_4403, 32'hFFFF_FFFF, "ID, metal revision 0x03");
     expect_err(32'h0, "ERR reset");
     ahb_write(REG_IRQ_EN, 32'hFFFF_FFFF);
     ahb_expect(REG_IRQ_EN, 32'h1F, 32'hFFFF_FFFF, "IRQ_EN written with ones");
