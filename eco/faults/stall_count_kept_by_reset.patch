deliberate test bug: a core reset no longer clears the stall count

--- a/build/eco/src/rtl/dqc_pass_sequencer.sv
+++ b/build/eco/src/rtl/dqc_pass_sequencer.sv
@@ -66,9 +66,7 @@
   // Cycles of the pass in which the output's backpressure freezes the pipeline. The count saturates, and holds
   // after DONE until the next START. It is one register read in one cycle, so a read never mixes two counts.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      stall_cycles <= '0;
-    end else if (start_request) begin
+    if (start_request) begin
       stall_cycles <= '0;
     end else if (pass_active & freeze & (stall_cycles != '1)) begin
       stall_cycles <= stall_cycles + 1'b1;
