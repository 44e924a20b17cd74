diff --git a/model/dqc_model_pkg.sv b/model/dqc_model_pkg.sv
index 735c10a..c5990c8 100644
--- a/model/dqc_model_pkg.sv
+++ b/model/dqc_model_pkg.sv
@@ -13,7 +13,7 @@ package dqc_model_pkg;
   localparam quartic_t QUARTIC_ONE = {32'd0, 32'd0, 32'd0, 32'd1};
 
   // REGISTERS
-  localparam logic [31:0] ID_VALUE = 32'h4451_4304;       // revision 04, release 1.3
+  localparam logic [31:0] ID_VALUE = 32'h4451_4306;       // revision 06, release 1.4, the power-recovered 1.06 GHz build
   localparam logic [11:0] STALL_CYCLES_ADDRESS = 12'h040;
   localparam int unsigned STALL_CYCLES_W = 24;
   localparam int unsigned STALL_CYCLES_MAX = (1 << STALL_CYCLES_W) - 1;
diff --git a/rtl/dqc_revision.sv b/rtl/dqc_revision.sv
index d187a27..a14893b 100644
--- a/rtl/dqc_revision.sv
+++ b/rtl/dqc_revision.sv
@@ -1,4 +1,4 @@
-// Revision byte of the ID (04, release 1.3), taken from one tie cell of each bit's pair.
+// Revision byte of the ID (06, release 1.4), taken from one tie cell of each bit's pair.
 module dqc_revision (
   output logic [7:0] revision
 );
@@ -7,8 +7,8 @@ module dqc_revision (
   // placed and the unused one's output is left open.
   TIEHIx1_ASAP7_75t_L bit0_high (.H ());
   TIELOx1_ASAP7_75t_L bit0_low (.L (revision[0]));
-  TIEHIx1_ASAP7_75t_L bit1_high (.H ());
-  TIELOx1_ASAP7_75t_L bit1_low (.L (revision[1]));
+  TIEHIx1_ASAP7_75t_L bit1_high (.H (revision[1]));
+  TIELOx1_ASAP7_75t_L bit1_low (.L ());
   TIEHIx1_ASAP7_75t_L bit2_high (.H (revision[2]));
   TIELOx1_ASAP7_75t_L bit2_low (.L ());
   TIEHIx1_ASAP7_75t_L bit3_high (.H ());
diff --git a/tests/unit/apb_regfile_tb.sv b/tests/unit/apb_regfile_tb.sv
index 4960d6e..9530e36 100644
--- a/tests/unit/apb_regfile_tb.sv
+++ b/tests/unit/apb_regfile_tb.sv
@@ -18,7 +18,7 @@ module apb_regfile_tb;
   localparam logic [11:0] ADDR_STALL_CYCLES = 12'h040;
   localparam logic [11:0] ADDR_ALPHA = 12'h800;
 
-  localparam logic [31:0] ID_VALUE = 32'h4451_4304;
+  localparam logic [31:0] ID_VALUE = 32'h4451_4306;
 
   localparam int ERROR_ROW_RANGE = 0;
   localparam int ERROR_ROW_TLAST = 1;
