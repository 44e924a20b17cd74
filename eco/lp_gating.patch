diff --git a/rtl/dqc_batch_inverter.sv b/rtl/dqc_batch_inverter.sv
--- a/rtl/dqc_batch_inverter.sv
+++ b/rtl/dqc_batch_inverter.sv
@@ -82,6 +82,7 @@
   ) u_scheduler (
     .clk                     (clk),
     .rst_n                   (rst_n),
+    .scan_en                 (scan_en),
     .freeze                  (freeze),
     .pass_start              (pass_start),
     .point_valid             (point_valid),
diff --git a/rtl/dqc_bb_mul.sv b/rtl/dqc_bb_mul.sv
--- a/rtl/dqc_bb_mul.sv
+++ b/rtl/dqc_bb_mul.sv
@@ -95,8 +95,16 @@
   logic [4:0] stage_valid;
   logic [4:0] stage_load;
   logic [4:0] stage_clk;
+  logic       valid_clk;
 
-  always_ff @(posedge clk) begin
+  dqc_clock_gate u_valid_gate (
+    .clk         (clk),
+    .enable      (!rst_n || (!hold && (in_valid || stage_valid != '0))),
+    .test_enable (scan_en),
+    .gated_clk   (valid_clk)
+  );
+
+  always_ff @(posedge valid_clk) begin
     if (!rst_n) begin
       stage_valid <= '0;
     end else if (!hold) begin
diff --git a/rtl/dqc_column_combiner.sv b/rtl/dqc_column_combiner.sv
--- a/rtl/dqc_column_combiner.sv
+++ b/rtl/dqc_column_combiner.sv
@@ -55,6 +55,7 @@
   logic       column_take_step;
   logic       column_take;
   logic       operand_clk;
+  logic       index_clk;
 
   assign issue_low_step = operand_valid && !phase && !landing_blocked;
   assign issue_high_step = operand_valid && phase && !landing_blocked;
@@ -69,7 +70,6 @@
     if (!rst_n) begin
       operand_valid <= 1'b0;
       phase <= 1'b0;
-      column_index <= '0;
     end else if (!freeze) begin
       if (column_take_step) begin
         operand_valid <= 1'b1;
@@ -81,11 +81,25 @@
       end
       if (issue_high_step) begin
         phase <= 1'b0;
-        column_index <= next_index;
       end
     end
   end
 
+  dqc_clock_gate u_index_gate (
+    .clk         (clk),
+    .enable      (!rst_n || issue_high),
+    .test_enable (scan_en),
+    .gated_clk   (index_clk)
+  );
+
+  always_ff @(posedge index_clk) begin
+    if (!rst_n) begin
+      column_index <= '0;
+    end else if (issue_high) begin
+      column_index <= next_index;
+    end
+  end
+
   dqc_clock_gate u_operand_gate (
     .clk         (clk),
     .enable      (column_take),
diff --git a/rtl/dqc_ext_inverse.sv b/rtl/dqc_ext_inverse.sv
--- a/rtl/dqc_ext_inverse.sv
+++ b/rtl/dqc_ext_inverse.sv
@@ -363,7 +363,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic pending_clk;
+
+  dqc_clock_gate u_pending_gate (
+    .clk         (clk),
+    .enable      (!rst_n || (!freeze && ((issue && is_product) || write_back))),
+    .test_enable (scan_en),
+    .gated_clk   (pending_clk)
+  );
+
+  always_ff @(posedge pending_clk) begin
     if (!rst_n) begin
       pending <= '0;
     end else if (!freeze) begin
@@ -399,13 +408,58 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // PROGRAM COUNTER
+  logic program_clk;
+
+  dqc_clock_gate u_program_gate (
+    .clk         (clk),
+    .enable      (!rst_n || clear || (!freeze && (load || issue))),
+    .test_enable (scan_en),
+    .gated_clk   (program_clk)
+  );
+
+  always_ff @(posedge program_clk) begin
     if (!rst_n || clear) begin
-      state <= STATE_IDLE;
       pc <= '0;
       instruction <= program_word(8'd0);
       selects <= decode(program_word(8'd0));
       issued_all <= 1'b0;
+    end else if (!freeze) begin
+      if (state == STATE_IDLE && load) begin
+        pc <= '0;
+        instruction <= program_word(8'd0);
+        selects <= decode(program_word(8'd0));
+        issued_all <= 1'b0;
+      end
+      if (state == STATE_RUN && issue) begin
+        pc <= pc + 8'd1;
+        instruction <= program_word(pc + 8'd1);
+        selects <= decode(program_word(pc + 8'd1));
+        issued_all <= (pc == PROGRAM_END - 8'd1);
+      end
+    end
+  end
+
+  // STATE
+  logic program_end;
+  logic taking;         // DONE, or the unused code, as in the default branch below
+  logic state_enable;
+  logic state_clk;
+
+  assign program_end = (state == STATE_RUN) && issued_all && (pending == '0);
+  assign taking = (state != STATE_IDLE) && (state != STATE_RUN);
+  assign state_enable = !rst_n || clear || (!freeze && (load || program_end || taking));
+
+  dqc_clock_gate u_state_gate (
+    .clk         (clk),
+    .enable      (state_enable),
+    .test_enable (scan_en),
+    .gated_clk   (state_clk)
+  );
+
+  always_ff @(posedge state_clk) begin
+    if (!rst_n || clear) begin
+      state <= STATE_IDLE;
       taken_even <= 1'b0;
       taken_odd <= 1'b0;
     end else if (!freeze) begin
@@ -414,19 +468,9 @@
         STATE_IDLE: begin
           if (load) begin
             state <= STATE_RUN;
-            pc <= '0;
-            instruction <= program_word(8'd0);
-            selects <= decode(program_word(8'd0));
-            issued_all <= 1'b0;
           end
         end
         STATE_RUN: begin
-          if (issue) begin
-            pc <= pc + 8'd1;
-            instruction <= program_word(pc + 8'd1);
-            selects <= decode(program_word(pc + 8'd1));
-            issued_all <= (pc == PROGRAM_END - 8'd1);
-          end
           if (issued_all && pending == '0) begin
             state <= STATE_DONE;
             taken_even <= 1'b0;
diff --git a/rtl/dqc_frame_scheduler.sv b/rtl/dqc_frame_scheduler.sv
--- a/rtl/dqc_frame_scheduler.sv
+++ b/rtl/dqc_frame_scheduler.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       scan_en,
   input  logic       freeze,
   input  logic       pass_start,
 
@@ -189,7 +190,16 @@
   assign take_odd = decide_step && backward_go && (backward_row == 8'd255);
   assign take_even = decide_step && backward_go && (backward_row == 8'd254);
 
-  always_ff @(posedge clk) begin
+  logic frame_clk;
+
+  dqc_clock_gate u_frame_gate (
+    .clk         (clk),
+    .enable      (!rst_n || pass_start || advance),
+    .test_enable (scan_en),
+    .gated_clk   (frame_clk)
+  );
+
+  always_ff @(posedge frame_clk) begin
     if (!rst_n || pass_start) begin
       frame_phase <= FRAME'(1);
     end else if (advance) begin
@@ -198,7 +208,16 @@
   end
 
   // DECISION AND COUNTERS
-  always_ff @(posedge clk) begin
+  logic decide_clk;
+
+  dqc_clock_gate u_decide_gate (
+    .clk         (clk),
+    .enable      (!rst_n || pass_start || decide),
+    .test_enable (scan_en),
+    .gated_clk   (decide_clk)
+  );
+
+  always_ff @(posedge decide_clk) begin
     if (!rst_n || pass_start) begin
       forward_index <= '0;
       backward_batch <= '0;
@@ -231,7 +250,16 @@
   // T CREDITS
   // Four t buffer entries: a backward row goes while fewer than four of its
   // results wait there. Two counters keep the freeze out of the count itself.
-  always_ff @(posedge clk) begin
+  logic credit_clk;
+
+  dqc_clock_gate u_credit_gate (
+    .clk         (clk),
+    .enable      (!rst_n || pass_start || (decide && backward_go) || t_taken),
+    .test_enable (scan_en),
+    .gated_clk   (credit_clk)
+  );
+
+  always_ff @(posedge credit_clk) begin
     if (!rst_n || pass_start) begin
       backward_issued <= '0;
     end else if (decide && backward_go) begin
@@ -239,7 +267,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge credit_clk) begin
     if (!rst_n || pass_start) begin
       t_returned <= '0;
     end else if (t_taken) begin
@@ -248,7 +276,16 @@
   end
 
   // FRAME HANDOVER
-  always_ff @(posedge clk) begin
+  logic handover_clk;
+
+  dqc_clock_gate u_handover_gate (
+    .clk         (clk),
+    .enable      (!rst_n || pass_start || at_snapshot),
+    .test_enable (scan_en),
+    .gated_clk   (handover_clk)
+  );
+
+  always_ff @(posedge handover_clk) begin
     if (!rst_n || pass_start) begin
       current_forward <= 1'b0;
       current_backward <= 1'b0;
@@ -355,7 +392,24 @@
   end
 
   // Every slot of a row has been read once its row sum has.
-  always_ff @(posedge clk) begin
+  logic rowsum_index_clk;
+  logic released_clk;
+
+  dqc_clock_gate u_rowsum_index_gate (
+    .clk         (clk),
+    .enable      (!rst_n || pass_start || (rowsum_write && !freeze)),
+    .test_enable (scan_en),
+    .gated_clk   (rowsum_index_clk)
+  );
+
+  dqc_clock_gate u_released_gate (
+    .clk         (clk),
+    .enable      (!rst_n || pass_start || (rowsum_read && !freeze)),
+    .test_enable (scan_en),
+    .gated_clk   (released_clk)
+  );
+
+  always_ff @(posedge rowsum_index_clk) begin
     if (!rst_n || pass_start) begin
       rowsum_index <= '0;
     end else if (rowsum_write && !freeze) begin
@@ -363,7 +417,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge released_clk) begin
     if (!rst_n || pass_start) begin
       released <= '0;
     end else if (rowsum_read && !freeze) begin
@@ -403,7 +457,19 @@
   // applies its own freeze to the start.
   assign inverse_start = chain_complete && inverse_idle;
 
-  always_ff @(posedge clk) begin
+  logic chain_end;
+  logic handoff_clk;
+
+  assign chain_end = prefix_store && previous_forward_index[7:0] == 8'd255;
+
+  dqc_clock_gate u_handoff_gate (
+    .clk         (clk),
+    .enable      (!rst_n || pass_start || (!freeze && (inverse_start || chain_end))),
+    .test_enable (scan_en),
+    .gated_clk   (handoff_clk)
+  );
+
+  always_ff @(posedge handoff_clk) begin
     if (!rst_n || pass_start) begin
       chain_complete <= 1'b0;
       inverses_started <= '0;
@@ -412,7 +478,7 @@
         chain_complete <= 1'b0;
         inverses_started <= inverses_started + BATCH_W'(1);
       end
-      if (prefix_store && previous_forward_index[7:0] == 8'd255) begin
+      if (chain_end) begin
         chain_complete <= 1'b1;
       end
     end
diff --git a/rtl/dqc_karatsuba_combine.sv b/rtl/dqc_karatsuba_combine.sv
--- a/rtl/dqc_karatsuba_combine.sv
+++ b/rtl/dqc_karatsuba_combine.sv
@@ -163,8 +163,21 @@
   tag_t [MUL_LATENCY:1] tags;
   logic [MUL_LATENCY:1] tag_valid;
   tag_t                 retire;
+  logic                 route_enable;
+  logic                 route_clk;
 
-  always_ff @(posedge clk) begin
+  // The tag valids and the route below share one gate. The route is non-zero only while tag_valid[MUL_LATENCY]
+  // is set, so the valids alone tell when the gate can shut.
+  assign route_enable = !rst_n || pass_start || (!freeze && (issue_valid != '0 || tag_valid != '0));
+
+  dqc_clock_gate u_route_gate (
+    .clk         (clk),
+    .enable      (route_enable),
+    .test_enable (scan_en),
+    .gated_clk   (route_clk)
+  );
+
+  always_ff @(posedge route_clk) begin
     if (!rst_n || pass_start) begin
       tag_valid <= '0;
     end else if (!freeze) begin
@@ -224,7 +237,7 @@
 
   route_t route;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge route_clk) begin
     if (!rst_n || pass_start) begin
       route <= '0;
     end else if (!freeze) begin
diff --git a/rtl/dqc_karatsuba_expand.sv b/rtl/dqc_karatsuba_expand.sv
--- a/rtl/dqc_karatsuba_expand.sv
+++ b/rtl/dqc_karatsuba_expand.sv
@@ -122,6 +122,7 @@
   slot_t [3:0][MULTIPLIERS-1:0] select;
   logic [4:0] select_cycle_next;
   logic [4:0] select_cycle;
+  logic       select_clk;
 
   assign phase_ahead = {frame_phase[FRAME-3:0], frame_phase[FRAME-1:FRAME-2]};
 
@@ -136,7 +137,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  dqc_clock_gate u_select_gate (
+    .clk         (clk),
+    .enable      (!rst_n || pass_start || frame_advance),
+    .test_enable (scan_en),
+    .gated_clk   (select_clk)
+  );
+
+  always_ff @(posedge select_clk) begin
     if (!rst_n || pass_start) begin
       for (int half = 0; half < 4; half++) begin
         for (int multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin
@@ -218,7 +226,21 @@
     assign operand_b[multiplier] = held_b;
   end
 
-  always_ff @(posedge clk) begin
+  // STAGE VALIDS
+  logic valid_enable;
+  logic valid_clk;
+
+  assign valid_enable = !rst_n || pass_start
+                     || (!freeze && (selected_valid != '0 || presum_valid != '0 || operand_valid != '0));
+
+  dqc_clock_gate u_valid_gate (
+    .clk         (clk),
+    .enable      (valid_enable),
+    .test_enable (scan_en),
+    .gated_clk   (valid_clk)
+  );
+
+  always_ff @(posedge valid_clk) begin
     if (!rst_n || pass_start) begin
       presum_valid <= '0;
       operand_valid <= '0;
diff --git a/rtl/dqc_pass_sequencer.sv b/rtl/dqc_pass_sequencer.sv
--- a/rtl/dqc_pass_sequencer.sv
+++ b/rtl/dqc_pass_sequencer.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               scan_en,
   input  logic [BATCH_W-1:0] num_batches,
   input  logic               start_request,
   input  logic               row_accepted,
@@ -45,27 +46,65 @@
   end
 
   // COUNTERS
-  always_ff @(posedge clk) begin
+  // Each count has a clock gate of its own, which also opens in reset and on START so that the clears reach it.
+  logic rows_enable;
+  logic rows_clk;
+  logic quotients_enable;
+  logic quotients_clk;
+
+  assign rows_enable = !rst_n || start_request || row_accepted;
+  assign quotients_enable = !rst_n || start_request || quotient_sent;
+
+  dqc_clock_gate u_rows_gate (
+    .clk         (clk),
+    .enable      (rows_enable),
+    .test_enable (scan_en),
+    .gated_clk   (rows_clk)
+  );
+
+  dqc_clock_gate u_quotients_gate (
+    .clk         (clk),
+    .enable      (quotients_enable),
+    .test_enable (scan_en),
+    .gated_clk   (quotients_clk)
+  );
+
+  always_ff @(posedge rows_clk) begin
     if (!rst_n) begin
       rows_in_count <= '0;
-      quotients_out_count <= '0;
     end else if (start_request) begin
       rows_in_count <= '0;
+    end else if (row_accepted) begin
+      rows_in_count <= rows_in_count + 1'b1;
+    end
+  end
+
+  always_ff @(posedge quotients_clk) begin
+    if (!rst_n) begin
       quotients_out_count <= '0;
-    end else begin
-      if (row_accepted) begin
-        rows_in_count <= rows_in_count + 1'b1;
-      end
-      if (quotient_sent) begin
-        quotients_out_count <= quotients_next;
-      end
+    end else if (start_request) begin
+      quotients_out_count <= '0;
+    end else if (quotient_sent) begin
+      quotients_out_count <= quotients_next;
     end
   end
 
   // STALL COUNT
   // Cycles of the pass in which the output's backpressure freezes the pipeline. The count saturates, and holds
   // after DONE until the next START. It is one register read in one cycle, so a read never mixes two counts.
-  always_ff @(posedge clk) begin
+  logic stall_enable;
+  logic stall_clk;
+
+  assign stall_enable = !rst_n || start_request || (pass_active & freeze & (stall_cycles != '1));
+
+  dqc_clock_gate u_stall_gate (
+    .clk         (clk),
+    .enable      (stall_enable),
+    .test_enable (scan_en),
+    .gated_clk   (stall_clk)
+  );
+
+  always_ff @(posedge stall_clk) begin
     if (!rst_n) begin
       stall_cycles <= '0;
     end else if (start_request) begin
diff --git a/rtl/dqc_quotient_stage.sv b/rtl/dqc_quotient_stage.sv
--- a/rtl/dqc_quotient_stage.sv
+++ b/rtl/dqc_quotient_stage.sv
@@ -42,13 +42,21 @@
   logic [ROW_W-1:0] beat_limit;
   logic             beats_open;
   logic             closing_beat;
+  logic             beat_count_clk;
 
   assign beat_accept = s_axis_pq_tvalid && s_axis_pq_tready;
   assign beat_limit = {num_batches, 8'd0};
   assign beats_open = beats_taken != beat_limit;
   assign closing_beat = beats_taken + 1'b1 == beat_limit;
 
-  always_ff @(posedge clk) begin
+  dqc_clock_gate u_beat_count_gate (
+    .clk         (clk),
+    .enable      (!rst_n || pass_start || beat_accept),
+    .test_enable (scan_en),
+    .gated_clk   (beat_count_clk)
+  );
+
+  always_ff @(posedge beat_count_clk) begin
     if (!rst_n || pass_start) begin
       beats_taken <= '0;
     end else if (beat_accept) begin
@@ -190,6 +198,7 @@
   logic [1:0] t_write_index;
   logic [1:0] t_read_index;
   logic       t_push;
+  logic       t_count_clk;
 
   assign t_push = t_valid && !freeze;
   assign t_head = t_entry[t_read_index];
@@ -213,7 +222,14 @@
     assign t_entry[entry] = value;
   end
 
-  always_ff @(posedge clk) begin
+  dqc_clock_gate u_t_count_gate (
+    .clk         (clk),
+    .enable      (!rst_n || t_push || quotient_push),
+    .test_enable (scan_en),
+    .gated_clk   (t_count_clk)
+  );
+
+  always_ff @(posedge t_count_clk) begin
     if (!rst_n) begin
       t_count <= '0;
       t_write_index <= '0;
@@ -245,7 +261,16 @@
   end
 
   // A pass holds whole batches, so the index is back at 0 when the next starts.
-  always_ff @(posedge clk) begin
+  logic index_clk;
+
+  dqc_clock_gate u_index_gate (
+    .clk         (clk),
+    .enable      (!rst_n || quotient_push),
+    .test_enable (scan_en),
+    .gated_clk   (index_clk)
+  );
+
+  always_ff @(posedge index_clk) begin
     if (!rst_n) begin
       quotient_index <= '0;
     end else if (quotient_push) begin
diff --git a/rtl/dqc_regfile.sv b/rtl/dqc_regfile.sv
--- a/rtl/dqc_regfile.sv
+++ b/rtl/dqc_regfile.sv
@@ -215,6 +215,7 @@
   logic [5:0] error_flags;
   logic [5:0] error_set;
   logic [5:0] error_clear;
+  logic       error_clk;
 
   assign error_set[0] = err_row_range;
   assign error_set[1] = err_row_tlast;
@@ -224,8 +225,15 @@
   assign error_set[5] = accept_write & range_error;
   assign error_clear = (accept_write & sel_error) ? req_write_data[5:0] : '0;
 
+  dqc_clock_gate u_error_gate (
+    .clk         (clk),
+    .enable      (!rst_n | (accept_write & sel_error) | (error_set != '0)),
+    .test_enable (scan_en),
+    .gated_clk   (error_clk)
+  );
+
   // A flag raised in the cycle of its clear stays set.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge error_clk) begin
     if (!rst_n) begin
       error_flags <= '0;
     end else begin
diff --git a/rtl/dqc_row_ingress.sv b/rtl/dqc_row_ingress.sv
--- a/rtl/dqc_row_ingress.sv
+++ b/rtl/dqc_row_ingress.sv
@@ -49,6 +49,8 @@
   logic [ROW_W-1:0] row_limit;
   logic             rows_open;
   logic             closing_row;
+  logic             beat_clk;
+  logic             row_count_clk;
 
   assign beat_accept = s_axis_row_tvalid && s_axis_row_tready;
   assign last_beat_index = 6'((num_columns - 8'd1) >> 1);
@@ -59,7 +61,21 @@
   assign closing_row = rows_taken + 1'b1 == row_limit;
 
   // Every pass ends on a whole row, so only the row count needs the start.
-  always_ff @(posedge clk) begin
+  dqc_clock_gate u_beat_gate (
+    .clk         (clk),
+    .enable      (!rst_n || beat_accept),
+    .test_enable (scan_en),
+    .gated_clk   (beat_clk)
+  );
+
+  dqc_clock_gate u_row_count_gate (
+    .clk         (clk),
+    .enable      (!rst_n || pass_start || (beat_accept && beat_final)),
+    .test_enable (scan_en),
+    .gated_clk   (row_count_clk)
+  );
+
+  always_ff @(posedge beat_clk) begin
     if (!rst_n) begin
       beat_index <= '0;
     end else if (beat_accept) begin
@@ -67,7 +83,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge row_count_clk) begin
     if (!rst_n || pass_start) begin
       rows_taken <= '0;
     end else if (beat_accept && beat_final) begin
@@ -231,6 +247,7 @@
   logic [1:0] point_write_index;
   logic [1:0] point_read_index;
   logic       point_pop;
+  logic       point_count_clk;
 
   assign point_room = point_count != 3'd4;
   assign point_valid = point_count != 3'd0;
@@ -256,7 +273,14 @@
     assign point_entry[entry] = value;
   end
 
-  always_ff @(posedge clk) begin
+  dqc_clock_gate u_point_count_gate (
+    .clk         (clk),
+    .enable      (!rst_n || point_push || (point_pop && !freeze)),
+    .test_enable (scan_en),
+    .gated_clk   (point_count_clk)
+  );
+
+  always_ff @(posedge point_count_clk) begin
     if (!rst_n) begin
       point_count <= '0;
       point_write_index <= '0;
diff --git a/rtl/hornsea_dqc.sv b/rtl/hornsea_dqc.sv
--- a/rtl/hornsea_dqc.sv
+++ b/rtl/hornsea_dqc.sv
@@ -195,6 +195,7 @@
   dqc_pass_sequencer u_sequencer (
     .clk                 (clk),
     .rst_n               (core_rst_n),
+    .scan_en             (scan_en),
     .num_batches         (num_batches),
     .start_request       (start_request),
     .row_accepted        (row_accepted),
diff --git a/tests/unit/apb_regfile_tb.sv b/tests/unit/apb_regfile_tb.sv
--- a/tests/unit/apb_regfile_tb.sv
+++ b/tests/unit/apb_regfile_tb.sv
@@ -187,6 +187,7 @@
   dqc_pass_sequencer u_sequencer (
     .clk                 (clk),
     .rst_n               (core_rst_n),
+    .scan_en             (1'b0),
     .num_batches         (num_batches),
     .start_request       (start_request),
     .row_accepted        (row_accepted),
diff --git a/tests/unit/pass_sequencer_tb.f b/tests/unit/pass_sequencer_tb.f
--- a/tests/unit/pass_sequencer_tb.f
+++ b/tests/unit/pass_sequencer_tb.f
@@ -1,4 +1,6 @@
 rtl/dqc_pkg.sv
 model/dqc_model_pkg.sv
+rtl/dqc_clock_gate.sv
+tb/cells/ICGx2_ASAP7_75t_L.sv
 rtl/dqc_pass_sequencer.sv
 tests/unit/pass_sequencer_tb.sv
diff --git a/tests/unit/pass_sequencer_tb.sv b/tests/unit/pass_sequencer_tb.sv
--- a/tests/unit/pass_sequencer_tb.sv
+++ b/tests/unit/pass_sequencer_tb.sv
@@ -29,6 +29,7 @@
   ) dut (
     .clk                 (clk),
     .rst_n               (rst_n),
+    .scan_en             (1'b0),
     .num_batches         (num_batches),
     .start_request       (start_request),
     .row_accepted        (row_accepted),
