// Scan shift through every chain, each returning a random pattern after the chain's length.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int unsigned CHAINS = 8;
  localparam int unsigned EXTRA_BITS = 64;

  // CLOCKS
  // Both clocks come from the tester's 10 ns shift clock.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #5 begin
    clk = ~clk;
    pclk = ~pclk;
  end

  // DUT
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [127:0] m_axis_q_tdata;
  logic         m_axis_q_tlast;
  logic         m_axis_q_tvalid;
  logic         s_axis_row_tready;
  logic         s_axis_pq_tready;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  hornsea_dqc dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .s_axis_row_tdata  ('0),
    .s_axis_row_tuser  ('0),
    .s_axis_row_tlast  (1'b0),
    .s_axis_row_tvalid (1'b0),
    .s_axis_row_tready (s_axis_row_tready),
    .s_axis_pq_tdata   ('0),
    .s_axis_pq_tlast   (1'b0),
    .s_axis_pq_tvalid  (1'b0),
    .s_axis_pq_tready  (s_axis_pq_tready),
    .m_axis_q_tdata    (m_axis_q_tdata),
    .m_axis_q_tlast    (m_axis_q_tlast),
    .m_axis_q_tvalid   (m_axis_q_tvalid),
    .m_axis_q_tready   (1'b0),
    .psel              (1'b0),
    .penable           (1'b0),
    .pwrite            (1'b0),
    .paddr             ('0),
    .pwdata            ('0),
    .pstrb             ('0),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr)
  );

  // CHAINS
  // +length<i>=N gives chain i's flop count and +invert<i>=1 an odd number of inversions along it.
  int unsigned length [CHAINS];
  bit invert [CHAINS];
  int unsigned longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value <= 0) begin
        $error("no +length%0d given", chain);
        $finish;
      end
      length[chain] = value;
      invert[chain] = 1'b0;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        invert[chain] = value != 0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // SHIFT
  // Each chain gets its own random stream. The output in cycle t must equal the input of cycle
  // t - length, inverted where the chain inverts. Earlier outputs are the unknown start state.
  bit stream [CHAINS][$];
  int unsigned errors [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned cycles;

  initial begin
    #1;
    void'($urandom(7));
    cycles = longest + EXTRA_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom % 2;
        stream[chain].push_back(value);
        scan_in[chain] = value;
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          bit expected;
          expected = stream[chain][cycle + 1 - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $error("chain %0d, shift %0d: scan_out is %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], errors[chain]);
    end
    if (errors.sum() == 0 && compared.sum() > 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
