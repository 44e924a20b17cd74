// BabyBear multiplier with Barrett reduction in five register stages.
module dqc_bb_mul
  import dqc_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  scan_en,
  input  logic  hold,
  input  logic  in_valid,
  input  felt_t a,
  input  felt_t b,
  output logic  out_valid,
  output felt_t product
);

  // mu = floor(2^64 / p) = 0x2_2222_221D has these eleven bits set.
  localparam int unsigned MU_TERMS = 11;
  localparam int unsigned MU_SHIFT [MU_TERMS] = '{33, 29, 25, 21, 17, 13, 9, 4, 3, 2, 0};

  // CARRY-SAVE COMPRESSION
  typedef logic [65:0] word_t;
  typedef word_t       rows_t [FELT_W];

  // Each level of 3:2 compressors turns every three rows into two, and the
  // rows left over move down unchanged. With reach set, the rows are masks of
  // the bits that can be 1, and the result tells which register bits are live.
  function automatic rows_t compress(rows_t rows, int unsigned count, int unsigned levels, bit reach);
    int unsigned groups;
    word_t       sum;
    word_t       carry;
    for (int unsigned level = 0; level < levels; level++) begin
      groups = count / 3;
      for (int unsigned group = 0; group < groups; group++) begin
        if (reach) begin
          sum = rows[3*group] | rows[3*group+1] | rows[3*group+2];
        end else begin
          sum = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
        end
        carry = (rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2])
              | (rows[3*group+1] & rows[3*group+2]);
        rows[2*group] = sum;
        rows[2*group+1] = carry << 1;
      end
      for (int unsigned row = 3 * groups; row < count; row++) begin
        rows[row-groups] = rows[row];
      end
      count = count - groups;
    end
    return rows;
  endfunction

  function automatic int unsigned lowest_bit(word_t mask);
    for (int unsigned position = 0; position < 66; position++) begin
      if (mask[position]) begin
        return position;
      end
    end
    return 0;
  endfunction

  function automatic int unsigned highest_bit(word_t mask);
    int unsigned highest;
    highest = 0;
    for (int unsigned position = 0; position < 66; position++) begin
      if (mask[position]) begin
        highest = position;
      end
    end
    return highest;
  endfunction

  function automatic rows_t shifted_masks(int unsigned width, int unsigned count, int unsigned step);
    rows_t masks;
    masks = '{default: '0};
    for (int unsigned row = 0; row < count; row++) begin
      masks[row] = ((word_t'(1) << width) - 1) << (step * row);
    end
    return masks;
  endfunction

  function automatic rows_t estimate_masks();
    rows_t masks;
    masks = '{default: '0};
    for (int unsigned term = 0; term < MU_TERMS; term++) begin
      masks[term] = ((word_t'(1) << 33) - 1) << MU_SHIFT[term];
    end
    return masks;
  endfunction

  // Bits of the carry-save rows that can be 1. Only these are registered.
  localparam rows_t PRODUCT_REACH = compress(shifted_masks(FELT_W, FELT_W, 1), FELT_W, 7, 1'b1);
  localparam rows_t ESTIMATE_REACH = compress(estimate_masks(), MU_TERMS, 5, 1'b1);

  // STAGE VALIDS
  logic [4:0] stage_valid;
  logic [4:0] stage_load;
  logic [4:0] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (!hold) begin
      stage_valid <= {stage_valid[3:0], in_valid};
    end
  end

  assign stage_load = {stage_valid[3:0], in_valid} & {5{!hold}};
  assign out_valid = stage_valid[4];

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage_gate
    dqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // STAGE 1: PARTIAL PRODUCTS
  // Seven levels take the 31 rows of a b down to three, so that no carry
  // ripples in this stage.
  rows_t product_rows;
  rows_t product_tree;

  always_comb begin
    for (int unsigned row = 0; row < FELT_W; row++) begin
      product_rows[row] = b[row] ? word_t'(a) << row : '0;
    end
  end

  assign product_tree = compress(product_rows, FELT_W, 7, 1'b0);

  logic [61:0] partial [3];

  for (genvar row = 0; row < 3; row++) begin : g_partial
    localparam int unsigned LOW = lowest_bit(PRODUCT_REACH[row]);
    localparam int unsigned HIGH = highest_bit(PRODUCT_REACH[row]);
    logic [HIGH:LOW] held;

    always_ff @(posedge stage_clk[0]) begin
      held <= product_tree[row][HIGH:LOW];
    end

    assign partial[row] = 62'(held) << LOW;
  end

  // STAGE 2: FULL PRODUCT
  logic [61:0] full;

  always_ff @(posedge stage_clk[1]) begin
    full <= partial[0] + partial[1] + partial[2];
  end

  // STAGE 3: QUOTIENT ESTIMATE IN CARRY-SAVE FORM
  // qe = floor((x >> 29) mu / 2^35) is never above floor(x / p) and at most
  // one below it. The product (x >> 29) mu is below 2^66, so its eleven
  // shifted terms are compressed to two rows of 66 bits.
  rows_t estimate_rows;
  rows_t estimate_tree;

  always_comb begin
    estimate_rows = '{default: '0};
    for (int unsigned term = 0; term < MU_TERMS; term++) begin
      estimate_rows[term] = word_t'(full[61:29]) << MU_SHIFT[term];
    end
  end

  assign estimate_tree = compress(estimate_rows, MU_TERMS, 5, 1'b0);

  word_t       estimate [2];
  logic [32:0] full_low;

  for (genvar row = 0; row < 2; row++) begin : g_estimate
    localparam int unsigned LOW = lowest_bit(ESTIMATE_REACH[row]);
    localparam int unsigned HIGH = highest_bit(ESTIMATE_REACH[row]);
    logic [HIGH:LOW] held;

    always_ff @(posedge stage_clk[2]) begin
      held <= estimate_tree[row][HIGH:LOW];
    end

    assign estimate[row] = word_t'(held) << LOW;
  end

  always_ff @(posedge stage_clk[2]) begin
    full_low <= full[32:0];
  end

  // STAGE 4: QUOTIENT ESTIMATE
  // The low 35 bits of the two rows count only by their carry into bit 35.
  logic [35:0] estimate_low;
  logic [30:0] quotient;
  logic [32:0] remainder_base;

  assign estimate_low = {1'b0, estimate[0][34:0]} + {1'b0, estimate[1][34:0]};

  always_ff @(posedge stage_clk[3]) begin
    quotient <= estimate[0][65:35] + estimate[1][65:35] + 31'(estimate_low[35]);
    remainder_base <= full_low;
  end

  // STAGE 5: REMAINDER AND FINAL SUBTRACTION
  // The remainder r = x - qe p lies below 2p. It is formed modulo 2^32 beside
  // r - p modulo 2^33, whose bit 32 is set exactly when r < p. Both use
  // qe p = qe 2^31 - qe 2^27 + qe.
  logic [31:0] remainder;
  logic [32:0] less_p;

  assign remainder = remainder_base[31:0] - {quotient[0], 31'b0} + {quotient[4:0], 27'b0} - {1'b0, quotient};
  assign less_p = remainder_base - {quotient[1:0], 31'b0} + {quotient[5:0], 27'b0} - {2'b0, quotient}
                - {2'b0, P};

  always_ff @(posedge stage_clk[4]) begin
    product <= less_p[32] ? remainder[30:0] : less_p[30:0];
  end

endmodule
