// Collects the nine base products of each extension product and recombines them in two register stages.
module dqc_karatsuba_combine
  import dqc_pkg::*;
#(
  parameter int unsigned MULTIPLIERS = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       freeze,
  input  logic       pass_start,

  // ISSUE TAG, IN STEP WITH THE OPERAND REGISTERS
  input  logic [MULTIPLIERS-1:0] issue_valid,
  input  logic [4:0] issue_cycle,
  input  logic       issue_backward_parity,
  input  logic       issue_forward_parity,
  input  logic       issue_quotient_parity,

  // MULTIPLIER OUTPUTS, MUL_LATENCY cycles after the issue
  input  felt_t [MULTIPLIERS-1:0] product,

  // RESULT
  output logic       result_valid,
  output logic [1:0] result_kind,     // 0 BDINV, 1 BINV, 2 FWD, 3 QUOT
  output logic       result_parity,
  output ext_t       result_value
);

  localparam logic [36:0] BIAS = 37'(P) * 37'd24;

  // STATIC SCHEDULE
  function automatic int unsigned slot_cycle(int unsigned kind, int unsigned entry);
    return (9 * kind + entry) / MULTIPLIERS;
  endfunction

  function automatic int unsigned slot_multiplier(int unsigned kind, int unsigned entry);
    return (9 * kind + entry) % MULTIPLIERS;
  endfunction

  function automatic bit in_last_cycle(int unsigned kind, int unsigned entry);
    return slot_cycle(kind, entry) == slot_cycle(kind, 8);
  endfunction

  // Entries issued before the last cycle of their product wait in a landing register.
  function automatic bit entry_lands(int unsigned entry);
    bit lands;
    lands = 1'b0;
    for (int unsigned kind = 0; kind < 4; kind++) begin
      if (!in_last_cycle(kind, entry)) begin
        lands = 1'b1;
      end
    end
    return lands;
  endfunction

  // RECOMBINATION TERMS
  // Weights of P0..P8 in each limb:
  // r0 = P0 + 11 (P7 - P1 - P4 + P3)
  // r1 = P2 - P0 - P1 + 11 (P5 - P3 - P4)
  // r2 = P1 + P6 - P0 - P3 + 11 P4
  // r3 = P8 - P6 - P7 - P2 + P0 + P1 - P5 + P3 + P4
  localparam int WEIGHT [4][9] = '{
    '{ 1, -11,  0,  11, -11,   0,  0,  11, 0},
    '{-1,  -1,  1, -11, -11,  11,  0,   0, 0},
    '{-1,   1,  0,  -1,  11,   0,  1,   0, 0},
    '{ 1,   1, -1,   1,   1,  -1, -1,  -1, 1}
  };
  localparam int unsigned MAX_ROWS = 14;

  typedef logic [36:0] word_t;
  typedef word_t       rows_t [MAX_ROWS];

  // A weight of 11 is the three rows P << 3, P << 1 and P.
  function automatic int unsigned shift_count(int weight);
    return (weight == 11 || weight == -11) ? 3 : ((weight == 0) ? 0 : 1);
  endfunction

  function automatic int unsigned shift_of(int weight, int unsigned index);
    if (weight == 11 || weight == -11) begin
      return (index == 0) ? 3 : ((index == 1) ? 1 : 0);
    end
    return 0;
  endfunction

  function automatic int unsigned row_count(int unsigned limb);
    int unsigned rows;
    rows = 1;
    for (int unsigned entry = 0; entry < 9; entry++) begin
      rows = rows + shift_count(WEIGHT[limb][entry]);
    end
    return rows;
  endfunction

  // A negative row is the complement of its 31 bits, (2^31 - 1) 2^s - P 2^s,
  // and the constant row takes back the (2^31 - 1) 2^s. All rows count
  // modulo 2^37, which holds every sum.
  function automatic word_t constant_row(int unsigned limb);
    word_t constant;
    constant = BIAS;
    for (int unsigned entry = 0; entry < 9; entry++) begin
      if (WEIGHT[limb][entry] < 0) begin
        for (int unsigned index = 0; index < shift_count(WEIGHT[limb][entry]); index++) begin
          constant = constant - (word_t'(31'h7FFF_FFFF) << shift_of(WEIGHT[limb][entry], index));
        end
      end
    end
    return constant;
  endfunction

  // Each level of 3:2 compressors turns every three rows into two.
  function automatic rows_t compress(rows_t rows, int unsigned count);
    int unsigned groups;
    word_t       sum;
    word_t       carry;
    for (int unsigned level = 0; level < 8; level++) begin
      if (count > 2) begin
        groups = count / 3;
        for (int unsigned group = 0; group < groups; group++) begin
          sum = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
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
    end
    return rows;
  endfunction

  // Folds 2^31 = 2^27 - 1 once, then subtracts up to 3p. The input is below
  // 47p, so the folded value is below 4p. Each candidate folded - jp is formed
  // from the input at once, to keep one carry chain.
  function automatic felt_t reduce_sum(logic [36:0] value);
    logic [34:0] candidate [4];
    felt_t       reduced;
    for (int multiple = 0; multiple < 4; multiple++) begin
      candidate[multiple] = 35'(value[30:0]) + {2'b0, value[36:31], 27'b0} - 35'(value[36:31])
                          - 35'(P) * 35'(multiple);
    end
    reduced = candidate[0][30:0];
    for (int multiple = 1; multiple < 4; multiple++) begin
      if (!candidate[multiple][34]) begin
        reduced = candidate[multiple][30:0];
      end
    end
    return reduced;
  endfunction

  // TAG PIPELINE
  typedef struct packed {
    logic [4:0]             cycle;
    logic [MULTIPLIERS-1:0] valid;
    logic                   backward_parity;
    logic                   forward_parity;
    logic                   quotient_parity;
  } tag_t;

  tag_t [MUL_LATENCY:1] tags;
  logic [MUL_LATENCY:1] tag_valid;
  tag_t                 retire;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      tag_valid <= '0;
    end else if (!freeze) begin
      tag_valid <= {tag_valid[MUL_LATENCY-1:1], |issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      if (|issue_valid) begin
        tags[1] <= '{issue_cycle, issue_valid, issue_backward_parity, issue_forward_parity, issue_quotient_parity};
      end
      for (int stage = 2; stage <= MUL_LATENCY; stage++) begin
        if (tag_valid[stage-1]) begin
          tags[stage] <= tags[stage-1];
        end
      end
    end
  end

  assign retire = tags[MUL_LATENCY];

  // RETIREMENT ROUTE
  // Decoded from the tag one stage before the products come out, so that
  // every select below starts at a register.
  typedef struct packed {
    logic [3:0]                  fire;     // the product whose last entry comes out now
    logic [8:0][MULTIPLIERS-1:0] direct;   // entry taken straight from multiplier m
    logic [8:0]                  held;     // entry taken from its landing register
    logic [8:0][MULTIPLIERS-1:0] land;     // landing register loads from multiplier m
  } route_t;

  function automatic route_t route_of(tag_t tag);
    route_t route;
    route = '0;
    for (int unsigned kind = 0; kind < 4; kind++) begin
      route.fire[kind] = (tag.cycle == 5'(slot_cycle(kind, 8))) && tag.valid[slot_multiplier(kind, 8)];
    end
    for (int unsigned entry = 0; entry < 9; entry++) begin
      for (int unsigned kind = 0; kind < 4; kind++) begin
        if (route.fire[kind]) begin
          if (in_last_cycle(kind, entry)) begin
            route.direct[entry][slot_multiplier(kind, entry)] = 1'b1;
          end else begin
            route.held[entry] = 1'b1;
          end
        end
        if (!in_last_cycle(kind, entry)
            && tag.cycle == 5'(slot_cycle(kind, entry))
            && tag.valid[slot_multiplier(kind, entry)]) begin
          route.land[entry][slot_multiplier(kind, entry)] = 1'b1;
        end
      end
    end
    return route;
  endfunction

  route_t route;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      route <= '0;
    end else if (!freeze) begin
      route <= tag_valid[MUL_LATENCY-1] ? route_of(tags[MUL_LATENCY-1]) : '0;
    end
  end

  // LANDING REGISTERS
  felt_t landing [9];

  for (genvar entry = 0; entry < 9; entry++) begin : g_landing
    if (entry_lands(entry)) begin : g_held
      logic  landing_clk;
      felt_t value;
      felt_t held;

      always_comb begin
        value = '0;
        for (int multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin
          if (route.land[entry][multiplier]) begin
            value = value | product[multiplier];
          end
        end
      end

      dqc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((|route.land[entry]) && !freeze),
        .test_enable (scan_en),
        .gated_clk   (landing_clk)
      );

      always_ff @(posedge landing_clk) begin
        held <= value;
      end

      assign landing[entry] = held;
    end else begin : g_direct
      assign landing[entry] = '0;
    end
  end

  // STAGE 1: SIGNED SUMS
  // The last cycle's products are taken straight from the multipliers.
  logic [3:0] fire;
  felt_t      base [9];

  assign fire = route.fire;

  always_comb begin
    for (int unsigned entry = 0; entry < 9; entry++) begin
      base[entry] = route.held[entry] ? landing[entry] : '0;
      for (int multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin
        if (route.direct[entry][multiplier]) begin
          base[entry] = base[entry] | product[multiplier];
        end
      end
    end
  end

  // With the bias of 24p every sum is positive and below 47p. Stage 1 leaves
  // each sum as two carry-save rows, and stage 2 adds them.
  rows_t sum_tree [4];

  always_comb begin
    rows_t       rows;
    int unsigned count;
    felt_t       inverted [9];
    for (int unsigned entry = 0; entry < 9; entry++) begin
      inverted[entry] = ~base[entry];
    end
    for (int unsigned limb = 0; limb < 4; limb++) begin
      rows = '{default: '0};
      rows[0] = constant_row(limb);
      count = 1;
      for (int unsigned entry = 0; entry < 9; entry++) begin
        for (int unsigned index = 0; index < shift_count(WEIGHT[limb][entry]); index++) begin
          if (WEIGHT[limb][entry] < 0) begin
            rows[count] = word_t'(inverted[entry]) << shift_of(WEIGHT[limb][entry], index);
          end else begin
            rows[count] = word_t'(base[entry]) << shift_of(WEIGHT[limb][entry], index);
          end
          count++;
        end
      end
      sum_tree[limb] = compress(rows, row_count(limb));
    end
  end

  logic        sum_clk;
  word_t       sum_rows [4][2];

  dqc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((|fire) && !freeze),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int limb = 0; limb < 4; limb++) begin
      sum_rows[limb][0] <= sum_tree[limb][0];
      sum_rows[limb][1] <= sum_tree[limb][1];
    end
    result_kind <= {fire[3] || fire[2], fire[3] || fire[1]};
    result_parity <= fire[2] ? retire.forward_parity : (fire[3] ? retire.quotient_parity : retire.backward_parity);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      result_valid <= 1'b0;
    end else if (!freeze) begin
      result_valid <= |fire;
    end
  end

  // STAGE 2: SUM AND REDUCTION
  for (genvar limb = 0; limb < 4; limb++) begin : g_reduce
    assign result_value[limb] = reduce_sum(sum_rows[limb][0] + sum_rows[limb][1]);
  end

endmodule
