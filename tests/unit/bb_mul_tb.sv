`timescale 1ns / 1ps

module bb_mul_tb;
  import dqc_pkg::*;

  localparam longint unsigned MODULUS = 64'h7800_0001;

  logic  clk = 1'b0;
  logic  rst_n = 1'b0;
  logic  hold = 1'b0;
  logic  in_valid = 1'b0;
  felt_t a = '0;
  felt_t b = '0;
  logic  out_valid;
  felt_t product;

  dqc_bb_mul dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .hold      (hold),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .out_valid (out_valid),
    .product   (product)
  );

  always #0.4715 clk = ~clk;

  // STIMULUS
  int unsigned seed = 1;
  int unsigned operations = 200000;
  int unsigned hold_percent = 20;
  int unsigned valid_percent = 70;

  function automatic felt_t pick_operand();
    int unsigned choice;
    choice = $urandom_range(0, 15);
    case (choice)
      0: return '0;
      1: return 31'd1;
      2: return felt_t'(MODULUS - 1);
      3: return felt_t'(MODULUS - 2);
      4: return 31'h4000_0000;
      5: return 31'h7800_0000;
      6: return felt_t'($urandom_range(0, 65535));
      default: return felt_t'(64'($urandom) % MODULUS);
    endcase
  endfunction

  // Worst cases of the quotient estimate, from a search over products: the two
  // largest remainders found before the final subtraction (up to p + 0.388 p),
  // the smallest one above p, the largest one below p, the largest product, and
  // two products whose estimate is exact only with the carry out of the low 35
  // bits of its two carry-save rows.
  localparam int unsigned DIRECTED_PAIRS = 7;
  localparam logic [30:0] DIRECTED [DIRECTED_PAIRS][2] = '{
    '{31'h7739_6D60, 31'h7238_DB64},
    '{31'h77FA_34BF, 31'h7182_A02F},
    '{31'h77FF_FB78, 31'h3D30_4A17},
    '{31'h6054_5080, 31'h3A69_1D10},
    '{31'h7800_0000, 31'h7800_0000},
    '{31'h654B_E049, 31'h77B0_74DF},
    '{31'h7198_2C95, 31'h690F_F75A}
  };

  // REFERENCE
  longint unsigned expected [$];
  longint unsigned issue_cycle [$];
  longint unsigned live_cycle = 0;
  int unsigned errors = 0;
  int unsigned checked = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (!hold) begin
        if (out_valid) begin
          if (expected.size() == 0) begin
            $display("MISMATCH product with nothing outstanding");
            errors++;
          end else begin
            longint unsigned want;
            longint unsigned born;
            want = expected.pop_front();
            born = issue_cycle.pop_front();
            checked++;
            if (64'(product) != want) begin
              $display("MISMATCH product %h, expected %h", product, want);
              errors++;
            end
            if (live_cycle - born != MUL_LATENCY) begin
              $display("MISMATCH latency %0d cycles", live_cycle - born);
              errors++;
            end
          end
        end
        if (in_valid) begin
          expected.push_back((64'(a) * 64'(b)) % MODULUS);
          issue_cycle.push_back(live_cycle);
        end
        live_cycle++;
      end
      if ($isunknown(out_valid)) begin
        $display("MISMATCH out_valid unknown");
        errors++;
      end
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("operations=%d", operations));
    void'($value$plusargs("hold_percent=%d", hold_percent));
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Inputs change on the falling edge, away from the sampling edge.
    for (int unsigned index = 0; index < 2 * DIRECTED_PAIRS; index++) begin
      @(negedge clk);
      hold = 1'b0;
      in_valid = 1'b1;
      a = DIRECTED[index/2][index%2];
      b = DIRECTED[index/2][1-index%2];
    end
    for (int unsigned index = 0; index < operations; index++) begin
      @(negedge clk);
      hold = ($urandom_range(0, 99) < hold_percent);
      in_valid = ($urandom_range(0, 99) < valid_percent);
      a = pick_operand();
      b = pick_operand();
    end
    @(negedge clk);
    in_valid = 1'b0;
    hold = 1'b0;
    repeat (10) @(posedge clk);

    if (expected.size() != 0) begin
      $display("MISMATCH %0d products never came out", expected.size());
      errors++;
    end
    $display("FIGURE products_checked %0d", checked);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
