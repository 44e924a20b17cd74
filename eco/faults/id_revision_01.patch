deliberate test bug: ID keeps the revision 01 value of release 1.0

--- a/build/eco/src/rtl/dqc_regfile.sv
+++ b/build/eco/src/rtl/dqc_regfile.sv
@@ -39,7 +39,7 @@
   output logic [63:0]        alpha_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4451_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4451_4301;
 
   localparam logic [3:0] WORD_ID = 4'h0;
   localparam logic [3:0] WORD_CTRL = 4'h1;
