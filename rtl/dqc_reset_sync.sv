// Reset synchronizer: asserts at once, releases after two clock edges.
module dqc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan drives the reset straight from the pin, so that the two unscanned
  // flops above never hold the design in reset during shift or capture.
  assign sync_rst_n = test_mode ? async_rst_n : held;

endmodule
