// Register file in clk: serves bridged APB accesses and holds the pass configuration.
module dqc_regfile
  import dqc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // REQUEST FROM THE BRIDGE
  input  logic               req,
  input  logic [11:0]        req_address,
  input  logic [31:0]        req_write_data,
  input  logic [3:0]         req_strobe,
  input  logic               req_write,
  output logic               ack,
  output logic [31:0]        rsp_read_data,
  output logic               rsp_error,

  // PASS STATUS
  input  logic               pass_active,
  input  logic               pass_done,
  input  logic [ROW_W-1:0]   rows_in_count,
  input  logic [ROW_W-1:0]   quotients_out_count,
  input  logic               err_row_range,
  input  logic               err_row_tlast,
  input  logic               err_pq_range,
  input  logic               err_pq_tlast,

  // CONFIGURATION
  output logic [7:0]         num_columns,
  output logic [BATCH_W-1:0] num_batches,
  output ext_t               point_z,
  output ext_t               sum_s,
  output logic               start_request,
  output logic               alpha_write,
  output logic               alpha_bank,
  output logic [6:0]         alpha_address,
  output logic [63:0]        alpha_data
);

  localparam logic [31:0] ID_VALUE = 32'h4451_4301;

  localparam logic [3:0] WORD_ID = 4'h0;
  localparam logic [3:0] WORD_CTRL = 4'h1;
  localparam logic [3:0] WORD_STATUS = 4'h2;
  localparam logic [3:0] WORD_ERROR = 4'h3;
  localparam logic [3:0] WORD_NUM_COLUMNS = 4'h4;
  localparam logic [3:0] WORD_NUM_BATCHES = 4'h5;
  localparam logic [3:0] WORD_ROWS_IN = 4'h6;
  localparam logic [3:0] WORD_QUOTIENTS_OUT = 4'h7;

  // REQUEST HANDSHAKE
  logic req_seen;
  logic armed;
  logic take;

  // Resets to 1, so that after a core reset a request counts only once it
  // has been seen low.
  dqc_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (req_seen)
  );

  assign take = req_seen & armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      armed <= 1'b0;
    end else if (!req_seen) begin
      ack <= 1'b0;
      armed <= 1'b1;
    end else if (armed) begin
      ack <= 1'b1;
      armed <= 1'b0;
    end
  end

  // DECODE
  logic       in_table;
  logic       in_alpha;
  logic [3:0] word;
  logic [1:0] limb;
  logic       mapped;
  logic       sel_ctrl;
  logic       sel_error;
  logic       sel_columns;
  logic       sel_batches;
  logic       sel_z;
  logic       sel_s;
  logic       read_only;
  logic       configuration;

  assign in_table = req_address[11:6] == '0;
  assign in_alpha = req_address[11];
  assign word = req_address[5:2];
  assign limb = req_address[3:2];
  assign mapped = (req_address[1:0] == 2'b00) & (in_table | in_alpha);

  assign sel_ctrl = in_table & (word == WORD_CTRL);
  assign sel_error = in_table & (word == WORD_ERROR);
  assign sel_columns = in_table & (word == WORD_NUM_COLUMNS);
  assign sel_batches = in_table & (word == WORD_NUM_BATCHES);
  assign sel_z = in_table & (word[3:2] == 2'b10);
  assign sel_s = in_table & (word[3:2] == 2'b11);

  assign read_only = in_table & ((word == WORD_ID) | (word == WORD_STATUS) | (word == WORD_ROWS_IN)
                                 | (word == WORD_QUOTIENTS_OUT));
  assign configuration = sel_ctrl | sel_columns | sel_batches | sel_z | sel_s | in_alpha;

  // REFUSAL
  logic config_valid;
  logic write_allowed;
  logic start_invalid;
  logic refuse;
  logic accept_write;

  assign config_valid = (num_columns != '0) & (num_columns <= 8'(MAX_COLUMNS)) & (num_batches != '0)
                        & ((point_z[1] | point_z[2] | point_z[3]) != '0);
  assign write_allowed = mapped & (req_strobe == 4'b1111) & !read_only & !(configuration & pass_active);
  assign start_invalid = sel_ctrl & req_write_data[0] & !config_valid;
  assign refuse = req_write ? (!write_allowed | start_invalid) : !mapped;
  assign accept_write = take & req_write & !refuse;

  // WRITE DATA
  felt_t reduced;
  logic  range_error;

  assign reduced = reduce_port(req_write_data);
  assign range_error = out_of_range(req_write_data) & (sel_z | sel_s | in_alpha);

  // CONFIGURATION REGISTERS
  logic  config_enable;
  logic  config_clk;
  felt_t staged_low;
  felt_t staged_high;
  felt_t alpha_high;
  felt_t alpha_low;

  // The gate also opens during reset, so that the synchronous reset reaches
  // these registers.
  assign config_enable = !rst_n | (accept_write & (sel_columns | sel_batches | sel_z | sel_s | in_alpha));

  dqc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      num_columns <= '0;
      num_batches <= '0;
      point_z <= '0;
      sum_s <= '0;
    end else if (accept_write) begin
      if (sel_columns) begin
        num_columns <= req_write_data[7:0];
      end
      if (sel_batches) begin
        num_batches <= req_write_data[BATCH_W-1:0];
      end
      if (sel_z) begin
        point_z[limb] <= reduced;
      end
      if (sel_s) begin
        sum_s[limb] <= reduced;
      end
    end
  end

  // ALPHA STAGING
  // Limbs 0 and 2 wait here, and limbs 1 and 3 write the 64-bit word with
  // them. The staged limbs and the word are data only, so they have no reset.
  always_ff @(posedge config_clk) begin
    if (accept_write & in_alpha) begin
      if (limb == 2'd0) begin
        staged_low <= reduced;
      end
      if (limb == 2'd2) begin
        staged_high <= reduced;
      end
      if (limb[0]) begin
        alpha_bank <= limb[1];
        alpha_address <= req_address[10:4];
        alpha_high <= reduced;
        alpha_low <= limb[1] ? staged_high : staged_low;
      end
    end
  end

  assign alpha_data = {1'b0, alpha_high, 1'b0, alpha_low};

  // PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alpha_write <= 1'b0;
      start_request <= 1'b0;
    end else begin
      alpha_write <= accept_write & in_alpha & limb[0];
      start_request <= accept_write & sel_ctrl & req_write_data[0];
    end
  end

  // ERROR FLAGS
  logic [5:0] error_flags;
  logic [5:0] error_set;
  logic [5:0] error_clear;

  assign error_set[0] = err_row_range;
  assign error_set[1] = err_row_tlast;
  assign error_set[2] = err_pq_range;
  assign error_set[3] = err_pq_tlast;
  assign error_set[4] = take & req_write & write_allowed & start_invalid;
  assign error_set[5] = accept_write & range_error;
  assign error_clear = (accept_write & sel_error) ? req_write_data[5:0] : '0;

  // A flag raised in the cycle of its clear stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (in_table) begin
      case (word)
        WORD_ID:            read_value = ID_VALUE;
        WORD_STATUS:        read_value = {30'd0, pass_done, pass_active};
        WORD_ERROR:         read_value = {26'd0, error_flags};
        WORD_NUM_COLUMNS:   read_value = {24'd0, num_columns};
        WORD_NUM_BATCHES:   read_value = {{(32 - BATCH_W){1'b0}}, num_batches};
        WORD_ROWS_IN:       read_value = {{(32 - ROW_W){1'b0}}, rows_in_count};
        WORD_QUOTIENTS_OUT: read_value = {{(32 - ROW_W){1'b0}}, quotients_out_count};
        4'h8, 4'h9, 4'hA, 4'hB: read_value = {1'b0, point_z[limb]};
        4'hC, 4'hD, 4'hE, 4'hF: read_value = {1'b0, sum_s[limb]};
        default:            read_value = '0;
      endcase
    end
  end

  // RESPONSE
  // Loaded only as ack rises, and without reset, so that they hold while the
  // bridge samples them even across a core reset.
  always_ff @(posedge clk) begin
    if (take) begin
      rsp_error <= refuse;
      rsp_read_data <= (req_write | refuse) ? '0 : read_value;
    end
  end

endmodule
