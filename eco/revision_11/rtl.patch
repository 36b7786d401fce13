--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -265,8 +265,8 @@
 
   // Each revision bit is a tie cell of its own, which the layout keeps beside a
   // spare cell of the other value, so that a change in metal alone can set the bit.
-  // Metal revision 0x10: bit 4 is high.
-  tie_low u_revision_0 (.low(revision[0]));
+  // Metal revision 0x11: bits 4 and 0 are high.
+  tie_high u_revision_0 (.high(revision[0]));
   tie_low u_revision_1 (.low(revision[1]));
   tie_low u_revision_2 (.low(revision[2]));
   tie_low u_revision_3 (.low(revision[3]));
