deliberate test bug: the stall count ignores pass_active and counts every frozen cycle
The top-level bench can't see this one, because a frozen cycle needs a waiting quotient and so a busy pass.
The unit benches of the pass sequencer and the register file catch it.

--- a/build/eco/src/rtl/dqc_pass_sequencer.sv
+++ b/build/eco/src/rtl/dqc_pass_sequencer.sv
@@ -70,7 +70,7 @@
       stall_cycles <= '0;
     end else if (start_request) begin
       stall_cycles <= '0;
-    end else if (pass_active & freeze & (stall_cycles != '1)) begin
+    end else if (freeze & (stall_cycles != '1)) begin
       stall_cycles <= stall_cycles + 1'b1;
     end
   end
