deliberate test bug: revision bit 0 keeps the tie-low cell of its pair, so the ID reads 0x44514304

--- a/build/fast/src/rtl/dqc_revision.sv
+++ b/build/fast/src/rtl/dqc_revision.sv
@@ -5,8 +5,8 @@
 
   // A metal-only revision moves a bit's read to the other cell of its pair, so both cells of every pair are
   // placed and the unused one's output is left open.
-  TIEHIx1_ASAP7_75t_L bit0_high (.H (revision[0]));
-  TIELOx1_ASAP7_75t_L bit0_low (.L ());
+  TIEHIx1_ASAP7_75t_L bit0_high (.H ());
+  TIELOx1_ASAP7_75t_L bit0_low (.L (revision[0]));
   TIEHIx1_ASAP7_75t_L bit1_high (.H ());
   TIELOx1_ASAP7_75t_L bit1_low (.L (revision[1]));
   TIEHIx1_ASAP7_75t_L bit2_high (.H (revision[2]));
