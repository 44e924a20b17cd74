diff --git a/design.json b/design.json
index 7e5d76c..55d203f 100644
--- a/design.json
+++ b/design.json
@@ -49,7 +49,8 @@
       "+test=pq_starve",
       "+test=inverse_carry",
       "+test=resets",
-      "+test=apb"
+      "+test=apb",
+      "+test=alpha_order"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/dqc_model_pkg.sv b/model/dqc_model_pkg.sv
index fdb0cf7..735c10a 100644
--- a/model/dqc_model_pkg.sv
+++ b/model/dqc_model_pkg.sv
@@ -13,7 +13,7 @@ package dqc_model_pkg;
   localparam quartic_t QUARTIC_ONE = {32'd0, 32'd0, 32'd0, 32'd1};
 
   // REGISTERS
-  localparam logic [31:0] ID_VALUE = 32'h4451_4303;       // revision 03, release 1.2
+  localparam logic [31:0] ID_VALUE = 32'h4451_4304;       // revision 04, release 1.3
   localparam logic [11:0] STALL_CYCLES_ADDRESS = 12'h040;
   localparam int unsigned STALL_CYCLES_W = 24;
   localparam int unsigned STALL_CYCLES_MAX = (1 << STALL_CYCLES_W) - 1;
@@ -251,4 +251,93 @@ package dqc_model_pkg;
 
   endclass
 
+  // ALPHA LOADING
+  // The register file's side of the alpha writes: limbs 0 and 2 are staged, and limb 1 (limb 3) stores its half
+  // of word j with the staged limb, whatever the staged limb's j. ALPHA_ORDER is set by a limb 1 (limb 3) with
+  // no limb 0 (limb 2) accepted since the last limb 1 (limb 3) or rst_n. Values are kept as written, and a
+  // pass reduces them.
+  class alpha_loader;
+    bit low_staged;
+    bit high_staged;
+    bit order_error;
+    word_t staged_low;
+    word_t staged_high;
+    bit staged_low_known;
+    bit staged_high_known;
+    quartic_t words [128];
+    bit known [128][2];                // each half of each word, written since rst_n from known limbs
+
+    function new();
+      staged_low_known = 1'b0;
+      staged_high_known = 1'b0;
+      core_reset();
+    endfunction
+
+    // The staged values have no reset, but the specification leaves them undefined after rst_n, as it does
+    // the SRAM words.
+    function void core_reset();
+      low_staged = 1'b0;
+      high_staged = 1'b0;
+      order_error = 1'b0;
+      staged_low_known = 1'b0;
+      staged_high_known = 1'b0;
+      for (int j = 0; j < 128; j++) begin
+        known[j] = '{1'b0, 1'b0};
+      end
+    endfunction
+
+    // An accepted write of limb l of alpha_j.
+    function void write(input int unsigned j, input int unsigned l, input word_t value);
+      case (l)
+        0: begin
+          staged_low = value;
+          staged_low_known = 1'b1;
+          low_staged = 1'b1;
+        end
+        1: begin
+          if (!low_staged) begin
+            order_error = 1'b1;
+          end
+          words[j][0] = staged_low;
+          words[j][1] = value;
+          known[j][0] = staged_low_known;
+          low_staged = 1'b0;
+        end
+        2: begin
+          staged_high = value;
+          staged_high_known = 1'b1;
+          high_staged = 1'b1;
+        end
+        default: begin
+          if (!high_staged) begin
+            order_error = 1'b1;
+          end
+          words[j][2] = staged_high;
+          words[j][3] = value;
+          known[j][1] = staged_high_known;
+          high_staged = 1'b0;
+        end
+      endcase
+    endfunction
+
+    // An accepted write of ERROR; a 1 in bit 6 clears ALPHA_ORDER.
+    function void error_write(input logic [31:0] value);
+      if (value[6]) begin
+        order_error = 1'b0;
+      end
+    endfunction
+
+    // Alpha_0 .. alpha_{columns-1} as a pass reads them. Returns 0 if one of them is undefined.
+    function bit stored(input int unsigned columns, output quartic_t alpha []);
+      alpha = new[columns];
+      for (int j = 0; j < columns; j++) begin
+        if (!known[j][0] || !known[j][1]) begin
+          return 1'b0;
+        end
+        alpha[j] = words[j];
+      end
+      return 1'b1;
+    endfunction
+  endclass
+
 endpackage
diff --git a/rtl/dqc_regfile.sv b/rtl/dqc_regfile.sv
index 86a0272..be26ac3 100644
--- a/rtl/dqc_regfile.sv
+++ b/rtl/dqc_regfile.sv
@@ -233,6 +233,35 @@ module dqc_regfile
     end
   end
 
+  // ALPHA ORDER
+  // Built from spare cells in release 1.3. Spare flops have no reset pin, so the clear is synchronous.
+  logic alpha_accept;
+  logic alpha_low_staged;     // limb 0 accepted since the last limb 1 or rst_n
+  logic alpha_high_staged;    // limb 2 accepted since the last limb 3 or rst_n
+  logic alpha_order;
+  logic alpha_order_set;
+  logic alpha_order_clear;
+
+  assign alpha_accept = accept_write & in_alpha;
+  assign alpha_order_set = alpha_accept & limb[0] & (limb[1] ? !alpha_high_staged : !alpha_low_staged);
+  assign alpha_order_clear = accept_write & sel_error & req_write_data[6];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      alpha_low_staged <= 1'b0;
+      alpha_high_staged <= 1'b0;
+      alpha_order <= 1'b0;
+    end else begin
+      if (alpha_accept & !limb[1]) begin
+        alpha_low_staged <= !limb[0];
+      end
+      if (alpha_accept & limb[1]) begin
+        alpha_high_staged <= !limb[0];
+      end
+      alpha_order <= (alpha_order & !alpha_order_clear) | alpha_order_set;
+    end
+  end
+
   // READ DATA
   logic [31:0] read_value;
   logic [7:0]  id_revision;
@@ -247,7 +276,7 @@ module dqc_regfile
       case (word)
         WORD_ID:            read_value = {ID_BASE, id_revision};
         WORD_STATUS:        read_value = {30'd0, pass_done, pass_active};
-        WORD_ERROR:         read_value = {26'd0, error_flags};
+        WORD_ERROR:         read_value = {25'd0, alpha_order, error_flags};
         WORD_NUM_COLUMNS:   read_value = {24'd0, num_columns};
         WORD_NUM_BATCHES:   read_value = {{(32 - BATCH_W){1'b0}}, num_batches};
         WORD_ROWS_IN:       read_value = {{(32 - ROW_W){1'b0}}, rows_in_count};
diff --git a/rtl/dqc_revision.sv b/rtl/dqc_revision.sv
index 1208e22..d187a27 100644
--- a/rtl/dqc_revision.sv
+++ b/rtl/dqc_revision.sv
@@ -1,16 +1,16 @@
-// Revision byte of the ID, taken from one tie cell of each bit's pair.
+// Revision byte of the ID (04, release 1.3), taken from one tie cell of each bit's pair.
 module dqc_revision (
   output logic [7:0] revision
 );
 
   // A metal-only revision moves a bit's read to the other cell of its pair, so both cells of every pair are
   // placed and the unused one's output is left open.
-  TIEHIx1_ASAP7_75t_L bit0_high (.H (revision[0]));
-  TIELOx1_ASAP7_75t_L bit0_low (.L ());
-  TIEHIx1_ASAP7_75t_L bit1_high (.H (revision[1]));
-  TIELOx1_ASAP7_75t_L bit1_low (.L ());
-  TIEHIx1_ASAP7_75t_L bit2_high (.H ());
-  TIELOx1_ASAP7_75t_L bit2_low (.L (revision[2]));
+  TIEHIx1_ASAP7_75t_L bit0_high (.H ());
+  TIELOx1_ASAP7_75t_L bit0_low (.L (revision[0]));
+  TIEHIx1_ASAP7_75t_L bit1_high (.H ());
+  TIELOx1_ASAP7_75t_L bit1_low (.L (revision[1]));
+  TIEHIx1_ASAP7_75t_L bit2_high (.H (revision[2]));
+  TIELOx1_ASAP7_75t_L bit2_low (.L ());
   TIEHIx1_ASAP7_75t_L bit3_high (.H ());
   TIELOx1_ASAP7_75t_L bit3_low (.L (revision[3]));
   TIEHIx1_ASAP7_75t_L bit4_high (.H ());
diff --git a/tb/hornsea_dqc_tb.sv b/tb/hornsea_dqc_tb.sv
index 510d95b..547a97b 100644
--- a/tb/hornsea_dqc_tb.sv
+++ b/tb/hornsea_dqc_tb.sv
@@ -39,6 +39,7 @@ module hornsea_dqc_tb;
   localparam logic [31:0] ERR_PQ_TLAST = 32'h08;
   localparam logic [31:0] ERR_CONFIG = 32'h10;
   localparam logic [31:0] ERR_APB_RANGE = 32'h20;
+  localparam logic [31:0] ERR_ALPHA_ORDER = 32'h40;
   localparam logic [31:0] P_WORD = 32'h7800_0001;
 
   // TIMING
@@ -1054,6 +1055,7 @@ module hornsea_dqc_tb;
   } apb_request_t;
 
   apb_request_t apb_requests [$];
+  alpha_loader alpha_load;             // staging, ALPHA_ORDER and the words as stored
   int unsigned apb_posted = 0;
   int unsigned apb_answered = 0;
   logic [31:0] apb_answer_data = '0;
@@ -1151,10 +1153,28 @@ module hornsea_dqc_tb;
         fail($sformatf("%s returned unknown bits", apb_text(request)));
       end
       apb_judge(request);
+      if (apb_answer_done && !apb_answer_error && request.write) begin
+        note_write(request);
+      end
       apb_answered++;
     end
   end
 
+  // Every accepted alpha or ERROR write goes to the alpha model. A write abandoned by presetn is left out, so
+  // the tests abandon none of these.
+  function automatic void note_write(input apb_request_t request);
+    if (request.address[11]) begin
+      alpha_load.write(request.address[10:4], request.address[3:2], request.data);
+    end
+    if (request.address == ADDR_ERROR) begin
+      alpha_load.error_write(request.data);
+    end
+  endfunction
+
+  function automatic logic [31:0] alpha_order_bit();
+    return alpha_load.order_error ? ERR_ALPHA_ORDER : 32'h0;
+  endfunction
+
   task automatic apb_post(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input apb_check_t check, input logic [31:0] expected);
     int unsigned ticket;
@@ -1187,10 +1207,28 @@ module hornsea_dqc_tb;
     data = apb_answer_data;
   endtask
 
+  // ERROR bit 6 is taken from the alpha model wherever ERROR is read, since any alpha write can set it.
   task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
+    if (address == ADDR_ERROR) begin
+      expected = (expected & ~ERR_ALPHA_ORDER) | alpha_order_bit();
+    end
     apb_post(1'b0, address, '0, 4'b0000, APB_VALUE, expected);
   endtask
 
+  // An ERROR read against a value that the test states in full, ALPHA_ORDER included. The alpha model must
+  // agree with it.
+  task automatic expect_error_word(input logic [31:0] expected, input string what);
+    if (alpha_order_bit() != (expected & ERR_ALPHA_ORDER)) begin
+      fail($sformatf("%s: the bench's alpha model gives ALPHA_ORDER %0d, the test expects %0d", what,
+                     alpha_load.order_error, (expected & ERR_ALPHA_ORDER) != 0));
+    end
+    apb_post(1'b0, ADDR_ERROR, '0, 4'b0000, APB_ANY, '0);
+    if (!apb_answer_done || apb_answer_error || apb_answer_data !== expected) begin
+      fail($sformatf("%s: ERROR read gave %h with pslverr %0d, expected %h", what, apb_answer_data, apb_answer_error,
+                     expected));
+    end
+  endtask
+
   task automatic apb_read_refused(input logic [11:0] address);
     apb_post(1'b0, address, '0, 4'b0000, APB_REFUSED, '0);
   endtask
@@ -1207,6 +1245,7 @@ module hornsea_dqc_tb;
 
   task automatic core_reset(input real length_ns);
     rst_n = 1'b0;
+    alpha_load.core_reset();
     armed = 1'b0;
     core_reset_seen = 1'b1;
     pass_busy = 1'b0;
@@ -2070,7 +2109,7 @@ module hornsea_dqc_tb;
     wait_until_quotients(128);
     apb_write(ADDR_ERROR, ERR_ROW_TLAST);
     apb_read(ADDR_ERROR, data);
-    if (data != ERR_PQ_RANGE) begin
+    if (data != (ERR_PQ_RANGE | alpha_order_bit())) begin
       fail($sformatf("ERROR %h after clearing ROW_TLAST with every row in, expected PQ_RANGE alone", data));
     end
     expected_errors &= ~ERR_ROW_TLAST;
@@ -2098,11 +2137,259 @@ module hornsea_dqc_tb;
     $display("START refused with %s", what);
   endtask
 
+  // ALPHA ORDER
+  task automatic alpha_step(input int unsigned j, input int unsigned l, input bit flag, input string what);
+    apb_write(alpha_address(j, l), stimulus.element(0));
+    expect_error_word(flag ? ERR_ALPHA_ORDER : 32'h0, what);
+  endtask
+
+  task automatic clear_alpha_order();
+    apb_write(ADDR_ERROR, ERR_ALPHA_ORDER);
+    expect_error_word(32'h0, "ALPHA_ORDER cleared by a write of 1");
+  endtask
+
+  task automatic test_alpha_order();
+    logic [31:0] data;
+    bit error;
+    bit done;
+
+    // limbs in ascending order
+    for (int l = 0; l < 4; l++) begin
+      alpha_step(1, l, 1'b0, $sformatf("ascending, limb %0d", l));
+    end
+
+    // descending order: limbs 3 and 1 each come with nothing staged
+    alpha_step(2, 3, 1'b1, "descending, limb 3");
+    clear_alpha_order();
+    alpha_step(2, 2, 1'b0, "descending, limb 2");
+    alpha_step(2, 1, 1'b1, "descending, limb 1");
+    clear_alpha_order();
+    alpha_step(2, 0, 1'b0, "descending, limb 0");
+
+    // the staged limbs of alpha_2 serve alpha_3, since j is not compared
+    alpha_step(3, 1, 1'b0, "limb 1 of alpha_3 after limb 0 of alpha_2");
+    alpha_step(3, 3, 1'b0, "limb 3 of alpha_3 after limb 2 of alpha_2");
+
+    // limb 1 first and limb 3 first, where a staged limb of the other pair does not count
+    alpha_step(4, 1, 1'b1, "limb 1 first");
+    clear_alpha_order();
+    alpha_step(4, 0, 1'b0, "limb 0 after limb 1");
+    alpha_step(4, 3, 1'b1, "limb 3 first, limb 0 staged");
+    clear_alpha_order();
+    alpha_step(4, 2, 1'b0, "limb 2 after limb 3");
+    alpha_step(5, 1, 1'b0, "limb 1 on the staged limb 0");
+    alpha_step(5, 1, 1'b1, "limb 1 again, only limb 2 staged");
+    clear_alpha_order();
+    alpha_step(5, 3, 1'b0, "limb 3 on the staged limb 2");
+
+    // limb 0, limb 0, limb 1 and the same for limbs 2 and 3
+    alpha_step(6, 0, 1'b0, "first limb 0");
+    alpha_step(7, 0, 1'b0, "second limb 0");
+    alpha_step(7, 1, 1'b0, "limb 1 after two limbs 0");
+    alpha_step(6, 2, 1'b0, "first limb 2");
+    alpha_step(7, 2, 1'b0, "second limb 2");
+    alpha_step(7, 3, 1'b0, "limb 3 after two limbs 2");
+
+    // limb 0, limb 1, limb 1: the storing write takes the staged limb
+    alpha_step(8, 0, 1'b0, "limb 0");
+    alpha_step(8, 1, 1'b0, "first limb 1");
+    alpha_step(8, 1, 1'b1, "second limb 1");
+    clear_alpha_order();
+    alpha_step(8, 2, 1'b0, "limb 2");
+    alpha_step(8, 3, 1'b0, "first limb 3");
+    alpha_step(8, 3, 1'b1, "second limb 3");
+    clear_alpha_order();
+
+    // sticky: only a write with bit 6 set clears it
+    // Every other write has bit 6 of its data set.
+    alpha_step(9, 1, 1'b1, "limb 1 with nothing staged");
+    for (int l = 0; l < 4; l++) begin
+      apb_write(alpha_address(10, l), 32'h0000_0040 + l);
+      expect_error_word(ERR_ALPHA_ORDER, "ascending writes keep ALPHA_ORDER");
+    end
+    apb_write(ADDR_NUM_COLUMNS, 32'h0000_00C0);
+    apb_write(z_address(1), 32'h0000_0040);
+    apb_write(ADDR_CTRL, 32'h0000_0040);
+    expect_error_word(ERR_ALPHA_ORDER, "configuration writes keep ALPHA_ORDER");
+    apb_write(ADDR_NUM_COLUMNS, 32'd0);
+    apb_write(z_address(1), 32'd0);
+    apb_write(ADDR_ERROR, 32'h0);
+    expect_error_word(ERR_ALPHA_ORDER, "a write of 0 keeps ALPHA_ORDER");
+    apb_write(ADDR_ERROR, 32'h3F);
+    expect_error_word(ERR_ALPHA_ORDER, "a write of the other flags keeps ALPHA_ORDER");
+    apb_write(ADDR_ERROR, ~ERR_ALPHA_ORDER);
+    expect_error_word(ERR_ALPHA_ORDER, "a write of every other bit keeps ALPHA_ORDER");
+    apb_write(alpha_address(11, 0), P_WORD + 5);
+    expect_error_word(ERR_ALPHA_ORDER | ERR_APB_RANGE, "APB_RANGE beside ALPHA_ORDER");
+    apb_write(ADDR_ERROR, ERR_ALPHA_ORDER);
+    expect_error_word(ERR_APB_RANGE, "a write of 0x40 clears ALPHA_ORDER alone");
+    apb_write(ADDR_ERROR, ERR_APB_RANGE);
+    alpha_step(11, 1, 1'b0, "limb 1 on the out-of-range limb 0");
+    alpha_step(12, 1, 1'b1, "limb 1 with nothing staged");
+    apb_write(ADDR_ERROR, 32'hFFFF_FFFF);
+    expect_error_word(32'h0, "a write of all ones clears ALPHA_ORDER");
+
+    // refused accesses with the flag set: a refused read returns 0, and no refused write clears it
+    alpha_step(13, 3, 1'b1, "limb 3 with nothing staged");
+    apb_read_refused(ADDR_ERROR + 12'd1);
+    apb_read_refused(ADDR_ERROR + 12'd2);
+    apb_read_refused(12'h04C);
+    expect_error_word(ERR_ALPHA_ORDER, "ERROR read after refused reads");
+    apb_write_refused(ADDR_ERROR, ERR_ALPHA_ORDER, 4'b0001);
+    expect_error_word(ERR_ALPHA_ORDER, "ERROR read after a partial-strobe write of 0x40");
+    apb_write_refused(ADDR_ERROR, 32'hFFFF_FFFF, 4'b1110);
+    apb_write_refused(ADDR_ERROR + 12'd1, ERR_ALPHA_ORDER, 4'b1111);
+    apb_write_refused(12'h04C, ERR_ALPHA_ORDER, 4'b1111);
+    expect_error_word(ERR_ALPHA_ORDER, "ERROR read after refused writes of 0x40");
+
+    // no other register shows the flag
+    expect_reset_values();
+    apb_expect(ADDR_ALPHA, 32'h0);
+    apb_expect(alpha_address(13, 3), 32'h0);
+    clear_alpha_order();
+
+    // refused alpha writes neither stage, nor store, nor set the flag
+    apb_write_refused(alpha_address(14, 0), 32'd5, 4'b0111);
+    apb_write_refused(alpha_address(14, 0) + 12'd1, 32'd5, 4'b1111);
+    alpha_step(14, 1, 1'b1, "limb 1 after refused writes of limb 0");
+    clear_alpha_order();
+    alpha_step(14, 0, 1'b0, "limb 0");
+    apb_write_refused(alpha_address(14, 1), 32'd6, 4'b1110);
+    apb_write_refused(alpha_address(14, 3), 32'd6, 4'b0000);
+    expect_error_word(32'h0, "refused writes of limbs 1 and 3");
+    alpha_step(14, 1, 1'b0, "limb 1 after a refused limb 1");
+    apb_write_refused(alpha_address(14, 2), 32'd7, 4'b1011);
+    alpha_step(14, 3, 1'b1, "limb 3 after a refused limb 2");
+    clear_alpha_order();
+
+    // a core reset clears the flag and the staging
+    alpha_step(15, 1, 1'b1, "limb 1 with nothing staged");
+    alpha_step(15, 0, 1'b1, "limb 0");
+    alpha_step(15, 2, 1'b1, "limb 2");
+    @(posedge pclk);
+    #2.7ns;
+    core_reset(CORE_RESET_NS);
+    repeat (4) @(posedge pclk);
+    expect_error_word(32'h0, "ERROR after a core reset");
+    alpha_step(15, 1, 1'b1, "limb 1 after a core reset that followed limb 0");
+    clear_alpha_order();
+    alpha_step(15, 3, 1'b1, "limb 3 after a core reset that followed limb 2");
+    clear_alpha_order();
+
+    // an APB reset alone keeps the flag and the staging, also when it abandons an ERROR read
+    alpha_step(16, 1, 1'b1, "limb 1 with nothing staged");
+    alpha_step(16, 0, 1'b1, "limb 0");
+    alpha_step(16, 2, 1'b1, "limb 2");
+    @(posedge pclk);
+    #4.1ns;
+    apb_reset(APB_RESET_NS);
+    fork
+      apb_access(1'b0, ADDR_ERROR, 32'h0, 4'b0000, data, error, done);
+      begin
+        @(posedge pclk);
+        @(posedge pclk);
+        #3.1ns;
+        apb_reset(APB_RESET_NS);
+      end
+    join
+    if (done && (error || data !== ERR_ALPHA_ORDER)) begin
+      fail($sformatf("ERROR read cut by presetn completed with %h, pslverr %0d", data, error));
+    end
+    $display("ERROR read with presetn in its third cycle: %s", done ? "completed" : "abandoned");
+    expect_error_word(ERR_ALPHA_ORDER, "ERROR after APB resets");
+    clear_alpha_order();
+    alpha_step(16, 1, 1'b0, "limb 1 on a limb 0 staged before the APB resets");
+    alpha_step(16, 3, 1'b0, "limb 3 on a limb 2 staged before the APB resets");
+  endtask
+
+  // Passes whose alpha words were loaded out of order, and alpha writes refused while busy.
+  task automatic test_alpha_order_pass();
+    quartic_t stored [];
+
+    full_rate();
+    @(negedge clk);
+    row_overrun = 1'b1;
+    pq_overrun = 1'b1;
+
+    // Each word takes the limbs 0 and 2 of the alpha before it, and alpha_0 those of alpha_127.
+    prepare_pass(clean_plan(5, 1));
+    apb_write(ADDR_NUM_COLUMNS, plan.columns);
+    apb_write(ADDR_NUM_BATCHES, plan.batches);
+    for (int i = 0; i < 4; i++) begin
+      apb_write(z_address(i), z_word[i]);
+      apb_write(s_address(i), s_word[i]);
+    end
+    for (int l = 0; l < 4; l++) begin
+      apb_write(alpha_address(127, l), stimulus.element(0));
+    end
+    expect_error_word(32'h0, "alpha_127 in order");
+    for (int j = 0; j < plan.columns; j++) begin
+      apb_write(alpha_address(j, 1), alpha_words[j][1]);
+      apb_write(alpha_address(j, 0), alpha_words[j][0]);
+      apb_write(alpha_address(j, 3), alpha_words[j][3]);
+      apb_write(alpha_address(j, 2), alpha_words[j][2]);
+    end
+    if (!alpha_load.stored(plan.columns, stored)) begin
+      fail("the bench's alpha model holds an undefined word");
+    end
+    if (stored[1] == alpha_words[1]) begin
+      fail("alpha_1 as stored equals alpha_1 as written, so the pass would not show stale limbs");
+    end
+    stimulus.alpha_model = stored;
+    if (!stimulus.recompute()) begin
+      fail("model refused the pass inputs");
+    end
+    expected_q = stimulus.expected_q;
+
+    // ERROR while busy, with the partial quotients held back
+    start_pass(1'b1, 1'b0);
+    apb_expect(ADDR_STATUS, STATUS_BUSY);
+    expect_error_word(ERR_ALPHA_ORDER, "ALPHA_ORDER while busy");
+    apb_read_refused(ADDR_ERROR + 12'd3);
+    apb_write_refused(ADDR_ERROR, ERR_ALPHA_ORDER, 4'b0001);
+    expect_error_word(ERR_ALPHA_ORDER, "ERROR while busy after refused accesses");
+    apb_write(ADDR_ERROR, ERR_ALPHA_ORDER);
+    expect_error_word(32'h0, "ALPHA_ORDER cleared while busy");
+
+    // limbs 0 and 2 are staged, and refused writes of limbs 1 and 3 leave them staged
+    apb_write_refused(alpha_address(20, 1), 32'd1, 4'b1111);
+    apb_write_refused(alpha_address(20, 3), 32'd3, 4'b1111);
+    apb_write_refused(alpha_address(20, 0), 32'd0, 4'b1111);
+    apb_write_refused(alpha_address(20, 2), 32'd2, 4'b1111);
+    expect_error_word(32'h0, "alpha writes refused while busy");
+    @(negedge clk);
+    pq_enable = 1'b1;
+    note_progress();
+    finish_pass();
+    alpha_step(20, 1, 1'b0, "limb 1 after refused alpha writes while busy");
+    alpha_step(20, 3, 1'b0, "limb 3 after refused alpha writes while busy");
+
+    // nothing is staged, and refused writes of limbs 0 and 2 stage nothing
+    prepare_pass(clean_plan(3, 1));
+    write_config();
+    expect_error_word(32'h0, "alpha words in order");
+    start_pass(1'b1, 1'b0);
+    apb_write_refused(alpha_address(21, 1), 32'd1, 4'b1111);
+    apb_write_refused(alpha_address(21, 3), 32'd3, 4'b1111);
+    apb_write_refused(alpha_address(21, 0), 32'd0, 4'b1111);
+    apb_write_refused(alpha_address(21, 2), 32'd2, 4'b1111);
+    expect_error_word(32'h0, "alpha writes refused while busy");
+    @(negedge clk);
+    pq_enable = 1'b1;
+    note_progress();
+    finish_pass();
+    alpha_step(21, 1, 1'b1, "limb 1 after refused alpha writes while busy");
+    clear_alpha_order();
+    alpha_step(21, 3, 1'b1, "limb 3 after refused alpha writes while busy");
+    clear_alpha_order();
+  endtask
+
   // MAIN
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     seed_random(seed);
+    alpha_load = new();
     stimulus = new(random_word(RNG_PHASE) ^ 32'h5A5A_0F0F);
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
 
@@ -2124,6 +2411,10 @@ module hornsea_dqc_tb;
       "inverse_carry": test_inverse_carry();
       "resets": test_resets();
       "apb": test_apb();
+      "alpha_order": begin
+        test_alpha_order();
+        test_alpha_order_pass();
+      end
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
 
diff --git a/tests/unit/apb_regfile_tb.sv b/tests/unit/apb_regfile_tb.sv
index f820501..4960d6e 100644
--- a/tests/unit/apb_regfile_tb.sv
+++ b/tests/unit/apb_regfile_tb.sv
@@ -18,7 +18,7 @@ module apb_regfile_tb;
   localparam logic [11:0] ADDR_STALL_CYCLES = 12'h040;
   localparam logic [11:0] ADDR_ALPHA = 12'h800;
 
-  localparam logic [31:0] ID_VALUE = 32'h4451_4303;
+  localparam logic [31:0] ID_VALUE = 32'h4451_4304;
 
   localparam int ERROR_ROW_RANGE = 0;
   localparam int ERROR_ROW_TLAST = 1;
@@ -26,6 +26,7 @@ module apb_regfile_tb;
   localparam int ERROR_PQ_TLAST = 3;
   localparam int ERROR_CONFIG = 4;
   localparam int ERROR_APB_RANGE = 5;
+  localparam int ERROR_ALPHA_ORDER = 6;
 
   // Minimum reset lengths of the specification.
   localparam realtime CORE_RESET_NS = 40.0;
@@ -640,9 +641,12 @@ module apb_regfile_tb;
     expect_write(ADDR_ALPHA + 12'h03C, 32'h0000_0EEE, 4'b1111, 1'b0, "alpha_3 limb 3");
     expect_alpha(1'b1, 7'd3, 31'h0EEE, 31'h0CCC, "alpha_3 bank 1 takes the last limb 2");
 
-    // A staged limb serves more than one commit
+    // A staged limb serves more than one commit, and the second one sets ALPHA_ORDER
+    expect_read(ADDR_ERROR, 32'd0, 1'b0, "no order flag yet");
     expect_write(ADDR_ALPHA + 12'h014, 32'h0000_0FFF, 4'b1111, 1'b0, "alpha_1 limb 1");
     expect_alpha(1'b0, 7'd1, 31'h0FFF, 31'h0BBB, "alpha_1 bank 0 reuses the staged limb");
+    expect_read(ADDR_ERROR, 32'd1 << ERROR_ALPHA_ORDER, 1'b0, "limb 1 with no limb 0 since the last limb 1");
+    expect_write(ADDR_ERROR, 32'd1 << ERROR_ALPHA_ORDER, 4'b1111, 1'b0, "clear");
 
     // A refused limb 0 leaves the staged value
     expect_write(ADDR_ALPHA + 12'h020, 32'h0000_1234, 4'b0011, 1'b1, "partial alpha limb 0");
@@ -650,9 +654,47 @@ module apb_regfile_tb;
     expect_alpha(1'b0, 7'd2, 31'h5678, 31'h0BBB, "refused limb 0 not staged");
     expect_write(ADDR_ALPHA + 12'h02C, 32'h0000_9ABC, 4'b1110, 1'b1, "partial alpha limb 3");
     check(alpha_log.size() == 0, "refused limb 3 wrote a word");
+    expect_read(ADDR_ERROR, 32'd1 << ERROR_ALPHA_ORDER, 1'b0, "order flag from alpha_2 limb 1 alone");
+    expect_write(ADDR_ERROR, 32'd1 << ERROR_ALPHA_ORDER, 4'b1111, 1'b0, "clear");
     expect_read(ADDR_ERROR, 32'd0, 1'b0, "no flag");
   endtask
 
+  // ALPHA_ORDER is set and cleared by APB writes alone, and an APB reset keeps it with the staging.
+  task automatic test_alpha_order();
+    core_reset(CORE_RESET_NS);
+    settle();
+    expect_write(ADDR_ALPHA + 12'h01C, 32'd1, 4'b1111, 1'b0, "limb 3 after a core reset");
+    expect_read(ADDR_ERROR, 32'd1 << ERROR_ALPHA_ORDER, 1'b0, "order flag");
+    expect_write(ADDR_ERROR, 32'hFFFF_FFBF, 4'b1111, 1'b0, "write of the other bits");
+    expect_read(ADDR_ERROR, 32'd1 << ERROR_ALPHA_ORDER, 1'b0, "order flag kept");
+    expect_write(ADDR_ERROR, 32'd1 << ERROR_ALPHA_ORDER, 4'b0001, 1'b1, "partial-strobe clear");
+    expect_read(ADDR_ERROR + 12'h1, 32'd0, 1'b1, "misaligned ERROR read");
+    expect_read(ADDR_ERROR, 32'd1 << ERROR_ALPHA_ORDER, 1'b0, "order flag kept by refused accesses");
+    expect_write(ADDR_ERROR, 32'd1 << ERROR_ALPHA_ORDER, 4'b1111, 1'b0, "clear");
+    expect_read(ADDR_ERROR, 32'd0, 1'b0, "order flag cleared");
+    expect_write(ADDR_ALPHA + 12'h010, 32'd2, 4'b1111, 1'b0, "limb 0");
+    expect_write(ADDR_ALPHA + 12'h018, 32'd3, 4'b1111, 1'b0, "limb 2");
+    @(posedge pclk);
+    #2.5;
+    apb_reset(APB_RESET_NS);
+    expect_write(ADDR_ALPHA + 12'h014, 32'd4, 4'b1111, 1'b0, "limb 1 after an APB reset");
+    expect_write(ADDR_ALPHA + 12'h01C, 32'd5, 4'b1111, 1'b0, "limb 3 after an APB reset");
+    expect_read(ADDR_ERROR, 32'd0, 1'b0, "staging kept by an APB reset");
+    expect_write(ADDR_ALPHA + 12'h014, 32'd6, 4'b1111, 1'b0, "limb 1 again");
+    @(posedge pclk);
+    #2.5;
+    apb_reset(APB_RESET_NS);
+    expect_read(ADDR_ERROR, 32'd1 << ERROR_ALPHA_ORDER, 1'b0, "order flag kept by an APB reset");
+    expect_write(ADDR_ALPHA + 12'h010, 32'd7, 4'b1111, 1'b0, "limb 0");
+    core_reset(CORE_RESET_NS);
+    settle();
+    expect_read(ADDR_ERROR, 32'd0, 1'b0, "order flag cleared by a core reset");
+    expect_write(ADDR_ALPHA + 12'h014, 32'd8, 4'b1111, 1'b0, "limb 1 after a core reset");
+    expect_read(ADDR_ERROR, 32'd1 << ERROR_ALPHA_ORDER, 1'b0, "staging cleared by a core reset");
+    expect_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'b1111, 1'b0, "clear");
+    alpha_log.delete();
+  endtask
+
   // Configures a valid pass of the given size and starts it.
   task automatic start_pass(input logic [15:0] batches, input string what);
     int unsigned started;
@@ -876,8 +918,9 @@ module apb_regfile_tb;
   logic [15:0] model_batches;
   logic [31:0] model_z [4];
   logic [31:0] model_s [4];
-  logic [5:0]  model_error;
+  logic [6:0]  model_error;
   logic [31:0] model_staged [2];
+  logic        model_pending [2];      // limb 0 (limb 2) accepted since the last limb 1 (limb 3)
   logic [71:0] model_alpha [$];
 
   function automatic logic [31:0] pick_data();
@@ -924,6 +967,7 @@ module apb_regfile_tb;
     model_batches = '0;
     model_error = '0;
     model_staged = '{default: 'x};
+    model_pending = '{1'b0, 1'b0};
     model_alpha.delete();
     alpha_log.delete();
     for (int l = 0; l < 4; l++) begin
@@ -935,6 +979,7 @@ module apb_regfile_tb;
     expect_write(ADDR_ALPHA, 32'h0000_0123, 4'b1111, 1'b0, "stage limb 0");
     expect_write(ADDR_ALPHA + 12'h8, 32'h0000_0456, 4'b1111, 1'b0, "stage limb 2");
     model_staged = '{32'h0000_0123, 32'h0000_0456};
+    model_pending = '{1'b1, 1'b1};
 
     for (int n = 0; n < accesses; n++) begin
       // Unit flags between accesses
@@ -973,7 +1018,7 @@ module apb_regfile_tb;
         end
         if (!expect_error) begin
           if (address == ADDR_ERROR) begin
-            model_error = model_error & ~data[5:0];
+            model_error = model_error & ~data[6:0];
           end
           if (address == ADDR_NUM_COLUMNS) begin
             model_columns = data[7:0];
@@ -995,7 +1040,12 @@ module apb_regfile_tb;
           if (address[11]) begin
             if (!address[2]) begin
               model_staged[address[3]] = reduced(data);
+              model_pending[address[3]] = 1'b1;
             end else begin
+              if (!model_pending[address[3]]) begin
+                model_error[ERROR_ALPHA_ORDER] = 1'b1;
+              end
+              model_pending[address[3]] = 1'b0;
               stored = reduced(data);
               model_alpha.push_back({address[3], address[10:4], 1'b0, stored[30:0], 1'b0,
                                      model_staged[address[3]][30:0]});
@@ -1008,7 +1058,7 @@ module apb_regfile_tb;
       end else if (!expect_error && address[11] == 1'b0) begin
         case (address[5:2])
           4'h0: expect_data = ID_VALUE;
-          4'h3: expect_data = {26'd0, model_error};
+          4'h3: expect_data = {25'd0, model_error};
           4'h4: expect_data = {24'd0, model_columns};
           4'h5: expect_data = {16'd0, model_batches};
           4'h8, 4'h9, 4'hA, 4'hB: expect_data = model_z[address[3:2]];
@@ -1325,6 +1375,7 @@ module apb_regfile_tb;
     test_start_rules();
     test_pass();
     test_errors();
+    test_alpha_order();
 
     core_reset(CORE_RESET_NS);
     settle();
