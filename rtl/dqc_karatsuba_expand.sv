// Operand selection and Karatsuba pre-sums, registered one cycle before each issue.
module dqc_karatsuba_expand
  import dqc_pkg::*;
#(
  parameter int unsigned MULTIPLIERS = 3,
  localparam int unsigned FRAME = frame_cycles(MULTIPLIERS)
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       freeze,
  input  logic       pass_start,

  // FRAME
  input  logic [FRAME-1:0] frame_phase,
  input  logic       forward_valid,
  input  logic       forward_parity,
  input  logic       forward_first,
  input  logic       backward_valid,
  input  logic       backward_parity,
  input  logic       backward_first,
  input  logic       quotient_valid,
  input  logic       quotient_parity,

  // SOURCES
  input  ext_t       prefix_snapshot,      // P_(k-2), or 1
  input  ext_t       backward_difference,  // d_k
  input  ext_t       forward_difference,   // d_i
  input  ext_t       rowsum_snapshot,      // num of the previous backward row
  input  ext_t [1:0] row_inverse,          // inv_k by row parity
  input  ext_t [1:0] chain_prefix,         // P_(i-2) by row parity
  input  ext_t [1:0] difference_inverse,   // d^-1 by row parity

  // ISSUE
  output logic [MULTIPLIERS-1:0] operand_valid,
  output felt_t [MULTIPLIERS-1:0] operand_a,
  output felt_t [MULTIPLIERS-1:0] operand_b,
  output logic [4:0] issue_cycle,
  output logic       issue_backward_parity,
  output logic       issue_forward_parity,
  output logic       issue_quotient_parity
);

  localparam ext_t ONE = '{31'd0, 31'd0, 31'd0, 31'd1};

  // Limbs summed by each of the nine expansion entries:
  // a0, a1, a0+a1, a2, a3, a2+a3, a0+a2, a1+a3, a0+a1+a2+a3
  localparam logic [8:0][3:0] ENTRY_LIMBS = {
    4'b1111, 4'b1010, 4'b0101, 4'b1100, 4'b1000, 4'b0100, 4'b0011, 4'b0010, 4'b0001
  };

  // Sum of up to four canonical limbs, reduced. The sum is below 4p, and each
  // candidate s - jp is formed from the limbs at once to keep one carry chain.
  function automatic felt_t expansion_entry(ext_t element, logic [3:0] limbs);
    logic [33:0] candidate [4];
    felt_t       entry;
    for (int multiple = 0; multiple < 4; multiple++) begin
      candidate[multiple] = -(34'(P) * 34'(multiple));
      for (int limb = 0; limb < 4; limb++) begin
        if (limbs[limb]) begin
          candidate[multiple] = candidate[multiple] + 34'(element[limb]);
        end
      end
    end
    entry = candidate[0][30:0];
    for (int multiple = 1; multiple < 4; multiple++) begin
      if (!candidate[multiple][33]) begin
        entry = candidate[multiple][30:0];
      end
    end
    return entry;
  endfunction

  // PRODUCT SOURCES
  // e = 0 BDINV, 1 BINV, 2 FWD, 3 QUOT
  ext_t [3:0] source_a;
  ext_t [3:0] source_b;
  logic [3:0] product_active;

  assign source_a[0] = prefix_snapshot;
  assign source_b[0] = row_inverse[backward_parity];
  assign source_a[1] = backward_difference;
  assign source_b[1] = row_inverse[backward_parity];
  assign source_a[2] = forward_difference;
  assign source_b[2] = forward_first ? ONE : chain_prefix[forward_parity];
  assign source_a[3] = rowsum_snapshot;
  assign source_b[3] = difference_inverse[quotient_parity];

  assign product_active = {quotient_valid, forward_valid, backward_valid && !backward_first, backward_valid};

  // SLOT SELECTION
  // Operands are selected one cycle ahead, for the next cycle of the frame.
  logic [FRAME-1:0] next_phase;
  logic [4:0]       next_cycle;

  assign next_phase = {frame_phase[FRAME-2:0], frame_phase[FRAME-1]};

  always_comb begin
    next_cycle = '0;
    for (int cycle = 0; cycle < FRAME; cycle++) begin
      next_cycle = next_cycle | (next_phase[cycle] ? 5'(cycle) : 5'd0);
    end
  end

  logic [MULTIPLIERS-1:0] valid_next;
  felt_t [MULTIPLIERS-1:0] operand_a_next;
  felt_t [MULTIPLIERS-1:0] operand_b_next;

  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_select
    logic [3:0] product_select;
    logic [3:0] limb_select;
    ext_t       element_a;
    ext_t       element_b;

    // Slot s = c N + m runs product s / 9, entry s % 9.
    always_comb begin
      product_select = '0;
      limb_select = '0;
      for (int cycle = 0; cycle < FRAME; cycle++) begin
        product_select[(cycle * MULTIPLIERS + multiplier) / 9] |= next_phase[cycle];
        limb_select = limb_select | (next_phase[cycle] ? ENTRY_LIMBS[(cycle * MULTIPLIERS + multiplier) % 9] : 4'b0);
      end
    end

    always_comb begin
      element_a = '0;
      element_b = '0;
      for (int product = 0; product < 4; product++) begin
        if (product_select[product]) begin
          element_a = element_a | source_a[product];
          element_b = element_b | source_b[product];
        end
      end
    end

    assign valid_next[multiplier] = |(product_select & product_active);
    assign operand_a_next[multiplier] = expansion_entry(element_a, limb_select);
    assign operand_b_next[multiplier] = expansion_entry(element_b, limb_select);

    // OPERAND REGISTERS
    logic  operand_clk;
    felt_t held_a;
    felt_t held_b;

    dqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_next[multiplier] && !freeze),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      held_a <= operand_a_next[multiplier];
      held_b <= operand_b_next[multiplier];
    end

    assign operand_a[multiplier] = held_a;
    assign operand_b[multiplier] = held_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      operand_valid <= '0;
    end else if (!freeze) begin
      operand_valid <= valid_next;
    end
  end

  // ISSUE TAG
  always_ff @(posedge clk) begin
    if (!freeze && valid_next != '0) begin
      issue_cycle <= next_cycle;
      issue_backward_parity <= backward_parity;
      issue_forward_parity <= forward_parity;
      issue_quotient_parity <= quotient_parity;
    end
  end

endmodule
