deliberate test bug: revision bit 2 reads the tie-high cell of its pair, so the ID reads 0x44514307

--- a/build/spare/src/rtl/dqc_revision.sv
+++ b/build/spare/src/rtl/dqc_revision.sv
@@ -9,8 +9,8 @@
   TIELOx1_ASAP7_75t_L bit0_low (.L ());
   TIEHIx1_ASAP7_75t_L bit1_high (.H (revision[1]));
   TIELOx1_ASAP7_75t_L bit1_low (.L ());
-  TIEHIx1_ASAP7_75t_L bit2_high (.H ());
-  TIELOx1_ASAP7_75t_L bit2_low (.L (revision[2]));
+  TIEHIx1_ASAP7_75t_L bit2_high (.H (revision[2]));
+  TIELOx1_ASAP7_75t_L bit2_low (.L ());
   TIEHIx1_ASAP7_75t_L bit3_high (.H ());
   TIELOx1_ASAP7_75t_L bit3_low (.L (revision[3]));
   TIEHIx1_ASAP7_75t_L bit4_high (.H ());
