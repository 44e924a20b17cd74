diff --git a/model/dqc_model_pkg.sv b/model/dqc_model_pkg.sv
index f0df7c7..43e0b04 100644
--- a/model/dqc_model_pkg.sv
+++ b/model/dqc_model_pkg.sv
@@ -12,6 +12,12 @@ package dqc_model_pkg;
 
   localparam quartic_t QUARTIC_ONE = {32'd0, 32'd0, 32'd0, 32'd1};
 
+  // REGISTERS
+  localparam logic [31:0] ID_VALUE = 32'h4451_4302;       // revision 02, release 1.1
+  localparam logic [11:0] STALL_CYCLES_ADDRESS = 12'h040;
+  localparam int unsigned STALL_CYCLES_W = 24;
+  localparam int unsigned STALL_CYCLES_MAX = (1 << STALL_CYCLES_W) - 1;
+
   // Static methods, so that a simulator can call them rather than expand each call in place.
   class dqc_model;
 
@@ -226,6 +232,23 @@ package dqc_model_pkg;
       return 1'b1;
     endfunction
 
+    // STALL COUNT
+    static function bit frozen_cycle(input bit tvalid, input bit tready_before);
+      return tvalid && !tready_before;
+    endfunction
+
+    // STALL_CYCLES after one clk cycle. A shorter limit stands in for a narrower counter.
+    static function int unsigned stall_count_next(input int unsigned count, input bit start, input bit busy,
+                                                  input bit frozen, input int unsigned limit = STALL_CYCLES_MAX);
+      if (start) begin
+        return 0;
+      end
+      if (busy && frozen && count < limit) begin
+        return count + 1;
+      end
+      return count;
+    endfunction
+
   endclass
 
 endpackage
diff --git a/rtl/dqc_pass_sequencer.sv b/rtl/dqc_pass_sequencer.sv
index f85f0f5..2238141 100644
--- a/rtl/dqc_pass_sequencer.sv
+++ b/rtl/dqc_pass_sequencer.sv
@@ -1,18 +1,22 @@
 // Pass sequencer: opens a pass on an accepted START and closes it after its last quotient.
 module dqc_pass_sequencer
   import dqc_pkg::*;
-(
+#(
+  parameter int unsigned STALL_W = ROW_W  // a unit bench shortens the stall count to reach saturation
+) (
   input  logic               clk,
   input  logic               rst_n,
   input  logic [BATCH_W-1:0] num_batches,
   input  logic               start_request,
   input  logic               row_accepted,
   input  logic               quotient_sent,
+  input  logic               freeze,
   output logic               pass_start,
   output logic               pass_active,
   output logic               pass_done,
   output logic [ROW_W-1:0]   rows_in_count,
-  output logic [ROW_W-1:0]   quotients_out_count
+  output logic [ROW_W-1:0]   quotients_out_count,
+  output logic [STALL_W-1:0] stall_cycles
 );
 
   // PASS END
@@ -58,4 +62,17 @@ module dqc_pass_sequencer
     end
   end
 
+  // STALL COUNT
+  // Cycles of the pass in which the output's backpressure freezes the pipeline. The count saturates, and holds
+  // after DONE until the next START. It is one register read in one cycle, so a read never mixes two counts.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stall_cycles <= '0;
+    end else if (start_request) begin
+      stall_cycles <= '0;
+    end else if (pass_active & freeze & (stall_cycles != '1)) begin
+      stall_cycles <= stall_cycles + 1'b1;
+    end
+  end
+
 endmodule
diff --git a/rtl/dqc_regfile.sv b/rtl/dqc_regfile.sv
index c945e43..3beb0b6 100644
--- a/rtl/dqc_regfile.sv
+++ b/rtl/dqc_regfile.sv
@@ -21,6 +21,7 @@ module dqc_regfile
   input  logic               pass_done,
   input  logic [ROW_W-1:0]   rows_in_count,
   input  logic [ROW_W-1:0]   quotients_out_count,
+  input  logic [ROW_W-1:0]   stall_cycles,
   input  logic               err_row_range,
   input  logic               err_row_tlast,
   input  logic               err_pq_range,
@@ -38,7 +39,7 @@ module dqc_regfile
   output logic [63:0]        alpha_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4451_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4451_4302;
 
   localparam logic [3:0] WORD_ID = 4'h0;
   localparam logic [3:0] WORD_CTRL = 4'h1;
@@ -48,6 +49,7 @@ module dqc_regfile
   localparam logic [3:0] WORD_NUM_BATCHES = 4'h5;
   localparam logic [3:0] WORD_ROWS_IN = 4'h6;
   localparam logic [3:0] WORD_QUOTIENTS_OUT = 4'h7;
+  localparam logic [11:0] ADDRESS_STALL_CYCLES = 12'h040;
 
   // REQUEST HANDSHAKE
   logic req_seen;
@@ -82,6 +84,7 @@ module dqc_regfile
 
   // DECODE
   logic       in_table;
+  logic       in_stall;
   logic       in_alpha;
   logic [3:0] word;
   logic [1:0] limb;
@@ -96,10 +99,11 @@ module dqc_regfile
   logic       configuration;
 
   assign in_table = req_address[11:6] == '0;
+  assign in_stall = req_address[11:2] == ADDRESS_STALL_CYCLES[11:2];
   assign in_alpha = req_address[11];
   assign word = req_address[5:2];
   assign limb = req_address[3:2];
-  assign mapped = (req_address[1:0] == 2'b00) & (in_table | in_alpha);
+  assign mapped = (req_address[1:0] == 2'b00) & (in_table | in_stall | in_alpha);
 
   assign sel_ctrl = in_table & (word == WORD_CTRL);
   assign sel_error = in_table & (word == WORD_ERROR);
@@ -108,8 +112,8 @@ module dqc_regfile
   assign sel_z = in_table & (word[3:2] == 2'b10);
   assign sel_s = in_table & (word[3:2] == 2'b11);
 
-  assign read_only = in_table & ((word == WORD_ID) | (word == WORD_STATUS) | (word == WORD_ROWS_IN)
-                                 | (word == WORD_QUOTIENTS_OUT));
+  assign read_only = in_stall | (in_table & ((word == WORD_ID) | (word == WORD_STATUS) | (word == WORD_ROWS_IN)
+                                             | (word == WORD_QUOTIENTS_OUT)));
   assign configuration = sel_ctrl | sel_columns | sel_batches | sel_z | sel_s | in_alpha;
 
   // REFUSAL
@@ -247,6 +251,8 @@ module dqc_regfile
         4'hC, 4'hD, 4'hE, 4'hF: read_value = {1'b0, sum_s[limb]};
         default:            read_value = '0;
       endcase
+    end else if (in_stall) begin
+      read_value = {{(32 - ROW_W){1'b0}}, stall_cycles};
     end
   end
 
diff --git a/rtl/hornsea_dqc.sv b/rtl/hornsea_dqc.sv
index 1deaf89..881020a 100644
--- a/rtl/hornsea_dqc.sv
+++ b/rtl/hornsea_dqc.sv
@@ -148,6 +148,7 @@ module hornsea_dqc
   logic               pass_done;
   logic [ROW_W-1:0]   rows_in_count;
   logic [ROW_W-1:0]   quotients_out_count;
+  logic [ROW_W-1:0]   stall_cycles;
   logic               alpha_write;
   logic               alpha_bank;
   logic [6:0]         alpha_address;
@@ -175,6 +176,7 @@ module hornsea_dqc
     .pass_done           (pass_done),
     .rows_in_count       (rows_in_count),
     .quotients_out_count (quotients_out_count),
+    .stall_cycles        (stall_cycles),
     .err_row_range       (err_row_range),
     .err_row_tlast       (err_row_tlast),
     .err_pq_range        (err_pq_range),
@@ -197,11 +199,13 @@ module hornsea_dqc
     .start_request       (start_request),
     .row_accepted        (row_accepted),
     .quotient_sent       (quotient_sent),
+    .freeze              (freeze[3]),
     .pass_start          (pass_start),
     .pass_active         (pass_active),
     .pass_done           (pass_done),
     .rows_in_count       (rows_in_count),
-    .quotients_out_count (quotients_out_count)
+    .quotients_out_count (quotients_out_count),
+    .stall_cycles        (stall_cycles)
   );
 
   // ROW INGRESS
