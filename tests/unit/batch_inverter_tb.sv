`timescale 1ns / 1ps

module batch_inverter_tb;
  import dqc_pkg::*;
  import inverter_reference_pkg::*;

  parameter int unsigned MULTIPLIERS = 3;

  localparam real PERIOD = 0.943;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               freeze = 1'b0;
  logic               pass_start = 1'b0;
  logic [BATCH_W-1:0] num_batches = '0;
  ext_t               point_z = '0;
  logic               point_valid = 1'b0;
  logic               point_ready;
  felt_t              point_x = '0;
  logic               rowsum_valid = 1'b0;
  logic               rowsum_ready;
  ext_t               rowsum_value = '0;
  logic               t_valid;
  ext_t               t_value;
  logic               t_taken = 1'b0;

  dqc_batch_inverter #(
    .MULTIPLIERS (MULTIPLIERS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .freeze       (freeze),
    .pass_start   (pass_start),
    .num_batches  (num_batches),
    .point_z      (point_z),
    .point_valid  (point_valid),
    .point_ready  (point_ready),
    .point_x      (point_x),
    .rowsum_valid (rowsum_valid),
    .rowsum_ready (rowsum_ready),
    .rowsum_value (rowsum_value),
    .t_valid      (t_valid),
    .t_value      (t_value),
    .t_taken      (t_taken)
  );

  always #(PERIOD / 2) clk = ~clk;

  // SETTINGS
  int unsigned seed = 1;
  int unsigned batches = 3;
  int unsigned passes = 2;
  int unsigned freeze_percent = 10;
  int unsigned freeze_length = 3;
  int unsigned point_percent = 80;
  int unsigned rowsum_percent = 60;
  int unsigned take_delay = 12;
  int unsigned watchdog = 40000;
  bit          take_in_freeze = 1'b0;
  int unsigned errors = 0;

  function automatic ext_ref_t to_ref(ext_t value);
    return '{64'(value[0]), 64'(value[1]), 64'(value[2]), 64'(value[3])};
  endfunction

  function automatic ext_t from_ref(ext_ref_t value);
    ext_t packed_value;
    for (int limb = 0; limb < 4; limb++) begin
      packed_value[limb] = felt_t'(value[limb]);
    end
    return packed_value;
  endfunction

  function automatic felt_t random_felt();
    return felt_t'(64'($urandom) % MODULUS);
  endfunction

  function automatic ext_t random_ext();
    ext_t value;
    for (int limb = 0; limb < 4; limb++) begin
      value[limb] = random_felt();
    end
    return value;
  endfunction

  // PASS DATA
  felt_t    points [$];
  ext_t     rowsums [$];
  ext_t     expected [$];
  int unsigned point_sent;
  int unsigned rowsum_sent;
  int unsigned results;
  longint unsigned steady_start;

  task automatic prepare_pass(int unsigned batch_count);
    ext_ref_t difference;
    int unsigned row;
    points.delete();
    rowsums.delete();
    expected.delete();
    point_z = random_ext();
    if (point_z[3:1] == '0) begin
      point_z[2] = 31'd7;
    end
    for (int unsigned index = 0; index < batch_count * ROWS_PER_BATCH; index++) begin
      felt_t x;
      x = random_felt();
      if (index % 97 == 5) begin
        x = point_z[0];
      end
      points.push_back(x);
      rowsums.push_back(random_ext());
    end
    // Results leave batch by batch, each batch from row 255 down to row 0.
    for (int unsigned batch = 0; batch < batch_count; batch++) begin
      for (int signed position = ROWS_PER_BATCH - 1; position >= 0; position--) begin
        row = batch * ROWS_PER_BATCH + position;
        difference[0] = sub_ref(64'(points[row]), 64'(point_z[0]));
        for (int limb = 1; limb < 4; limb++) begin
          difference[limb] = sub_ref(0, 64'(point_z[limb]));
        end
        expected.push_back(from_ref(ext_mul(to_ref(rowsums[row]), ext_inverse(difference))));
      end
    end
    point_sent = 0;
    rowsum_sent = 0;
    results = 0;
  endtask

  // QUOTIENT-STAGE MODEL
  int unsigned buffered = 0;
  int unsigned take_wait = 0;

  // STIMULUS AND CHECKS
  // Inputs change on the falling edge. A quarter period later the handshakes
  // are settled, and what they show happens at the next rising edge.
  bit running = 1'b0;
  bit rowsum_moved = 1'b0;
  longint unsigned last_result = 0;
  longint unsigned cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (running) begin
      if (freeze && $urandom_range(0, 99) >= 100 / freeze_length) begin
        freeze = 1'b1;
      end else begin
        freeze = ($urandom_range(0, 99) < freeze_percent);
      end

      point_valid = (point_sent < points.size()) && ($urandom_range(0, 99) < point_percent);
      point_x = point_valid ? points[point_sent] : random_felt();
      if (rowsum_valid && rowsum_moved) begin
        rowsum_valid = 1'b0;
      end
      if (!rowsum_valid) begin
        rowsum_valid = (rowsum_sent < rowsums.size()) && ($urandom_range(0, 99) < rowsum_percent);
      end
      rowsum_value = rowsum_valid ? rowsums[rowsum_sent] : random_ext();

      t_taken = 1'b0;
      if (buffered > 0 && (!freeze || take_in_freeze)) begin
        if (take_wait == 0) begin
          t_taken = 1'b1;
          buffered--;
          take_wait = $urandom_range(0, take_delay);
        end else begin
          take_wait--;
        end
      end

      #(PERIOD / 4);
      if ($isunknown(point_ready) || $isunknown(rowsum_ready) || $isunknown(t_valid)) begin
        $display("MISMATCH unknown handshake at cycle %0d", cycle);
        errors++;
      end
      // A handshake moves only in a live cycle.
      if (point_valid && point_ready && !freeze) begin
        point_sent++;
      end
      rowsum_moved = rowsum_valid && rowsum_ready && !freeze;
      if (rowsum_moved) begin
        rowsum_sent++;
      end
      if (t_valid && !freeze) begin
        check_result();
      end
    end
  end

  task automatic check_result();
    ext_t want;
    buffered++;
    if (buffered > 4) begin
      $display("MISMATCH t buffer overflow at cycle %0d", cycle);
      errors++;
    end
    if (expected.size() == 0) begin
      $display("MISMATCH unexpected t at cycle %0d", cycle);
      errors++;
      return;
    end
    want = expected.pop_front();
    last_result = cycle;
    if (t_value !== want) begin
      if (errors < 10) begin
        $display("MISMATCH t %0d: %h, expected %h", results, t_value, want);
      end
      errors++;
    end
    results++;
    if (results == ROWS_PER_BATCH) begin
      steady_start = cycle;
    end
  endtask

  task automatic run_pass(int unsigned batch_count);
    longint unsigned started;
    prepare_pass(batch_count);
    num_batches = BATCH_W'(batch_count);
    @(negedge clk);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    started = cycle;
    running = 1'b1;
    // Watchdog: a pass fails when no result comes for this long.
    last_result = cycle;
    while (expected.size() != 0 && cycle - last_result < watchdog) begin
      @(negedge clk);
    end
    running = 1'b0;
    freeze = 1'b0;
    point_valid = 1'b0;
    rowsum_valid = 1'b0;
    t_taken = 1'b0;
    if (expected.size() != 0) begin
      $display("MISMATCH pass stopped with %0d results missing (points %0d, row sums %0d)", expected.size(),
               point_sent, rowsum_sent);
      errors++;
    end
    $display("FIGURE pass_cycles %0d for %0d rows", cycle - started, batch_count * ROWS_PER_BATCH);
    if (batch_count > 1 && expected.size() == 0) begin
      $display("FIGURE cycles_per_row %0.2f after the first batch",
               real'(cycle - steady_start) / real'(results - ROWS_PER_BATCH));
    end
    // the quotient stage empties its buffer
    repeat (8) @(negedge clk);
    buffered = 0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("batches=%d", batches));
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("freeze_percent=%d", freeze_percent));
    void'($value$plusargs("freeze_length=%d", freeze_length));
    void'($value$plusargs("point_percent=%d", point_percent));
    void'($value$plusargs("rowsum_percent=%d", rowsum_percent));
    void'($value$plusargs("take_delay=%d", take_delay));
    void'($value$plusargs("watchdog=%d", watchdog));
    take_in_freeze = $test$plusargs("take_in_freeze");
    void'($urandom(seed));
    if (freeze_length == 0) begin
      freeze_length = 1;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int unsigned pass = 0; pass < passes; pass++) begin
      run_pass(batches + pass);
    end

    $display("FIGURE multipliers %0d", MULTIPLIERS);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
