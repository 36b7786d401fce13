--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -265,9 +265,9 @@
 
   // Each revision bit is a tie cell of its own, which the layout keeps beside a
   // spare tie-high cell, so that a change in metal alone can set the bit.
-  // Metal revision 0x01: bit 0 is high.
+  // Metal revision 0x03: bits 0 and 1 are high.
   tie_high u_revision_0 (.high(revision[0]));
-  tie_low u_revision_1 (.low(revision[1]));
+  tie_high u_revision_1 (.high(revision[1]));
   tie_low u_revision_2 (.low(revision[2]));
   tie_low u_revision_3 (.low(revision[3]));
   tie_low u_revision_4 (.low(revision[4]));
