deliberate test bug: the stall count wraps to 0 after all ones instead of saturating
The top-level bench can't see this one, because 2^24 - 1 frozen cycles take far longer than its runs.
The unit benches of the pass sequencer (four-bit count) and the register file catch it.

--- a/build/eco/src/rtl/dqc_pass_sequencer.sv
+++ b/build/eco/src/rtl/dqc_pass_sequencer.sv
@@ -70,7 +70,7 @@
       stall_cycles <= '0;
     end else if (start_request) begin
       stall_cycles <= '0;
-    end else if (pass_active & freeze & (stall_cycles != '1)) begin
+    end else if (pass_active & freeze) begin
       stall_cycles <= stall_cycles + 1'b1;
     end
   end
