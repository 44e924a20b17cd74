// Column combiner: sum over j of alpha_j * f_j, minus S, one column every two cycles.
module dqc_column_combiner
  import dqc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        freeze,
  input  logic        pass_start,
  input  ext_t        sum_s,

  input  logic        column_valid,
  output logic        column_ready,
  input  felt_t       column_value,
  input  logic        column_last,

  input  logic        alpha_write,
  input  logic        alpha_bank,
  input  logic [6:0]  alpha_address,
  input  logic [63:0] alpha_data,

  output logic        rowsum_valid,
  input  logic        rowsum_ready,
  output ext_t        rowsum_value
);

  // PIPELINE ADVANCE
  // A row's last product waits in the multipliers while the previous row's
  // total still waits for the row-sum register, so the whole combiner holds
  // then as it does on the freeze.
  logic                   product_valid;
  logic [MUL_LATENCY:0]   tag_high;
  logic [MUL_LATENCY:0]   tag_first;
  logic [MUL_LATENCY:0]   tag_last;
  logic                   total_valid;
  logic                   landing_blocked;
  logic                   advance;

  // The freeze enters only enables. Next-state logic uses the *_step forms,
  // which leave it out.
  assign landing_blocked = product_valid && tag_last[MUL_LATENCY] && total_valid && rowsum_valid;
  assign advance = !freeze && !landing_blocked;

  // COLUMN OPERAND
  logic       operand_valid;
  felt_t      operand;
  logic       operand_last;
  logic       phase;          // 0 issues limbs 0 and 1, 1 issues limbs 2 and 3
  logic [6:0] column_index;
  logic [6:0] next_index;
  logic       issue_low_step;
  logic       issue_high_step;
  logic       issue_low;
  logic       issue_high;
  logic       column_take_step;
  logic       column_take;
  logic       operand_clk;

  assign issue_low_step = operand_valid && !phase && !landing_blocked;
  assign issue_high_step = operand_valid && phase && !landing_blocked;
  assign issue_low = issue_low_step && !freeze;
  assign issue_high = issue_high_step && !freeze;
  assign column_ready = !operand_valid || issue_high_step;
  assign column_take_step = column_valid && column_ready;
  assign column_take = column_take_step && !freeze;
  assign next_index = operand_last ? 7'd0 : column_index + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      phase <= 1'b0;
      column_index <= '0;
    end else if (!freeze) begin
      if (column_take_step) begin
        operand_valid <= 1'b1;
      end else if (issue_high_step) begin
        operand_valid <= 1'b0;
      end
      if (issue_low_step) begin
        phase <= 1'b1;
      end
      if (issue_high_step) begin
        phase <= 1'b0;
        column_index <= next_index;
      end
    end
  end

  dqc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (column_take),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= column_value;
    operand_last <= column_last;
  end

  // ALPHA MEMORIES
  // Each bank is read one column ahead, in the cycle that issues from its
  // capture register, so a capture is overwritten only once it has been used.
  // Both banks read alpha_0 in the start cycle, so its capture is loaded
  // before the first column can issue. Reads carry the freeze through the
  // issue. Writes come only between passes, when no quotient can hold the
  // freeze up.
  logic        low_read;
  logic        high_read;
  logic        low_write;
  logic        high_write;
  logic [63:0] low_read_data;
  logic [63:0] high_read_data;

  assign low_read = issue_low || pass_start;
  assign high_read = issue_high || pass_start;
  assign low_write = alpha_write && !alpha_bank;
  assign high_write = alpha_write && alpha_bank;

  dqc_sram_128x64 u_alpha_low (
    .clk        (clk),
    .enable     (low_read || low_write),
    .write      (low_write),
    .address    (low_write ? alpha_address : (pass_start ? 7'd0 : next_index)),
    .write_data (alpha_data),
    .read_data  (low_read_data)
  );

  dqc_sram_128x64 u_alpha_high (
    .clk        (clk),
    .enable     (high_read || high_write),
    .write      (high_write),
    .address    (high_write ? alpha_address : (pass_start ? 7'd0 : next_index)),
    .write_data (alpha_data),
    .read_data  (high_read_data)
  );

  // ALPHA CAPTURE
  // These load on the cycle after each read, frozen or not, because the
  // macro output is undefined after an edge with its enable low.
  logic        low_capture_load;
  logic        high_capture_load;
  logic        low_capture_clk;
  logic        high_capture_clk;
  felt_t       alpha_low [2];   // limbs 0 and 1 of the next column
  felt_t       alpha_high [2];  // limbs 2 and 3 of the next column

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_capture_load <= 1'b0;
      high_capture_load <= 1'b0;
    end else begin
      low_capture_load <= low_read;
      high_capture_load <= high_read;
    end
  end

  dqc_clock_gate u_low_capture_gate (
    .clk         (clk),
    .enable      (low_capture_load),
    .test_enable (scan_en),
    .gated_clk   (low_capture_clk)
  );

  dqc_clock_gate u_high_capture_gate (
    .clk         (clk),
    .enable      (high_capture_load),
    .test_enable (scan_en),
    .gated_clk   (high_capture_clk)
  );

  always_ff @(posedge low_capture_clk) begin
    alpha_low[0] <= low_read_data[30:0];
    alpha_low[1] <= low_read_data[62:32];
  end

  always_ff @(posedge high_capture_clk) begin
    alpha_high[0] <= high_read_data[30:0];
    alpha_high[1] <= high_read_data[62:32];
  end

  // MULTIPLIER OPERANDS
  // The multipliers take their first partial products straight from these
  // registers, so the limb select sits one cycle ahead of them.
  logic  issue_step;
  logic  issue;
  logic  factor_valid;
  felt_t factor_column;
  felt_t factor_low;
  felt_t factor_high;
  logic  factor_clk;

  assign issue_step = issue_low_step || issue_high_step;
  assign issue = issue_low || issue_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
    end else if (advance) begin
      factor_valid <= issue_step;
    end
  end

  dqc_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    factor_column <= operand;
    factor_low <= phase ? alpha_high[0] : alpha_low[0];
    factor_high <= phase ? alpha_high[1] : alpha_low[1];
  end

  // MULTIPLIERS
  felt_t product_low;
  felt_t product_high;

  dqc_bb_mul u_multiplier_low (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (!advance),
    .in_valid  (factor_valid),
    .a         (factor_column),
    .b         (factor_low),
    .out_valid (product_valid),
    .product   (product_low)
  );

  dqc_bb_mul u_multiplier_high (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (!advance),
    .in_valid  (factor_valid),
    .a         (factor_column),
    .b         (factor_high),
    .out_valid (),
    .product   (product_high)
  );

  // PRODUCT TAGS
  // The tags step with the operand and multiplier stages, which hold on the
  // same condition, and both multipliers run in lockstep.
  always_ff @(posedge clk) begin
    if (advance) begin
      tag_high <= {tag_high[MUL_LATENCY-1:0], phase};
      tag_first <= {tag_first[MUL_LATENCY-1:0], column_index == 7'd0};
      tag_last <= {tag_last[MUL_LATENCY-1:0], operand_last};
    end
  end

  // ACCUMULATE
  logic  product_arrives_step;
  logic  product_arrives;
  logic  product_high_pair;
  logic  product_first;
  logic  product_last;
  ext_t  accumulator;
  ext_t  total;
  felt_t partial_low;
  felt_t partial_high;
  felt_t sum_low;
  felt_t sum_high;
  logic [1:0] accumulator_load;
  logic [1:0] total_load;

  assign product_arrives_step = product_valid && !landing_blocked;
  assign product_arrives = product_arrives_step && !freeze;
  assign product_high_pair = tag_high[MUL_LATENCY];
  assign product_first = tag_first[MUL_LATENCY];
  assign product_last = tag_last[MUL_LATENCY];
  assign partial_low = product_high_pair ? accumulator[2] : accumulator[0];
  assign partial_high = product_high_pair ? accumulator[3] : accumulator[1];
  assign sum_low = product_first ? product_low : add_mod(partial_low, product_low);
  assign sum_high = product_first ? product_high : add_mod(partial_high, product_high);

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic accumulator_clk;
    logic total_clk;

    assign accumulator_load[pair] = product_arrives && product_high_pair == pair && !product_last;
    assign total_load[pair] = product_arrives && product_high_pair == pair && product_last;

    dqc_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (accumulator_load[pair]),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    dqc_clock_gate u_total_gate (
      .clk         (clk),
      .enable      (total_load[pair]),
      .test_enable (scan_en),
      .gated_clk   (total_clk)
    );

    felt_t accumulator_low;
    felt_t accumulator_high;
    felt_t total_low;
    felt_t total_high;

    always_ff @(posedge accumulator_clk) begin
      accumulator_low <= sum_low;
      accumulator_high <= sum_high;
    end

    always_ff @(posedge total_clk) begin
      total_low <= sum_low;
      total_high <= sum_high;
    end

    assign accumulator[2*pair] = accumulator_low;
    assign accumulator[2*pair+1] = accumulator_high;
    assign total[2*pair] = total_low;
    assign total[2*pair+1] = total_high;
  end

  // ROW SUM
  logic rowsum_take_step;
  logic rowsum_post_step;
  logic rowsum_post;
  logic rowsum_clk;

  assign rowsum_take_step = rowsum_valid && rowsum_ready;
  assign rowsum_post_step = total_valid && !rowsum_valid;
  assign rowsum_post = rowsum_post_step && !freeze;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      rowsum_valid <= 1'b0;
    end else if (!freeze) begin
      if (product_arrives_step && product_high_pair && product_last) begin
        total_valid <= 1'b1;
      end else if (rowsum_post_step) begin
        total_valid <= 1'b0;
      end
      if (rowsum_post_step) begin
        rowsum_valid <= 1'b1;
      end else if (rowsum_take_step) begin
        rowsum_valid <= 1'b0;
      end
    end
  end

  dqc_clock_gate u_rowsum_gate (
    .clk         (clk),
    .enable      (rowsum_post),
    .test_enable (scan_en),
    .gated_clk   (rowsum_clk)
  );

  always_ff @(posedge rowsum_clk) begin
    for (int limb = 0; limb < 4; limb++) begin
      rowsum_value[limb] <= sub_mod(total[limb], sum_s[limb]);
    end
  end

endmodule
