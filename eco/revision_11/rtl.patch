--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -269 +269 @@
-  tie_low u_revision_0 (.low(revision[0]));
+  tie_high u_revision_0 (.high(revision[0]));
