`timescale 1ns / 1ps

module ext_inverse_tb;
  import dqc_pkg::*;
  import inverter_reference_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic freeze = 1'b0;
  logic clear = 1'b0;
  logic start = 1'b0;
  ext_t prefix_even = '0;
  ext_t prefix_odd = '0;
  logic idle;
  logic result_valid;
  ext_t inverse_even;
  ext_t inverse_odd;
  logic take_even = 1'b0;
  logic take_odd = 1'b0;

  dqc_ext_inverse dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .freeze       (freeze),
    .clear        (clear),
    .start        (start),
    .prefix_even  (prefix_even),
    .prefix_odd   (prefix_odd),
    .idle         (idle),
    .result_valid (result_valid),
    .inverse_even (inverse_even),
    .inverse_odd  (inverse_odd),
    .take_even    (take_even),
    .take_odd     (take_odd)
  );

  always #0.4715 clk = ~clk;

  int unsigned seed = 1;
  int unsigned trials = 24;
  int unsigned freeze_percent = 15;
  int unsigned errors = 0;

  // FREEZE
  // The freeze changes on the falling edge, as the registered stall does.
  always @(negedge clk) begin
    freeze = rst_n && ($urandom_range(0, 99) < freeze_percent);
  end

  function automatic ext_t pick_element(int unsigned trial);
    ext_t element;
    case (trial)
      0: element = '{31'd0, 31'd0, 31'd0, 31'd1};
      1: element = '{31'd0, 31'd0, 31'd1, 31'd0};
      2: element = '{31'd0, 31'd0, 31'd0, 31'h7800_0000};
      3: element = '{31'd1, 31'd0, 31'd0, 31'd0};
      4: element = '{31'h7800_0000, 31'h7800_0000, 31'h7800_0000, 31'h7800_0000};
      default: begin
        for (int limb = 0; limb < 4; limb++) begin
          element[limb] = felt_t'(64'($urandom) % MODULUS);
        end
        if (trial % 5 == 0) begin
          element[1] = '0;
          element[3] = '0;
        end
      end
    endcase
    if (element == '0) begin
      element[0] = 31'd5;
    end
    return element;
  endfunction

  function automatic ext_ref_t to_ref(ext_t value);
    return '{64'(value[0]), 64'(value[1]), 64'(value[2]), 64'(value[3])};
  endfunction

  task automatic check_inverse(string name, ext_t prefix, ext_t inverse);
    ext_ref_t want;
    ext_ref_t product;
    want = ext_inverse(to_ref(prefix));
    product = ext_mul(to_ref(prefix), to_ref(inverse));
    if (!ext_equal(to_ref(inverse), want) || !ext_equal(product, '{1, 0, 0, 0})) begin
      $display("MISMATCH %s: inverse %h, expected %h %h %h %h", name, inverse, want[3], want[2], want[1], want[0]);
      errors++;
    end
  endtask

  // Waits for an unfrozen cycle and pulses one input there.
  task automatic pulse_unfrozen(ref logic signal);
    do begin
      @(negedge clk);
      #0.05;
    end while (freeze);
    signal = 1'b1;
    @(negedge clk);
    #0.05;
    signal = 1'b0;
  endtask

  // Counts unfrozen cycles from the start to the result.
  int unsigned live_cycles;
  int unsigned all_cycles;
  int unsigned latency_max = 0;
  int unsigned latency_min = '1;

  task automatic run_trial(int unsigned trial, bit abort);
    ext_t held_even;
    ext_t held_odd;
    ext_t given_even;
    ext_t given_odd;
    given_even = pick_element(trial);
    given_odd = pick_element(trial + 7);
    prefix_even = given_even;
    prefix_odd = given_odd;

    // start stays up until an unfrozen edge takes it
    while (!idle) begin
      @(negedge clk);
    end
    start = 1'b1;
    do begin
      @(posedge clk);
    end while (freeze);
    #0.1;
    start = 1'b0;
    prefix_even = '1;
    prefix_odd = '1;
    if (idle) begin
      $display("MISMATCH start not taken");
      errors++;
    end

    if (abort) begin
      repeat ($urandom_range(1, 120)) @(negedge clk);
      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;
      if (result_valid) begin
        $display("MISMATCH clear did not stop the run");
        errors++;
      end
      return;
    end

    live_cycles = 0;
    all_cycles = 0;
    while (!result_valid) begin
      @(posedge clk);
      #0.1;
      all_cycles++;
      if (!freeze) begin
        live_cycles++;
      end
      if (all_cycles > 20000) begin
        $display("MISMATCH no result");
        errors++;
        return;
      end
    end
    if (freeze_percent == 0 || live_cycles > latency_max) begin
      latency_max = (live_cycles > latency_max) ? live_cycles : latency_max;
    end
    latency_min = (live_cycles < latency_min) ? live_cycles : latency_min;

    held_even = inverse_even;
    held_odd = inverse_odd;
    check_inverse("inverse_even", given_even, inverse_even);
    check_inverse("inverse_odd", given_odd, inverse_odd);

    repeat ($urandom_range(0, 40)) @(negedge clk);
    pulse_unfrozen(take_odd);
    repeat ($urandom_range(0, 40)) @(negedge clk);
    if (!result_valid || inverse_even != held_even || inverse_odd != held_odd) begin
      $display("MISMATCH result not held until taken");
      errors++;
    end
    pulse_unfrozen(take_even);
    @(negedge clk);
    if (!idle) begin
      $display("MISMATCH not idle after both were taken");
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && ($isunknown(idle) || $isunknown(result_valid))) begin
      $display("MISMATCH unknown control output");
      errors++;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("freeze_percent=%d", freeze_percent));
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int unsigned trial = 0; trial < trials; trial++) begin
      run_trial(trial, trial % 6 == 5);
    end

    $display("FIGURE ext_inverse_latency_cycles %0d", latency_max);
    if (latency_min != latency_max) begin
      $display("MISMATCH latency varies from %0d to %0d", latency_min, latency_max);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
