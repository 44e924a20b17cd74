// Inverses of the two last sub-chain prefixes from one extension inversion, run as a short microprogram.
module dqc_ext_inverse
  import dqc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic freeze,
  input  logic clear,
  input  logic start,
  input  ext_t prefix_even,       // P_254
  input  ext_t prefix_odd,        // P_255
  output logic idle,
  output logic result_valid,
  output ext_t inverse_even,      // P_254^-1
  output ext_t inverse_odd,       // P_255^-1
  input  logic take_even,
  input  logic take_odd
);

  // INSTRUCTIONS
  typedef enum logic [1:0] {
    OP_MUL = 2'd0,
    OP_MAC = 2'd1,
    OP_ADD = 2'd2,
    OP_SUB = 2'd3
  } opcode_t;

  typedef struct packed {
    opcode_t    opcode;
    logic [4:0] destination;
    logic [4:0] source_a;
    logic [4:0] source_b;
  } instruction_t;

  localparam int unsigned REGISTERS = 24;

  // Register numbers 24 to 26 read constants.
  localparam int unsigned K0 = 24;
  localparam int unsigned K1 = 25;
  localparam int unsigned K11 = 26;

  localparam int unsigned ACCUMULATOR = 23;
  localparam logic [30:0] EXPONENT = P - 31'd2;

  localparam logic [7:0] FERMAT_START = 8'd35;
  localparam logic [7:0] FERMAT_END = 8'd98;
  localparam logic [7:0] PROGRAM_END = 8'd148;

  function automatic instruction_t word(opcode_t opcode, int unsigned destination, int unsigned source_a,
                                        int unsigned source_b);
    return '{opcode, 5'(destination), 5'(source_a), 5'(source_b)};
  endfunction

  function automatic int unsigned fermat_base(logic [7:0] step);
    return step[0] ? 9 : 8;
  endfunction

  // Registers 0-3 hold u = P_254 and 4-7 v = P_255 throughout. The comments give
  // the value that each instruction leaves in its destination.
  function automatic instruction_t program_word(logic [7:0] address);
    logic [7:0] offset;
    logic [7:0] step;
    if (address < FERMAT_START) begin
      case (address)
        // a = u v, with 11 folded into v1..v3
        8'd0:    return word(OP_MUL, 8, 5, K11);      // 11 v1
        8'd1:    return word(OP_MUL, 9, 6, K11);      // 11 v2
        8'd2:    return word(OP_MUL, 10, 7, K11);     // 11 v3
        8'd3:    return word(OP_MUL, 12, 0, 4);
        8'd4:    return word(OP_MUL, 13, 0, 5);
        8'd5:    return word(OP_MUL, 14, 0, 6);
        8'd6:    return word(OP_MUL, 15, 0, 7);
        8'd7:    return word(OP_MAC, 12, 1, 10);
        8'd8:    return word(OP_MAC, 13, 1, 4);
        8'd9:    return word(OP_MAC, 14, 1, 5);
        8'd10:   return word(OP_MAC, 15, 1, 6);
        8'd11:   return word(OP_MAC, 12, 2, 9);
        8'd12:   return word(OP_MAC, 13, 2, 10);
        8'd13:   return word(OP_MAC, 14, 2, 4);
        8'd14:   return word(OP_MAC, 15, 2, 5);
        8'd15:   return word(OP_MAC, 12, 3, 8);
        8'd16:   return word(OP_MAC, 13, 3, 9);
        8'd17:   return word(OP_MAC, 14, 3, 10);
        8'd18:   return word(OP_MAC, 15, 3, 4);       // a0..a3 in 12..15

        // norm to F_p2, n = (a0 + a2 Y)^2 - Y (a1 + a3 Y)^2 with Y = X^2
        8'd19:   return word(OP_SUB, 9, K0, K11);     // -11
        8'd20:   return word(OP_ADD, 16, 9, 9);       // -22
        8'd21:   return word(OP_MUL, 8, 14, K11);     // 11 a2
        8'd22:   return word(OP_MUL, 10, 15, 16);     // -22 a3
        8'd23:   return word(OP_MUL, 11, 15, 9);      // -11 a3
        8'd24:   return word(OP_SUB, 17, K0, 13);     // -a1
        8'd25:   return word(OP_ADD, 18, 12, 12);     // 2 a0
        8'd26:   return word(OP_MUL, 19, 12, 12);
        8'd27:   return word(OP_MUL, 20, 18, 14);
        8'd28:   return word(OP_MAC, 19, 8, 14);
        8'd29:   return word(OP_MAC, 20, 17, 13);
        8'd30:   return word(OP_MAC, 19, 13, 10);     // n0
        8'd31:   return word(OP_MAC, 20, 11, 15);     // n1

        // norm to F_p, m = n0^2 - 11 n1^2
        8'd32:   return word(OP_MUL, 22, 20, 9);      // -11 n1
        8'd33:   return word(OP_MUL, 21, 19, 19);
        default: return word(OP_MAC, 21, 22, 20);     // m
      endcase
    end else if (address < FERMAT_END) begin
      // m^(p-2), squaring from the low bit up. The squares alternate between
      // registers 8 and 9 so that each product into the accumulator reads a finished one.
      offset = address - FERMAT_START;
      step = (offset - 8'd2) >> 1;
      case (offset)
        8'd0:    return word(OP_ADD, 8, 21, K0);
        8'd1:    return word(OP_ADD, ACCUMULATOR, K1, K0);
        default: begin
          if (offset == 8'd62) begin
            return word(OP_MUL, ACCUMULATOR, ACCUMULATOR, fermat_base(8'd30));
          end else if (offset[0]) begin
            return word(OP_MUL, ACCUMULATOR, ACCUMULATOR, EXPONENT[step[4:0]] ? fermat_base(step) : K1);
          end else begin
            return word(OP_MUL, fermat_base(step + 8'd1), fermat_base(step), fermat_base(step));
          end
        end
      endcase
    end else begin
      offset = address - FERMAT_END;
      case (offset)
        // w = n^-1 = (n0 - n1 Y) / m
        8'd0:    return word(OP_SUB, 17, K0, 20);     // -n1
        8'd1:    return word(OP_MUL, 10, 19, ACCUMULATOR);    // w0
        8'd2:    return word(OP_MUL, 11, 17, ACCUMULATOR);    // w1
        8'd3:    return word(OP_MUL, 16, 11, K11);    // 11 w1

        // b = a^-1 = (a0 + a2 Y - X (a1 + a3 Y)) w
        8'd4:    return word(OP_SUB, 17, K0, 10);     // -w0
        8'd5:    return word(OP_SUB, 18, K0, 11);     // -w1
        8'd6:    return word(OP_SUB, 19, K0, 16);     // -11 w1
        8'd7:    return word(OP_MUL, 20, 12, 10);
        8'd8:    return word(OP_MUL, 22, 12, 11);
        8'd9:    return word(OP_MUL, 21, 13, 17);
        8'd10:   return word(OP_MUL, 23, 13, 18);
        8'd11:   return word(OP_MAC, 20, 14, 16);     // b0
        8'd12:   return word(OP_MAC, 22, 14, 10);     // b2
        8'd13:   return word(OP_MAC, 21, 15, 19);     // b1
        8'd14:   return word(OP_MAC, 23, 15, 17);     // b3

        // b v into 16..19 and b u into 8..11, with 11 folded into b1..b3
        8'd15:   return word(OP_MUL, 12, 21, K11);    // 11 b1
        8'd16:   return word(OP_MUL, 13, 22, K11);    // 11 b2
        8'd17:   return word(OP_MUL, 14, 23, K11);    // 11 b3
        8'd18:   return word(OP_MUL, 16, 20, 4);
        8'd19:   return word(OP_MUL, 17, 20, 5);
        8'd20:   return word(OP_MUL, 18, 20, 6);
        8'd21:   return word(OP_MUL, 19, 20, 7);
        8'd22:   return word(OP_MUL, 8, 20, 0);
        8'd23:   return word(OP_MUL, 9, 20, 1);
        8'd24:   return word(OP_MUL, 10, 20, 2);
        8'd25:   return word(OP_MUL, 11, 20, 3);
        8'd26:   return word(OP_MAC, 16, 12, 7);
        8'd27:   return word(OP_MAC, 17, 21, 4);
        8'd28:   return word(OP_MAC, 18, 21, 5);
        8'd29:   return word(OP_MAC, 19, 21, 6);
        8'd30:   return word(OP_MAC, 8, 12, 3);
        8'd31:   return word(OP_MAC, 9, 21, 0);
        8'd32:   return word(OP_MAC, 10, 21, 1);
        8'd33:   return word(OP_MAC, 11, 21, 2);
        8'd34:   return word(OP_MAC, 16, 13, 6);
        8'd35:   return word(OP_MAC, 17, 13, 7);
        8'd36:   return word(OP_MAC, 18, 22, 4);
        8'd37:   return word(OP_MAC, 19, 22, 5);
        8'd38:   return word(OP_MAC, 8, 13, 2);
        8'd39:   return word(OP_MAC, 9, 13, 3);
        8'd40:   return word(OP_MAC, 10, 22, 0);
        8'd41:   return word(OP_MAC, 11, 22, 1);
        8'd42:   return word(OP_MAC, 16, 14, 5);
        8'd43:   return word(OP_MAC, 17, 14, 6);
        8'd44:   return word(OP_MAC, 18, 14, 7);
        8'd45:   return word(OP_MAC, 19, ACCUMULATOR, 4);
        8'd46:   return word(OP_MAC, 8, 14, 1);
        8'd47:   return word(OP_MAC, 9, 14, 2);
        8'd48:   return word(OP_MAC, 10, 14, 3);
        default: return word(OP_MAC, 11, ACCUMULATOR, 0);
      endcase
    end
  endfunction

  // SEQUENCER
  typedef enum logic [1:0] {
    STATE_IDLE = 2'd0,
    STATE_RUN  = 2'd1,
    STATE_DONE = 2'd2
  } state_t;

  // The instruction is also held with its register numbers decoded one-hot,
  // so that the operand reads and the hazard check start at a register.
  typedef struct packed {
    logic [K11:0]         source_a;
    logic [K11:0]         source_b;
    logic [REGISTERS-1:0] destination;
  } selects_t;

  function automatic selects_t decode(instruction_t encoded);
    selects_t decoded;
    decoded.source_a = (K11 + 1)'(1) << encoded.source_a;
    decoded.source_b = (K11 + 1)'(1) << encoded.source_b;
    decoded.destination = REGISTERS'(1) << encoded.destination;
    return decoded;
  endfunction

  state_t       state;
  logic [7:0]   pc;
  instruction_t instruction;
  selects_t     selects;
  logic         issued_all;
  logic         taken_even;
  logic         taken_odd;
  logic [REGISTERS-1:0] pending;

  felt_t registers [REGISTERS];
  felt_t operand_a;
  felt_t operand_b;
  logic  hazard;
  logic  issue;
  logic  is_product;
  logic  load;

  function automatic felt_t read_register(logic [K11:0] select, felt_t file [REGISTERS]);
    felt_t value;
    value = select[K1] ? 31'd1 : (select[K11] ? NONRESIDUE : '0);
    for (int index = 0; index < REGISTERS; index++) begin
      if (select[index]) begin
        value = value | file[index];
      end
    end
    return value;
  endfunction

  // The freeze enters only the register and clock-gate enables: load, issue
  // and write-back are formed without it.
  assign load = start && idle;
  assign operand_a = read_register(selects.source_a, registers);
  assign operand_b = read_register(selects.source_b, registers);
  assign issue = (state == STATE_RUN) && !issued_all && !hazard;
  assign is_product = (instruction.opcode == OP_MUL) || (instruction.opcode == OP_MAC);

  // PRODUCT ISSUE
  logic  product_valid;
  felt_t product_a;
  felt_t product_b;
  logic  product_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (!freeze) begin
      product_valid <= issue && is_product;
    end
  end

  dqc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (issue && is_product && !freeze),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_a <= operand_a;
    product_b <= operand_b;
  end

  // MULTIPLIER
  logic  result_ready;
  felt_t result;

  dqc_bb_mul u_multiplier (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (freeze),
    .in_valid  (product_valid),
    .a         (product_a),
    .b         (product_b),
    .out_valid (result_ready),
    .product   (result)
  );

  // Destination and accumulate flag, one entry per register stage from issue to result.
  typedef struct packed {
    logic       accumulate;
    logic [4:0] destination;
  } tag_t;

  tag_t                 tags [MUL_LATENCY + 1];
  logic [REGISTERS-1:0] retire_select;   // tags[MUL_LATENCY].destination, one-hot

  always_ff @(posedge clk) begin
    if (!freeze && (issue || pending != '0)) begin
      tags[0] <= '{instruction.opcode == OP_MAC, instruction.destination};
      for (int stage = 1; stage <= MUL_LATENCY; stage++) begin
        tags[stage] <= tags[stage-1];
      end
      retire_select <= REGISTERS'(1) << tags[MUL_LATENCY-1].destination;
    end
  end

  // WRITE-BACK
  tag_t  retire;
  logic  write_back;
  felt_t write_back_value;
  felt_t alu_value;

  assign retire = tags[MUL_LATENCY];
  assign write_back = result_ready;
  assign write_back_value = retire.accumulate ? add_mod(result, read_register({3'b0, retire_select}, registers)) : result;
  assign alu_value = (instruction.opcode == OP_SUB) ? sub_mod(operand_a, operand_b) : add_mod(operand_a, operand_b);

  for (genvar index = 0; index < REGISTERS; index++) begin : g_register
    logic  write_alu;
    logic  write_result;
    logic  write_enable;
    logic  register_clk;
    felt_t next_value;
    felt_t held;

    assign write_alu = issue && !is_product && selects.destination[index];
    assign write_result = write_back && retire_select[index];
    assign write_enable = write_alu || write_result || (load && index < 8);

    always_comb begin
      if (load) begin
        next_value = (index < 4) ? prefix_even[index % 4] : prefix_odd[index % 4];
      end else if (write_result) begin
        next_value = write_back_value;
      end else begin
        next_value = alu_value;
      end
    end

    dqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && !freeze),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
      held <= next_value;
    end

    assign registers[index] = held;
  end

  // CONTROL
  // A clear leaves the pending flags to the products still in the multiplier,
  // and the next start waits for them.
  logic [REGISTERS-1:0] pending_next;

  always_comb begin
    for (int index = 0; index < REGISTERS; index++) begin
      pending_next[index] = (pending[index] && !(write_back && retire_select[index]))
                         || (issue && is_product && selects.destination[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (!freeze) begin
      pending <= pending_next;
    end
  end

  // The hazard of the instruction that is current in the next cycle is
  // registered, so that issue starts at registers. It equals the hazard of
  // the current instruction, but in the idle cycle after a clear.
  selects_t selects_next;
  logic     hazard_next;

  always_comb begin
    selects_next = selects;
    if (state == STATE_IDLE && load) begin
      selects_next = decode(program_word(8'd0));
    end
    if (state == STATE_RUN && issue) begin
      selects_next = decode(program_word(pc + 8'd1));
    end
  end

  assign hazard_next = |(selects_next.source_a[REGISTERS-1:0] & pending_next)
                    || |(selects_next.source_b[REGISTERS-1:0] & pending_next)
                    || |(selects_next.destination & pending_next);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      hazard <= 1'b1;
    end else if (!freeze) begin
      hazard <= hazard_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= STATE_IDLE;
      pc <= '0;
      instruction <= program_word(8'd0);
      selects <= decode(program_word(8'd0));
      issued_all <= 1'b0;
      taken_even <= 1'b0;
      taken_odd <= 1'b0;
    end else if (!freeze) begin

      case (state)
        STATE_IDLE: begin
          if (load) begin
            state <= STATE_RUN;
            pc <= '0;
            instruction <= program_word(8'd0);
            selects <= decode(program_word(8'd0));
            issued_all <= 1'b0;
          end
        end
        STATE_RUN: begin
          if (issue) begin
            pc <= pc + 8'd1;
            instruction <= program_word(pc + 8'd1);
            selects <= decode(program_word(pc + 8'd1));
            issued_all <= (pc == PROGRAM_END - 8'd1);
          end
          if (issued_all && pending == '0) begin
            state <= STATE_DONE;
            taken_even <= 1'b0;
            taken_odd <= 1'b0;
          end
        end
        default: begin
          if ((taken_even || take_even) && (taken_odd || take_odd)) begin
            state <= STATE_IDLE;
          end else begin
            taken_even <= taken_even || take_even;
            taken_odd <= taken_odd || take_odd;
          end
        end
      endcase
    end
  end

  assign idle = (state == STATE_IDLE) && (pending == '0);
  assign result_valid = (state == STATE_DONE);

  for (genvar limb = 0; limb < 4; limb++) begin : g_result
    assign inverse_even[limb] = registers[16 + limb];
    assign inverse_odd[limb] = registers[8 + limb];
  end

endmodule
