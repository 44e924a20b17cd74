deliberate test bug: START no longer clears the stall count, so a pass continues the last one's

--- a/build/eco/src/rtl/dqc_pass_sequencer.sv
+++ b/build/eco/src/rtl/dqc_pass_sequencer.sv
@@ -68,8 +68,6 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stall_cycles <= '0;
-    end else if (start_request) begin
-      stall_cycles <= '0;
     end else if (pass_active & freeze & (stall_cycles != '1)) begin
       stall_cycles <= stall_cycles + 1'b1;
     end
