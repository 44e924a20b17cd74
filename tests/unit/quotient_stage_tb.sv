// Unit testbench of the quotient stage and the stall control under random backpressure.
module quotient_stage_tb;
  import dqc_pkg::*;

  localparam logic [31:0] PRIME = 32'h7800_0001;

  // PLUSARGS
  int unsigned seed = 1;
  bit          bad = 0;

  // DUT
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               pass_start = 1'b0;
  logic               pass_active = 1'b0;
  logic [BATCH_W-1:0] num_batches = 16'd1;
  logic               t_valid = 1'b0;
  ext_t               t_value = '0;
  logic               t_taken;
  logic [127:0]       pq_tdata = '0;
  logic               pq_tlast = 1'b0;
  logic               pq_tvalid = 1'b0;
  logic               pq_tready;
  logic [127:0]       q_tdata;
  logic               q_tlast;
  logic               q_tvalid;
  logic               q_tready = 1'b0;
  logic               quot_valid_next;
  logic               quotient_sent;
  logic               err_range;
  logic               err_tlast;
  logic [3:0]         freeze;

  dqc_stall_ctrl stall (
    .clk             (clk),
    .rst_n           (rst_n),
    .m_axis_q_tready (q_tready),
    .quot_valid_next (quot_valid_next),
    .freeze          (freeze)
  );

  dqc_quotient_stage dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .freeze           (freeze[3]),
    .pass_start       (pass_start),
    .pass_active      (pass_active),
    .num_batches      (num_batches),
    .t_valid          (t_valid),
    .t_value          (t_value),
    .t_taken          (t_taken),
    .s_axis_pq_tdata  (pq_tdata),
    .s_axis_pq_tlast  (pq_tlast),
    .s_axis_pq_tvalid (pq_tvalid),
    .s_axis_pq_tready (pq_tready),
    .m_axis_q_tdata   (q_tdata),
    .m_axis_q_tlast   (q_tlast),
    .m_axis_q_tvalid  (q_tvalid),
    .m_axis_q_tready  (q_tready),
    .quot_valid_next  (quot_valid_next),
    .quotient_sent    (quotient_sent),
    .err_range        (err_range),
    .err_tlast        (err_tlast)
  );

  always #5 clk = !clk;

  // REFERENCE
  function automatic logic [31:0] port_word();
    int unsigned pick = $urandom_range(99);
    if (pick < 3) begin
      return PRIME + $urandom_range(32'h87FF_FFFE);
    end
    if (pick == 3) begin
      return 32'hFFFF_FFFF;
    end
    if (pick == 4) begin
      return PRIME;
    end
    if (pick == 5) begin
      return PRIME - 1;
    end
    return $urandom_range(PRIME - 1);
  endfunction

  function automatic logic [30:0] field_value();
    return 31'($urandom_range(PRIME - 1));
  endfunction

  // STIMULUS QUEUES
  typedef struct {
    logic [127:0] data;
    logic         last;
  } beat_t;

  beat_t        pq_beats [$];
  ext_t         t_values [$];
  logic [127:0] expected [$];
  int           expected_range_errors;
  int           expected_tlast_errors;
  int           range_errors;
  int           tlast_errors;
  int           quotients;
  int           sent_pulses;
  int           pq_taken;
  int           pq_planned;
  int           failures;

  task automatic plan_pass(input int batches, input int tlast_error_percent);
    int rows = batches * 256;
    expected_range_errors = 0;
    expected_tlast_errors = 0;
    pq_beats.delete();
    t_values.delete();
    for (int row = 0; row < rows + 3; row++) begin
      beat_t        beat;
      ext_t         t;
      logic [127:0] q;
      bit           any_bad = 0;
      for (int limb = 0; limb < 4; limb++) begin
        logic [31:0] word;
        word = port_word();
        beat.data[32*limb+:32] = word;
        t[limb] = field_value();
        any_bad |= word >= PRIME;
        q[32*limb+:32] = ((word % PRIME) + t[limb]) % PRIME;
      end
      beat.last = row % 256 == 255;
      if ($urandom_range(99) < tlast_error_percent) begin
        beat.last = !beat.last;
        if (row < rows) begin
          expected_tlast_errors++;
        end
      end
      pq_beats.push_back(beat);
      if (row < rows) begin
        t_values.push_back(t);
        expected.push_back(q);
        if (any_bad) begin
          expected_range_errors++;
        end
      end
    end
    pq_planned = rows;
  endtask

  // PARTIAL QUOTIENT SOURCE
  int  pq_gap_percent = 30;
  bit  source_on = 0;

  always @(posedge clk) begin
    if (pq_tvalid && pq_tready) begin
      pq_taken++;
      void'(pq_beats.pop_front());
    end
    if (source_on && pq_beats.size() != 0 && ((pq_tvalid && !pq_tready) || $urandom_range(99) >= pq_gap_percent)) begin
      pq_tvalid <= 1'b1;
      pq_tdata <= pq_beats[0].data;
      pq_tlast <= pq_beats[0].last;
    end else begin
      pq_tvalid <= 1'b0;
      pq_tdata <= {$urandom(), $urandom(), $urandom(), $urandom()};
      pq_tlast <= 1'($urandom_range(1));
    end
  end

  // INVERTER MODEL
  // t_valid behaves as a frozen register, and four credits come back on t_taken.
  int t_percent = 40;
  int credits = 4;

  always @(posedge clk) begin
    if (t_valid && !freeze[2]) begin
      credits--;
    end
    if (t_taken) begin
      credits++;
    end
    if (credits < 0 || credits > 4) begin
      $error("t credits out of range: %0d", credits);
      failures++;
    end
    if (!freeze[2]) begin
      if (source_on && t_values.size() != 0 && credits > 0 && $urandom_range(99) < t_percent) begin
        t_valid <= 1'b1;
        t_value <= t_values.pop_front();
      end else begin
        t_valid <= 1'b0;
        t_value <= ext_t'({$urandom(), $urandom(), $urandom(), $urandom()});
      end
    end
  end

  // QUOTIENT SINK
  // 0 random, 1 single-cycle pulses, 2 ready only after TVALID, 3 always, 4 long stalls
  int sink_mode = 0;
  int stall_left = 0;

  always @(posedge clk) begin
    case (sink_mode)
      0: q_tready <= 1'($urandom_range(1));
      1: q_tready <= !q_tready && $urandom_range(3) == 0;
      2: q_tready <= q_tvalid && !(q_tready && q_tvalid) && $urandom_range(2) == 0;
      3: q_tready <= 1'b1;
      default: begin
        if (stall_left != 0) begin
          stall_left--;
          q_tready <= 1'b0;
        end else begin
          q_tready <= 1'b1;
          if ($urandom_range(99) == 0) begin
            stall_left = 50 + $urandom_range(250);
          end
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst_n && q_tvalid && q_tready) begin
      if (expected.size() == 0) begin
        $error("quotient with none expected");
        failures++;
      end else begin
        logic [127:0] want;
        want = expected.pop_front();
        if (bad && quotients == 300) begin
          want[70] = !want[70];
        end
        if (q_tdata != want || q_tlast != (quotients % 256 == 255)) begin
          $error("quotient %0d: %h last %0b, expected %h last %0b", quotients, q_tdata, q_tlast, want,
                 quotients % 256 == 255);
          failures++;
        end
      end
      quotients++;
    end
    if (rst_n && err_range) begin
      range_errors++;
    end
    if (rst_n && err_tlast) begin
      tlast_errors++;
    end
    if (rst_n && quotient_sent) begin
      sent_pulses++;
    end
  end

  // PROTOCOL AND FREEZE CHECKS
  bit           reset_done = 0;
  logic         previous_tready = 1'b0;
  logic         previous_tvalid = 1'b0;
  logic         previous_valid_next = 1'b0;
  logic [128:0] previous_beat;
  logic         previous_partial_valid;
  logic [2:0]   previous_t_count;
  bit           was_frozen = 0;

  always @(posedge clk) begin
    if (reset_done) begin
      if ($isunknown({pq_tready, q_tvalid, q_tlast, t_taken, quot_valid_next, quotient_sent, err_range, err_tlast,
                      freeze})) begin
        $error("unknown control output");
        failures++;
      end
      if (freeze != {4{!previous_tready && q_tvalid}}) begin
        $error("freeze %b after TREADY %b with TVALID %b", freeze, previous_tready, q_tvalid);
        failures++;
      end
      if (quotient_sent != (previous_tvalid && previous_tready)) begin
        $error("quotient_sent out of step with the transfers");
        failures++;
      end
      if (q_tvalid != previous_valid_next) begin
        $error("quot_valid_next did not foretell TVALID");
        failures++;
      end
      if (previous_tvalid && !previous_tready && (!q_tvalid || {q_tlast, q_tdata} != previous_beat)) begin
        $error("quotient beat changed while waiting");
        failures++;
      end
      if (freeze[3] && t_taken) begin
        $error("t_taken during a freeze");
        failures++;
      end
      if (was_frozen && (dut.partial_valid != previous_partial_valid || dut.t_count != previous_t_count)) begin
        $error("quotient pipeline moved during a freeze");
        failures++;
      end
      if (dut.t_count > 3'd4) begin
        $error("t buffer overflow");
        failures++;
      end
    end
    previous_tready <= q_tready;
    previous_tvalid <= q_tvalid;
    previous_valid_next <= quot_valid_next;
    previous_beat <= {q_tlast, q_tdata};
    was_frozen <= freeze[3];
    previous_partial_valid <= dut.partial_valid;
    previous_t_count <= dut.t_count;
    if (reset_done && !pass_active && pq_tready) begin
      $error("partial-quotient TREADY high outside a pass");
      failures++;
    end
  end

  // PASSES
  task automatic run_pass(input int batches, input int tlast_error_percent, input bit full_rate);
    int cycles;
    int first_cycle;
    plan_pass(batches, tlast_error_percent);
    num_batches = 16'(batches);
    range_errors = 0;
    tlast_errors = 0;
    quotients = 0;
    sent_pulses = 0;
    pq_taken = 0;
    source_on = 1;
    repeat (5) @(negedge clk);
    if (pq_taken != 0) begin
      $error("partial quotient taken before the pass started");
      failures++;
    end
    pass_start = 1'b1;
    pass_active = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    first_cycle = int'($time / 10);
    cycles = 0;
    while (expected.size() != 0) begin
      @(negedge clk);
      cycles++;
      if (cycles > 1_000_000) begin
        $error("pass hung with %0d quotients left", expected.size());
        failures++;
        break;
      end
    end
    if (full_rate) begin
      $display("full rate: %0d quotients in %0d cycles", batches * 256, cycles);
      if (cycles > batches * 256 + 8) begin
        $error("full-rate pass took %0d cycles", cycles);
        failures++;
      end
    end
    repeat (3) @(negedge clk);
    pass_active = 1'b0;
    source_on = 0;
    repeat (4) @(negedge clk);
    if (pq_taken != pq_planned) begin
      $error("%0d partial quotients taken, %0d planned", pq_taken, pq_planned);
      failures++;
    end
    if (sent_pulses != batches * 256) begin
      $error("%0d quotient_sent pulses, expected %0d", sent_pulses, batches * 256);
      failures++;
    end
    if (range_errors != expected_range_errors) begin
      $error("%0d range error pulses, expected %0d", range_errors, expected_range_errors);
      failures++;
    end
    if (tlast_errors != expected_tlast_errors) begin
      $error("%0d TLAST error pulses, expected %0d", tlast_errors, expected_tlast_errors);
      failures++;
    end
    $display("pass of %0d batches, sink mode %0d: %0d quotients, %0d range and %0d TLAST errors", batches,
             sink_mode, quotients, range_errors, tlast_errors);
  endtask

  // A core reset in mid-pass drops both handshakes at once, loses the waiting
  // quotients, and the next pass runs clean.
  task automatic reset_in_traffic();
    int taken_at_reset;
    int sent_at_reset;
    plan_pass(1, 0);
    num_batches = 16'd1;
    quotients = 0;
    source_on = 1;
    pass_start = 1'b1;
    pass_active = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    while (quotients < 40 || !pq_tready || !q_tvalid) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    reset_done = 0;
    taken_at_reset = pq_taken;
    sent_at_reset = quotients;
    #1;
    if (pq_tready || q_tvalid) begin
      $error("TREADY %b, TVALID %b straight after the reset asserted", pq_tready, q_tvalid);
      failures++;
    end
    repeat (3) @(negedge clk);
    if (pq_taken != taken_at_reset || quotients != sent_at_reset || pq_tready || q_tvalid || t_taken) begin
      $error("quotient stage moved during reset");
      failures++;
    end
    source_on = 0;
    pass_active = 1'b0;
    t_valid = 1'b0;
    credits = 4;
    expected.delete();
    rst_n = 1'b1;
    @(negedge clk);
    repeat (2) @(negedge clk);
    reset_done = 1;
    repeat (4) @(negedge clk);
    $display("reset in mid-pass after %0d quotients", sent_at_reset);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    bad = $test$plusargs("bad");
    void'($urandom(seed));
    failures = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    reset_done = 1;

    sink_mode = 0;
    run_pass(2, 2, 0);
    sink_mode = 1;
    run_pass(1, 2, 0);
    sink_mode = 2;
    run_pass(1, 2, 0);
    sink_mode = 4;
    run_pass(2, 1, 0);

    // full rate
    sink_mode = 3;
    pq_gap_percent = 0;
    t_percent = 100;
    run_pass(2, 0, 1);

    // output stalls with both inputs kept full
    sink_mode = 0;
    run_pass(1, 0, 0);
    sink_mode = 1;
    run_pass(1, 3, 0);

    // sparse inputs
    sink_mode = 3;
    pq_gap_percent = 80;
    t_percent = 10;
    run_pass(1, 2, 0);

    sink_mode = 0;
    pq_gap_percent = 30;
    t_percent = 40;
    reset_in_traffic();
    run_pass(1, 2, 0);

    if (failures == 0) begin
      $display("quotient_stage_tb: 1 passed, 0 failed");
    end else begin
      $display("quotient_stage_tb: 0 passed, 1 failed (%0d errors)", failures);
    end
    $finish;
  end

endmodule
