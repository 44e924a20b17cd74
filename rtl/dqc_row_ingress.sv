// Row stream ingress: skid buffer, column split, range and TLAST checks, point FIFO.
module dqc_row_ingress
  import dqc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               freeze,
  input  logic               pass_start,
  input  logic               pass_active,
  input  logic [7:0]         num_columns,
  input  logic [BATCH_W-1:0] num_batches,

  input  logic [63:0]        s_axis_row_tdata,
  input  logic [31:0]        s_axis_row_tuser,
  input  logic               s_axis_row_tlast,
  input  logic               s_axis_row_tvalid,
  output logic               s_axis_row_tready,

  output logic               column_valid,
  input  logic               column_ready,
  output felt_t              column_value,
  output logic               column_last,

  output logic               point_valid,
  input  logic               point_ready,
  output felt_t              point_x,

  output logic               row_accepted,
  output logic               err_range,
  output logic               err_tlast
);

  typedef struct packed {
    logic [63:0] data;
    logic [31:0] point;
    logic        tlast;
    logic        first;   // first beat of a row by our own count
    logic        last;    // last beat of a row by our own count
  } beat_t;

  // BEAT COUNT AT THE PORT
  logic             beat_accept;
  logic [5:0]       beat_index;
  logic [5:0]       last_beat_index;
  logic             beat_first;
  logic             beat_final;
  logic [ROW_W-1:0] rows_taken;
  logic [ROW_W-1:0] row_limit;
  logic             rows_open;
  logic             closing_row;

  assign beat_accept = s_axis_row_tvalid && s_axis_row_tready;
  assign last_beat_index = 6'((num_columns - 8'd1) >> 1);
  assign beat_first = beat_index == 6'd0;
  assign beat_final = beat_index == last_beat_index;
  assign row_limit = {num_batches, 8'd0};
  assign rows_open = rows_taken != row_limit;
  assign closing_row = rows_taken + 1'b1 == row_limit;

  // Every pass ends on a whole row, so only the row count needs the start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (beat_accept) begin
      beat_index <= beat_final ? 6'd0 : beat_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      rows_taken <= '0;
    end else if (beat_accept && beat_final) begin
      rows_taken <= rows_taken + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_accepted <= 1'b0;
    end else begin
      row_accepted <= beat_accept && beat_final;
    end
  end

  // SKID BUFFER
  // The head always sits in entry 0, so the checks behind it start at a
  // register and the port data meets the entry select instead.
  beat_t      incoming;
  beat_t      head;
  beat_t      spare;
  logic [1:0] skid_count;
  logic [1:0] skid_after_pop;
  logic       skid_pop;
  logic       skid_room;
  logic       head_load;
  logic       spare_load;
  logic       head_clk;
  logic       spare_clk;

  assign incoming.data = s_axis_row_tdata;
  assign incoming.point = s_axis_row_tuser;
  assign incoming.tlast = s_axis_row_tlast;
  assign incoming.first = beat_first;
  assign incoming.last = beat_final;

  assign skid_after_pop = skid_count - {1'b0, skid_pop};
  assign skid_room = beat_accept ? skid_after_pop == 2'd0 : skid_after_pop != 2'd2;
  assign head_load = (skid_pop && skid_count[1]) || (beat_accept && skid_after_pop == 2'd0);
  assign spare_load = beat_accept && skid_after_pop != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_after_pop + {1'b0, beat_accept};
    end
  end

  dqc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  dqc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_count[1] ? spare : incoming;
  end

  always_ff @(posedge spare_clk) begin
    spare <= incoming;
  end

  // TREADY
  // The port only selects between two precomputed row-limit results, to keep
  // the path from TVALID short. TREADY falls with the reset itself rather
  // than at the next edge, so that no beat is taken into logic in reset.
  logic row_tready;
  logic rows_open_after;

  assign rows_open_after = (beat_accept && beat_final) ? rows_open && !closing_row : rows_open;
  assign s_axis_row_tready = row_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_tready <= 1'b0;
    end else begin
      row_tready <= pass_active && rows_open_after && skid_room;
    end
  end

  // COLUMN SPLIT
  logic        high_half;     // the head beat's column 2k+1 goes next
  logic        beat_done;
  logic        row_first_column;
  logic [31:0] column_word;
  logic        column_taken;
  logic        column_free;
  logic        point_room;
  logic        split_step;   // a split without the freeze, for next-state logic
  logic        split_move;
  logic        point_push;

  assign beat_done = high_half || (head.last && num_columns[0]);
  assign row_first_column = head.first && !high_half;
  assign column_word = high_half ? head.data[63:32] : head.data[31:0];
  assign column_taken = column_valid && column_ready;
  assign column_free = !column_valid || column_taken;
  assign split_step = skid_count != 2'd0 && column_free && (!row_first_column || point_room);
  assign split_move = split_step && !freeze;
  assign point_push = split_move && row_first_column;
  assign skid_pop = split_move && beat_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_half <= 1'b0;
    end else if (split_move) begin
      high_half <= !beat_done;
    end
  end

  // ERROR PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_range <= 1'b0;
      err_tlast <= 1'b0;
    end else begin
      err_range <= split_move && (out_of_range(column_word) || (row_first_column && out_of_range(head.point)));
      err_tlast <= skid_pop && (head.tlast != head.last);
    end
  end

  // COLUMN REGISTER
  logic column_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else if (!freeze) begin
      if (split_step) begin
        column_valid <= 1'b1;
      end else if (column_taken) begin
        column_valid <= 1'b0;
      end
    end
  end

  dqc_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (split_move),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_value <= reduce_port(column_word);
    column_last <= head.last && beat_done;
  end

  // POINT FIFO
  felt_t      point_entry [4];
  logic [2:0] point_count;
  logic [1:0] point_write_index;
  logic [1:0] point_read_index;
  logic       point_pop;

  assign point_room = point_count != 3'd4;
  assign point_valid = point_count != 3'd0;
  assign point_pop = point_valid && point_ready;
  assign point_x = point_entry[point_read_index];

  for (genvar entry = 0; entry < 4; entry++) begin : g_point
    logic entry_clk;

    dqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (point_push && point_write_index == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    felt_t value;

    always_ff @(posedge entry_clk) begin
      value <= reduce_port(head.point);
    end

    assign point_entry[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_count <= '0;
      point_write_index <= '0;
      point_read_index <= '0;
    end else if (!freeze) begin
      point_count <= point_count + {2'b0, split_step && row_first_column} - {2'b0, point_pop};
      if (point_push) begin
        point_write_index <= point_write_index + 1'b1;
      end
      if (point_pop) begin
        point_read_index <= point_read_index + 1'b1;
      end
    end
  end

endmodule
