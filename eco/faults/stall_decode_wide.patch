deliberate test bug: the STALL_CYCLES decode ignores address bit 2, so 0x044 answers as a second copy

--- a/build/eco/src/rtl/dqc_regfile.sv
+++ b/build/eco/src/rtl/dqc_regfile.sv
@@ -99,7 +99,7 @@
   logic       configuration;
 
   assign in_table = req_address[11:6] == '0;
-  assign in_stall = req_address[11:2] == ADDRESS_STALL_CYCLES[11:2];
+  assign in_stall = req_address[11:3] == ADDRESS_STALL_CYCLES[11:3];
   assign in_alpha = req_address[11];
   assign word = req_address[5:2];
   assign limb = req_address[3:2];
