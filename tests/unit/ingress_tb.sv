// Unit testbench of the row ingress with random handshakes and freeze pulses.
module ingress_tb;
  import dqc_pkg::*;

  localparam logic [31:0] PRIME = 32'h7800_0001;

  // PLUSARGS
  int unsigned seed = 1;
  bit          bad = 0;

  // DUT
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               freeze = 1'b0;
  logic               pass_start = 1'b0;
  logic               pass_active = 1'b0;
  logic [7:0]         num_columns = 8'd1;
  logic [BATCH_W-1:0] num_batches = 16'd1;
  logic [63:0]        tdata = '0;
  logic [31:0]        tuser = '0;
  logic               tlast = 1'b0;
  logic               tvalid = 1'b0;
  logic               tready;
  logic               column_valid;
  logic               column_ready = 1'b0;
  felt_t              column_value;
  logic               column_last;
  logic               point_valid;
  logic               point_ready = 1'b0;
  felt_t              point_x;
  logic               row_accepted;
  logic               err_range;
  logic               err_tlast;

  dqc_row_ingress dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .freeze            (freeze),
    .pass_start        (pass_start),
    .pass_active       (pass_active),
    .num_columns       (num_columns),
    .num_batches       (num_batches),
    .s_axis_row_tdata  (tdata),
    .s_axis_row_tuser  (tuser),
    .s_axis_row_tlast  (tlast),
    .s_axis_row_tvalid (tvalid),
    .s_axis_row_tready (tready),
    .column_valid      (column_valid),
    .column_ready      (column_ready),
    .column_value      (column_value),
    .column_last       (column_last),
    .point_valid       (point_valid),
    .point_ready       (point_ready),
    .point_x           (point_x),
    .row_accepted      (row_accepted),
    .err_range         (err_range),
    .err_tlast         (err_tlast)
  );

  always #5 clk = !clk;

  // REFERENCE
  function automatic logic [31:0] port_word();
    // Mostly canonical, sometimes at or above p, sometimes the extremes.
    int unsigned pick = $urandom_range(99);
    if (pick < 4) begin
      return PRIME + $urandom_range(32'h87FF_FFFE);
    end
    if (pick == 4) begin
      return 32'hFFFF_FFFF;
    end
    if (pick == 5) begin
      return PRIME;
    end
    if (pick == 6) begin
      return PRIME - 1;
    end
    return $urandom_range(PRIME - 1);
  endfunction

  function automatic logic [31:0] reduce(input logic [31:0] word);
    return word % PRIME;
  endfunction

  // STIMULUS QUEUES
  typedef struct {
    logic [63:0] data;
    logic [31:0] user;
    logic        last;
  } beat_t;

  beat_t       beats [$];
  logic [31:0] expected_columns [$];
  bit          expected_lasts [$];
  logic [31:0] expected_points [$];
  int          expected_range_errors;
  int          expected_tlast_errors;
  int          range_errors;
  int          tlast_errors;
  int          rows_seen;
  int          beats_taken;
  int          beats_planned;
  int          failures;

  // Beats past the pass limit stay queued so that the source keeps TVALID up.
  task automatic plan_pass(input int columns, input int batches, input int tlast_error_percent);
    int rows = batches * 256;
    int beats_per_row = (columns + 1) / 2;
    expected_range_errors = 0;
    expected_tlast_errors = 0;
    beats.delete();
    for (int row = 0; row < rows + 2; row++) begin
      logic [31:0] x = port_word();
      bit          x_bad = x >= PRIME;
      for (int beat = 0; beat < beats_per_row; beat++) begin
        beat_t       next;
        logic [31:0] low = port_word();
        logic [31:0] high = port_word();
        bit          final_beat = beat == beats_per_row - 1;
        bit          has_high = !(final_beat && columns % 2 == 1);
        next.data = {high, low};
        next.user = beat == 0 ? x : $urandom();
        next.last = final_beat;
        if ($urandom_range(99) < tlast_error_percent) begin
          next.last = !final_beat;
          if (row < rows) begin
            expected_tlast_errors++;
          end
        end
        beats.push_back(next);
        if (row >= rows) begin
          continue;
        end
        expected_columns.push_back(reduce(low));
        expected_lasts.push_back(final_beat && !has_high);
        if (low >= PRIME || (beat == 0 && x_bad)) begin
          expected_range_errors++;
        end
        if (has_high) begin
          expected_columns.push_back(reduce(high));
          expected_lasts.push_back(final_beat);
          if (high >= PRIME) begin
            expected_range_errors++;
          end
        end
        if (beat == 0) begin
          expected_points.push_back(reduce(x));
        end
      end
    end
    beats_planned = rows * beats_per_row;
  endtask

  // SOURCE
  int source_gap_percent = 30;
  bit source_on = 0;

  always @(posedge clk) begin
    if (tvalid && tready) begin
      beats_taken++;
      void'(beats.pop_front());
    end
    if (source_on && beats.size() != 0 && (tvalid && !tready ? 1 : $urandom_range(99) >= source_gap_percent)) begin
      tvalid <= 1'b1;
      tdata <= beats[0].data;
      tuser <= beats[0].user;
      tlast <= beats[0].last;
    end else begin
      tvalid <= 1'b0;
      tdata <= {$urandom(), $urandom()};
      tuser <= $urandom();
      tlast <= 1'($urandom_range(1));
    end
  end

  // AXI4-Stream rule: data holds while TVALID waits.
  logic [63:0] held_data;
  logic        held_valid = 1'b0;

  always @(posedge clk) begin
    if (held_valid && tvalid && held_data != tdata) begin
      $error("source changed TDATA while waiting");
      failures++;
    end
    held_valid <= tvalid && !tready;
    held_data <= tdata;
  end

  // SINKS AND FREEZE
  int column_ready_percent = 70;
  int point_ready_percent = 50;
  int freeze_percent = 5;

  always @(posedge clk) begin
    column_ready <= $urandom_range(99) < column_ready_percent;
    point_ready <= $urandom_range(99) < point_ready_percent;
    if (freeze) begin
      freeze <= $urandom_range(99) < 60;
    end else begin
      freeze <= $urandom_range(99) < freeze_percent;
    end
  end

  always @(posedge clk) begin
    if (rst_n && column_valid && column_ready && !freeze) begin
      if (expected_columns.size() == 0) begin
        $error("column with none expected");
        failures++;
      end else begin
        logic [31:0] want;
        bit          want_last;
        want = expected_columns.pop_front();
        want_last = expected_lasts.pop_front();
        if (bad && expected_columns.size() == 5) begin
          want = want ^ 32'd1;
        end
        if ({1'b0, column_value} != want || column_last != want_last) begin
          $error("column %0h last %0b, expected %0h last %0b", column_value, column_last, want, want_last);
          failures++;
        end
      end
    end
    if (rst_n && point_valid && point_ready && !freeze) begin
      if (expected_points.size() == 0) begin
        $error("point with none expected");
        failures++;
      end else begin
        logic [31:0] want;
        want = expected_points.pop_front();
        if ({1'b0, point_x} != want) begin
          $error("point %0h, expected %0h", point_x, want);
          failures++;
        end
      end
    end
    if (rst_n && err_range) begin
      range_errors++;
    end
    if (rst_n && err_tlast) begin
      tlast_errors++;
    end
    if (rst_n && row_accepted) begin
      rows_seen++;
    end
  end

  // CONTROL OUTPUTS NEVER UNKNOWN AFTER RESET
  bit reset_done = 0;

  // Every register behind the skid holds across a frozen edge.
  bit          was_frozen = 0;
  logic        held_column_valid;
  logic [31:0] held_column;
  logic        held_point_valid;
  felt_t       held_point;

  always @(posedge clk) begin
    if (reset_done && was_frozen) begin
      if (column_valid != held_column_valid || (held_column_valid && {column_last, column_value} != held_column)) begin
        $error("column output moved during a freeze");
        failures++;
      end
      if (point_valid != held_point_valid || (held_point_valid && point_x != held_point)) begin
        $error("point output moved during a freeze");
        failures++;
      end
    end
    was_frozen <= freeze;
    held_column_valid <= column_valid;
    held_column <= {column_last, column_value};
    held_point_valid <= point_valid;
    held_point <= point_x;
  end

  always @(posedge clk) begin
    if (reset_done && $isunknown({tready, column_valid, point_valid, row_accepted, err_range, err_tlast})) begin
      $error("unknown control output");
      failures++;
    end
    if (reset_done && !pass_active && tready) begin
      $error("TREADY high outside a pass");
      failures++;
    end
  end

  // PASSES
  task automatic run_pass(input int columns, input int batches, input int tlast_error_percent, input bit full_rate);
    int start_cycle;
    int first_column_cycle;
    int cycles;
    plan_pass(columns, batches, tlast_error_percent);
    num_columns = 8'(columns);
    num_batches = 16'(batches);
    range_errors = 0;
    tlast_errors = 0;
    rows_seen = 0;
    beats_taken = 0;
    source_on = 1;

    // a stale source waits with TVALID up before the start
    repeat (5) @(negedge clk);
    if (beats_taken != 0) begin
      $error("beat taken before the pass started");
      failures++;
    end
    pass_start = 1'b1;
    pass_active = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    start_cycle = int'($time / 10);
    first_column_cycle = -1;
    cycles = 0;
    while (expected_columns.size() != 0 || expected_points.size() != 0) begin
      @(negedge clk);
      if (first_column_cycle < 0 && column_valid) begin
        first_column_cycle = int'($time / 10);
      end
      cycles++;
      if (cycles > 2_000_000) begin
        $error("pass hung with %0d columns left", expected_columns.size());
        failures++;
        break;
      end
    end
    repeat (20) @(negedge clk);
    if (full_rate) begin
      int used = int'($time / 10) - 20 - first_column_cycle;
      int bound = batches * 256 * columns + 8;
      $display("full rate: %0d columns in %0d cycles", batches * 256 * columns, used);
      if (used > bound) begin
        $error("full-rate pass took %0d cycles, bound %0d", used, bound);
        failures++;
      end
    end
    if (beats_taken != beats_planned) begin
      $error("%0d beats taken, %0d planned", beats_taken, beats_planned);
      failures++;
    end
    if (rows_seen != batches * 256) begin
      $error("%0d row_accepted pulses, expected %0d", rows_seen, batches * 256);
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
    if (tready) begin
      $error("TREADY still high after the last row");
      failures++;
    end
    $display("pass C=%0d batches=%0d: %0d beats, %0d range and %0d TLAST errors", columns, batches, beats_taken,
             range_errors, tlast_errors);
    pass_active = 1'b0;
    source_on = 0;
    repeat (4) @(negedge clk);
  endtask

  // A core reset in mid-pass drops TREADY at once, and the next pass runs clean.
  task automatic reset_in_traffic();
    int taken_at_reset;
    plan_pass(6, 1, 0);
    num_columns = 8'd6;
    num_batches = 16'd1;
    beats_taken = 0;
    source_on = 1;
    pass_start = 1'b1;
    pass_active = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    while (beats_taken < 40 || !tready) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    reset_done = 0;
    taken_at_reset = beats_taken;
    #1;
    if (tready) begin
      $error("TREADY %b straight after the reset asserted", tready);
      failures++;
    end
    repeat (3) @(negedge clk);
    if (beats_taken != taken_at_reset || tready || column_valid || point_valid) begin
      $error("ingress moved during reset: %0d beats taken", beats_taken - taken_at_reset);
      failures++;
    end
    source_on = 0;
    pass_active = 1'b0;
    expected_columns.delete();
    expected_lasts.delete();
    expected_points.delete();
    rst_n = 1'b1;
    @(negedge clk);
    reset_done = 1;
    repeat (4) @(negedge clk);
    $display("reset in mid-pass after %0d beats", taken_at_reset);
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

    run_pass(6, 1, 2, 0);
    run_pass(1, 2, 2, 0);
    run_pass(7, 1, 5, 0);
    run_pass(2, 1, 0, 0);
    run_pass(128, 1, 1, 0);
    run_pass(127, 1, 1, 0);

    // back-to-back pass at full rate
    source_gap_percent = 0;
    column_ready_percent = 100;
    point_ready_percent = 100;
    freeze_percent = 0;
    run_pass(6, 1, 0, 1);

    // heavy freeze and a slow point consumer
    source_gap_percent = 10;
    column_ready_percent = 90;
    point_ready_percent = 5;
    freeze_percent = 30;
    run_pass(3, 1, 2, 0);
    run_pass(1 + $urandom_range(127), 1, 2, 0);

    reset_in_traffic();
    run_pass(5, 1, 2, 0);

    if (failures == 0) begin
      $display("ingress_tb: 1 passed, 0 failed");
    end else begin
      $display("ingress_tb: 0 passed, 1 failed (%0d errors)", failures);
    end
    $finish;
  end

endmodule
