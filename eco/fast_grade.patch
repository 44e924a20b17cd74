diff --git a/design.json b/design.json
index 55d203f..1bcc13b 100644
--- a/design.json
+++ b/design.json
@@ -26,7 +26,7 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
+    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
     {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
   ],
   "reset": {"port": "rst_n", "active": "low", "sync": false},
diff --git a/model/dqc_model_pkg.sv b/model/dqc_model_pkg.sv
index 735c10a..9ddd041 100644
--- a/model/dqc_model_pkg.sv
+++ b/model/dqc_model_pkg.sv
@@ -13,7 +13,7 @@ package dqc_model_pkg;
   localparam quartic_t QUARTIC_ONE = {32'd0, 32'd0, 32'd0, 32'd1};
 
   // REGISTERS
-  localparam logic [31:0] ID_VALUE = 32'h4451_4304;       // revision 04, release 1.3
+  localparam logic [31:0] ID_VALUE = 32'h4451_4305;       // revision 05, release 2.0, the 1.2 GHz grade
   localparam logic [11:0] STALL_CYCLES_ADDRESS = 12'h040;
   localparam int unsigned STALL_CYCLES_W = 24;
   localparam int unsigned STALL_CYCLES_MAX = (1 << STALL_CYCLES_W) - 1;
diff --git a/rtl/dqc_revision.sv b/rtl/dqc_revision.sv
index d187a27..c9b0f38 100644
--- a/rtl/dqc_revision.sv
+++ b/rtl/dqc_revision.sv
@@ -1,12 +1,12 @@
-// Revision byte of the ID (04, release 1.3), taken from one tie cell of each bit's pair.
+// Revision byte of the ID (05, release 2.0), taken from one tie cell of each bit's pair.
 module dqc_revision (
   output logic [7:0] revision
 );
 
   // A metal-only revision moves a bit's read to the other cell of its pair, so both cells of every pair are
   // placed and the unused one's output is left open.
-  TIEHIx1_ASAP7_75t_L bit0_high (.H ());
-  TIELOx1_ASAP7_75t_L bit0_low (.L (revision[0]));
+  TIEHIx1_ASAP7_75t_L bit0_high (.H (revision[0]));
+  TIELOx1_ASAP7_75t_L bit0_low (.L ());
   TIEHIx1_ASAP7_75t_L bit1_high (.H ());
   TIELOx1_ASAP7_75t_L bit1_low (.L (revision[1]));
   TIEHIx1_ASAP7_75t_L bit2_high (.H (revision[2]));
diff --git a/tests/unit/apb_regfile_tb.sv b/tests/unit/apb_regfile_tb.sv
index 4960d6e..1e0a693 100644
--- a/tests/unit/apb_regfile_tb.sv
+++ b/tests/unit/apb_regfile_tb.sv
@@ -18,7 +18,7 @@ module apb_regfile_tb;
   localparam logic [11:0] ADDR_STALL_CYCLES = 12'h040;
   localparam logic [11:0] ADDR_ALPHA = 12'h800;
 
-  localparam logic [31:0] ID_VALUE = 32'h4451_4304;
+  localparam logic [31:0] ID_VALUE = 32'h4451_4305;
 
   localparam int ERROR_ROW_RANGE = 0;
   localparam int ERROR_ROW_TLAST = 1;
