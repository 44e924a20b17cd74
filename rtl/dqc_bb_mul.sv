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

  // floor(2^64 / p)
  localparam logic [33:0] MU = 34'h2_2222_221D;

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
  logic [46:0] partial_low;
  logic [45:0] partial_high;

  always_ff @(posedge stage_clk[0]) begin
    partial_low <= a * b[15:0];
    partial_high <= a * b[30:16];
  end

  // STAGE 2: FULL PRODUCT
  logic [61:0] full;

  always_ff @(posedge stage_clk[1]) begin
    full <= {15'b0, partial_low} + {partial_high, 16'b0};
  end

  // STAGE 3: QUOTIENT ESTIMATE
  // The estimate is never above floor(x / p) and at most one below it, so the
  // remainder stays under 2p and fits in 32 bits.
  logic [66:0] estimate;
  logic [30:0] quotient;
  logic [31:0] full_low;

  assign estimate = full[61:29] * MU;

  always_ff @(posedge stage_clk[2]) begin
    quotient <= estimate[65:35];
    full_low <= full[31:0];
  end

  // STAGE 4: REMAINDER
  // quotient * p = quotient * 2^31 - quotient * 2^27 + quotient, modulo 2^32
  logic [31:0] remainder;

  always_ff @(posedge stage_clk[3]) begin
    remainder <= full_low - {quotient[0], 31'b0} + {quotient[4:0], 27'b0} - {1'b0, quotient};
  end

  // STAGE 5: FINAL SUBTRACTION
  logic [32:0] less_p;

  assign less_p = {1'b0, remainder} - {2'b0, P};

  always_ff @(posedge stage_clk[4]) begin
    product <= less_p[32] ? remainder[30:0] : less_p[30:0];
  end

endmodule
