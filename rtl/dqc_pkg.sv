// Shared constants, types and field helpers of the quotient combiner.
package dqc_pkg;

  // FIELD
  localparam logic [30:0] P = 31'h7800_0001;
  localparam int unsigned FELT_W = 31;
  localparam int unsigned EXT_W = 4 * FELT_W;
  localparam logic [30:0] NONRESIDUE = 31'd11;

  typedef logic [FELT_W-1:0] felt_t;
  typedef logic [3:0][FELT_W-1:0] ext_t;

  // PASS GEOMETRY
  localparam int unsigned ROWS_PER_BATCH = 256;
  localparam int unsigned MAX_COLUMNS = 128;
  localparam int unsigned BATCH_W = 16;
  localparam int unsigned ROW_W = BATCH_W + 8;

  // BASE-FIELD MULTIPLIER
  localparam int unsigned MUL_LATENCY = 5;

  // INVERTER FRAME
  localparam int unsigned PRODUCTS_PER_ROW = 36;

  function automatic int unsigned frame_cycles(input int unsigned multipliers);
    return (PRODUCTS_PER_ROW + multipliers - 1) / multipliers;
  endfunction

  // MODULAR HELPERS
  function automatic felt_t add_mod(input felt_t a, input felt_t b);
    logic [31:0] sum;
    logic [31:0] diff;
    sum = {1'b0, a} + {1'b0, b};
    diff = sum - {1'b0, P};
    return diff[31] ? sum[30:0] : diff[30:0];
  endfunction

  function automatic felt_t sub_mod(input felt_t a, input felt_t b);
    logic [31:0] diff;
    diff = {1'b0, a} - {1'b0, b};
    return diff[31] ? felt_t'(diff[30:0] + P) : diff[30:0];
  endfunction

  function automatic felt_t neg_mod(input felt_t a);
    return (a == '0) ? '0 : felt_t'(P - a);
  endfunction

  // Port values are 32 bits wide and may lie anywhere below 2^32 < 3p.
  function automatic felt_t reduce_port(input logic [31:0] v);
    logic [32:0] less_p;
    logic [32:0] less_2p;
    less_p = {1'b0, v} - {2'b0, P};
    less_2p = {1'b0, v} - {1'b0, P, 1'b0};
    if (!less_2p[32]) begin
      return less_2p[30:0];
    end
    if (!less_p[32]) begin
      return less_p[30:0];
    end
    return v[30:0];
  endfunction

  function automatic logic out_of_range(input logic [31:0] v);
    return v >= {1'b0, P};
  endfunction

  // Address of a row within its bank. Alternate uses of a bank mirror the
  // order, so that a batch fills slots in the order the previous user of
  // the bank freed them.
  function automatic logic [7:0] slot_address(input logic [BATCH_W-1:0] batch, input logic [7:0] row);
    return batch[1] ? ~row : row;
  endfunction

endpackage
