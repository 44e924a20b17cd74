// Unit testbench of the stall control: each freeze copy against its definition.
module stall_tb;

  // PLUSARGS
  int unsigned seed = 1;
  bit          bad = 0;

  // DUT
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       tready = 1'b0;
  logic       valid_next = 1'b0;
  logic [3:0] freeze;

  dqc_stall_ctrl dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .m_axis_q_tready (tready),
    .quot_valid_next (valid_next),
    .freeze          (freeze)
  );

  always #5 clk = !clk;

  // STIMULUS
  always @(posedge clk) begin
    tready <= 1'($urandom_range(1));
    valid_next <= 1'($urandom_range(1));
  end

  // CHECK
  bit   reset_done = 0;
  logic previous_tready = 1'b0;
  logic previous_valid_next = 1'b0;
  int   failures = 0;
  int   frozen_cycles = 0;
  int   cycles = 0;

  always @(posedge clk) begin
    logic want;
    want = !previous_tready && previous_valid_next;
    if (bad && cycles == 100) begin
      want = !want;
    end
    if (reset_done) begin
      if ($isunknown(freeze)) begin
        $error("unknown freeze after reset");
        failures++;
      end else if (freeze != {4{want}}) begin
        $error("freeze %b, expected %b", freeze, {4{want}});
        failures++;
      end
      frozen_cycles += int'(freeze[0]);
      cycles++;
    end
    previous_tready <= tready;
    previous_valid_next <= valid_next;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    bad = $test$plusargs("bad");
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    if (freeze != 4'b0000) begin
      $error("freeze %b during reset", freeze);
      failures++;
    end
    rst_n = 1'b1;
    @(negedge clk);
    reset_done = 1;
    repeat (2000) @(negedge clk);

    // a reset in mid-run clears every copy
    rst_n = 1'b0;
    reset_done = 0;
    @(negedge clk);
    if (freeze != 4'b0000) begin
      $error("freeze %b during reset", freeze);
      failures++;
    end
    rst_n = 1'b1;
    @(negedge clk);
    reset_done = 1;
    repeat (500) @(negedge clk);

    $display("%0d cycles, %0d frozen", cycles, frozen_cycles);
    if (failures == 0) begin
      $display("stall_tb: 1 passed, 0 failed");
    end else begin
      $display("stall_tb: 0 passed, 1 failed (%0d errors)", failures);
    end
    $finish;
  end

endmodule
