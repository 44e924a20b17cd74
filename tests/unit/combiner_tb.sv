// Unit testbench of the column combiner with random handshakes and freeze pulses.
module combiner_tb;
  import dqc_pkg::*;

  localparam logic [63:0] PRIME = 64'h7800_0001;

  // PLUSARGS
  int unsigned seed = 1;
  bit          bad = 0;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        freeze = 1'b0;
  logic        pass_start = 1'b0;
  ext_t        sum_s = '0;
  logic        column_valid = 1'b0;
  logic        column_ready;
  felt_t       column_value = '0;
  logic        column_last = 1'b0;
  logic        alpha_write = 1'b0;
  logic        alpha_bank = 1'b0;
  logic [6:0]  alpha_address = '0;
  logic [63:0] alpha_data = '0;
  logic        rowsum_valid;
  logic        rowsum_ready = 1'b0;
  ext_t        rowsum_value;

  dqc_column_combiner dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .freeze        (freeze),
    .pass_start    (pass_start),
    .sum_s         (sum_s),
    .column_valid  (column_valid),
    .column_ready  (column_ready),
    .column_value  (column_value),
    .column_last   (column_last),
    .alpha_write   (alpha_write),
    .alpha_bank    (alpha_bank),
    .alpha_address (alpha_address),
    .alpha_data    (alpha_data),
    .rowsum_valid  (rowsum_valid),
    .rowsum_ready  (rowsum_ready),
    .rowsum_value  (rowsum_value)
  );

  always #5 clk = !clk;

  // REFERENCE
  logic [30:0] alpha [128][4];

  function automatic logic [30:0] field_value();
    int unsigned pick = $urandom_range(99);
    if (pick < 3) begin
      return 31'(PRIME - 1);
    end
    if (pick < 6) begin
      return 31'd0;
    end
    return 31'($urandom_range(32'(PRIME - 1)));
  endfunction

  function automatic logic [30:0] multiply(input logic [30:0] a, input logic [30:0] b);
    return 31'((64'(a) * 64'(b)) % PRIME);
  endfunction

  function automatic logic [30:0] add(input logic [30:0] a, input logic [30:0] b);
    return 31'((64'(a) + 64'(b)) % PRIME);
  endfunction

  function automatic logic [30:0] subtract(input logic [30:0] a, input logic [30:0] b);
    return 31'((64'(a) + PRIME - 64'(b)) % PRIME);
  endfunction

  // STIMULUS QUEUES
  logic [30:0] columns [$];
  bit          lasts [$];
  ext_t        expected [$];
  int          failures;
  int          rows_done;
  int          first_take_cycle;
  int          last_take_cycle;

  task automatic plan_rows(input int count, input int width);
    for (int row = 0; row < count; row++) begin
      ext_t total;
      for (int limb = 0; limb < 4; limb++) begin
        total[limb] = 31'd0;
      end
      for (int column = 0; column < width; column++) begin
        logic [30:0] value;
        value = field_value();
        columns.push_back(value);
        lasts.push_back(column == width - 1);
        for (int limb = 0; limb < 4; limb++) begin
          total[limb] = add(total[limb], multiply(alpha[column][limb], value));
        end
      end
      for (int limb = 0; limb < 4; limb++) begin
        total[limb] = subtract(total[limb], sum_s[limb]);
      end
      expected.push_back(total);
    end
  endtask

  // Alpha words go in between passes, in random order, with random gaps.
  task automatic write_alpha();
    int order [256];
    for (int index = 0; index < 256; index++) begin
      order[index] = index;
    end
    order.shuffle();
    for (int j = 0; j < 128; j++) begin
      for (int limb = 0; limb < 4; limb++) begin
        alpha[j][limb] = field_value();
      end
    end
    foreach (order[index]) begin
      int j = order[index] % 128;
      int bank = order[index] / 128;
      @(negedge clk);
      alpha_write = 1'b1;
      alpha_bank = bank[0];
      alpha_address = 7'(j);
      alpha_data = {1'b0, alpha[j][2*bank+1], 1'b0, alpha[j][2*bank]};
      @(negedge clk);
      alpha_write = 1'b0;
      alpha_data = {$urandom(), $urandom()};
      repeat ($urandom_range(2)) @(negedge clk);
    end
  endtask

  // SOURCE
  // The first column is offered in the cycle after the start.
  int source_gap_percent = 30;
  bit source_on = 0;
  bit first_offer = 0;

  always @(posedge clk) begin
    if (column_valid && column_ready && !freeze) begin
      void'(columns.pop_front());
      void'(lasts.pop_front());
    end
    if (source_on && columns.size() != 0 && (first_offer || (column_valid && !(column_ready && !freeze)) || $urandom_range(99) >= source_gap_percent)) begin
      first_offer = 0;
      column_valid <= 1'b1;
      column_value <= columns[0];
      column_last <= lasts[0];
    end else begin
      column_valid <= 1'b0;
      column_value <= 31'($urandom());
      column_last <= 1'($urandom_range(1));
    end
  end

  // SINK AND FREEZE
  int  ready_percent = 30;
  int  freeze_percent = 5;
  bit  freeze_on = 0;

  always @(posedge clk) begin
    rowsum_ready <= $urandom_range(99) < ready_percent;
    if (!freeze_on) begin
      freeze <= 1'b0;
    end else if (freeze) begin
      freeze <= $urandom_range(99) < 60;
    end else begin
      freeze <= $urandom_range(99) < freeze_percent;
    end
  end

  always @(posedge clk) begin
    if (rst_n && rowsum_valid && rowsum_ready && !freeze) begin
      if (expected.size() == 0) begin
        $error("row sum with none expected");
        failures++;
      end else begin
        ext_t want;
        want = expected.pop_front();
        if (bad && rows_done == 7) begin
          want[2] = want[2] ^ 31'd4;
        end
        if (rowsum_value != want) begin
          $error("row %0d sum %h, expected %h", rows_done, rowsum_value, want);
          failures++;
        end
      end
      if (rows_done == 0) begin
        first_take_cycle = int'($time / 10);
      end
      last_take_cycle = int'($time / 10);
      rows_done++;
    end
  end

  // INTERNAL CHECKS
  bit   reset_done = 0;
  bit   was_frozen = 0;
  logic held_valid;
  ext_t held_value;

  // Every register behind the freeze holds across a frozen edge.
  always @(posedge clk) begin
    if (reset_done && was_frozen && (rowsum_valid != held_valid || (held_valid && rowsum_value != held_value))) begin
      $error("row-sum output moved during a freeze");
      failures++;
    end
    was_frozen <= freeze;
    held_valid <= rowsum_valid;
    held_value <= rowsum_value;
  end

  always @(posedge clk) begin
    if (reset_done && $isunknown({column_ready, rowsum_valid})) begin
      $error("unknown control output");
      failures++;
    end
    if (reset_done && dut.u_multiplier_low.out_valid != dut.u_multiplier_high.out_valid) begin
      $error("multipliers out of step");
      failures++;
    end
    if (alpha_write && freeze) begin
      $error("alpha write during a freeze");
      failures++;
    end
  end

  // PASSES
  task automatic run_pass(input int width, input int rows, input bit full_rate);
    int cycles;
    write_alpha();
    for (int limb = 0; limb < 4; limb++) begin
      sum_s[limb] = field_value();
    end
    rows_done = 0;
    plan_rows(rows, width);
    @(negedge clk);
    pass_start = 1'b1;
    source_on = 1;
    first_offer = 1;
    freeze_on = !full_rate;
    @(negedge clk);
    pass_start = 1'b0;
    cycles = 0;
    while (expected.size() != 0) begin
      @(negedge clk);
      cycles++;
      if (cycles > 500_000) begin
        $error("pass hung with %0d rows left", expected.size());
        failures++;
        break;
      end
    end
    freeze_on = 0;
    source_on = 0;
    repeat (4) @(negedge clk);
    if (full_rate) begin
      int used = last_take_cycle - first_take_cycle;
      $display("full rate C=%0d: %0d rows, %0d cycles from first to last row sum", width, rows, used);
      if (used != (rows - 1) * 2 * width) begin
        $error("rows not back to back: %0d cycles, expected %0d", used, (rows - 1) * 2 * width);
        failures++;
      end
    end
    $display("pass C=%0d: %0d rows checked", width, rows_done);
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

    run_pass(6, 40, 0);
    run_pass(1, 80, 0);
    run_pass(2, 60, 0);
    run_pass(7, 40, 0);
    run_pass(128, 12, 0);
    run_pass(127, 8, 0);

    // back to back at full rate
    source_gap_percent = 0;
    ready_percent = 100;
    run_pass(1, 50, 1);
    run_pass(2, 50, 1);
    run_pass(6, 30, 1);
    run_pass(128, 4, 1);

    // heavy freeze and a slow consumer that pulses ready
    source_gap_percent = 10;
    ready_percent = 8;
    freeze_percent = 30;
    run_pass(1, 60, 0);
    run_pass(3, 40, 0);
    run_pass(1 + $urandom_range(127), 10, 0);

    if (failures == 0) begin
      $display("combiner_tb: 1 passed, 0 failed");
    end else begin
      $display("combiner_tb: 0 passed, 1 failed (%0d errors)", failures);
    end
    $finish;
  end

endmodule
