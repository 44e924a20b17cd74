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
diff --git a/tb/hornsea_dqc_tb.sv b/tb/hornsea_dqc_tb.sv
index 25852c7..018462c 100644
--- a/tb/hornsea_dqc_tb.sv
+++ b/tb/hornsea_dqc_tb.sv
@@ -16,6 +16,7 @@ module hornsea_dqc_tb;
   localparam logic [11:0] ADDR_QUOTIENTS_OUT = 12'h01C;
   localparam logic [11:0] ADDR_Z = 12'h020;
   localparam logic [11:0] ADDR_S = 12'h030;
+  localparam logic [11:0] ADDR_STALL_CYCLES = STALL_CYCLES_ADDRESS;
   localparam logic [11:0] ADDR_ALPHA = 12'h800;
 
   function automatic logic [11:0] z_address(input int limb);
@@ -30,7 +31,6 @@ module hornsea_dqc_tb;
     return ADDR_ALPHA + 12'(16 * j + 4 * limb);
   endfunction
 
-  localparam logic [31:0] ID_VALUE = 32'h4451_4301;
   localparam logic [31:0] STATUS_BUSY = 32'h1;
   localparam logic [31:0] STATUS_DONE = 32'h2;
   localparam logic [31:0] ERR_ROW_RANGE = 32'h01;
@@ -515,6 +515,13 @@ module hornsea_dqc_tb;
   int unsigned chaos_left = 0;
   int unsigned chaos_phase = 0;
 
+  // STALL COUNT
+  // BUSY as the ports show it, from the response to an accepted START to the last quotient's transfer.
+  bit pass_busy = 1'b0;
+  bit tready_before = 1'b0;
+  int unsigned stall_count = 0;
+  longint unsigned ready_low_cycles = 0;   // busy cycles with TREADY low
+
   function automatic void note_progress();
     last_progress = cycle;
   endfunction
@@ -704,6 +711,12 @@ module hornsea_dqc_tb;
       end
     end
     core_reset_seen = 1'b0;
+    stall_count = dqc_model::stall_count_next(stall_count, 1'b0, pass_busy,
+                                              dqc_model::frozen_cycle(m_axis_q_tvalid, tready_before));
+    if (pass_busy && !m_axis_q_tready) begin
+      ready_low_cycles++;
+    end
+    tready_before = m_axis_q_tready;
     if (sink_mode == SINK_SWEEP && m_axis_q_tvalid && !m_axis_q_tready) begin
       sweep_hits++;
     end
@@ -733,6 +746,9 @@ module hornsea_dqc_tb;
       q_time_ns[q_received] = $realtime;
       q_received++;
       note_progress();
+      if (q_received == q_total) begin
+        pass_busy = 1'b0;
+      end
     end
 
     case (sink_mode)
@@ -832,7 +848,7 @@ module hornsea_dqc_tb;
   // APB MASTER
   // One process runs every access and checks its outcome; the test sequence posts a request and
   // waits for the answer.
-  typedef enum int {APB_ANY, APB_OK, APB_REFUSED, APB_VALUE} apb_check_t;
+  typedef enum int {APB_ANY, APB_OK, APB_REFUSED, APB_VALUE, APB_STALL} apb_check_t;
 
   typedef struct {
     bit write;
@@ -850,6 +866,8 @@ module hornsea_dqc_tb;
   bit apb_answer_error = 1'b0;
   bit apb_answer_done = 1'b0;
   int unsigned apb_cycles = 0;         // pclk cycles of the last completed access
+  int unsigned apb_stall_first = 0;    // stall counts at the setup phase and at the response
+  int unsigned apb_stall_last = 0;
 
   function automatic string apb_text(input apb_request_t request);
     if (request.write) begin
@@ -877,6 +895,12 @@ module hornsea_dqc_tb;
                          apb_answer_error));
         end
       end
+      APB_STALL: begin
+        if (apb_answer_error || apb_answer_data < apb_stall_first || apb_answer_data > apb_stall_last) begin
+          fail($sformatf("%s gave %h with pslverr %0d, expected a count from %h to %h", apb_text(request),
+                         apb_answer_data, apb_answer_error, apb_stall_first, apb_stall_last));
+        end
+      end
       default: begin
         if (apb_answer_error || apb_answer_data !== request.expected) begin
           fail($sformatf("%s gave %h with pslverr %0d, expected %h", apb_text(request), apb_answer_data,
@@ -903,6 +927,7 @@ module hornsea_dqc_tb;
       paddr <= request.address;
       pwdata <= request.write ? request.data : 32'hDEAD_BEEF;
       pstrb <= request.write ? request.strobe : 4'b0000;
+      apb_stall_first = stall_count;
       waits = 0;
       forever begin
         @(posedge pclk or negedge presetn);
@@ -919,6 +944,7 @@ module hornsea_dqc_tb;
           apb_answer_error = pslverr;
           apb_answer_done = 1'b1;
           apb_cycles = waits;
+          apb_stall_last = stall_count;
           psel <= 1'b0;
           penable <= 1'b0;
           note_progress();
@@ -975,12 +1001,28 @@ module hornsea_dqc_tb;
     apb_post(1'b0, address, '0, 4'b0000, APB_REFUSED, '0);
   endtask
 
+  // STALL_CYCLES must lie between the bench's counts at the setup phase and at the response.
+  task automatic expect_stall_cycles();
+    apb_post(1'b0, ADDR_STALL_CYCLES, '0, 4'b0000, APB_STALL, '0);
+  endtask
+
   // RESETS
+  // The stream handshakes must fall with rst_n itself, so they are checked before the next clk edge
+  // can reach the registers behind them.
+  localparam real HANDSHAKE_CHECK_NS = 0.1;
+
   task automatic core_reset(input real length_ns);
     rst_n = 1'b0;
     armed = 1'b0;
     core_reset_seen = 1'b1;
-    #(length_ns * 1ns);
+    pass_busy = 1'b0;
+    stall_count = 0;
+    #(HANDSHAKE_CHECK_NS * 1ns);
+    if (s_axis_row_tready !== 1'b0 || s_axis_pq_tready !== 1'b0 || m_axis_q_tvalid !== 1'b0) begin
+      fail($sformatf("%0.1f ns after rst_n fell: s_axis_row_tready %b, s_axis_pq_tready %b, m_axis_q_tvalid %b",
+                     HANDSHAKE_CHECK_NS, s_axis_row_tready, s_axis_pq_tready, m_axis_q_tvalid));
+    end
+    #((length_ns - HANDSHAKE_CHECK_NS) * 1ns);
     rst_n = 1'b1;
   endtask
 
@@ -1038,7 +1080,14 @@ module hornsea_dqc_tb;
     pq_enable = partials_on;
     armed = 1'b1;
     note_progress();
+
+    // the last pass's count holds until START, which clears it
+    expect_stall_cycles();
     apb_write(ADDR_CTRL, 32'h1);
+    stall_count = dqc_model::stall_count_next(stall_count, 1'b1, pass_busy, 1'b0);
+    pass_busy = 1'b1;
+    ready_low_cycles = 0;
+    expect_stall_cycles();
     $display("pass %0d started at %0.1f ns", pass_count, $realtime);
   endtask
 
@@ -1050,6 +1099,7 @@ module hornsea_dqc_tb;
     apb_expect(ADDR_STATUS, STATUS_DONE);
     apb_expect(ADDR_ROWS_IN, pass_rows);
     apb_expect(ADDR_QUOTIENTS_OUT, pass_rows);
+    expect_stall_cycles();
     apb_expect(ADDR_ERROR, expected_errors);
     if (expected_errors != 0) begin
       apb_write(ADDR_ERROR, expected_errors);
@@ -1058,8 +1108,8 @@ module hornsea_dqc_tb;
     previous_q = expected_q;
     @(negedge clk);
     armed = 1'b0;
-    $display("pass %0d done at %0.1f ns: %0d quotients bit-exact, ERROR %h as expected", pass_count, $realtime,
-             q_received, expected_errors);
+    $display("pass %0d done at %0.1f ns: %0d quotients bit-exact, ERROR %h as expected, STALL_CYCLES %0d",
+             pass_count, $realtime, q_received, expected_errors, stall_count);
   endtask
 
   task automatic run_pass(input pass_plan_t new_plan);
@@ -1087,12 +1137,57 @@ module hornsea_dqc_tb;
     apb_expect(ADDR_NUM_BATCHES, 32'h0);
     apb_expect(ADDR_ROWS_IN, 32'h0);
     apb_expect(ADDR_QUOTIENTS_OUT, 32'h0);
+    apb_expect(ADDR_STALL_CYCLES, 32'h0);
     for (int i = 0; i < 4; i++) begin
       apb_expect(z_address(i), 32'h0);
       apb_expect(s_address(i), 32'h0);
     end
   endtask
 
+  // A run whose receiver never drops TREADY counts no frozen cycle.
+  task automatic expect_no_stall();
+    if (ready_low_cycles != 0 || stall_count != 0) begin
+      fail($sformatf("TREADY was low in %0d busy cycles and %0d cycles were frozen in a run without backpressure",
+                     ready_low_cycles, stall_count));
+    end
+    apb_expect(ADDR_STALL_CYCLES, 32'h0);
+  endtask
+
+  // Reads STALL_CYCLES back to back until the pass's last quotient.
+  task automatic poll_stall_cycles(input string what);
+    int unsigned reads;
+    int unsigned moving;
+    reads = 0;
+    moving = 0;
+    while (q_received < q_total) begin
+      expect_stall_cycles();
+      reads++;
+      if (apb_stall_last != apb_stall_first) begin
+        moving++;
+      end
+    end
+    $display("%s: %0d STALL_CYCLES reads while busy, %0d of them while the count moved", what, reads, moving);
+    if (moving == 0) begin
+      fail($sformatf("%s: no STALL_CYCLES read met a moving count", what));
+    end
+  endtask
+
+  // Quotients leave a batch in a burst, one per frame, so the row rate is taken from the first
+  // quotients of whole batches.
+  function automatic real expect_row_rate(input int unsigned first_batch, input int unsigned last_batch);
+    real cycles_per_row;
+    real expected;
+    cycles_per_row = real'(q_cycle[ROWS_PER_BATCH * last_batch] - q_cycle[ROWS_PER_BATCH * first_batch])
+                   / real'(ROWS_PER_BATCH * (last_batch - first_batch));
+    expected = (2 * plan.columns > 12) ? 2.0 * plan.columns : 12.0;
+    if (cycles_per_row > 1.02 * expected || cycles_per_row < 0.98 * expected) begin
+      fail($sformatf("at C = %0d a row took %0.3f cycles from batch %0d to batch %0d, expected %0.1f",
+                     plan.columns, cycles_per_row, first_batch, last_batch, expected));
+    end
+    $display("row rate at C = %0d: %0.3f cycles per row", plan.columns, cycles_per_row);
+    return cycles_per_row;
+  endfunction
+
   typedef logic [31:0] config_words_t [10];
 
   task automatic read_config(output config_words_t words);
@@ -1133,7 +1228,8 @@ module hornsea_dqc_tb;
     full_rate();
     start_pass();
     finish_pass();
-    cycles_per_row = real'(q_cycle[1280] - q_cycle[512]) / 768.0;
+    expect_no_stall();
+    cycles_per_row = expect_row_rate(2, 5);
     $display("FIGURE cycles_per_row %0.3f", cycles_per_row);
     $display("FIGURE load_start_ns %0.1f", q_time_ns[512]);
     $display("FIGURE load_end_ns %0.1f", q_time_ns[1280]);
@@ -1169,10 +1265,15 @@ module hornsea_dqc_tb;
     prepare_pass(clean_plan(5, 3));
     write_config();
     start_pass();
+    poll_stall_cycles("backpressure pass 1");
     finish_pass();
     next = clean_plan(6, 3);
     next.chain_partials = 1'b1;
-    run_pass(next);
+    prepare_pass(next);
+    write_config();
+    start_pass();
+    poll_stall_cycles("backpressure pass 2");
+    finish_pass();
     $display("backpressure: %0d sink phases", chaos_phase);
     if (chaos_phase < 8) begin
       fail("backpressure run too short to visit every sink mode twice");
@@ -1185,6 +1286,8 @@ module hornsea_dqc_tb;
     row_overrun = 1'b1;
     pq_overrun = 1'b1;
     run_pass(clean_plan(columns, batches));
+    expect_no_stall();
+    void'(expect_row_rate(1, batches - 1));
   endtask
 
   // Row 255 of every batch waits before its last beat, so its row sum is written long after its
@@ -1274,7 +1377,7 @@ module hornsea_dqc_tb;
       fail("fewer than two batches of rows arrived while the partial quotients were held");
     end
     if (q_received != 0) begin
-      fail("a quotient left old_value its partial quotient arrived");
+      fail("a quotient left before its partial quotient arrived");
     end
     pq_enable = 1'b1;
     note_progress();
@@ -1310,15 +1413,22 @@ module hornsea_dqc_tb;
     bit error;
     bit done;
     config_words_t saved;
+    int unsigned open_wait;
 
     measure_access();
 
-    // core reset alone, mid-traffic and during a STATUS read
+    // core reset alone, mid-traffic with backpressure and during a STATUS read
     full_rate();
     prepare_pass(clean_plan(6, 2));
     write_config();
+    @(negedge clk);
+    sink_mode = SINK_RANDOM;
     start_pass();
     wait_until_quotients(40);
+    expect_stall_cycles();
+    if (apb_stall_first == 0) begin
+      fail("no frozen cycle before the core reset");
+    end
     fork
       apb_access(1'b0, ADDR_STATUS, 32'h0, 4'b0000, data, error, done);
       begin
@@ -1337,9 +1447,36 @@ module hornsea_dqc_tb;
       fail($sformatf("STATUS read with rst_n in its cycle 1: done %0d, pslverr %0d, data %h", done, error, data));
     end
     stale_sources(500);
+    full_rate();
     expect_reset_values();
     run_pass(clean_plan(6, 1));
 
+    // core reset a quarter cycle after a clk edge, with a stream handshake open
+    prepare_pass(clean_plan(6, 2));
+    write_config();
+    @(negedge clk);
+    sink_mode = SINK_RANDOM;
+    start_pass();
+    wait_until_quotients(20);
+    open_wait = 0;
+    forever begin
+      @(posedge clk);
+      #(period_ns * 0.25ns);
+      if ({s_axis_row_tready, s_axis_pq_tready, m_axis_q_tvalid} === 3'b111) begin
+        break;
+      end
+      open_wait++;
+      if (open_wait > 2000 && {s_axis_row_tready, s_axis_pq_tready, m_axis_q_tvalid} != 3'b000) begin
+        break;
+      end
+    end
+    $display("core reset with s_axis_row_tready %b, s_axis_pq_tready %b, m_axis_q_tvalid %b", s_axis_row_tready,
+             s_axis_pq_tready, m_axis_q_tvalid);
+    core_reset(CORE_RESET_NS);
+    stale_sources(300);
+    full_rate();
+    expect_reset_values();
+
     // core reset alone, in each pclk cycle of a write and of a read
     for (int i = 0; i <= access_cycles; i++) begin
       old_value = 32'h0100_0000 + i;
@@ -1554,10 +1691,12 @@ module hornsea_dqc_tb;
 
     // refusals with no pass running; none changes a register or sets a flag
     read_config(saved);
-    apb_write_refused(12'h040, 32'h1, 4'b1111);
+    apb_write_refused(12'h044, 32'h1, 4'b1111);
     apb_write_refused(12'h100, 32'h1, 4'b1111);
     apb_write_refused(12'h7FC, 32'h1, 4'b1111);
-    apb_read_refused(12'h040);
+    apb_read_refused(12'h044);
+    apb_read_refused(12'h07C);
+    apb_read_refused(ADDR_STALL_CYCLES + 2);
     apb_read_refused(12'h3F0);
     apb_read_refused(12'h7FC);
     apb_write_refused(z_address(0) + 12'd1, 32'h5, 4'b1111);
@@ -1569,6 +1708,9 @@ module hornsea_dqc_tb;
     apb_write_refused(ADDR_STATUS, 32'h3, 4'b1111);
     apb_write_refused(ADDR_ROWS_IN, 32'h5, 4'b1111);
     apb_write_refused(ADDR_QUOTIENTS_OUT, 32'h5, 4'b1111);
+    apb_write_refused(ADDR_STALL_CYCLES, 32'h0000_0005, 4'b1111);
+    apb_write_refused(ADDR_STALL_CYCLES, 32'hFFFF_FFFF, 4'b1111);
+    apb_write_refused(ADDR_STALL_CYCLES, 32'h0000_0005, 4'b0001);
     apb_write_refused(ADDR_Z, 32'h0000_0005, 4'b0111);
     apb_write_refused(ADDR_Z, 32'h0000_0005, 4'b0001);
     apb_write_refused(ADDR_Z, 32'hFFFF_FFFF, 4'b1110);
@@ -1578,6 +1720,7 @@ module hornsea_dqc_tb;
     apb_expect(ADDR_ID, ID_VALUE);
     apb_expect(ADDR_STATUS, 32'h0);
     apb_expect(ADDR_ERROR, 32'h0);
+    apb_expect(ADDR_STALL_CYCLES, 32'h0);
 
     // START with an invalid configuration
     apb_write(ADDR_CTRL, 32'h0);
@@ -1612,7 +1755,7 @@ module hornsea_dqc_tb;
       apb_write(s_address(i), s_word[i]);
     end
     // Limb 0 of alpha_0 is staged and then replaced by the limb 0 written for alpha_2, so alpha_0
-    // takes that value; alpha_2's own limb 0 is written again old_value its limb 1.
+    // takes that value; alpha_2's own limb 0 is written again before its limb 1.
     staged = stimulus.quartic(0);
     apb_write(alpha_address(0, 0), alpha_words[0][0]);
     apb_write(alpha_address(0, 2), alpha_words[0][2]);
@@ -1659,7 +1802,9 @@ module hornsea_dqc_tb;
     apb_write_refused(alpha_address(0, 1), 32'h0000_0002, 4'b1111);
     apb_write_refused(alpha_address(2, 2), P_WORD + 3, 4'b1111);
     apb_write_refused(alpha_address(2, 3), 32'h0000_0004, 4'b1111);
+    apb_write_refused(ADDR_STALL_CYCLES, 32'h00AB_CDEF, 4'b1111);
     expect_config(saved, -1, "configuration writes while busy");
+    expect_stall_cycles();
     apb_expect(ADDR_STATUS, STATUS_BUSY);
     apb_read(ADDR_ERROR, data);
     if ((data & ERR_APB_RANGE) != 0) begin
@@ -1679,6 +1824,7 @@ module hornsea_dqc_tb;
       apb_expect(ADDR_QUOTIENTS_OUT, q_received);
       stall_rows = row_taken / beats_per_row;
       apb_expect(ADDR_ROWS_IN, stall_rows);
+      expect_stall_cycles();
       clk_wait(400);
     end
     @(negedge clk);
@@ -1686,6 +1832,16 @@ module hornsea_dqc_tb;
     note_progress();
     finish_pass();
 
+    // STALL_CYCLES is read-only and holds after DONE; a refused write changes no register
+    read_config(saved);
+    apb_write_refused(ADDR_STALL_CYCLES, 32'h0000_0000, 4'b1111);
+    apb_write_refused(ADDR_STALL_CYCLES, 32'hFFFF_FFFF, 4'b1111);
+    apb_write_refused(ADDR_STALL_CYCLES, 32'h0000_0001, 4'b1100);
+    expect_config(saved, -1, "writes to STALL_CYCLES");
+    apb_expect(ADDR_STALL_CYCLES, stall_count);
+    apb_expect(ADDR_ERROR, 32'h0);
+    apb_expect(ADDR_STATUS, STATUS_DONE);
+
     // misplaced row TLASTs and out-of-range partial quotients; a clear while errors keep coming
     next = clean_plan(4, 1);
     next.row_tlast_faults = 6;
diff --git a/tests/unit/apb_regfile.f b/tests/unit/apb_regfile.f
index 88f9232..20903ac 100644
--- a/tests/unit/apb_regfile.f
+++ b/tests/unit/apb_regfile.f
@@ -3,6 +3,8 @@ rtl/dqc_sync.sv
 rtl/dqc_reset_sync.sv
 rtl/dqc_clock_gate.sv
 tb/cells/ICGx2_ASAP7_75t_L.sv
+tb/cells/INVx1_ASAP7_75t_L.sv
+tb/cells/AO22x1_ASAP7_75t_L.sv
 rtl/dqc_apb_bridge.sv
 rtl/dqc_regfile.sv
 rtl/dqc_pass_sequencer.sv
diff --git a/tests/unit/apb_regfile_tb.sv b/tests/unit/apb_regfile_tb.sv
index e6a40cf..827e281 100644
--- a/tests/unit/apb_regfile_tb.sv
+++ b/tests/unit/apb_regfile_tb.sv
@@ -15,9 +15,10 @@ module apb_regfile_tb;
   localparam logic [11:0] ADDR_QUOTIENTS_OUT = 12'h01C;
   localparam logic [11:0] ADDR_Z = 12'h020;
   localparam logic [11:0] ADDR_S = 12'h030;
+  localparam logic [11:0] ADDR_STALL_CYCLES = 12'h040;
   localparam logic [11:0] ADDR_ALPHA = 12'h800;
 
-  localparam logic [31:0] ID_VALUE = 32'h4451_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4451_4302;
 
   localparam int ERROR_ROW_RANGE = 0;
   localparam int ERROR_ROW_TLAST = 1;
@@ -114,12 +115,14 @@ module apb_regfile_tb;
   logic               pass_done;
   logic [ROW_W-1:0]   rows_in_count;
   logic [ROW_W-1:0]   quotients_out_count;
+  logic [ROW_W-1:0]   stall_cycles;
   logic               alpha_write;
   logic               alpha_bank;
   logic [6:0]         alpha_address;
   logic [63:0]        alpha_data;
   logic               row_accepted;
   logic               quotient_sent;
+  logic               freeze;
   logic               err_row_range;
   logic               err_row_tlast;
   logic               err_pq_range;
@@ -164,6 +167,7 @@ module apb_regfile_tb;
     .pass_done           (pass_done),
     .rows_in_count       (rows_in_count),
     .quotients_out_count (quotients_out_count),
+    .stall_cycles        (stall_cycles),
     .err_row_range       (err_row_range),
     .err_row_tlast       (err_row_tlast),
     .err_pq_range        (err_pq_range),
@@ -186,11 +190,13 @@ module apb_regfile_tb;
     .start_request       (start_request),
     .row_accepted        (row_accepted),
     .quotient_sent       (quotient_sent),
+    .freeze              (freeze),
     .pass_start          (pass_start),
     .pass_active         (pass_active),
     .pass_done           (pass_done),
     .rows_in_count       (rows_in_count),
-    .quotients_out_count (quotients_out_count)
+    .quotients_out_count (quotients_out_count),
+    .stall_cycles        (stall_cycles)
   );
 
   // CHECK COUNTS
@@ -217,6 +223,7 @@ module apb_regfile_tb;
   initial begin
     row_accepted = 1'b0;
     quotient_sent = 1'b0;
+    freeze = 1'b0;
     err_row_range = 1'b0;
     err_row_tlast = 1'b0;
     err_pq_range = 1'b0;
@@ -243,6 +250,13 @@ module apb_regfile_tb;
     raise_unit_error(flag);
   endtask
 
+  task automatic hold_freeze(input int count);
+    @(negedge clk);
+    freeze = 1'b1;
+    repeat (count) @(negedge clk);
+    freeze = 1'b0;
+  endtask
+
   task automatic pulse_rows(input int count);
     repeat (count) begin
       @(negedge clk);
@@ -371,7 +385,7 @@ module apb_regfile_tb;
     if (core_reset_seen) begin
       check(!$isunknown({ack_level, start_request, alpha_write, pass_start, pass_active, pass_done}),
             "clk control output unknown after reset");
-      check(!$isunknown({rows_in_count, quotients_out_count, num_columns, num_batches, point_z, sum_s}),
+      check(!$isunknown({rows_in_count, quotients_out_count, stall_cycles, num_columns, num_batches, point_z, sum_s}),
             "configuration or counter unknown after reset");
     end
     if (core_rst_n === 1'b0) begin
@@ -483,6 +497,7 @@ module apb_regfile_tb;
     expect_read(ADDR_NUM_BATCHES, 32'd0, 1'b0, what);
     expect_read(ADDR_ROWS_IN, 32'd0, 1'b0, what);
     expect_read(ADDR_QUOTIENTS_OUT, 32'd0, 1'b0, what);
+    expect_read(ADDR_STALL_CYCLES, 32'd0, 1'b0, what);
     for (int l = 0; l < 4; l++) begin
       expect_read(ADDR_Z + 12'(4 * l), 32'd0, 1'b0, what);
       expect_read(ADDR_S + 12'(4 * l), 32'd0, 1'b0, what);
@@ -550,7 +565,7 @@ module apb_regfile_tb;
     logic [11:0] unmapped [5];
     logic [3:0]  partial [5];
 
-    unmapped = '{12'h040, 12'h044, 12'h100, 12'h400, 12'h7FC};
+    unmapped = '{12'h044, 12'h07C, 12'h100, 12'h400, 12'h7FC};
     partial = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1011};
 
     expect_write(ADDR_NUM_COLUMNS, 32'd7, 4'b1111, 1'b0, "setup");
@@ -575,10 +590,16 @@ module apb_regfile_tb;
     expect_write(ADDR_STATUS, 32'd3, 4'b1111, 1'b1, "write STATUS");
     expect_write(ADDR_ROWS_IN, 32'd5, 4'b1111, 1'b1, "write ROWS_IN");
     expect_write(ADDR_QUOTIENTS_OUT, 32'd5, 4'b1111, 1'b1, "write QUOTIENTS_OUT");
+    expect_write(ADDR_STALL_CYCLES, 32'd5, 4'b1111, 1'b1, "write STALL_CYCLES");
+    expect_write(ADDR_STALL_CYCLES, 32'hFFFF_FFFF, 4'b0011, 1'b1, "partial write STALL_CYCLES");
     expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID kept");
     expect_read(ADDR_STATUS, 32'd0, 1'b0, "STATUS kept");
     expect_read(ADDR_ROWS_IN, 32'd0, 1'b0, "ROWS_IN kept");
     expect_read(ADDR_QUOTIENTS_OUT, 32'd0, 1'b0, "QUOTIENTS_OUT kept");
+    expect_read(ADDR_STALL_CYCLES, 32'd0, 1'b0, "STALL_CYCLES kept");
+    for (int offset = 1; offset < 4; offset++) begin
+      expect_read(ADDR_STALL_CYCLES + 12'(offset), 32'd0, 1'b1, "misaligned STALL_CYCLES read");
+    end
 
     // Partial strobes
     foreach (partial[i]) begin
@@ -740,6 +761,11 @@ module apb_regfile_tb;
     expect_read(ADDR_QUOTIENTS_OUT, 32'd0, 1'b0, "quotients cleared");
     pulse_rows(37);
     expect_read(ADDR_ROWS_IN, 32'd37, 1'b0, "rows counted");
+    expect_read(ADDR_STALL_CYCLES, 32'd0, 1'b0, "no frozen cycle yet");
+    hold_freeze(23);
+    expect_read(ADDR_STALL_CYCLES, 32'd23, 1'b0, "frozen cycles counted");
+    expect_write(ADDR_STALL_CYCLES, 32'd0, 4'b1111, 1'b1, "write STALL_CYCLES while busy");
+    expect_read(ADDR_STALL_CYCLES, 32'd23, 1'b0, "STALL_CYCLES kept while busy");
     pulse_quotients(300, 2);
     expect_read(ADDR_QUOTIENTS_OUT, 32'd300, 1'b0, "quotients counted");
     pulse_quotients(211, 0);
@@ -751,21 +777,30 @@ module apb_regfile_tb;
     expect_read(ADDR_STATUS, 32'd2, 1'b0, "DONE after 512 quotients");
     expect_read(ADDR_QUOTIENTS_OUT, 32'd512, 1'b0, "quotients after the pass");
     expect_read(ADDR_ROWS_IN, 32'd37, 1'b0, "rows after the pass");
+    hold_freeze(10);
+    expect_read(ADDR_STALL_CYCLES, 32'd23, 1'b0, "STALL_CYCLES held after DONE");
 
-    // A new START clears DONE and both counters
+    // A new START clears DONE and the counters
     start_pass(16'd1, "second pass");
     expect_read(ADDR_ROWS_IN, 32'd0, 1'b0, "rows cleared by START");
     expect_read(ADDR_QUOTIENTS_OUT, 32'd0, 1'b0, "quotients cleared by START");
+    expect_read(ADDR_STALL_CYCLES, 32'd0, 1'b0, "STALL_CYCLES cleared by START");
     pulse_quotients(256, 1);
     expect_read(ADDR_STATUS, 32'd2, 1'b0, "DONE after 256 quotients");
     check(pass_starts == start_requests, "one pass_start per START");
 
-    // The largest pass, with both counters moved close to its end
+    // The largest pass, with the counters moved close to their ends
     start_pass(16'hFFFF, "largest pass");
     @(negedge clk);
     u_sequencer.rows_in_count = 24'hABCD_EF;
     u_sequencer.quotients_out_count = 24'hFF_FEFD;
+    u_sequencer.stall_cycles = 24'hFF_FFFA;
     expect_read(ADDR_ROWS_IN, 32'h00AB_CDEF, 1'b0, "rows, upper bits");
+    expect_read(ADDR_STALL_CYCLES, 32'h00FF_FFFA, 1'b0, "STALL_CYCLES, upper bits");
+    hold_freeze(4);
+    expect_read(ADDR_STALL_CYCLES, 32'h00FF_FFFE, 1'b0, "STALL_CYCLES one below the limit");
+    hold_freeze(9);
+    expect_read(ADDR_STALL_CYCLES, 32'h00FF_FFFF, 1'b0, "STALL_CYCLES saturated");
     pulse_quotients(2, 0);
     expect_read(ADDR_STATUS, 32'd1, 1'b0, "largest pass one quotient short");
     expect_read(ADDR_QUOTIENTS_OUT, 32'h00FF_FEFF, 1'b0, "quotients, upper bits");
@@ -828,7 +863,9 @@ module apb_regfile_tb;
     expect_read(ADDR_STATUS, 32'd2, 1'b0, "DONE");
     start_pass(16'd1, "START keeps flags");
     expect_read(ADDR_ERROR, 32'd1 << ERROR_ROW_TLAST, 1'b0, "flag kept by START");
+    hold_freeze(5);
     pulse_quotients(256, 0);
+    expect_read(ADDR_STALL_CYCLES, 32'd5, 1'b0, "STALL_CYCLES before the core reset");
     expect_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'b1111, 1'b0, "clear");
     expect_read(ADDR_ERROR, 32'd0, 1'b0, "all clear");
   endtask
@@ -859,7 +896,7 @@ module apb_regfile_tb;
 
   function automatic logic [11:0] pick_address();
     case ($urandom_range(0, 9))
-      0, 1, 2, 3: return 12'($urandom_range(0, 15) * 4);
+      0, 1, 2, 3: return 12'($urandom_range(0, 16) * 4);
       4, 5: return 12'h800 + 12'($urandom_range(0, 511) * 4);
       6: return 12'h800 + 12'($urandom_range(0, 3) * 4);
       7: return 12'($urandom);
@@ -920,13 +957,14 @@ module apb_regfile_tb;
         data[0] = 1'b0;
       end
 
-      expect_error = (address[1:0] != 0) || (address[11] == 1'b0 && address[10:6] != 0);
+      expect_error = (address[1:0] != 0)
+                     || (address[11] == 1'b0 && address[10:6] != 0 && address != ADDR_STALL_CYCLES);
       expect_data = '0;
       if (write) begin
         if (strobe != 4'b1111) begin
           expect_error = 1'b1;
         end
-        if (address inside {ADDR_ID, ADDR_STATUS, ADDR_ROWS_IN, ADDR_QUOTIENTS_OUT}) begin
+        if (address inside {ADDR_ID, ADDR_STATUS, ADDR_ROWS_IN, ADDR_QUOTIENTS_OUT, ADDR_STALL_CYCLES}) begin
           expect_error = 1'b1;
         end
         if (!expect_error && address == ADDR_CTRL && data[0]) begin
@@ -965,6 +1003,8 @@ module apb_regfile_tb;
             end
           end
         end
+      end else if (!expect_error && address == ADDR_STALL_CYCLES) begin
+        expect_data = '0;
       end else if (!expect_error && address[11] == 1'b0) begin
         case (address[5:2])
           4'h0: expect_data = ID_VALUE;
diff --git a/tests/unit/pass_sequencer_tb.f b/tests/unit/pass_sequencer_tb.f
new file mode 100644
index 0000000..5f261f9
--- /dev/null
+++ b/tests/unit/pass_sequencer_tb.f
@@ -0,0 +1,4 @@
+rtl/dqc_pkg.sv
+model/dqc_model_pkg.sv
+rtl/dqc_pass_sequencer.sv
+tests/unit/pass_sequencer_tb.sv
diff --git a/tests/unit/pass_sequencer_tb.sv b/tests/unit/pass_sequencer_tb.sv
new file mode 100644
index 0000000..5f4f290
--- /dev/null
+++ b/tests/unit/pass_sequencer_tb.sv
@@ -0,0 +1,219 @@
+// Unit testbench of the pass sequencer's stall count, shortened to four bits so that it saturates.
+module pass_sequencer_tb;
+  import dqc_pkg::*;
+
+  localparam int unsigned STALL_W = 4;
+  localparam int unsigned STALL_LIMIT = (1 << STALL_W) - 1;
+
+  // PLUSARGS
+  int unsigned seed = 1;
+  bit          bad = 0;
+
+  // DUT
+  logic               clk = 1'b0;
+  logic               rst_n = 1'b0;
+  logic [BATCH_W-1:0] num_batches = 16'd1;
+  logic               start_request = 1'b0;
+  logic               row_accepted = 1'b0;
+  logic               quotient_sent = 1'b0;
+  logic               freeze = 1'b0;
+  logic               pass_start;
+  logic               pass_active;
+  logic               pass_done;
+  logic [ROW_W-1:0]   rows_in_count;
+  logic [ROW_W-1:0]   quotients_out_count;
+  logic [STALL_W-1:0] stall_cycles;
+
+  dqc_pass_sequencer #(
+    .STALL_W (STALL_W)
+  ) dut (
+    .clk                 (clk),
+    .rst_n               (rst_n),
+    .num_batches         (num_batches),
+    .start_request       (start_request),
+    .row_accepted        (row_accepted),
+    .quotient_sent       (quotient_sent),
+    .freeze              (freeze),
+    .pass_start          (pass_start),
+    .pass_active         (pass_active),
+    .pass_done           (pass_done),
+    .rows_in_count       (rows_in_count),
+    .quotients_out_count (quotients_out_count),
+    .stall_cycles        (stall_cycles)
+  );
+
+  always #5 clk = !clk;
+
+  // REFERENCE
+  // BUSY runs from START to the pass's last quotient, and the count follows the reference model.
+  bit          busy = 0;
+  int unsigned expected = 0;
+  int unsigned quotients = 0;
+  int unsigned failures = 0;
+  int unsigned cycles = 0;
+  int unsigned counted = 0;            // cycles in which the count rose
+  int unsigned saturated = 0;          // busy frozen cycles at the limit
+  int unsigned idle_frozen = 0;        // frozen cycles outside a pass
+  int unsigned done_frozen = 0;        // frozen cycles after DONE with a count above 0
+
+  always @(posedge clk) begin
+    int unsigned want;
+    if (!rst_n) begin
+      busy = 0;
+      expected = 0;
+      quotients = 0;
+    end else begin
+      want = expected;
+      if (bad && cycles == 200) begin
+        want = want ^ 1;
+      end
+      if (stall_cycles !== STALL_W'(want)) begin
+        $error("cycle %0d: stall_cycles %0d, expected %0d", cycles, stall_cycles, want);
+        failures++;
+      end
+      if (pass_active !== busy) begin
+        $error("cycle %0d: pass_active %b, expected %b", cycles, pass_active, busy);
+        failures++;
+      end
+
+      if (busy && freeze) begin
+        counted += int'(expected < STALL_LIMIT && !start_request);
+        saturated += int'(expected == STALL_LIMIT);
+      end
+      if (!busy && freeze) begin
+        idle_frozen++;
+        done_frozen += int'(pass_done && expected != 0);
+      end
+
+      expected = dqc_model_pkg::dqc_model::stall_count_next(expected, start_request, busy, freeze, STALL_LIMIT);
+      if (start_request) begin
+        busy = 1;
+        quotients = 0;
+      end else if (busy && quotient_sent) begin
+        quotients++;
+        busy = quotients != ROWS_PER_BATCH * num_batches;
+      end
+      cycles++;
+    end
+  end
+
+  // STIMULUS
+  // Inputs change on the falling edge, for the rising edge that follows.
+  task automatic step(input bit frozen, input bit start, input bit quotient);
+    freeze = frozen;
+    start_request = start;
+    quotient_sent = quotient;
+    @(negedge clk);
+    start_request = 1'b0;
+    quotient_sent = 1'b0;
+  endtask
+
+  task automatic expect_count(input int unsigned value, input string what);
+    if (stall_cycles !== STALL_W'(value)) begin
+      $error("%s: stall_cycles %0d, expected %0d", what, stall_cycles, value);
+      failures++;
+    end
+  endtask
+
+  task automatic finish_pass(input int unsigned frozen_percent);
+    while (pass_active) begin
+      step($urandom_range(99) < frozen_percent, 1'b0, $urandom_range(1));
+    end
+  endtask
+
+  task automatic reset_now();
+    rst_n = 1'b0;
+    step(1'b1, 1'b0, 1'b0);
+    rst_n = 1'b1;
+  endtask
+
+  // A pass at one freeze rate, then an idle gap that is often frozen.
+  task automatic random_pass(input int unsigned frozen_percent, input int unsigned quotient_percent);
+    step($urandom_range(1), 1'b1, 1'b0);
+    while (pass_active) begin
+      step($urandom_range(99) < frozen_percent, 1'b0, $urandom_range(99) < quotient_percent);
+    end
+    repeat ($urandom_range(40)) begin
+      step($urandom_range(1), 1'b0, 1'b0);
+    end
+  endtask
+
+  initial begin
+    int unsigned rates [6];
+    rates = '{0, 1, 3, 10, 50, 100};
+    void'($value$plusargs("seed=%d", seed));
+    bad = $test$plusargs("bad");
+    void'($urandom(seed));
+
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    @(negedge clk);
+    expect_count(0, "after reset");
+
+    // frozen cycles before any pass
+    repeat (10) step(1'b1, 1'b0, 1'b0);
+    expect_count(0, "frozen before a pass");
+
+    // START clears in a frozen cycle, then the count rises only while frozen
+    step(1'b1, 1'b1, 1'b0);
+    expect_count(0, "START in a frozen cycle");
+    repeat (7) step(1'b1, 1'b0, 1'b0);
+    expect_count(7, "seven frozen cycles");
+    repeat (5) step(1'b0, 1'b0, 1'b0);
+    expect_count(7, "five cycles not frozen");
+
+    // saturation
+    repeat (8) step(1'b1, 1'b0, 1'b0);
+    expect_count(STALL_LIMIT, "at the limit");
+    repeat (20) step(1'b1, 1'b0, 1'b0);
+    expect_count(STALL_LIMIT, "held at the limit");
+
+    // the count holds after DONE until the next START
+    finish_pass(50);
+    if (!pass_done) begin
+      $error("no DONE after 256 quotients");
+      failures++;
+    end
+    repeat (10) step(1'b1, 1'b0, 1'b0);
+    expect_count(STALL_LIMIT, "frozen after DONE");
+    step(1'b0, 1'b1, 1'b0);
+    expect_count(0, "cleared by START");
+    repeat (3) step(1'b1, 1'b0, 1'b0);
+    finish_pass(0);
+    repeat (20) step(1'b1, 1'b0, 1'b0);
+    expect_count(3, "held after a pass below the limit");
+
+    // a core reset mid-pass clears it
+    step(1'b0, 1'b1, 1'b0);
+    repeat (9) step(1'b1, 1'b0, 1'b0);
+    expect_count(9, "nine frozen cycles");
+    reset_now();
+    expect_count(0, "cleared by reset");
+
+    // random passes, some cut short by a reset
+    for (int pass = 0; pass < 60; pass++) begin
+      if (pass % 9 == 8) begin
+        step(1'b0, 1'b1, 1'b0);
+        repeat ($urandom_range(200)) begin
+          step($urandom_range(3) == 0, 1'b0, $urandom_range(1));
+        end
+        reset_now();
+      end
+      random_pass(rates[pass % 6], 20 + $urandom_range(80));
+    end
+
+    $display("%0d cycles: %0d counted, %0d frozen at the limit, %0d frozen outside a pass, %0d of them after DONE",
+             cycles, counted, saturated, idle_frozen, done_frozen);
+    if (counted < 500 || saturated < 100 || idle_frozen < 100 || done_frozen < 50) begin
+      $error("the random passes missed a case");
+      failures++;
+    end
+    if (failures == 0) begin
+      $display("pass_sequencer_tb: 1 passed, 0 failed");
+    end else begin
+      $display("pass_sequencer_tb: 0 passed, 1 failed (%0d errors)", failures);
+    end
+    $finish;
+  end
+
+endmodule
