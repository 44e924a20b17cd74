deliberate test bug: revision bit 1 keeps the tie-low cell of its pair, so the ID reads 0x44514304

--- a/build/lp/src/rtl/dqc_revision.sv
+++ b/build/lp/src/rtl/dqc_revision.sv
@@ -7,8 +7,8 @@
   // placed and the unused one's output is left open.
   TIEHIx1_ASAP7_75t_L bit0_high (.H ());
   TIELOx1_ASAP7_75t_L bit0_low (.L (revision[0]));
-  TIEHIx1_ASAP7_75t_L bit1_high (.H (revision[1]));
-  TIELOx1_ASAP7_75t_L bit1_low (.L ());
+  TIEHIx1_ASAP7_75t_L bit1_high (.H ());
+  TIELOx1_ASAP7_75t_L bit1_low (.L (revision[1]));
   TIEHIx1_ASAP7_75t_L bit2_high (.H (revision[2]));
   TIELOx1_ASAP7_75t_L bit2_low (.L ());
   TIEHIx1_ASAP7_75t_L bit3_high (.H ());
