// Frame counter, work decisions, SRAM slots and interlocks of the batch inverter.
module dqc_frame_scheduler
  import dqc_pkg::*;
#(
  parameter int unsigned MULTIPLIERS = 3,
  localparam int unsigned FRAME = frame_cycles(MULTIPLIERS)
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       freeze,
  input  logic       pass_start,

  // INGRESS, COMBINER AND QUOTIENT STAGE
  input  logic       point_valid,
  output logic       point_ready,
  input  logic       rowsum_valid,
  output logic       rowsum_ready,
  input  logic       t_taken,

  // INVERSE UNIT
  input  logic       inverse_idle,
  input  logic       inverse_ready,
  output logic       inverse_start,
  output logic       take_even,
  output logic       take_odd,

  // FRAME AND OPERAND SELECTION
  output logic [FRAME-1:0] frame_phase,   // one-hot cycle of the frame
  output logic       frame_advance,
  // The parity and first flags come in four equal copies, one per limb of
  // the operands that they select.
  output logic       forward_valid,
  output logic [3:0] forward_parity,
  output logic [3:0] forward_first,
  output logic       backward_valid,
  output logic [3:0] backward_parity,
  output logic       backward_first,
  output logic       quotient_valid,
  output logic [3:0] quotient_parity,

  // SNAPSHOTS
  output logic       backward_snapshot_load,
  output logic       backward_snapshot_first,
  output logic       forward_snapshot_load,
  output logic       rowsum_snapshot_load,

  // SRAMS
  output logic [1:0] point_enable,
  output logic       point_write,
  output logic [7:0] point_address,
  output logic [1:0] prefix_enable,
  output logic       prefix_write,
  output logic [7:0] prefix_address,
  output logic       prefix_write_parity,
  output logic [1:0] rowsum_enable,
  output logic       rowsum_write,
  output logic [7:0] rowsum_address,
  output logic       point_captured,
  output logic       point_captured_bank,
  output logic       prefix_captured,
  output logic       prefix_captured_bank,
  output logic       rowsum_captured,
  output logic       rowsum_captured_bank
);

  // FRAME SLOTS
  localparam int unsigned DECIDE_CYCLE = 0;
  localparam int unsigned POINT_READ_CYCLE = 1;
  localparam int unsigned PREFIX_READ_CYCLE = 2;
  localparam int unsigned ROWSUM_READ_CYCLE = 3;
  localparam int unsigned POINT_WRITE_CYCLE = FRAME - 3;
  localparam int unsigned PREFIX_WRITE_CYCLE = FRAME - 2;
  localparam int unsigned ROWSUM_WRITE_CYCLE = FRAME - 1;

  // The snapshot moves one cycle before the frame ends, because the operands
  // for cycle 0 are selected and registered in the last cycle of the frame.
  localparam int unsigned SNAPSHOT_CYCLE = FRAME - 2;

  // Two batches of slots are in use at once.
  localparam logic [ROW_W:0] SLOT_WINDOW = (ROW_W + 1)'(2 * ROWS_PER_BATCH);

  // COUNTERS
  logic [ROW_W-1:0]   forward_index;   // global row of the next forward product
  logic [BATCH_W-1:0] backward_batch;
  logic [7:0]         backward_row;
  logic [ROW_W-1:0]   rowsum_index;    // global row of the next row-sum write
  logic [ROW_W-1:0]   released;        // rows whose slots have all been read
  logic [2:0]         backward_issued; // backward rows decided, modulo 8
  logic [2:0]         t_returned;      // t values taken, modulo 8
  logic [BATCH_W-1:0] inverses_started;
  logic               chain_complete;  // P_254 and P_255 wait for the inverse unit

  // DECISIONS
  // next: decided at cycle 0 for the following frame
  // current: the frame whose operands are being selected
  // previous: the forward row whose result is written in this frame
  logic               next_forward;
  logic [ROW_W-1:0]   next_forward_index;
  logic               next_backward;
  logic [BATCH_W-1:0] next_backward_batch;
  logic [7:0]         next_backward_row;
  logic               current_forward;
  logic [ROW_W-1:0]   current_forward_index;
  logic               current_backward;
  logic [BATCH_W-1:0] current_backward_batch;
  logic [7:0]         current_backward_row;
  logic               current_backward_first;
  logic [3:0]         current_backward_parity;
  logic [3:0]         current_forward_first;
  logic [3:0]         current_forward_parity;
  logic               current_quotient;
  logic [3:0]         current_quotient_parity;
  logic               previous_forward;
  logic [ROW_W-1:0]   previous_forward_index;

  // FRAME ADVANCE
  // Every decision below is formed without the freeze, which enters only the
  // register and clock-gate enables, at their last gate.
  logic forward_go;
  logic backward_go;
  logic rowsum_allowed;
  logic frame_busy;
  logic frame_step;
  logic advance;
  logic decide;
  logic decide_step;
  logic at_snapshot;

  // A write of global row g waits until g < released + 512. The comparisons
  // are registered: a stale answer only delays a write, because released
  // never falls and each index moves at most once a frame.
  logic forward_window;
  logic rowsum_window;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      forward_window <= 1'b0;
      rowsum_window <= 1'b0;
    end else begin
      forward_window <= ({1'b0, forward_index} < {1'b0, released} + SLOT_WINDOW);
      rowsum_window <= ({1'b0, rowsum_index} < {1'b0, released} + SLOT_WINDOW);
    end
  end

  // Rows 0 and 1 overwrite the chain registers that hold the previous batch's
  // P_254 and P_255. They may go once the inverse unit has taken them, or while
  // it is idle: it then takes them at the prefix write slot of row 255, which
  // comes before the product of row 0 lands. Both this test and the batch test
  // of the backward pass are registered. Their inputs change only at a decision,
  // at most once a frame, or towards a go: an index or a batch count rises, the
  // inverse unit becomes idle, or it starts as inverses_started rises.
  logic chain_free;
  logic batch_complete;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      chain_free <= 1'b1;
      batch_complete <= 1'b0;
    end else begin
      chain_free <= (inverses_started == forward_index[ROW_W-1:8])
                 || (inverses_started + BATCH_W'(1) == forward_index[ROW_W-1:8] && inverse_idle);
      batch_complete <= (rowsum_index[ROW_W-1:8] > backward_batch);
    end
  end

  assign forward_go = point_valid
                   && forward_window
                   && (forward_index[7:1] != 7'd0 || chain_free);

  assign backward_go = (backward_issued - t_returned != 3'd4)
                    && batch_complete
                    && (backward_row < 8'd254 || inverse_ready);

  assign rowsum_allowed = rowsum_window;

  // The counter rests at cycle 0 while there is nothing to do, so that an
  // idle pass toggles no data register.
  assign frame_busy = current_forward || current_backward || current_quotient || previous_forward
                   || forward_go || backward_go || (rowsum_valid && rowsum_allowed);
  assign frame_step = !frame_phase[DECIDE_CYCLE] || frame_busy;
  assign decide_step = frame_phase[DECIDE_CYCLE] && frame_busy;
  assign advance = frame_step && !freeze;
  assign decide = decide_step && !freeze;
  assign at_snapshot = frame_phase[SNAPSHOT_CYCLE] && !freeze;
  assign frame_advance = advance;

  // The handshakes carry no freeze: every receiver applies its own copy.
  assign point_ready = decide_step && forward_go;
  assign take_odd = decide_step && backward_go && (backward_row == 8'd255);
  assign take_even = decide_step && backward_go && (backward_row == 8'd254);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      frame_phase <= FRAME'(1);
    end else if (advance) begin
      frame_phase <= {frame_phase[FRAME-2:0], frame_phase[FRAME-1]};
    end
  end

  // DECISION AND COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      forward_index <= '0;
      backward_batch <= '0;
      backward_row <= 8'd255;
      next_forward <= 1'b0;
      next_backward <= 1'b0;
    end else if (decide) begin
      next_forward <= forward_go;
      next_backward <= backward_go;
      if (forward_go) begin
        forward_index <= forward_index + ROW_W'(1);
      end
      if (backward_go) begin
        backward_row <= backward_row - 8'd1;
        if (backward_row == 8'd0) begin
          backward_batch <= backward_batch + BATCH_W'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      next_forward_index <= forward_index;
      next_backward_batch <= backward_batch;
      next_backward_row <= backward_row;
    end
  end

  // T CREDITS
  // Four t buffer entries: a backward row goes while fewer than four of its
  // results wait there. Two counters keep the freeze out of the count itself.
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      backward_issued <= '0;
    end else if (decide && backward_go) begin
      backward_issued <= backward_issued + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      t_returned <= '0;
    end else if (t_taken) begin
      t_returned <= t_returned + 3'd1;
    end
  end

  // FRAME HANDOVER
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      current_forward <= 1'b0;
      current_backward <= 1'b0;
      current_quotient <= 1'b0;
      previous_forward <= 1'b0;
    end else if (at_snapshot) begin
      current_forward <= next_forward;
      current_backward <= next_backward;
      current_quotient <= current_backward;
      previous_forward <= current_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (at_snapshot) begin
      current_forward_index <= next_forward_index;
      current_backward_batch <= next_backward_batch;
      current_backward_row <= next_backward_row;
      current_quotient_parity <= current_backward_parity;
      current_backward_first <= (next_backward_row[7:1] == 7'd0);
      current_backward_parity <= {4{next_backward_row[0]}};
      current_forward_first <= {4{next_forward_index[7:1] == 7'd0}};
      current_forward_parity <= {4{next_forward_index[0]}};
      previous_forward_index <= current_forward_index;
    end
  end

  assign forward_valid = current_forward;
  assign forward_parity = current_forward_parity;
  assign forward_first = current_forward_first;
  assign backward_valid = current_backward;
  assign backward_parity = current_backward_parity;
  assign backward_first = current_backward_first;
  assign quotient_valid = current_quotient;
  assign quotient_parity = current_quotient_parity;

  assign backward_snapshot_load = at_snapshot && next_backward;
  assign backward_snapshot_first = (next_backward_row[7:1] == 7'd0);
  assign forward_snapshot_load = at_snapshot && next_forward;
  assign rowsum_snapshot_load = at_snapshot && current_backward;

  // POINT SRAM
  // The read and write slots never fall on cycle 0, so they need no frame_step.
  logic       point_read;
  logic       point_store;
  logic [1:0] point_request;

  assign point_read = frame_phase[POINT_READ_CYCLE] && next_backward;
  assign point_store = frame_phase[POINT_WRITE_CYCLE] && next_forward;
  assign point_write = point_store;
  assign point_enable = point_request & {2{!freeze}};

  always_comb begin
    point_request = '0;
    point_address = slot_address(next_backward_batch, next_backward_row);
    if (point_store) begin
      point_request[next_forward_index[8]] = 1'b1;
      point_address = slot_address(next_forward_index[ROW_W-1:8], next_forward_index[7:0]);
    end else if (point_read) begin
      point_request[next_backward_batch[0]] = 1'b1;
    end
  end

  // PREFIX SRAM
  logic       prefix_read;
  logic       prefix_store;
  logic [1:0] prefix_request;

  assign prefix_read = frame_phase[PREFIX_READ_CYCLE] && next_backward && (next_backward_row[7:1] != 7'd0);
  assign prefix_store = frame_phase[PREFIX_WRITE_CYCLE] && previous_forward;
  assign prefix_write = prefix_store;
  assign prefix_write_parity = previous_forward_index[0];
  assign prefix_enable = prefix_request & {2{!freeze}};

  always_comb begin
    prefix_request = '0;
    prefix_address = slot_address(next_backward_batch, next_backward_row - 8'd2);
    if (prefix_store) begin
      prefix_request[previous_forward_index[8]] = 1'b1;
      prefix_address = slot_address(previous_forward_index[ROW_W-1:8], previous_forward_index[7:0]);
    end else if (prefix_read) begin
      prefix_request[next_backward_batch[0]] = 1'b1;
    end
  end

  // ROW-SUM SRAM
  logic       rowsum_read;
  logic [1:0] rowsum_request;

  assign rowsum_read = frame_phase[ROWSUM_READ_CYCLE] && current_backward;
  assign rowsum_ready = frame_phase[ROWSUM_WRITE_CYCLE] && rowsum_allowed;
  assign rowsum_write = rowsum_ready && rowsum_valid;
  assign rowsum_enable = rowsum_request & {2{!freeze}};

  always_comb begin
    rowsum_request = '0;
    rowsum_address = slot_address(current_backward_batch, current_backward_row);
    if (rowsum_write) begin
      rowsum_request[rowsum_index[8]] = 1'b1;
      rowsum_address = slot_address(rowsum_index[ROW_W-1:8], rowsum_index[7:0]);
    end else if (rowsum_read) begin
      rowsum_request[current_backward_batch[0]] = 1'b1;
    end
  end

  // Every slot of a row has been read once its row sum has.
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      rowsum_index <= '0;
    end else if (rowsum_write && !freeze) begin
      rowsum_index <= rowsum_index + ROW_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      released <= '0;
    end else if (rowsum_read && !freeze) begin
      released <= released + ROW_W'(1);
    end
  end

  // CAPTURE FLAGS
  // These run through the freeze: each read is caught on the next edge. A
  // frozen read slot reloads a bank with the value that it already holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_captured <= 1'b0;
      prefix_captured <= 1'b0;
      rowsum_captured <= 1'b0;
    end else begin
      point_captured <= point_read && !freeze;
      prefix_captured <= prefix_read && !freeze;
      rowsum_captured <= rowsum_read && !freeze;
    end
  end

  always_ff @(posedge clk) begin
    if (point_read) begin
      point_captured_bank <= next_backward_batch[0];
    end
    if (prefix_read) begin
      prefix_captured_bank <= next_backward_batch[0];
    end
    if (rowsum_read) begin
      rowsum_captured_bank <= current_backward_batch[0];
    end
  end

  // INVERSE HAND-OFF
  // P_255 is complete by the prefix write slot of row 255. The inverse unit
  // applies its own freeze to the start.
  assign inverse_start = chain_complete && inverse_idle;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      chain_complete <= 1'b0;
      inverses_started <= '0;
    end else if (!freeze) begin
      if (inverse_start) begin
        chain_complete <= 1'b0;
        inverses_started <= inverses_started + BATCH_W'(1);
      end
      if (prefix_store && previous_forward_index[7:0] == 8'd255) begin
        chain_complete <= 1'b1;
      end
    end
  end

endmodule
