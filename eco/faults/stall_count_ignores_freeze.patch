deliberate test bug: the stall count runs in every busy cycle, frozen or not

--- a/build/eco/src/rtl/dqc_pass_sequencer.sv
+++ b/build/eco/src/rtl/dqc_pass_sequencer.sv
@@ -70,7 +70,7 @@
       stall_cycles <= '0;
     end else if (start_request) begin
       stall_cycles <= '0;
-    end else if (pass_active & freeze & (stall_cycles != '1)) begin
+    end else if (pass_active & (stall_cycles != '1)) begin
       stall_cycles <= stall_cycles + 1'b1;
     end
   end
