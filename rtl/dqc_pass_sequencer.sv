// Pass sequencer: opens a pass on an accepted START and closes it after its last quotient.
module dqc_pass_sequencer
  import dqc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [BATCH_W-1:0] num_batches,
  input  logic               start_request,
  input  logic               row_accepted,
  input  logic               quotient_sent,
  output logic               pass_start,
  output logic               pass_active,
  output logic               pass_done,
  output logic [ROW_W-1:0]   rows_in_count,
  output logic [ROW_W-1:0]   quotients_out_count
);

  // PASS END
  logic [ROW_W-1:0] quotients_next;
  logic             last_quotient;

  assign quotients_next = quotients_out_count + 1'b1;
  assign last_quotient = quotient_sent & (quotients_next == {num_batches, 8'h00});

  // PASS STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_active <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      pass_start <= start_request;
      if (start_request) begin
        pass_active <= 1'b1;
        pass_done <= 1'b0;
      end else if (last_quotient) begin
        pass_active <= 1'b0;
        pass_done <= 1'b1;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_in_count <= '0;
      quotients_out_count <= '0;
    end else if (start_request) begin
      rows_in_count <= '0;
      quotients_out_count <= '0;
    end else begin
      if (row_accepted) begin
        rows_in_count <= rows_in_count + 1'b1;
      end
      if (quotient_sent) begin
        quotients_out_count <= quotients_next;
      end
    end
  end

endmodule
