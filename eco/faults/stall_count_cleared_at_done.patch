deliberate test bug: the stall count clears with the pass's last quotient instead of holding until the next START

--- a/build/eco/src/rtl/dqc_pass_sequencer.sv
+++ b/build/eco/src/rtl/dqc_pass_sequencer.sv
@@ -68,7 +68,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stall_cycles <= '0;
-    end else if (start_request) begin
+    end else if (start_request | last_quotient) begin
       stall_cycles <= '0;
     end else if (pass_active & freeze & (stall_cycles != '1)) begin
       stall_cycles <= stall_cycles + 1'b1;
