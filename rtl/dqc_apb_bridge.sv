// APB front end in pclk, handing each access to the register file by a four-phase request.
module dqc_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_up,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // REQUEST TO THE CORE
  output logic        req,
  output logic [11:0] req_address,
  output logic [31:0] req_write_data,
  output logic [3:0]  req_strobe,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] rsp_read_data,
  input  logic        rsp_error
);

  // ACKNOWLEDGE
  logic ack_seen;

  // The synchronizer resets to 1, so that after an APB reset no request is
  // raised before the acknowledge of an earlier one has been seen low.
  dqc_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  // CORE STATE
  logic core_ready;

  // A third stage behind the core reset synchronizer, and the only flop that
  // samples its asynchronous fall. It also makes the refusal cover access
  // phases that start in the two pclk cycles after rst_n rises. It needs no
  // reset of its own because it follows core_up within one cycle.
  always_ff @(posedge pclk) begin
    core_ready <= core_up;
  end

  // ACCESS CONTROL
  logic pending;
  logic issue;
  logic answer_core;
  logic answer_refused;
  logic pready_reg;
  logic pslverr_reg;

  assign pending = psel & penable & !pready_reg & !req;
  assign issue = pending & core_ready & !ack_seen;
  assign answer_core = req & ack_seen;
  assign answer_refused = !core_ready & (req ? !ack_seen : pending);

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      req <= 1'b0;
      pready_reg <= 1'b0;
      pslverr_reg <= 1'b0;
    end else begin
      pready_reg <= answer_core | answer_refused;
      pslverr_reg <= answer_refused | (answer_core & rsp_error);
      if (issue) begin
        req <= 1'b1;
      end else if (answer_core | answer_refused) begin
        req <= 1'b0;
      end
    end
  end

  // HOLD REGISTERS
  always_ff @(posedge pclk) begin
    if (issue) begin
      req_address <= paddr;
      req_write_data <= pwdata;
      req_strobe <= pstrb;
      req_write <= pwrite;
    end
  end

  // RESPONSE
  always_ff @(posedge pclk) begin
    if (answer_core) begin
      prdata <= rsp_read_data;
    end else if (answer_refused) begin
      prdata <= '0;
    end
  end

  // The handshake outputs fall with presetn itself, which asserts
  // asynchronously, rather than at the next pclk edge.
  assign pready = pready_reg & presetn;
  assign pslverr = pslverr_reg & presetn;

endmodule
