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

  // MULTIPLIER OUTPUTS
  input  logic [MULTIPLIERS-1:0] product_valid,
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

  function automatic logic [36:0] times_11(logic [36:0] value);
    return {value[33:0], 3'b0} + {value[35:0], 1'b0} + value;
  endfunction

  // Folds 2^31 = 2^27 - 1 once, then subtracts up to 3p. The input is below 47p.
  function automatic felt_t reduce_sum(logic [36:0] value);
    logic [33:0] folded;
    logic [34:0] less_p;
    logic [34:0] less_2p;
    logic [34:0] less_3p;
    folded = {value[36:31], 27'b0} + 34'(value[30:0]) - 34'(value[36:31]);
    less_p = {1'b0, folded} - 35'(P);
    less_2p = {1'b0, folded} - 35'(P) * 35'd2;
    less_3p = {1'b0, folded} - 35'(P) * 35'd3;
    if (!less_3p[34]) begin
      return less_3p[30:0];
    end
    if (!less_2p[34]) begin
      return less_2p[30:0];
    end
    if (!less_p[34]) begin
      return less_p[30:0];
    end
    return folded[30:0];
  endfunction

  // TAG PIPELINE
  typedef struct packed {
    logic [4:0] cycle;
    logic       backward_parity;
    logic       forward_parity;
    logic       quotient_parity;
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
        tags[1] <= '{issue_cycle, issue_backward_parity, issue_forward_parity, issue_quotient_parity};
      end
      for (int stage = 2; stage <= MUL_LATENCY; stage++) begin
        if (tag_valid[stage-1]) begin
          tags[stage] <= tags[stage-1];
        end
      end
    end
  end

  assign retire = tags[MUL_LATENCY];

  // LANDING REGISTERS
  felt_t landing [9];

  for (genvar entry = 0; entry < 9; entry++) begin : g_landing
    if (entry_lands(entry)) begin : g_held
      logic  load;
      logic  landing_clk;
      felt_t value;
      felt_t held;

      always_comb begin
        load = 1'b0;
        value = '0;
        for (int unsigned kind = 0; kind < 4; kind++) begin
          if (!in_last_cycle(kind, entry)
              && retire.cycle == 5'(slot_cycle(kind, entry))
              && product_valid[slot_multiplier(kind, entry)]) begin
            load = 1'b1;
            value = product[slot_multiplier(kind, entry)];
          end
        end
      end

      dqc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load && !freeze),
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

  always_comb begin
    for (int unsigned kind = 0; kind < 4; kind++) begin
      fire[kind] = (retire.cycle == 5'(slot_cycle(kind, 8))) && product_valid[slot_multiplier(kind, 8)];
    end
    for (int unsigned entry = 0; entry < 9; entry++) begin
      base[entry] = '0;
      for (int unsigned kind = 0; kind < 4; kind++) begin
        if (fire[kind]) begin
          base[entry] = in_last_cycle(kind, entry) ? product[slot_multiplier(kind, entry)] : landing[entry];
        end
      end
    end
  end

  // With the bias of 24p every sum is positive and below 47p.
  logic [36:0] sum_next [4];

  always_comb begin
    logic [36:0] extended [9];
    for (int entry = 0; entry < 9; entry++) begin
      extended[entry] = 37'(base[entry]);
    end
    sum_next[0] = BIAS + extended[0] + times_11(extended[7] + extended[3]) - times_11(extended[1] + extended[4]);
    sum_next[1] = BIAS + extended[2] + times_11(extended[5]) - extended[0] - extended[1]
                - times_11(extended[3] + extended[4]);
    sum_next[2] = BIAS + extended[1] + extended[6] + times_11(extended[4]) - extended[0] - extended[3];
    sum_next[3] = BIAS + extended[8] + extended[0] + extended[1] + extended[3] + extended[4]
                - extended[6] - extended[7] - extended[2] - extended[5];
  end

  logic        sum_clk;
  logic [36:0] sum [4];

  dqc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((|fire) && !freeze),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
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

  // STAGE 2: REDUCTION
  for (genvar limb = 0; limb < 4; limb++) begin : g_reduce
    assign result_value[limb] = reduce_sum(sum[limb]);
  end

endmodule
