deliberate test bug: the limb 3 write never sets ALPHA_ORDER, so the flag watches the limb 0 and 1 pair alone

--- a/build/metal/src/rtl/dqc_regfile.sv
+++ b/build/metal/src/rtl/dqc_regfile.sv
@@ -243,7 +243,7 @@
   logic alpha_order_clear;
 
   assign alpha_accept = accept_write & in_alpha;
-  assign alpha_order_set = alpha_accept & limb[0] & (limb[1] ? !alpha_high_staged : !alpha_low_staged);
+  assign alpha_order_set = alpha_accept & limb[0] & !limb[1] & !alpha_low_staged;
   assign alpha_order_clear = accept_write & sel_error & req_write_data[6];
 
   always_ff @(posedge clk) begin
