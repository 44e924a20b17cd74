deliberate test bug: the storing write of limb 1 or limb 3 leaves its staging bit set, so a second limb 1 or limb 3 does not set ALPHA_ORDER

--- a/build/metal/src/rtl/dqc_regfile.sv
+++ b/build/metal/src/rtl/dqc_regfile.sv
@@ -253,10 +253,10 @@
       alpha_order <= 1'b0;
     end else begin
       if (alpha_accept & !limb[1]) begin
-        alpha_low_staged <= !limb[0];
+        alpha_low_staged <= alpha_low_staged | !limb[0];
       end
       if (alpha_accept & limb[1]) begin
-        alpha_high_staged <= !limb[0];
+        alpha_high_staged <= alpha_high_staged | !limb[0];
       end
       alpha_order <= (alpha_order & !alpha_order_clear) | alpha_order_set;
     end
