diff --git a/rtl/dqc_bb_mul.sv b/rtl/dqc_bb_mul.sv
index 634d173..01b8708 100644
--- a/rtl/dqc_bb_mul.sv
+++ b/rtl/dqc_bb_mul.sv
@@ -88,7 +88,7 @@ module dqc_bb_mul
   endfunction
 
   // Bits of the carry-save rows that can be 1. Only these are registered.
-  localparam rows_t PRODUCT_REACH = compress(shifted_masks(FELT_W, FELT_W, 1), FELT_W, 7, 1'b1);
+  localparam rows_t PRODUCT_REACH = compress(shifted_masks(FELT_W, FELT_W, 1), FELT_W, 8, 1'b1);
   localparam rows_t ESTIMATE_REACH = compress(estimate_masks(), MU_TERMS, 5, 1'b1);
 
   // STAGE VALIDS
@@ -125,8 +125,8 @@ module dqc_bb_mul
   end
 
   // STAGE 1: PARTIAL PRODUCTS
-  // Seven levels take the 31 rows of a b down to three, so that no carry
-  // ripples in this stage.
+  // Eight levels take the 31 rows of a b down to two, so that no carry
+  // ripples in this stage and its register holds two rows, not three.
   rows_t product_rows;
   rows_t product_tree;
 
@@ -136,11 +136,11 @@ module dqc_bb_mul
     end
   end
 
-  assign product_tree = compress(product_rows, FELT_W, 7, 1'b0);
+  assign product_tree = compress(product_rows, FELT_W, 8, 1'b0);
 
-  logic [61:0] partial [3];
+  logic [61:0] partial [2];
 
-  for (genvar row = 0; row < 3; row++) begin : g_partial
+  for (genvar row = 0; row < 2; row++) begin : g_partial
     localparam int unsigned LOW = lowest_bit(PRODUCT_REACH[row]);
     localparam int unsigned HIGH = highest_bit(PRODUCT_REACH[row]);
     logic [HIGH:LOW] held;
@@ -156,7 +156,7 @@ module dqc_bb_mul
   logic [61:0] full;
 
   always_ff @(posedge stage_clk[1]) begin
-    full <= partial[0] + partial[1] + partial[2];
+    full <= partial[0] + partial[1];
   end
 
   // STAGE 3: QUOTIENT ESTIMATE IN CARRY-SAVE FORM
