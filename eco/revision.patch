diff --git a/design.json b/design.json
index fff54c4..ab94d94 100644
--- a/design.json
+++ b/design.json
@@ -14,6 +14,7 @@
     "rtl/dqc_pass_sequencer.sv",
     "rtl/dqc_quotient_stage.sv",
     "rtl/dqc_regfile.sv",
+    "rtl/dqc_revision.sv",
     "rtl/dqc_reset_sync.sv",
     "rtl/dqc_row_ingress.sv",
     "rtl/dqc_sram_128x64.sv",
diff --git a/model/dqc_model_pkg.sv b/model/dqc_model_pkg.sv
index 43e0b04..fdb0cf7 100644
--- a/model/dqc_model_pkg.sv
+++ b/model/dqc_model_pkg.sv
@@ -13,7 +13,7 @@ package dqc_model_pkg;
   localparam quartic_t QUARTIC_ONE = {32'd0, 32'd0, 32'd0, 32'd1};
 
   // REGISTERS
-  localparam logic [31:0] ID_VALUE = 32'h4451_4302;       // revision 02, release 1.1
+  localparam logic [31:0] ID_VALUE = 32'h4451_4303;       // revision 03, release 1.2
   localparam logic [11:0] STALL_CYCLES_ADDRESS = 12'h040;
   localparam int unsigned STALL_CYCLES_W = 24;
   localparam int unsigned STALL_CYCLES_MAX = (1 << STALL_CYCLES_W) - 1;
diff --git a/rtl/dqc_regfile.sv b/rtl/dqc_regfile.sv
index 3beb0b6..86a0272 100644
--- a/rtl/dqc_regfile.sv
+++ b/rtl/dqc_regfile.sv
@@ -39,7 +39,7 @@ module dqc_regfile
   output logic [63:0]        alpha_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4451_4302;
+  localparam logic [23:0] ID_BASE = 24'h44_5143;
 
   localparam logic [3:0] WORD_ID = 4'h0;
   localparam logic [3:0] WORD_CTRL = 4'h1;
@@ -235,12 +235,17 @@ module dqc_regfile
 
   // READ DATA
   logic [31:0] read_value;
+  logic [7:0]  id_revision;
+
+  dqc_revision u_revision (
+    .revision (id_revision)
+  );
 
   always_comb begin
     read_value = '0;
     if (in_table) begin
       case (word)
-        WORD_ID:            read_value = ID_VALUE;
+        WORD_ID:            read_value = {ID_BASE, id_revision};
         WORD_STATUS:        read_value = {30'd0, pass_done, pass_active};
         WORD_ERROR:         read_value = {26'd0, error_flags};
         WORD_NUM_COLUMNS:   read_value = {24'd0, num_columns};
diff --git a/rtl/dqc_revision.sv b/rtl/dqc_revision.sv
new file mode 100644
index 0000000..1208e22
--- /dev/null
+++ b/rtl/dqc_revision.sv
@@ -0,0 +1,25 @@
+// Revision byte of the ID, taken from one tie cell of each bit's pair.
+module dqc_revision (
+  output logic [7:0] revision
+);
+
+  // A metal-only revision moves a bit's read to the other cell of its pair, so both cells of every pair are
+  // placed and the unused one's output is left open.
+  TIEHIx1_ASAP7_75t_L bit0_high (.H (revision[0]));
+  TIELOx1_ASAP7_75t_L bit0_low (.L ());
+  TIEHIx1_ASAP7_75t_L bit1_high (.H (revision[1]));
+  TIELOx1_ASAP7_75t_L bit1_low (.L ());
+  TIEHIx1_ASAP7_75t_L bit2_high (.H ());
+  TIELOx1_ASAP7_75t_L bit2_low (.L (revision[2]));
+  TIEHIx1_ASAP7_75t_L bit3_high (.H ());
+  TIELOx1_ASAP7_75t_L bit3_low (.L (revision[3]));
+  TIEHIx1_ASAP7_75t_L bit4_high (.H ());
+  TIELOx1_ASAP7_75t_L bit4_low (.L (revision[4]));
+  TIEHIx1_ASAP7_75t_L bit5_high (.H ());
+  TIELOx1_ASAP7_75t_L bit5_low (.L (revision[5]));
+  TIEHIx1_ASAP7_75t_L bit6_high (.H ());
+  TIELOx1_ASAP7_75t_L bit6_low (.L (revision[6]));
+  TIEHIx1_ASAP7_75t_L bit7_high (.H ());
+  TIELOx1_ASAP7_75t_L bit7_low (.L (revision[7]));
+
+endmodule
diff --git a/tests/unit/apb_regfile.f b/tests/unit/apb_regfile.f
index 20903ac..229ce34 100644
--- a/tests/unit/apb_regfile.f
+++ b/tests/unit/apb_regfile.f
@@ -6,6 +6,9 @@ tb/cells/ICGx2_ASAP7_75t_L.sv
 tb/cells/INVx1_ASAP7_75t_L.sv
 tb/cells/AO22x1_ASAP7_75t_L.sv
 rtl/dqc_apb_bridge.sv
+rtl/dqc_revision.sv
+tb/cells/TIEHIx1_ASAP7_75t_L.sv
+tb/cells/TIELOx1_ASAP7_75t_L.sv
 rtl/dqc_regfile.sv
 rtl/dqc_pass_sequencer.sv
 tests/unit/apb_regfile_tb.sv
diff --git a/tests/unit/apb_regfile_tb.sv b/tests/unit/apb_regfile_tb.sv
index 827e281..f820501 100644
--- a/tests/unit/apb_regfile_tb.sv
+++ b/tests/unit/apb_regfile_tb.sv
@@ -18,7 +18,7 @@ module apb_regfile_tb;
   localparam logic [11:0] ADDR_STALL_CYCLES = 12'h040;
   localparam logic [11:0] ADDR_ALPHA = 12'h800;
 
-  localparam logic [31:0] ID_VALUE = 32'h4451_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4451_4303;
 
   localparam int ERROR_ROW_RANGE = 0;
   localparam int ERROR_ROW_TLAST = 1;
