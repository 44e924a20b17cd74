// Quotient stage: partial-quotient skid, t buffer, final add and the quotient stream master.
module dqc_quotient_stage
  import dqc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               freeze,
  input  logic               pass_start,
  input  logic               pass_active,
  input  logic [BATCH_W-1:0] num_batches,

  input  logic               t_valid,
  input  ext_t               t_value,
  output logic               t_taken,

  input  logic [127:0]       s_axis_pq_tdata,
  input  logic               s_axis_pq_tlast,
  input  logic               s_axis_pq_tvalid,
  output logic               s_axis_pq_tready,

  output logic [127:0]       m_axis_q_tdata,
  output logic               m_axis_q_tlast,
  output logic               m_axis_q_tvalid,
  input  logic               m_axis_q_tready,

  output logic               quot_valid_next,
  output logic               quotient_sent,
  output logic               err_range,
  output logic               err_tlast
);

  typedef struct packed {
    logic [127:0] data;
    logic         tlast;
    logic         batch_end;  // 256th beat of a batch by our own count
  } beat_t;

  // BEAT COUNT AT THE PORT
  logic             beat_accept;
  logic [ROW_W-1:0] beats_taken;
  logic [ROW_W-1:0] beat_limit;
  logic             beats_open;
  logic             closing_beat;

  assign beat_accept = s_axis_pq_tvalid && s_axis_pq_tready;
  assign beat_limit = {num_batches, 8'd0};
  assign beats_open = beats_taken != beat_limit;
  assign closing_beat = beats_taken + 1'b1 == beat_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      beats_taken <= '0;
    end else if (beat_accept) begin
      beats_taken <= beats_taken + 1'b1;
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

  assign incoming.data = s_axis_pq_tdata;
  assign incoming.tlast = s_axis_pq_tlast;
  assign incoming.batch_end = beats_taken[7:0] == 8'hFF;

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
  // Both handshakes at the ports fall with the reset itself rather than at
  // the next edge, so that no beat moves while the logic behind it is in reset.
  logic pq_tready;
  logic beats_open_after;

  assign beats_open_after = beat_accept ? beats_open && !closing_beat : beats_open;
  assign s_axis_pq_tready = pq_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pq_tready <= 1'b0;
    end else begin
      pq_tready <= pass_active && beats_open_after && skid_room;
    end
  end

  // PARTIAL QUOTIENT CHECK
  logic  partial_valid;
  ext_t  partial;
  logic  partial_clk;
  logic  out_of_range_limb;
  logic  quotient_push_step;   // a push without the freeze, for next-state logic
  logic  quotient_push;
  logic  skid_pop_step;

  assign skid_pop_step = skid_count != 2'd0 && (!partial_valid || quotient_push_step);
  assign skid_pop = skid_pop_step && !freeze;

  always_comb begin
    out_of_range_limb = 1'b0;
    for (int limb = 0; limb < 4; limb++) begin
      out_of_range_limb = out_of_range_limb || out_of_range(head.data[32*limb+:32]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else if (!freeze) begin
      if (skid_pop_step) begin
        partial_valid <= 1'b1;
      end else if (quotient_push_step) begin
        partial_valid <= 1'b0;
      end
    end
  end

  dqc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (skid_pop),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int limb = 0; limb < 4; limb++) begin
      partial[limb] <= reduce_port(head.data[32*limb+:32]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_range <= 1'b0;
      err_tlast <= 1'b0;
    end else begin
      err_range <= skid_pop && out_of_range_limb;
      err_tlast <= skid_pop && (head.tlast != head.batch_end);
    end
  end

  // T BUFFER
  // The inverter sends at most four t values ahead of t_taken, so the buffer
  // has no full check.
  ext_t       t_entry [4];
  ext_t       t_head;
  logic [2:0] t_count;
  logic [1:0] t_write_index;
  logic [1:0] t_read_index;
  logic       t_push;

  assign t_push = t_valid && !freeze;
  assign t_head = t_entry[t_read_index];

  for (genvar entry = 0; entry < 4; entry++) begin : g_t
    logic entry_clk;

    dqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (t_push && t_write_index == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    ext_t value;

    always_ff @(posedge entry_clk) begin
      value <= t_value;
    end

    assign t_entry[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_count <= '0;
      t_write_index <= '0;
      t_read_index <= '0;
    end else if (!freeze) begin
      t_count <= t_count + {2'b0, t_valid} - {2'b0, quotient_push_step};
      if (t_push) begin
        t_write_index <= t_write_index + 1'b1;
      end
      if (quotient_push) begin
        t_read_index <= t_read_index + 1'b1;
      end
    end
  end

  // FINAL ADD
  logic [1:0]   output_valid;
  logic [127:0] quotient_word;
  logic [7:0]   quotient_index;

  assign quotient_push_step = t_count != 3'd0 && partial_valid && !output_valid[1];
  assign quotient_push = quotient_push_step && !freeze;
  assign t_taken = quotient_push;

  always_comb begin
    for (int limb = 0; limb < 4; limb++) begin
      quotient_word[32*limb+:32] = {1'b0, add_mod(partial[limb], t_head[limb])};
    end
  end

  // A pass holds whole batches, so the index is back at 0 when the next starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quotient_index <= '0;
    end else if (quotient_push) begin
      quotient_index <= quotient_index + 1'b1;
    end
  end

  // OUTPUT STAGE
  // The raw TREADY pops entry 0 directly, so that no beat is lost or sent
  // twice. It reaches only the load enables, never a data select.
  logic         quotient_pop;
  logic         first_load;
  logic         second_load;
  logic         first_clk;
  logic         second_clk;
  logic [127:0] second_data;
  logic         second_last;

  assign quotient_pop = output_valid[0] && m_axis_q_tready;
  assign first_load = (quotient_pop && output_valid[1]) || (quotient_push && (!output_valid[0] || quotient_pop));
  assign second_load = quotient_push && output_valid[0] && !quotient_pop;
  assign quot_valid_next = output_valid[1] || quotient_push || (output_valid[0] && !quotient_pop);
  assign m_axis_q_tvalid = output_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= '0;
      quotient_sent <= 1'b0;
    end else begin
      output_valid[0] <= quot_valid_next;
      output_valid[1] <= output_valid[1] ? !quotient_pop : second_load;
      quotient_sent <= quotient_pop;
    end
  end

  dqc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  dqc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    m_axis_q_tdata <= output_valid[1] ? second_data : quotient_word;
  end

  always_ff @(posedge second_clk) begin
    second_data <= quotient_word;
  end

  // TLAST sits with TVALID and has a reset, so that it is never unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_q_tlast <= 1'b0;
      second_last <= 1'b0;
    end else begin
      if (first_load) begin
        m_axis_q_tlast <= output_valid[1] ? second_last : quotient_index == 8'hFF;
      end
      if (second_load) begin
        second_last <= quotient_index == 8'hFF;
      end
    end
  end

endmodule
