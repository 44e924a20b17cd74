// Registered output TREADY and the freeze that stops the pipeline while a quotient waits.
module dqc_stall_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       m_axis_q_tready,
  input  logic       quot_valid_next,
  output logic [3:0] freeze
);

  // One pair of source registers per unit, so that each copy drives only a
  // local enable tree. Synthesis must keep the four copies apart.
  for (genvar unit = 0; unit < 4; unit++) begin : g_copy
    logic tready_q;
    logic tvalid_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tready_q <= 1'b0;
        tvalid_q <= 1'b0;
      end else begin
        tready_q <= m_axis_q_tready;
        tvalid_q <= quot_valid_next;
      end
    end

    assign freeze[unit] = tvalid_q && !tready_q;
  end

endmodule
