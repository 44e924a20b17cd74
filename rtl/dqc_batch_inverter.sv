// Batch inverter: forward prefix products, one extension inversion per batch, backward pass and t = num / d.
module dqc_batch_inverter
  import dqc_pkg::*;
#(
  parameter int unsigned MULTIPLIERS = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               freeze,
  input  logic               pass_start,
  input  logic [BATCH_W-1:0] num_batches,     // unused: ingress offers no point beyond the pass
  input  ext_t               point_z,

  // POINTS FROM INGRESS
  input  logic               point_valid,
  output logic               point_ready,
  input  felt_t              point_x,

  // ROW SUMS FROM THE COMBINER
  input  logic               rowsum_valid,
  output logic               rowsum_ready,
  input  ext_t               rowsum_value,

  // RESULTS TO THE QUOTIENT STAGE
  output logic               t_valid,
  output ext_t               t_value,
  input  logic               t_taken
);

  localparam ext_t ONE = '{31'd0, 31'd0, 31'd0, 31'd1};

  // a - b modulo p. Both candidates are formed from a and b at once, to keep
  // one carry chain.
  function automatic felt_t difference(felt_t a, felt_t b);
    logic [32:0] plain;
    logic [32:0] wrapped;
    plain = {2'b0, a} - {2'b0, b};
    wrapped = {2'b0, a} - {2'b0, b} + {2'b0, P};
    return plain[32] ? wrapped[30:0] : plain[30:0];
  endfunction

  // SCHEDULER
  logic       inverse_idle;
  logic       inverse_ready;
  logic       inverse_start;
  logic       take_even;
  logic       take_odd;
  logic [frame_cycles(MULTIPLIERS)-1:0] frame_phase;
  logic       frame_advance;
  logic       forward_valid;
  logic [3:0] forward_parity;
  logic [3:0] forward_first;
  logic       backward_valid;
  logic [3:0] backward_parity;
  logic       backward_first;
  logic       quotient_valid;
  logic [3:0] quotient_parity;
  logic       backward_snapshot_load;
  logic       backward_snapshot_first;
  logic       forward_snapshot_load;
  logic       rowsum_snapshot_load;
  logic [1:0] point_enable;
  logic       point_write;
  logic [7:0] point_address;
  logic [1:0] prefix_enable;
  logic       prefix_write;
  logic [7:0] prefix_address;
  logic       prefix_write_parity;
  logic [1:0] rowsum_enable;
  logic       rowsum_write;
  logic [7:0] rowsum_address;
  logic       point_captured;
  logic       point_captured_bank;
  logic       prefix_captured;
  logic       prefix_captured_bank;
  logic       rowsum_captured;
  logic       rowsum_captured_bank;

  dqc_frame_scheduler #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_scheduler (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .freeze                  (freeze),
    .pass_start              (pass_start),
    .point_valid             (point_valid),
    .point_ready             (point_ready),
    .rowsum_valid            (rowsum_valid),
    .rowsum_ready            (rowsum_ready),
    .t_taken                 (t_taken),
    .inverse_idle            (inverse_idle),
    .inverse_ready           (inverse_ready),
    .inverse_start           (inverse_start),
    .take_even               (take_even),
    .take_odd                (take_odd),
    .frame_phase             (frame_phase),
    .frame_advance           (frame_advance),
    .forward_valid           (forward_valid),
    .forward_parity          (forward_parity),
    .forward_first           (forward_first),
    .backward_valid          (backward_valid),
    .backward_parity         (backward_parity),
    .backward_first          (backward_first),
    .quotient_valid          (quotient_valid),
    .quotient_parity         (quotient_parity),
    .backward_snapshot_load  (backward_snapshot_load),
    .backward_snapshot_first (backward_snapshot_first),
    .forward_snapshot_load   (forward_snapshot_load),
    .rowsum_snapshot_load    (rowsum_snapshot_load),
    .point_enable            (point_enable),
    .point_write             (point_write),
    .point_address           (point_address),
    .prefix_enable           (prefix_enable),
    .prefix_write            (prefix_write),
    .prefix_address          (prefix_address),
    .prefix_write_parity     (prefix_write_parity),
    .rowsum_enable           (rowsum_enable),
    .rowsum_write            (rowsum_write),
    .rowsum_address          (rowsum_address),
    .point_captured          (point_captured),
    .point_captured_bank     (point_captured_bank),
    .prefix_captured         (prefix_captured),
    .prefix_captured_bank    (prefix_captured_bank),
    .rowsum_captured         (rowsum_captured),
    .rowsum_captured_bank    (rowsum_captured_bank)
  );

  // PASS CONSTANTS
  // d = x - z has the fixed upper limbs -z1, -z2, -z3.
  felt_t [3:1] negated_z;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      negated_z <= {neg_mod(point_z[3]), neg_mod(point_z[2]), neg_mod(point_z[1])};
    end
  end

  // POPPED POINT
  felt_t next_point;

  always_ff @(posedge clk) begin
    if (point_ready && !freeze) begin
      next_point <= point_x;
    end
  end

  // DESTINATION REGISTERS
  ext_t [1:0] chain_prefix;         // P_i of each sub-chain
  ext_t [1:0] row_inverse;          // inv_k of each sub-chain
  ext_t [1:0] difference_inverse;   // d_k^-1 by row parity

  // SRAMS
  logic [1:0][31:0]  point_read_data;
  logic [1:0][127:0] prefix_read_data;
  logic [1:0][127:0] rowsum_read_data;
  ext_t              prefix_write_value;

  assign prefix_write_value = chain_prefix[prefix_write_parity];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    dqc_sram_256x32 u_point (
      .clk        (clk),
      .enable     (point_enable[bank]),
      .write      (point_write),
      .address    (point_address),
      .write_data ({1'b0, next_point}),
      .read_data  (point_read_data[bank])
    );

    dqc_sram_256x128 u_prefix (
      .clk        (clk),
      .enable     (prefix_enable[bank]),
      .write      (prefix_write),
      .address    (prefix_address),
      .write_data ({4'b0, prefix_write_value}),
      .read_data  (prefix_read_data[bank])
    );

    dqc_sram_256x128 u_rowsum (
      .clk        (clk),
      .enable     (rowsum_enable[bank]),
      .write      (rowsum_write),
      .address    (rowsum_address),
      .write_data ({4'b0, rowsum_value}),
      .read_data  (rowsum_read_data[bank])
    );
  end

  // CAPTURE REGISTERS
  // These load on the edge after each read, frozen or not, because the macro
  // output is undefined after any edge with its enable low.
  logic  point_capture_clk;
  logic  prefix_capture_clk;
  logic  rowsum_capture_clk;
  felt_t point_capture;
  ext_t  prefix_capture;
  ext_t  rowsum_capture;

  dqc_clock_gate u_point_capture_gate (
    .clk         (clk),
    .enable      (point_captured),
    .test_enable (scan_en),
    .gated_clk   (point_capture_clk)
  );

  dqc_clock_gate u_prefix_capture_gate (
    .clk         (clk),
    .enable      (prefix_captured),
    .test_enable (scan_en),
    .gated_clk   (prefix_capture_clk)
  );

  dqc_clock_gate u_rowsum_capture_gate (
    .clk         (clk),
    .enable      (rowsum_captured),
    .test_enable (scan_en),
    .gated_clk   (rowsum_capture_clk)
  );

  always_ff @(posedge point_capture_clk) begin
    point_capture <= point_read_data[point_captured_bank][30:0];
  end

  always_ff @(posedge prefix_capture_clk) begin
    prefix_capture <= prefix_read_data[prefix_captured_bank][123:0];
  end

  always_ff @(posedge rowsum_capture_clk) begin
    rowsum_capture <= rowsum_read_data[rowsum_captured_bank][123:0];
  end

  // SNAPSHOTS
  logic  backward_snapshot_clk;
  logic  forward_snapshot_clk;
  logic  rowsum_snapshot_clk;
  felt_t backward_point;       // x_k - z0
  felt_t forward_point;        // x_i - z0
  ext_t  prefix_snapshot;
  ext_t  rowsum_snapshot;
  ext_t  backward_difference;
  ext_t  forward_difference;

  dqc_clock_gate u_backward_snapshot_gate (
    .clk         (clk),
    .enable      (backward_snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (backward_snapshot_clk)
  );

  dqc_clock_gate u_forward_snapshot_gate (
    .clk         (clk),
    .enable      (forward_snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (forward_snapshot_clk)
  );

  dqc_clock_gate u_rowsum_snapshot_gate (
    .clk         (clk),
    .enable      (rowsum_snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (rowsum_snapshot_clk)
  );

  always_ff @(posedge backward_snapshot_clk) begin
    backward_point <= difference(point_capture, point_z[0]);
    prefix_snapshot <= backward_snapshot_first ? ONE : prefix_capture;
  end

  always_ff @(posedge forward_snapshot_clk) begin
    forward_point <= difference(next_point, point_z[0]);
  end

  always_ff @(posedge rowsum_snapshot_clk) begin
    rowsum_snapshot <= rowsum_capture;
  end

  assign backward_difference = {negated_z, backward_point};
  assign forward_difference = {negated_z, forward_point};

  // OPERANDS
  logic [MULTIPLIERS-1:0]  operand_valid;
  felt_t [MULTIPLIERS-1:0] operand_a;
  felt_t [MULTIPLIERS-1:0] operand_b;
  logic [4:0]              issue_cycle;
  logic                    issue_backward_parity;
  logic                    issue_forward_parity;
  logic                    issue_quotient_parity;

  dqc_karatsuba_expand #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_expand (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .freeze                (freeze),
    .pass_start            (pass_start),
    .frame_phase           (frame_phase),
    .frame_advance         (frame_advance),
    .forward_valid         (forward_valid),
    .forward_parity        (forward_parity),
    .forward_first         (forward_first),
    .backward_valid        (backward_valid),
    .backward_parity       (backward_parity),
    .backward_first        (backward_first),
    .quotient_valid        (quotient_valid),
    .quotient_parity       (quotient_parity),
    .prefix_snapshot       (prefix_snapshot),
    .backward_difference   (backward_difference),
    .forward_difference    (forward_difference),
    .rowsum_snapshot       (rowsum_snapshot),
    .row_inverse           (row_inverse),
    .chain_prefix          (chain_prefix),
    .difference_inverse    (difference_inverse),
    .operand_valid         (operand_valid),
    .operand_a             (operand_a),
    .operand_b             (operand_b),
    .issue_cycle           (issue_cycle),
    .issue_backward_parity (issue_backward_parity),
    .issue_forward_parity  (issue_forward_parity),
    .issue_quotient_parity (issue_quotient_parity)
  );

  // MULTIPLIERS
  // The recombination follows the products by the issue tags, so the
  // multipliers' own valid outputs stay unused.
  felt_t [MULTIPLIERS-1:0] product;

  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_multiplier
    dqc_bb_mul u_multiplier (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .hold      (freeze),
      .in_valid  (operand_valid[multiplier]),
      .a         (operand_a[multiplier]),
      .b         (operand_b[multiplier]),
      .out_valid (),
      .product   (product[multiplier])
    );
  end

  // RECOMBINATION
  logic       result_valid;
  logic [1:0] result_kind;
  logic       result_parity;
  ext_t       result_value;

  dqc_karatsuba_combine #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_combine (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .freeze                (freeze),
    .pass_start            (pass_start),
    .issue_valid           (operand_valid),
    .issue_cycle           (issue_cycle),
    .issue_backward_parity (issue_backward_parity),
    .issue_forward_parity  (issue_forward_parity),
    .issue_quotient_parity (issue_quotient_parity),
    .product               (product),
    .result_valid          (result_valid),
    .result_kind           (result_kind),
    .result_parity         (result_parity),
    .result_value          (result_value)
  );

  // INVERSE UNIT
  ext_t inverse_even;
  ext_t inverse_odd;

  dqc_ext_inverse u_inverse (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .freeze       (freeze),
    .clear        (pass_start),
    .start        (inverse_start),
    .prefix_even  (chain_prefix[0]),
    .prefix_odd   (chain_prefix[1]),
    .idle         (inverse_idle),
    .result_valid (inverse_ready),
    .inverse_even (inverse_even),
    .inverse_odd  (inverse_odd),
    .take_even    (take_even),
    .take_odd     (take_odd)
  );

  // RESULT WRITE
  // Rows 255 and 254 take their inverse from the inverse unit when they are
  // decided. The freeze enters only the clock-gate enables.

  for (genvar parity = 0; parity < 2; parity++) begin : g_destination
    logic chain_clk;
    logic inverse_clk;
    logic difference_clk;
    logic store_chain;
    logic store_inverse;
    logic store_difference;
    logic take;
    ext_t difference_held;
    ext_t inverse_held;
    ext_t chain_held;

    assign store_difference = result_valid && result_kind == 2'd0 && result_parity == 1'(parity);
    assign store_inverse = result_valid && result_kind == 2'd1 && result_parity == 1'(parity);
    assign store_chain = result_valid && result_kind == 2'd2 && result_parity == 1'(parity);
    assign take = (parity == 0) ? take_even : take_odd;

    dqc_clock_gate u_difference_gate (
      .clk         (clk),
      .enable      (store_difference && !freeze),
      .test_enable (scan_en),
      .gated_clk   (difference_clk)
    );

    dqc_clock_gate u_inverse_gate (
      .clk         (clk),
      .enable      ((store_inverse || take) && !freeze),
      .test_enable (scan_en),
      .gated_clk   (inverse_clk)
    );

    dqc_clock_gate u_chain_gate (
      .clk         (clk),
      .enable      (store_chain && !freeze),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    always_ff @(posedge difference_clk) begin
      difference_held <= result_value;
    end

    always_ff @(posedge inverse_clk) begin
      if (take) begin
        inverse_held <= (parity == 0) ? inverse_even : inverse_odd;
      end else begin
        inverse_held <= result_value;
      end
    end

    always_ff @(posedge chain_clk) begin
      chain_held <= result_value;
    end

    assign difference_inverse[parity] = difference_held;
    assign row_inverse[parity] = inverse_held;
    assign chain_prefix[parity] = chain_held;
  end

  // T OUTPUT
  logic t_clk;
  logic t_pending;

  dqc_clock_gate u_t_gate (
    .clk         (clk),
    .enable      (result_valid && result_kind == 2'd3 && !freeze),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_value <= result_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      t_pending <= 1'b0;
    end else if (!freeze) begin
      t_pending <= result_valid && result_kind == 2'd3;
    end
  end

  // A frozen cycle holds t_pending, and the quotient stage takes t only in a
  // live cycle, so each t moves exactly once.
  assign t_valid = t_pending;

endmodule
