// Reset synchronizer: asserts at once, releases after two clock edges.
module dqc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta;
  logic held;
  logic functional;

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
  // flops above never hold the design in reset during shift or capture. The
  // bypass is built from kit cells, because synthesis would otherwise merge it
  // into the reset logic of the registers behind it, where case analysis on
  // test_mode no longer separates the pin from the synchronizer.
  INVx1_ASAP7_75t_L u_functional (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (functional),
    .B2 (held),
    .Y  (sync_rst_n)
  );

endmodule
