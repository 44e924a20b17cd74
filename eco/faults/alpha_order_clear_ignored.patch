deliberate test bug: a write of 1 to ERROR bit 6 does not clear ALPHA_ORDER

--- a/build/metal/src/rtl/dqc_regfile.sv
+++ b/build/metal/src/rtl/dqc_regfile.sv
@@ -258,7 +258,7 @@
       if (alpha_accept & limb[1]) begin
         alpha_high_staged <= !limb[0];
       end
-      alpha_order <= (alpha_order & !alpha_order_clear) | alpha_order_set;
+      alpha_order <= alpha_order | alpha_order_set;
     end
   end
 
