// Operand selection and Karatsuba pre-sums in two register stages ahead of each issue.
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
  input  logic       frame_advance,        // frame_phase moves at this edge
  input  logic       forward_valid,
  input  logic [3:0] forward_parity,       // one copy per limb
  input  logic [3:0] forward_first,
  input  logic       backward_valid,
  input  logic [3:0] backward_parity,
  input  logic       backward_first,
  input  logic       quotient_valid,
  input  logic [3:0] quotient_parity,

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

  // One limb, the plain sum of both limbs, or 0.
  function automatic logic [31:0] pair_sum(felt_t low, felt_t high, logic [1:0] limbs);
    case (limbs)
      2'b01:   return {1'b0, low};
      2'b10:   return {1'b0, high};
      2'b11:   return {1'b0, low} + {1'b0, high};
      default: return '0;
    endcase
  endfunction

  // x + y modulo p for x, y < 2p. Each candidate x + y - jp is formed from x
  // and y at once, to keep one carry chain.
  function automatic felt_t reduce_pair(logic [31:0] x, logic [31:0] y);
    logic [33:0] candidate [4];
    felt_t       entry;
    for (int multiple = 0; multiple < 4; multiple++) begin
      candidate[multiple] = 34'(x) + 34'(y) - 34'(P) * 34'(multiple);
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
  assign source_a[1] = backward_difference;
  assign source_a[2] = forward_difference;
  assign source_a[3] = rowsum_snapshot;

  for (genvar limb = 0; limb < 4; limb++) begin : g_source
    assign source_b[0][limb] = row_inverse[backward_parity[limb]][limb];
    assign source_b[1][limb] = row_inverse[backward_parity[limb]][limb];
    assign source_b[2][limb] = forward_first[limb] ? ONE[limb] : chain_prefix[forward_parity[limb]][limb];
    assign source_b[3][limb] = difference_inverse[quotient_parity[limb]][limb];
  end

  assign product_active = {quotient_valid, forward_valid, backward_valid && !backward_first, backward_valid};

  // SLOT TABLE
  // Slot s = c N + m (frame cycle c, multiplier m) runs product s / 9, entry
  // s % 9. It is selected in cycle c - 1, pre-summed in cycle c and issued
  // from the operand register in cycle c + 1.
  typedef struct packed {
    logic [3:0] product;
    logic [3:0] limbs;
  } slot_t;

  function automatic slot_t slot_of(int unsigned cycle, int unsigned multiplier);
    slot_t slot;
    slot.product = 4'b1 << ((cycle * MULTIPLIERS + multiplier) / 9);
    slot.limbs = ENTRY_LIMBS[(cycle * MULTIPLIERS + multiplier) % 9];
    return slot;
  endfunction

  // The slot to select is decoded from the phase two cycles ahead and
  // registered with the frame counter's own enable, so that it always belongs
  // to the cycle after frame_phase. Each operand half (limbs 0 and 1 or 2 and
  // 3, of a or of b) has its own copy, to keep the load on each select low.
  logic [FRAME-1:0] phase_ahead;
  slot_t [MULTIPLIERS-1:0] select_next;
  slot_t [3:0][MULTIPLIERS-1:0] select;
  logic [4:0] select_cycle_next;
  logic [4:0] select_cycle;

  assign phase_ahead = {frame_phase[FRAME-3:0], frame_phase[FRAME-1:FRAME-2]};

  always_comb begin
    select_next = '0;
    select_cycle_next = '0;
    for (int cycle = 0; cycle < FRAME; cycle++) begin
      for (int multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin
        select_next[multiplier] = select_next[multiplier] | (phase_ahead[cycle] ? slot_of(cycle, multiplier) : '0);
      end
      select_cycle_next = select_cycle_next | (phase_ahead[cycle] ? 5'(cycle) : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      for (int half = 0; half < 4; half++) begin
        for (int multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin
          select[half][multiplier] <= slot_of(1, multiplier);
        end
      end
      select_cycle <= 5'd1;
    end else if (frame_advance) begin
      for (int half = 0; half < 4; half++) begin
        select[half] <= select_next;
      end
      select_cycle <= select_cycle_next;
    end
  end

  // STAGE 1: SELECTION AND PAIR SUMS
  // Each operand entry is x + y modulo p, with x from limbs 0 and 1 and y
  // from limbs 2 and 3. The pair sums stay unreduced until stage 2.
  logic [MULTIPLIERS-1:0] selected_valid;
  logic [MULTIPLIERS-1:0] presum_valid;

  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_select
    ext_t        element [2];
    logic        presum_clk;
    logic [31:0] low_a;
    logic [31:0] high_a;
    logic [31:0] low_b;
    logic [31:0] high_b;

    always_comb begin
      element[0] = '0;
      element[1] = '0;
      for (int product = 0; product < 4; product++) begin
        for (int limb = 0; limb < 4; limb++) begin
          if (select[limb/2][multiplier].product[product]) begin
            element[0][limb] = element[0][limb] | source_a[product][limb];
          end
          if (select[2+limb/2][multiplier].product[product]) begin
            element[1][limb] = element[1][limb] | source_b[product][limb];
          end
        end
      end
    end

    assign selected_valid[multiplier] = |(select[0][multiplier].product & product_active);

    dqc_clock_gate u_presum_gate (
      .clk         (clk),
      .enable      (selected_valid[multiplier] && !freeze),
      .test_enable (scan_en),
      .gated_clk   (presum_clk)
    );

    always_ff @(posedge presum_clk) begin
      low_a <= pair_sum(element[0][0], element[0][1], select[0][multiplier].limbs[1:0]);
      high_a <= pair_sum(element[0][2], element[0][3], select[1][multiplier].limbs[3:2]);
      low_b <= pair_sum(element[1][0], element[1][1], select[2][multiplier].limbs[1:0]);
      high_b <= pair_sum(element[1][2], element[1][3], select[3][multiplier].limbs[3:2]);
    end

    // STAGE 2: OPERAND REGISTERS
    logic  operand_clk;
    felt_t held_a;
    felt_t held_b;

    dqc_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (presum_valid[multiplier] && !freeze),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      held_a <= reduce_pair(low_a, high_a);
      held_b <= reduce_pair(low_b, high_b);
    end

    assign operand_a[multiplier] = held_a;
    assign operand_b[multiplier] = held_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      presum_valid <= '0;
      operand_valid <= '0;
    end else if (!freeze) begin
      presum_valid <= selected_valid;
      operand_valid <= presum_valid;
    end
  end

  // ISSUE TAG
  logic [4:0] presum_cycle;
  logic       presum_backward_parity;
  logic       presum_forward_parity;
  logic       presum_quotient_parity;

  always_ff @(posedge clk) begin
    if (!freeze && selected_valid != '0) begin
      presum_cycle <= select_cycle;
      presum_backward_parity <= backward_parity[0];
      presum_forward_parity <= forward_parity[0];
      presum_quotient_parity <= quotient_parity[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && presum_valid != '0) begin
      issue_cycle <= presum_cycle;
      issue_backward_parity <= presum_backward_parity;
      issue_forward_parity <= presum_forward_parity;
      issue_quotient_parity <= presum_quotient_parity;
    end
  end

endmodule
