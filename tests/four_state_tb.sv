// Resets, idle and a short pass from an unknown start, with no control output left unknown.
`timescale 1ns/1ps
module four_state_tb;

  localparam logic [31:0] P = 32'h7800_0001;
  localparam real CORE_RESET_NS = 40.0;        // minimum rst_n length
  localparam real APB_RESET_NS = 30.0;         // minimum presetn length

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  always #5 pclk = ~pclk;

  // DUT
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [63:0]  s_axis_row_tdata = '0;
  logic [31:0]  s_axis_row_tuser = '0;
  logic         s_axis_row_tlast = 1'b0;
  logic         s_axis_row_tvalid = 1'b0;
  logic         s_axis_row_tready;
  logic [127:0] s_axis_pq_tdata = '0;
  logic         s_axis_pq_tlast = 1'b0;
  logic         s_axis_pq_tvalid = 1'b0;
  logic         s_axis_pq_tready;
  logic [127:0] m_axis_q_tdata;
  logic         m_axis_q_tlast;
  logic         m_axis_q_tvalid;
  logic         m_axis_q_tready = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  hornsea_dqc dut (.*);

  // UNKNOWN CHECKS
  // Outputs are sampled on the falling edge, away from the zero-delay settling at the rising edge.
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int unsigned errors = 0;
  int unsigned core_samples = 0;
  int unsigned apb_samples = 0;

  int unsigned unknown_samples [string];

  task automatic report(input string what);
    errors++;
    if (errors <= 20) begin
      $error("%0.3f ns: %s", $realtime, what);
    end
  endtask

  task automatic check_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
      end
      unknown_samples[name]++;
      report($sformatf("%s is %b", name, value));
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      check_known("s_axis_row_tready", s_axis_row_tready);
      check_known("s_axis_pq_tready", s_axis_pq_tready);
      check_known("m_axis_q_tvalid", m_axis_q_tvalid);
      check_known("m_axis_q_tlast", m_axis_q_tlast);
      check_known("scan_out", scan_out);
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      check_known("pready", pready);
      check_known("pslverr", pslverr);
    end
  end

  // RESETS
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    if (s_axis_row_tready !== 1'b0 || s_axis_pq_tready !== 1'b0 || m_axis_q_tvalid !== 1'b0) begin
      report($sformatf("stream handshakes %b %b %b, not 0, in core reset",
                       s_axis_row_tready, s_axis_pq_tready, m_axis_q_tvalid));
    end
    core_checked = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    presetn = 1'b0;
    #(APB_RESET_NS);
    if (pready !== 1'b0 || pslverr !== 1'b0) begin
      report($sformatf("pready %b and pslverr %b, not 0, in APB reset", pready, pslverr));
    end
    apb_checked = 1'b1;
    presetn = 1'b1;
  endtask

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int unsigned wait_cycles;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    pstrb <= write ? 4'hF : 4'h0;
    @(posedge pclk);
    penable <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (pready !== 1'b1 && wait_cycles < 64);
    if (pready !== 1'b1) begin
      report($sformatf("APB access to 0x%03h had no response in 64 cycles", address));
    end
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      report($sformatf("APB write to 0x%03h refused", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
  endtask

  // PASS
  // C = 2 columns and one batch: each row is one beat, and every value is canonical.
  localparam int unsigned COLUMNS = 2;
  localparam int unsigned ROWS = 256;

  function automatic logic [31:0] field_value();
    return $urandom % P;
  endfunction

  task automatic configure_pass();
    apb_write(12'h010, COLUMNS);
    apb_write(12'h014, 1);
    apb_write(12'h020, field_value());
    apb_write(12'h024, 32'd1 + ($urandom % (P - 1)));
    apb_write(12'h028, field_value());
    apb_write(12'h02C, field_value());
    for (int limb = 0; limb < 4; limb++) begin
      apb_write(12'h030 + 4 * limb, field_value());
    end
    for (int column = 0; column < COLUMNS; column++) begin
      for (int limb = 0; limb < 4; limb++) begin
        apb_write(12'h800 + 16 * column + 4 * limb, field_value());
      end
    end
    apb_write(12'h004, 1);
  endtask

  int unsigned rows_sent = 0;
  int unsigned partials_sent = 0;
  int unsigned quotients = 0;
  bit streams_on = 1'b0;

  // Sources keep TVALID and data until the transfer, as AXI4-Stream requires.
  always @(posedge clk) begin
    if (!rst_n) begin
      s_axis_row_tvalid <= 1'b0;
      s_axis_pq_tvalid <= 1'b0;
    end else begin
      if (s_axis_row_tvalid && s_axis_row_tready) begin
        rows_sent++;
      end
      if (s_axis_pq_tvalid && s_axis_pq_tready) begin
        partials_sent++;
      end
      if (!s_axis_row_tvalid || s_axis_row_tready) begin
        s_axis_row_tvalid <= streams_on && rows_sent + (s_axis_row_tvalid && s_axis_row_tready) < ROWS;
        s_axis_row_tdata <= {field_value(), field_value()};
        s_axis_row_tuser <= field_value();
        s_axis_row_tlast <= 1'b1;
      end
      if (!s_axis_pq_tvalid || s_axis_pq_tready) begin
        s_axis_pq_tvalid <= streams_on && partials_sent + (s_axis_pq_tvalid && s_axis_pq_tready) < ROWS;
        s_axis_pq_tdata <= {field_value(), field_value(), field_value(), field_value()};
        s_axis_pq_tlast <= partials_sent + (s_axis_pq_tvalid && s_axis_pq_tready) == ROWS - 1;
      end
    end
  end

  // The receiver drops TREADY at random, so that the freeze and the output skid are exercised.
  always @(posedge clk) begin
    m_axis_q_tready <= streams_on && ($urandom % 4 != 0);
    if (rst_n && m_axis_q_tvalid === 1'b1 && m_axis_q_tready) begin
      quotients++;
    end
  end

  // SEQUENCE
  int unsigned pass_cycles;
  logic [31:0] read_data;

  initial begin
    void'($urandom(1));

    fork
      core_reset();
      apb_reset();
    join

    // Idle: no pass, the APB reading the identification and status.
    repeat (200) @(posedge clk);
    apb_read(12'h000, read_data);
    apb_read(12'h008, read_data);
    repeat (100) @(posedge clk);

    // Short pass with random backpressure on the output.
    configure_pass();
    streams_on = 1'b1;
    pass_cycles = 0;
    while (quotients < ROWS && pass_cycles < 20000) begin
      @(posedge clk);
      pass_cycles++;
    end
    if (quotients < ROWS) begin
      report($sformatf("the pass sent %0d of %0d quotients in %0d cycles", quotients, ROWS, pass_cycles));
    end
    streams_on = 1'b0;
    repeat (50) @(posedge clk);

    // A core reset in mid-traffic, then an access in the first cycle after it ends.
    rows_sent = 0;
    partials_sent = 0;
    configure_pass();
    streams_on = 1'b1;
    repeat (300) @(posedge clk);
    core_reset();
    streams_on = 1'b0;
    apb_read(12'h008, read_data);
    repeat (100) @(posedge clk);

    // An APB reset alone in the middle of an access, then an access right after it.
    fork
      apb_read(12'h000, read_data);
      begin
        repeat (2) @(posedge pclk);
        apb_reset();
      end
    join_any
    disable fork;
    psel = 1'b0;
    penable = 1'b0;
    apb_read(12'h000, read_data);
    repeat (100) @(posedge clk);

    if (core_samples == 0 || apb_samples == 0) begin
      report("no output was sampled");
    end
    foreach (unknown_samples[name]) begin
      $display("unknown: %s in %0d samples", name, unknown_samples[name]);
    end
    $display("FIGURE four_state_core_samples %0d", core_samples);
    $display("FIGURE four_state_apb_samples %0d", apb_samples);
    $display("FIGURE four_state_quotients %0d", quotients);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown or wrong control outputs", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #100000;
    $error("watchdog: the run did not end in 100 us");
    $finish;
  end

endmodule
