`timescale 1ns / 1ps

module apb_regfile_tb;
  import dqc_pkg::*;

  localparam longint unsigned MODULUS = 64'h7800_0001;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_NUM_COLUMNS = 12'h010;
  localparam logic [11:0] ADDR_NUM_BATCHES = 12'h014;
  localparam logic [11:0] ADDR_ROWS_IN = 12'h018;
  localparam logic [11:0] ADDR_QUOTIENTS_OUT = 12'h01C;
  localparam logic [11:0] ADDR_Z = 12'h020;
  localparam logic [11:0] ADDR_S = 12'h030;
  localparam logic [11:0] ADDR_ALPHA = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4451_4301;

  localparam int ERROR_ROW_RANGE = 0;
  localparam int ERROR_ROW_TLAST = 1;
  localparam int ERROR_PQ_RANGE = 2;
  localparam int ERROR_PQ_TLAST = 3;
  localparam int ERROR_CONFIG = 4;
  localparam int ERROR_APB_RANGE = 5;

  // Minimum reset lengths of the specification.
  localparam realtime CORE_RESET_NS = 40.0;
  localparam realtime APB_RESET_NS = 30.0;

  // CLOCKS
  logic clk;
  logic pclk;
  realtime pclk_phase_ns = 3.217;

  realtime clk_low_ns = 0.471;
  realtime clk_high_ns = 0.472;

  initial begin
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    if ($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns)) begin
      $display("pclk phase %0.3f ns", pclk_phase_ns);
    end
    #(pclk_phase_ns);
    forever begin
      #5 pclk = 1'b1;
      #5 pclk = 1'b0;
    end
  end

  // RESETS
  logic rst_n_pin;
  logic presetn_pin;
  logic core_rst_n;
  logic apb_rst_n;
  logic core_up_pclk;

  dqc_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n_pin),
    .test_mode   (1'b0),
    .sync_rst_n  (core_rst_n)
  );

  dqc_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn_pin),
    .test_mode   (1'b0),
    .sync_rst_n  (apb_rst_n)
  );

  dqc_reset_sync u_core_reset_pclk (
    .clk         (pclk),
    .async_rst_n (rst_n_pin),
    .test_mode   (1'b0),
    .sync_rst_n  (core_up_pclk)
  );

  // DESIGN
  logic               psel;
  logic               penable;
  logic               pwrite;
  logic [11:0]        paddr;
  logic [31:0]        pwdata;
  logic [3:0]         pstrb;
  logic [31:0]        prdata;
  logic               pready;
  logic               pslverr;
  logic               req_level;
  logic [11:0]        req_address;
  logic [31:0]        req_write_data;
  logic [3:0]         req_strobe;
  logic               req_write;
  logic               ack_level;
  logic [31:0]        rsp_read_data;
  logic               rsp_error;
  logic [7:0]         num_columns;
  logic [BATCH_W-1:0] num_batches;
  ext_t               point_z;
  ext_t               sum_s;
  logic               start_request;
  logic               pass_start;
  logic               pass_active;
  logic               pass_done;
  logic [ROW_W-1:0]   rows_in_count;
  logic [ROW_W-1:0]   quotients_out_count;
  logic               alpha_write;
  logic               alpha_bank;
  logic [6:0]         alpha_address;
  logic [63:0]        alpha_data;
  logic               row_accepted;
  logic               quotient_sent;
  logic               err_row_range;
  logic               err_row_tlast;
  logic               err_pq_range;
  logic               err_pq_tlast;

  dqc_apb_bridge u_apb (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .core_up        (core_up_pclk),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .pstrb          (pstrb),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .req            (req_level),
    .req_address    (req_address),
    .req_write_data (req_write_data),
    .req_strobe     (req_strobe),
    .req_write      (req_write),
    .ack            (ack_level),
    .rsp_read_data  (rsp_read_data),
    .rsp_error      (rsp_error)
  );

  dqc_regfile u_regfile (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (1'b0),
    .req                 (req_level),
    .req_address         (req_address),
    .req_write_data      (req_write_data),
    .req_strobe          (req_strobe),
    .req_write           (req_write),
    .ack                 (ack_level),
    .rsp_read_data       (rsp_read_data),
    .rsp_error           (rsp_error),
    .pass_active         (pass_active),
    .pass_done           (pass_done),
    .rows_in_count       (rows_in_count),
    .quotients_out_count (quotients_out_count),
    .err_row_range       (err_row_range),
    .err_row_tlast       (err_row_tlast),
    .err_pq_range        (err_pq_range),
    .err_pq_tlast        (err_pq_tlast),
    .num_columns         (num_columns),
    .num_batches         (num_batches),
    .point_z             (point_z),
    .sum_s               (sum_s),
    .start_request       (start_request),
    .alpha_write         (alpha_write),
    .alpha_bank          (alpha_bank),
    .alpha_address       (alpha_address),
    .alpha_data          (alpha_data)
  );

  dqc_pass_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .num_batches         (num_batches),
    .start_request       (start_request),
    .row_accepted        (row_accepted),
    .quotient_sent       (quotient_sent),
    .pass_start          (pass_start),
    .pass_active         (pass_active),
    .pass_done           (pass_done),
    .rows_in_count       (rows_in_count),
    .quotients_out_count (quotients_out_count)
  );

  // CHECK COUNTS
  int unsigned checks = 0;
  int unsigned failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("FAIL at %0t: %s", $time, message);
  endfunction

  function automatic void check(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1) begin
      fail(message);
    end
  endfunction

  function automatic logic [31:0] reduced(input logic [31:0] value);
    return 32'(longint'(value) % MODULUS);
  endfunction

  // UNIT STIMULUS
  initial begin
    row_accepted = 1'b0;
    quotient_sent = 1'b0;
    err_row_range = 1'b0;
    err_row_tlast = 1'b0;
    err_pq_range = 1'b0;
    err_pq_tlast = 1'b0;
  end

  // Drives one unit flag for the coming clk edge, called between edges.
  task automatic raise_unit_error(input int flag);
    case (flag)
      ERROR_ROW_RANGE: err_row_range = 1'b1;
      ERROR_ROW_TLAST: err_row_tlast = 1'b1;
      ERROR_PQ_RANGE:  err_pq_range = 1'b1;
      default:         err_pq_tlast = 1'b1;
    endcase
    @(negedge clk);
    err_row_range = 1'b0;
    err_row_tlast = 1'b0;
    err_pq_range = 1'b0;
    err_pq_tlast = 1'b0;
  endtask

  task automatic pulse_unit_error(input int flag);
    @(negedge clk);
    raise_unit_error(flag);
  endtask

  task automatic pulse_rows(input int count);
    repeat (count) begin
      @(negedge clk);
      row_accepted = 1'b1;
      @(negedge clk);
      row_accepted = 1'b0;
    end
  endtask

  // Back-to-back pulses when gap is 0.
  task automatic pulse_quotients(input int count, input int gap);
    repeat (count) begin
      @(negedge clk);
      quotient_sent = 1'b1;
      if (gap > 0) begin
        @(negedge clk);
        quotient_sent = 1'b0;
        repeat (gap - 1) @(negedge clk);
      end
    end
    @(negedge clk);
    quotient_sent = 1'b0;
  endtask

  // APB MASTER
  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
  end

  int unsigned wait_min = 1000;
  int unsigned wait_max = 0;

  // Drives and samples on the falling edge of pclk, half a cycle away from
  // the edges that the bridge samples, so that no simulator can order them
  // differently. An APB reset abandons the access, as the master's own reset
  // would.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                            output logic abandoned);
    int unsigned waits;
    if (pclk !== 1'b0) begin
      @(negedge pclk);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? strobe : 4'b0000;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    abandoned = 1'b0;
    read_data = 'x;
    error = 1'b0;
    forever begin
      if (!presetn_pin) begin
        abandoned = 1'b1;
        break;
      end
      if (pready === 1'b1) begin
        read_data = prdata;
        error = pslverr;
        @(posedge pclk);
        abandoned = !presetn_pin;
        @(negedge pclk);
        break;
      end
      waits++;
      if (waits > 100) begin
        fail($sformatf("access to 0x%03h never completed", address));
        break;
      end
      @(negedge pclk);
    end
    psel = 1'b0;
    penable = 1'b0;
    if (!abandoned && !$isunknown(error) && !error && clk_low_ns < 1.0) begin
      if (waits < wait_min) wait_min = waits;
      if (waits > wait_max) wait_max = waits;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] ignored;
    logic abandoned;
    apb_access(1'b1, address, data, 4'b1111, ignored, error, abandoned);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    logic abandoned;
    apb_access(1'b0, address, '0, 4'b0000, data, error, abandoned);
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic refused, input string what);
    logic [31:0] read_data;
    logic error;
    logic abandoned;
    apb_access(1'b1, address, data, strobe, read_data, error, abandoned);
    check(error === refused, $sformatf("%s: write 0x%08h to 0x%03h strobe %b gave pslverr %b", what, data, address,
                                       strobe, error));
    check(read_data === '0, $sformatf("%s: write to 0x%03h gave prdata 0x%08h", what, address, read_data));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic refused,
                             input string what);
    logic [31:0] read_data;
    logic error;
    apb_read(address, read_data, error);
    check(error === refused, $sformatf("%s: read of 0x%03h gave pslverr %b", what, address, error));
    check(read_data === (refused ? 32'd0 : value), $sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what,
                                                              address, read_data, refused ? 32'd0 : value));
  endtask

  // PROTOCOL AND X CHECKS
  logic core_reset_seen = 1'b0;
  logic apb_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_reset_seen) begin
      check(!$isunknown({ack_level, start_request, alpha_write, pass_start, pass_active, pass_done}),
            "clk control output unknown after reset");
      check(!$isunknown({rows_in_count, quotients_out_count, num_columns, num_batches, point_z, sum_s}),
            "configuration or counter unknown after reset");
    end
    if (core_rst_n === 1'b0) begin
      core_reset_seen <= 1'b1;
    end
  end

  logic       req_before = 1'b0;
  logic [48:0] hold_before;

  always @(posedge pclk) begin
    if (apb_reset_seen) begin
      check(!$isunknown({pready, pslverr, req_level}), "pclk control output unknown after reset");
    end
    if (apb_rst_n === 1'b0) begin
      apb_reset_seen <= 1'b1;
    end
    if (pready === 1'b1) begin
      check(psel && penable, "pready outside an access phase");
    end
    if (pslverr === 1'b1) begin
      check(pready === 1'b1, "pslverr without pready");
    end
    if (presetn_pin === 1'b0) begin
      check(pready === 1'b0 && pslverr === 1'b0, "pready or pslverr during presetn");
    end
    if (req_before && req_level) begin
      check({req_address, req_write_data, req_strobe, req_write} === hold_before, "hold registers moved under req");
    end
    req_before <= req_level;
    hold_before <= {req_address, req_write_data, req_strobe, req_write};
  end

  always @(posedge req_level) begin
    check(ack_level === 1'b0, "req rose before ack fell");
  end

  always @(negedge presetn_pin) begin
    #0.001;
    check(pready === 1'b0 && pslverr === 1'b0, "pready or pslverr not cleared by presetn");
  end

  // PULSE MONITORS
  int unsigned start_requests = 0;
  int unsigned pass_starts = 0;
  logic        pass_start_before = 1'b0;
  logic        pass_active_before = 1'b0;
  logic        alpha_write_before = 1'b0;
  logic [71:0] alpha_log [$];

  always @(posedge clk) begin
    if (core_rst_n === 1'b1) begin
      if (start_request) begin
        start_requests++;
      end
      if (pass_start) begin
        pass_starts++;
        check(!pass_start_before, "pass_start longer than one cycle");
        check(pass_active && !pass_active_before, "pass_start without pass_active rising");
      end
      if (alpha_write) begin
        check(!alpha_write_before, "alpha_write longer than one cycle");
        alpha_log.push_back({alpha_bank, alpha_address, alpha_data});
      end
    end
    pass_start_before <= pass_start;
    pass_active_before <= pass_active;
    alpha_write_before <= alpha_write;
  end

  task automatic expect_alpha(input logic bank, input logic [6:0] address, input logic [30:0] high,
                              input logic [30:0] low, input string what);
    logic [71:0] entry;
    check(alpha_log.size() == 1, $sformatf("%s: %0d alpha words written, expected 1", what, alpha_log.size()));
    if (alpha_log.size() > 0) begin
      entry = alpha_log.pop_front();
      check(entry === {bank, address, 1'b0, high, 1'b0, low},
            $sformatf("%s: alpha word bank %b address %0d data 0x%016h", what, entry[71], entry[70:64],
                      entry[63:0]));
    end
    alpha_log.delete();
  endtask

  // RESET SEQUENCES
  task automatic core_reset(input realtime length_ns);
    rst_n_pin = 1'b0;
    #(length_ns);
    rst_n_pin = 1'b1;
  endtask

  task automatic apb_reset(input realtime length_ns);
    presetn_pin = 1'b0;
    #(length_ns);
    presetn_pin = 1'b1;
  endtask

  // Lets both sides settle and returns just past a pclk edge.
  task automatic settle();
    repeat (6) @(posedge pclk);
  endtask

  // REGISTER TABLE
  task automatic check_reset_values(input string what);
    expect_read(ADDR_ID, ID_VALUE, 1'b0, what);
    expect_read(ADDR_CTRL, 32'd0, 1'b0, what);
    expect_read(ADDR_STATUS, 32'd0, 1'b0, what);
    expect_read(ADDR_ERROR, 32'd0, 1'b0, what);
    expect_read(ADDR_NUM_COLUMNS, 32'd0, 1'b0, what);
    expect_read(ADDR_NUM_BATCHES, 32'd0, 1'b0, what);
    expect_read(ADDR_ROWS_IN, 32'd0, 1'b0, what);
    expect_read(ADDR_QUOTIENTS_OUT, 32'd0, 1'b0, what);
    for (int l = 0; l < 4; l++) begin
      expect_read(ADDR_Z + 12'(4 * l), 32'd0, 1'b0, what);
      expect_read(ADDR_S + 12'(4 * l), 32'd0, 1'b0, what);
    end
    expect_read(ADDR_ALPHA, 32'd0, 1'b0, what);
  endtask

  task automatic test_registers();
    logic [31:0] values [8];
    values = '{32'h1234_5678, 32'h0000_0001, 32'h77FF_FFFF, 32'h7800_0000, 32'h0ABC_DEF0, 32'h5555_5555,
               32'h2AAA_AAAA, 32'h0000_0000};

    // Fields keep only their own bits
    expect_write(ADDR_NUM_COLUMNS, 32'hFFFF_FF85, 4'b1111, 1'b0, "columns");
    expect_read(ADDR_NUM_COLUMNS, 32'h0000_0085, 1'b0, "columns");
    check(num_columns == 8'h85, "num_columns output");
    expect_write(ADDR_NUM_BATCHES, 32'hABCD_1234, 4'b1111, 1'b0, "batches");
    expect_read(ADDR_NUM_BATCHES, 32'h0000_1234, 1'b0, "batches");
    check(num_batches == 16'h1234, "num_batches output");

    // Z and S in range
    for (int l = 0; l < 4; l++) begin
      expect_write(ADDR_Z + 12'(4 * l), values[l], 4'b1111, 1'b0, "z in range");
      expect_write(ADDR_S + 12'(4 * l), values[4 + l], 4'b1111, 1'b0, "s in range");
    end
    for (int l = 0; l < 4; l++) begin
      expect_read(ADDR_Z + 12'(4 * l), values[l], 1'b0, "z in range");
      expect_read(ADDR_S + 12'(4 * l), values[4 + l], 1'b0, "s in range");
      check(point_z[l] == values[l][30:0], $sformatf("point_z[%0d] output", l));
      check(sum_s[l] == values[4 + l][30:0], $sformatf("sum_s[%0d] output", l));
    end
    expect_read(ADDR_ERROR, 32'd0, 1'b0, "no range error below p");

    // Out of range: stored reduced, APB_RANGE set
    values = '{32'h7800_0001, 32'hFFFF_FFFF, 32'hF000_0002, 32'hF000_0001, 32'h8000_0000, 32'h7800_0002,
               32'hEFFF_FFFF, 32'hC000_0000};
    for (int l = 0; l < 4; l++) begin
      expect_write(ADDR_Z + 12'(4 * l), values[l], 4'b1111, 1'b0, "z out of range");
      expect_read(ADDR_ERROR, 32'd1 << ERROR_APB_RANGE, 1'b0, "z out of range flag");
      expect_write(ADDR_ERROR, 32'd1 << ERROR_APB_RANGE, 4'b1111, 1'b0, "clear");
      expect_write(ADDR_S + 12'(4 * l), values[4 + l], 4'b1111, 1'b0, "s out of range");
      expect_read(ADDR_ERROR, 32'd1 << ERROR_APB_RANGE, 1'b0, "s out of range flag");
      expect_write(ADDR_ERROR, 32'd1 << ERROR_APB_RANGE, 4'b1111, 1'b0, "clear");
    end
    for (int l = 0; l < 4; l++) begin
      expect_read(ADDR_Z + 12'(4 * l), reduced(values[l]), 1'b0, "z reduced");
      expect_read(ADDR_S + 12'(4 * l), reduced(values[4 + l]), 1'b0, "s reduced");
    end

    // NUM_COLUMNS and NUM_BATCHES take any value without a range flag
    expect_write(ADDR_NUM_COLUMNS, 32'hFFFF_FFFF, 4'b1111, 1'b0, "columns all ones");
    expect_write(ADDR_NUM_BATCHES, 32'hFFFF_FFFF, 4'b1111, 1'b0, "batches all ones");
    expect_read(ADDR_ERROR, 32'd0, 1'b0, "no range flag for counts");
    expect_read(ADDR_NUM_COLUMNS, 32'h0000_00FF, 1'b0, "columns all ones");
    expect_read(ADDR_NUM_BATCHES, 32'h0000_FFFF, 1'b0, "batches all ones");

    // Write-only registers read as 0
    expect_read(ADDR_CTRL, 32'd0, 1'b0, "ctrl reads 0");
    expect_read(ADDR_ALPHA + 12'h7F4, 32'd0, 1'b0, "alpha reads 0");
    expect_read(ADDR_ALPHA + 12'h004, 32'd0, 1'b0, "alpha reads 0");
  endtask

  task automatic test_refusals();
    logic [11:0] address;
    logic [11:0] unmapped [5];
    logic [3:0]  partial [5];

    unmapped = '{12'h040, 12'h044, 12'h100, 12'h400, 12'h7FC};
    partial = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1011};

    expect_write(ADDR_NUM_COLUMNS, 32'd7, 4'b1111, 1'b0, "setup");

    // Misaligned
    for (int offset = 1; offset < 4; offset++) begin
      expect_read(ADDR_NUM_COLUMNS + 12'(offset), 32'd0, 1'b1, "misaligned read");
      expect_write(ADDR_NUM_COLUMNS + 12'(offset), 32'd9, 4'b1111, 1'b1, "misaligned write");
      expect_read(ADDR_ALPHA + 12'(offset), 32'd0, 1'b1, "misaligned alpha read");
      expect_write(ADDR_ALPHA + 12'h10 + 12'(offset), 32'd9, 4'b1111, 1'b1, "misaligned alpha write");
    end

    // Outside the map
    foreach (unmapped[i]) begin
      address = unmapped[i];
      expect_read(address, 32'd0, 1'b1, "unmapped read");
      expect_write(address, 32'd9, 4'b1111, 1'b1, "unmapped write");
    end

    // Read-only registers
    expect_write(ADDR_ID, 32'd0, 4'b1111, 1'b1, "write ID");
    expect_write(ADDR_STATUS, 32'd3, 4'b1111, 1'b1, "write STATUS");
    expect_write(ADDR_ROWS_IN, 32'd5, 4'b1111, 1'b1, "write ROWS_IN");
    expect_write(ADDR_QUOTIENTS_OUT, 32'd5, 4'b1111, 1'b1, "write QUOTIENTS_OUT");
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID kept");
    expect_read(ADDR_STATUS, 32'd0, 1'b0, "STATUS kept");
    expect_read(ADDR_ROWS_IN, 32'd0, 1'b0, "ROWS_IN kept");
    expect_read(ADDR_QUOTIENTS_OUT, 32'd0, 1'b0, "QUOTIENTS_OUT kept");

    // Partial strobes
    foreach (partial[i]) begin
      expect_write(ADDR_NUM_COLUMNS, 32'd9, partial[i], 1'b1, "partial strobe");
    end
    expect_write(ADDR_Z + 12'h4, 32'hFFFF_FFFF, 4'b0111, 1'b1, "partial strobe on z");
    expect_read(ADDR_NUM_COLUMNS, 32'd7, 1'b0, "columns kept");
    expect_read(ADDR_ERROR, 32'd0, 1'b0, "refused writes raise no flag");

    // Nothing above changed a register or wrote an alpha word
    check(alpha_log.size() == 0, "refused access wrote an alpha word");
    check(start_requests == 0, "refused access started a pass");
  endtask

  task automatic test_alpha();
    // Limb 0 and 1 of alpha_5 in bank 0
    expect_write(ADDR_ALPHA + 12'h050, 32'h0102_0304, 4'b1111, 1'b0, "alpha_5 limb 0");
    check(alpha_log.size() == 0, "limb 0 wrote a word");
    expect_write(ADDR_ALPHA + 12'h054, 32'h1112_1314, 4'b1111, 1'b0, "alpha_5 limb 1");
    expect_alpha(1'b0, 7'd5, 31'h1112_1314, 31'h0102_0304, "alpha_5 bank 0");

    // Limb 2 and 3 of alpha_127 in bank 1, both out of range
    expect_write(ADDR_ALPHA + 12'h7F8, 32'hFFFF_FFFF, 4'b1111, 1'b0, "alpha_127 limb 2");
    check(alpha_log.size() == 0, "limb 2 wrote a word");
    expect_read(ADDR_ERROR, 32'd1 << ERROR_APB_RANGE, 1'b0, "alpha range flag");
    expect_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'b1111, 1'b0, "clear");
    expect_write(ADDR_ALPHA + 12'h7FC, 32'h7800_0001, 4'b1111, 1'b0, "alpha_127 limb 3");
    expect_alpha(1'b1, 7'd127, 31'd0, 31'(reduced(32'hFFFF_FFFF)), "alpha_127 bank 1");
    expect_read(ADDR_ERROR, 32'd1 << ERROR_APB_RANGE, 1'b0, "alpha range flag");
    expect_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'b1111, 1'b0, "clear");

    // The staged limb is the last one written, whatever its j
    expect_write(ADDR_ALPHA + 12'h030, 32'h0000_0AAA, 4'b1111, 1'b0, "alpha_3 limb 0");
    expect_write(ADDR_ALPHA + 12'h000, 32'h0000_0BBB, 4'b1111, 1'b0, "alpha_0 limb 0");
    expect_write(ADDR_ALPHA + 12'h078, 32'h0000_0CCC, 4'b1111, 1'b0, "alpha_7 limb 2");
    expect_write(ADDR_ALPHA + 12'h074, 32'h0000_0DDD, 4'b1111, 1'b0, "alpha_7 limb 1");
    expect_alpha(1'b0, 7'd7, 31'h0DDD, 31'h0BBB, "alpha_7 bank 0 takes the last limb 0");
    expect_write(ADDR_ALPHA + 12'h03C, 32'h0000_0EEE, 4'b1111, 1'b0, "alpha_3 limb 3");
    expect_alpha(1'b1, 7'd3, 31'h0EEE, 31'h0CCC, "alpha_3 bank 1 takes the last limb 2");

    // A staged limb serves more than one commit
    expect_write(ADDR_ALPHA + 12'h014, 32'h0000_0FFF, 4'b1111, 1'b0, "alpha_1 limb 1");
    expect_alpha(1'b0, 7'd1, 31'h0FFF, 31'h0BBB, "alpha_1 bank 0 reuses the staged limb");

    // A refused limb 0 leaves the staged value
    expect_write(ADDR_ALPHA + 12'h020, 32'h0000_1234, 4'b0011, 1'b1, "partial alpha limb 0");
    expect_write(ADDR_ALPHA + 12'h024, 32'h0000_5678, 4'b1111, 1'b0, "alpha_2 limb 1");
    expect_alpha(1'b0, 7'd2, 31'h5678, 31'h0BBB, "refused limb 0 not staged");
    expect_write(ADDR_ALPHA + 12'h02C, 32'h0000_9ABC, 4'b1110, 1'b1, "partial alpha limb 3");
    check(alpha_log.size() == 0, "refused limb 3 wrote a word");
    expect_read(ADDR_ERROR, 32'd0, 1'b0, "no flag");
  endtask

  // Configures a valid pass of the given size and starts it.
  task automatic start_pass(input logic [15:0] batches, input string what);
    int unsigned started;
    expect_write(ADDR_NUM_COLUMNS, 32'd6, 4'b1111, 1'b0, what);
    expect_write(ADDR_NUM_BATCHES, 32'(batches), 4'b1111, 1'b0, what);
    expect_write(ADDR_Z + 12'h4, 32'd1, 4'b1111, 1'b0, what);
    started = start_requests;
    expect_write(ADDR_CTRL, 32'd1, 4'b1111, 1'b0, what);
    check(start_requests == started + 1, $sformatf("%s: START gave %0d start requests", what,
                                                   start_requests - started));
    expect_read(ADDR_STATUS, 32'd1, 1'b0, what);
  endtask

  task automatic test_start_rules();
    int unsigned started;
    ext_t z_before;
    logic [31:0] bad_columns [3];

    bad_columns = '{32'd0, 32'd129, 32'd255};

    // Invalid configurations
    expect_write(ADDR_NUM_COLUMNS, 32'd0, 4'b1111, 1'b0, "config");
    expect_write(ADDR_NUM_BATCHES, 32'd1, 4'b1111, 1'b0, "config");
    expect_write(ADDR_Z, 32'd5, 4'b1111, 1'b0, "config");
    expect_write(ADDR_Z + 12'h4, 32'd0, 4'b1111, 1'b0, "config");
    expect_write(ADDR_Z + 12'h8, 32'd0, 4'b1111, 1'b0, "config");
    expect_write(ADDR_Z + 12'hC, 32'd3, 4'b1111, 1'b0, "config");
    expect_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'b1111, 1'b0, "clear");
    started = start_requests;

    foreach (bad_columns[i]) begin
      expect_write(ADDR_NUM_COLUMNS, bad_columns[i], 4'b1111, 1'b0, "columns");
      expect_write(ADDR_CTRL, 32'd1, 4'b1111, 1'b1, "START with C out of range");
      expect_read(ADDR_ERROR, 32'd1 << ERROR_CONFIG, 1'b0, "CONFIG set");
      expect_write(ADDR_ERROR, 32'd1 << ERROR_CONFIG, 4'b1111, 1'b0, "clear");
    end
    expect_write(ADDR_NUM_COLUMNS, 32'd128, 4'b1111, 1'b0, "columns");
    expect_write(ADDR_NUM_BATCHES, 32'd0, 4'b1111, 1'b0, "batches");
    expect_write(ADDR_CTRL, 32'd1, 4'b1111, 1'b1, "START with no batches");
    expect_read(ADDR_ERROR, 32'd1 << ERROR_CONFIG, 1'b0, "CONFIG set");
    expect_write(ADDR_ERROR, 32'd1 << ERROR_CONFIG, 4'b1111, 1'b0, "clear");
    expect_write(ADDR_NUM_BATCHES, 32'h0001_0000, 4'b1111, 1'b0, "batches bit 16 only");
    expect_write(ADDR_CTRL, 32'd1, 4'b1111, 1'b1, "START with batches 0 after truncation");
    expect_write(ADDR_ERROR, 32'd1 << ERROR_CONFIG, 4'b1111, 1'b0, "clear");
    expect_write(ADDR_NUM_BATCHES, 32'd1, 4'b1111, 1'b0, "batches");

    // Each of z_1, z_2, z_3 alone makes z valid, z_0 never does
    expect_write(ADDR_Z + 12'hC, 32'd0, 4'b1111, 1'b0, "z3");
    expect_write(ADDR_Z, 32'h7800_0000, 4'b1111, 1'b0, "z0");
    expect_write(ADDR_CTRL, 32'd1, 4'b1111, 1'b1, "START with z_1 = z_2 = z_3 = 0");
    expect_read(ADDR_ERROR, 32'd1 << ERROR_CONFIG, 1'b0, "CONFIG set");
    expect_write(ADDR_ERROR, 32'd1 << ERROR_CONFIG, 4'b1111, 1'b0, "clear");
    expect_write(ADDR_Z + 12'hC, 32'h7800_0001, 4'b1111, 1'b0, "z3 = p");
    expect_write(ADDR_CTRL, 32'd1, 4'b1111, 1'b1, "START with z_3 reduced to 0");
    expect_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'b1111, 1'b0, "clear");
    check(start_requests == started, "refused START started a pass");

    // A CTRL write without START is accepted and does nothing
    expect_write(ADDR_CTRL, 32'hFFFF_FFFE, 4'b1111, 1'b0, "CTRL without START");
    expect_read(ADDR_ERROR, 32'd0, 1'b0, "no flag");
    check(start_requests == started, "CTRL without START started a pass");

    // A START with a partial strobe is refused without CONFIG
    expect_write(ADDR_CTRL, 32'd1, 4'b0001, 1'b1, "START with partial strobe");
    expect_read(ADDR_ERROR, 32'd0, 1'b0, "no CONFIG for a partial strobe");

    for (int l = 1; l < 4; l++) begin
      for (int k = 1; k < 4; k++) begin
        expect_write(ADDR_Z + 12'(4 * k), (k == l) ? 32'd1 : 32'd0, 4'b1111, 1'b0, "z");
      end
      expect_write(ADDR_NUM_COLUMNS, (l == 1) ? 32'd128 : 32'(l), 4'b1111, 1'b0, "columns");
      expect_write(ADDR_CTRL, 32'd1, 4'b1111, 1'b0, $sformatf("START with only z_%0d set", l));
      expect_read(ADDR_STATUS, 32'd1, 1'b0, "BUSY");
      check(start_requests == started + 1, "START accepted once");
      started = start_requests;

      // Everything but ERROR is locked while busy
      z_before = point_z;
      expect_write(ADDR_NUM_COLUMNS, 32'd5, 4'b1111, 1'b1, "columns while busy");
      expect_write(ADDR_NUM_BATCHES, 32'd5, 4'b1111, 1'b1, "batches while busy");
      for (int k = 0; k < 4; k++) begin
        expect_write(ADDR_Z + 12'(4 * k), 32'd5, 4'b1111, 1'b1, "z while busy");
        expect_write(ADDR_S + 12'(4 * k), 32'hFFFF_FFFF, 4'b1111, 1'b1, "s while busy");
        expect_write(ADDR_ALPHA + 12'h100 + 12'(4 * k), 32'hFFFF_FFFF, 4'b1111, 1'b1, "alpha while busy");
      end
      expect_write(ADDR_CTRL, 32'd1, 4'b1111, 1'b1, "START while busy");
      expect_write(ADDR_CTRL, 32'd0, 4'b1111, 1'b1, "CTRL while busy");
      check(point_z === z_before, "z moved while busy");
      check(alpha_log.size() == 0, "alpha written while busy");
      check(start_requests == started, "START while busy started a pass");
      expect_read(ADDR_NUM_COLUMNS, (l == 1) ? 32'd128 : 32'(l), 1'b0, "columns kept while busy");
      expect_read(ADDR_NUM_BATCHES, 32'd1, 1'b0, "batches kept while busy");
      expect_read(ADDR_ERROR, 32'd0, 1'b0, "no flag while busy");

      // End the pass
      pulse_quotients(256, 0);
      repeat (2) @(posedge pclk);
      expect_read(ADDR_STATUS, 32'd2, 1'b0, "DONE");
    end
  endtask

  task automatic test_pass();
    // Two batches, rows and quotients counted
    start_pass(16'd2, "pass of two batches");
    expect_read(ADDR_ROWS_IN, 32'd0, 1'b0, "rows cleared");
    expect_read(ADDR_QUOTIENTS_OUT, 32'd0, 1'b0, "quotients cleared");
    pulse_rows(37);
    expect_read(ADDR_ROWS_IN, 32'd37, 1'b0, "rows counted");
    pulse_quotients(300, 2);
    expect_read(ADDR_QUOTIENTS_OUT, 32'd300, 1'b0, "quotients counted");
    pulse_quotients(211, 0);
    expect_read(ADDR_STATUS, 32'd1, 1'b0, "still busy one quotient short");
    check(pass_active === 1'b1, "pass_active one quotient short");
    pulse_quotients(1, 0);
    @(posedge clk);
    check(pass_active === 1'b0 && pass_done === 1'b1, "pass ended on quotient 512");
    expect_read(ADDR_STATUS, 32'd2, 1'b0, "DONE after 512 quotients");
    expect_read(ADDR_QUOTIENTS_OUT, 32'd512, 1'b0, "quotients after the pass");
    expect_read(ADDR_ROWS_IN, 32'd37, 1'b0, "rows after the pass");

    // A new START clears DONE and both counters
    start_pass(16'd1, "second pass");
    expect_read(ADDR_ROWS_IN, 32'd0, 1'b0, "rows cleared by START");
    expect_read(ADDR_QUOTIENTS_OUT, 32'd0, 1'b0, "quotients cleared by START");
    pulse_quotients(256, 1);
    expect_read(ADDR_STATUS, 32'd2, 1'b0, "DONE after 256 quotients");
    check(pass_starts == start_requests, "one pass_start per START");

    // The largest pass, with both counters moved close to its end
    start_pass(16'hFFFF, "largest pass");
    @(negedge clk);
    u_sequencer.rows_in_count = 24'hABCD_EF;
    u_sequencer.quotients_out_count = 24'hFF_FEFD;
    expect_read(ADDR_ROWS_IN, 32'h00AB_CDEF, 1'b0, "rows, upper bits");
    pulse_quotients(2, 0);
    expect_read(ADDR_STATUS, 32'd1, 1'b0, "largest pass one quotient short");
    expect_read(ADDR_QUOTIENTS_OUT, 32'h00FF_FEFF, 1'b0, "quotients, upper bits");
    pulse_quotients(1, 0);
    expect_read(ADDR_STATUS, 32'd2, 1'b0, "largest pass ended");
    expect_read(ADDR_QUOTIENTS_OUT, 32'h00FF_FF00, 1'b0, "quotients at the end of the largest pass");
  endtask

  task automatic test_errors();
    logic error;

    // Each unit flag sets its own bit, and a 1 clears only that bit
    for (int flag = 0; flag < 4; flag++) begin
      pulse_unit_error(flag);
    end
    expect_read(ADDR_ERROR, 32'h0000_000F, 1'b0, "unit flags");
    expect_write(ADDR_ERROR, 32'h0000_0000, 4'b1111, 1'b0, "write 0");
    expect_read(ADDR_ERROR, 32'h0000_000F, 1'b0, "0 clears nothing");
    expect_write(ADDR_ERROR, 32'hFFFF_FFC4, 4'b1111, 1'b0, "clear bit 2");
    expect_read(ADDR_ERROR, 32'h0000_000B, 1'b0, "bit 2 cleared");
    expect_write(ADDR_ERROR, 32'h0000_0009, 4'b1111, 1'b0, "clear bits 0 and 3");
    expect_read(ADDR_ERROR, 32'h0000_0002, 1'b0, "bits 0 and 3 cleared");
    expect_write(ADDR_ERROR, 32'h0000_0002, 4'b1111, 1'b0, "clear bit 1");
    expect_read(ADDR_ERROR, 32'h0000_0000, 1'b0, "all clear");

    // A flag raised in the cycle of its clear stays set
    for (int flag = 0; flag < 4; flag++) begin
      pulse_unit_error(flag);
      fork
        apb_write(ADDR_ERROR, 32'd1 << flag, error);
        begin
          @(negedge clk iff u_regfile.take);
          raise_unit_error(flag);
        end
      join
      check(!error, "clear refused");
      expect_read(ADDR_ERROR, 32'd1 << flag, 1'b0, $sformatf("flag %0d set in its clear cycle", flag));
      expect_write(ADDR_ERROR, 32'd1 << flag, 4'b1111, 1'b0, "clear");
      expect_read(ADDR_ERROR, 32'd0, 1'b0, "cleared");
    end

    // CONFIG and APB_RANGE clear the same way
    expect_write(ADDR_S, 32'hF000_0001, 4'b1111, 1'b0, "s out of range");
    expect_write(ADDR_NUM_COLUMNS, 32'd0, 4'b1111, 1'b0, "columns");
    expect_write(ADDR_CTRL, 32'd1, 4'b1111, 1'b1, "START refused");
    expect_read(ADDR_ERROR, 32'h0000_0030, 1'b0, "CONFIG and APB_RANGE");
    expect_write(ADDR_ERROR, 32'h0000_0010, 4'b1111, 1'b0, "clear CONFIG");
    expect_read(ADDR_ERROR, 32'h0000_0020, 1'b0, "APB_RANGE left");
    expect_write(ADDR_ERROR, 32'h0000_0020, 4'b1111, 1'b0, "clear APB_RANGE");
    expect_read(ADDR_ERROR, 32'h0000_0000, 1'b0, "all clear");

    // ERROR can be cleared while busy, and the flags survive the pass end
    start_pass(16'd1, "pass for flags");
    pulse_unit_error(ERROR_PQ_TLAST);
    expect_read(ADDR_ERROR, 32'd1 << ERROR_PQ_TLAST, 1'b0, "flag while busy");
    expect_write(ADDR_ERROR, 32'd1 << ERROR_PQ_TLAST, 4'b1111, 1'b0, "clear while busy");
    pulse_unit_error(ERROR_ROW_TLAST);
    pulse_quotients(256, 0);
    expect_read(ADDR_ERROR, 32'd1 << ERROR_ROW_TLAST, 1'b0, "flag after the pass");
    expect_read(ADDR_STATUS, 32'd2, 1'b0, "DONE");
    start_pass(16'd1, "START keeps flags");
    expect_read(ADDR_ERROR, 32'd1 << ERROR_ROW_TLAST, 1'b0, "flag kept by START");
    pulse_quotients(256, 0);
    expect_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'b1111, 1'b0, "clear");
    expect_read(ADDR_ERROR, 32'd0, 1'b0, "all clear");
  endtask


  // RANDOM ACCESSES AGAINST A MODEL
  logic [7:0]  model_columns;
  logic [15:0] model_batches;
  logic [31:0] model_z [4];
  logic [31:0] model_s [4];
  logic [5:0]  model_error;
  logic [31:0] model_staged [2];
  logic [71:0] model_alpha [$];

  function automatic logic [31:0] pick_data();
    case ($urandom_range(0, 11))
      0: return 32'h7800_0000;
      1: return 32'h7800_0001;
      2: return 32'h7800_0002;
      3: return 32'hF000_0001;
      4: return 32'hF000_0002;
      5: return 32'hFFFF_FFFF;
      6: return 32'd0;
      7: return 32'($urandom_range(0, 300));
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [11:0] pick_address();
    case ($urandom_range(0, 9))
      0, 1, 2, 3: return 12'($urandom_range(0, 15) * 4);
      4, 5: return 12'h800 + 12'($urandom_range(0, 511) * 4);
      6: return 12'h800 + 12'($urandom_range(0, 3) * 4);
      7: return 12'($urandom);
      8: return 12'h040 + 12'($urandom_range(0, 487) * 4);
      default: return ADDR_ERROR;
    endcase
  endfunction

  task automatic test_random(input int accesses);
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic        write;
    logic [31:0] read_data;
    logic        error;
    logic        abandoned;
    logic        expect_error;
    logic [31:0] expect_data;
    logic        config_valid;
    logic [31:0] stored;
    int unsigned refused = 0;
    int unsigned commits = 0;

    model_columns = '0;
    model_batches = '0;
    model_error = '0;
    model_staged = '{default: 'x};
    model_alpha.delete();
    alpha_log.delete();
    for (int l = 0; l < 4; l++) begin
      model_z[l] = '0;
      model_s[l] = '0;
    end

    // The staged limbs keep their value across a core reset
    expect_write(ADDR_ALPHA, 32'h0000_0123, 4'b1111, 1'b0, "stage limb 0");
    expect_write(ADDR_ALPHA + 12'h8, 32'h0000_0456, 4'b1111, 1'b0, "stage limb 2");
    model_staged = '{32'h0000_0123, 32'h0000_0456};

    for (int n = 0; n < accesses; n++) begin
      // Unit flags between accesses
      if ($urandom_range(0, 9) == 0) begin
        int flag;
        flag = $urandom_range(0, 3);
        pulse_unit_error(flag);
        model_error[flag] = 1'b1;
        @(posedge pclk);
      end

      address = pick_address();
      write = $urandom_range(0, 9) < 6;
      data = pick_data();
      strobe = ($urandom_range(0, 9) < 8) ? 4'b1111 : 4'($urandom);
      config_valid = (model_columns != 0) && (model_columns <= 128) && (model_batches != 0) &&
                     ((model_z[1] | model_z[2] | model_z[3]) != 0);
      // Valid STARTs are covered by the directed tests
      if (write && address == ADDR_CTRL && config_valid) begin
        data[0] = 1'b0;
      end

      expect_error = (address[1:0] != 0) || (address[11] == 1'b0 && address[10:6] != 0);
      expect_data = '0;
      if (write) begin
        if (strobe != 4'b1111) begin
          expect_error = 1'b1;
        end
        if (address inside {ADDR_ID, ADDR_STATUS, ADDR_ROWS_IN, ADDR_QUOTIENTS_OUT}) begin
          expect_error = 1'b1;
        end
        if (!expect_error && address == ADDR_CTRL && data[0]) begin
          expect_error = 1'b1;
          model_error[ERROR_CONFIG] = 1'b1;
        end
        if (!expect_error) begin
          if (address == ADDR_ERROR) begin
            model_error = model_error & ~data[5:0];
          end
          if (address == ADDR_NUM_COLUMNS) begin
            model_columns = data[7:0];
          end
          if (address == ADDR_NUM_BATCHES) begin
            model_batches = data[15:0];
          end
          if (address[11] || address[11:4] == 8'h02 || address[11:4] == 8'h03) begin
            if (longint'(data) >= MODULUS) begin
              model_error[ERROR_APB_RANGE] = 1'b1;
            end
          end
          if (address[11:4] == 8'h02) begin
            model_z[address[3:2]] = reduced(data);
          end
          if (address[11:4] == 8'h03) begin
            model_s[address[3:2]] = reduced(data);
          end
          if (address[11]) begin
            if (!address[2]) begin
              model_staged[address[3]] = reduced(data);
            end else begin
              stored = reduced(data);
              model_alpha.push_back({address[3], address[10:4], 1'b0, stored[30:0], 1'b0,
                                     model_staged[address[3]][30:0]});
              commits++;
            end
          end
        end
      end else if (!expect_error && address[11] == 1'b0) begin
        case (address[5:2])
          4'h0: expect_data = ID_VALUE;
          4'h3: expect_data = {26'd0, model_error};
          4'h4: expect_data = {24'd0, model_columns};
          4'h5: expect_data = {16'd0, model_batches};
          4'h8, 4'h9, 4'hA, 4'hB: expect_data = model_z[address[3:2]];
          4'hC, 4'hD, 4'hE, 4'hF: expect_data = model_s[address[3:2]];
          default: expect_data = '0;
        endcase
      end

      // Back to back or after an idle cycle
      if ($urandom_range(0, 1) == 0) begin
        @(posedge pclk);
      end
      apb_access(write, address, data, strobe, read_data, error, abandoned);
      check(!abandoned, "random: access abandoned");
      if (error) begin
        refused++;
      end
      check(error === expect_error, $sformatf("random %0d: %s 0x%03h data 0x%08h strobe %b gave pslverr %b", n,
                                              write ? "write" : "read", address, data, strobe, error));
      check(read_data === expect_data, $sformatf("random %0d: %s 0x%03h gave prdata 0x%08h, expected 0x%08h", n,
                                                 write ? "write" : "read", address, read_data, expect_data));
    end

    check(alpha_log.size() == model_alpha.size(), $sformatf("random: %0d alpha words, expected %0d",
                                                            alpha_log.size(), model_alpha.size()));
    while (alpha_log.size() > 0 && model_alpha.size() > 0) begin
      logic [71:0] seen;
      logic [71:0] wanted;
      seen = alpha_log.pop_front();
      wanted = model_alpha.pop_front();
      check(seen === wanted, $sformatf("random: alpha word 0x%018h, expected 0x%018h", seen, wanted));
    end
    alpha_log.delete();
    $display("random: %0d accesses, %0d refused, %0d alpha words", accesses, refused, commits);
  endtask

  // RESETS IN FLIGHT
  // rst_n falls at each offset from the setup phase of a write or a read of
  // Z0. The access must complete, normally or refused, a read must return the
  // old value or 0, and afterwards every register is back at reset.
  task automatic test_core_reset_in_access();
    logic [31:0] read_data;
    logic        error;
    logic        abandoned;
    logic        write;
    int unsigned normal = 0;
    int unsigned refused = 0;

    for (int step = 0; step < 48; step++) begin
      realtime offset;
      offset = 1.37 * step + 0.3;
      write = step[0];
      expect_write(ADDR_Z, 32'h0000_1111, 4'b1111, 1'b0, "before core reset");
      expect_write(ADDR_Z + 12'h4, 32'h0000_9999, 4'b1111, 1'b0, "before core reset");
      expect_write(ADDR_NUM_COLUMNS, 32'd9, 4'b1111, 1'b0, "before core reset");
      pulse_unit_error(ERROR_ROW_RANGE);
      @(posedge pclk);
      fork
        apb_access(write, ADDR_Z, 32'h0000_2222, 4'b1111, read_data, error, abandoned);
        begin
          #(offset);
          core_reset(CORE_RESET_NS);
        end
      join
      check(!abandoned, "access abandoned by a core reset");
      if (error) begin
        refused++;
        check(read_data === 32'd0, $sformatf("core reset at %0.2f ns: refused access read 0x%08h", offset,
                                             read_data));
      end else begin
        normal++;
        check(read_data === (write ? 32'd0 : 32'h0000_1111),
              $sformatf("core reset at %0.2f ns: %s returned 0x%08h", offset, write ? "write" : "read", read_data));
      end

      wait (rst_n_pin === 1'b1);
      settle();
      expect_read(ADDR_Z, 32'd0, 1'b0, "z0 cleared by core reset");
      expect_read(ADDR_Z + 12'h4, 32'd0, 1'b0, "z1 cleared by core reset");
      expect_read(ADDR_NUM_COLUMNS, 32'd0, 1'b0, "columns cleared by core reset");
      expect_read(ADDR_ERROR, 32'd0, 1'b0, "flags cleared by core reset");
      expect_read(ADDR_STATUS, 32'd0, 1'b0, "status cleared by core reset");
    end
    $display("core reset in access: %0d normal, %0d refused", normal, refused);
    check(normal > 0 && refused > 0, "core reset sweep saw only one outcome");
  endtask

  // presetn falls in each half of each pclk cycle of a write to Z2. The write
  // takes effect entirely or not at all, never at another address, and an
  // access in the first cycle after presetn rises is served.
  task automatic test_apb_reset_in_access();
    logic [31:0] read_data;
    logic        error;
    logic        abandoned;
    int unsigned taken = 0;
    int unsigned dropped = 0;

    for (int cycle = 0; cycle < 9; cycle++) begin
      for (int half = 0; half < 2; half++) begin
        expect_write(ADDR_Z + 12'h8, 32'h0000_3333, 4'b1111, 1'b0, "before APB reset");
        expect_write(ADDR_Z, 32'h0000_4444, 4'b1111, 1'b0, "before APB reset");
        @(posedge pclk);
        fork
          apb_access(1'b1, ADDR_Z + 12'h8, 32'h0000_5555, 4'b1111, read_data, error, abandoned);
          begin
            #(10.0 * cycle + 2.5 + 5.0 * half);
            apb_reset(APB_RESET_NS);
          end
        join
        if (!abandoned) begin
          check(!error, "APB reset: completed write refused");
        end

        // Setup phase at the first pclk edge after presetn rises
        expect_read(ADDR_Z, 32'h0000_4444, 1'b0, "first access after APB reset");
        apb_read(ADDR_Z + 12'h8, read_data, error);
        check(!error, "APB reset: read refused");
        check(read_data === 32'h0000_3333 || read_data === 32'h0000_5555,
              $sformatf("APB reset in cycle %0d: Z2 reads 0x%08h", cycle, read_data));
        // The request rises two pclk edges after the setup phase starts, and
        // from then on the core always sees it before it falls.
        check(read_data === ((cycle >= 2) ? 32'h0000_5555 : 32'h0000_3333),
              $sformatf("APB reset in cycle %0d, half %0d: Z2 reads 0x%08h", cycle, half, read_data));
        if (read_data === 32'h0000_5555) begin
          taken++;
        end else begin
          dropped++;
        end
        for (int l = 0; l < 4; l++) begin
          if (l != 2) begin
            expect_read(ADDR_S + 12'(4 * l), 32'd0, 1'b0, "S untouched by APB reset");
          end
        end
        expect_read(ADDR_ERROR, 32'd0, 1'b0, "no flag from APB reset");
      end
    end
    $display("APB reset in access: %0d writes taken, %0d dropped", taken, dropped);
    check(taken > 0 && dropped > 0, "APB reset sweep saw only one outcome");
  endtask

  // Every access during a core reset is refused with 0 and has no effect.
  task automatic test_access_in_core_reset();
    expect_write(ADDR_ALPHA, 32'h0000_0001, 4'b1111, 1'b0, "stage before core reset");
    @(posedge pclk);
    #3;
    rst_n_pin = 1'b0;
    repeat (2) @(posedge pclk);
    expect_read(ADDR_ID, 32'd0, 1'b1, "read during core reset");
    expect_write(ADDR_NUM_COLUMNS, 32'd3, 4'b1111, 1'b1, "write during core reset");
    expect_write(ADDR_ALPHA + 12'h4, 32'd3, 4'b1111, 1'b1, "alpha write during core reset");
    expect_write(ADDR_CTRL, 32'd1, 4'b1111, 1'b1, "START during core reset");
    rst_n_pin = 1'b1;
    settle();
    check(alpha_log.size() == 0, "alpha word written during core reset");
    expect_read(ADDR_NUM_COLUMNS, 32'd0, 1'b0, "columns after core reset");
    expect_read(ADDR_STATUS, 32'd0, 1'b0, "status after core reset");
  endtask

  // Both resets fall together at their minimum lengths.
  task automatic test_both_resets();
    logic [31:0] read_data;
    logic        error;
    logic        abandoned;

    for (int step = 0; step < 12; step++) begin
      expect_write(ADDR_S, 32'h0000_6666, 4'b1111, 1'b0, "before both resets");
      @(posedge pclk);
      fork
        apb_access(step[0], ADDR_S, 32'h0000_7777, 4'b1111, read_data, error, abandoned);
        begin
          #(4.1 * step + 1.3);
          fork
            core_reset(CORE_RESET_NS);
            apb_reset(APB_RESET_NS);
          join
        end
      join
      if (!abandoned) begin
        check(error || read_data === (step[0] ? 32'd0 : 32'h0000_6666), "both resets: completed access");
      end
      // Setup phase at the first pclk edge after rst_n rises
      wait (rst_n_pin === 1'b1);
      expect_read(ADDR_ID, 32'd0, 1'b1, "first access after both resets");
      settle();
      check_reset_values("after both resets");
    end
  endtask

  // An access whose setup phase is sampled at the n-th pclk edge after rst_n
  // rises starts its access phase at that edge, so only the first two are
  // inside the refusal window.
  task automatic test_first_access_after_core_reset();
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      for (int write = 0; write < 2; write++) begin
        @(posedge pclk);
        #3;
        core_reset(CORE_RESET_NS);
        repeat (edge_count - 1) @(posedge pclk);
        if (write == 1) begin
          expect_write(ADDR_NUM_BATCHES, 32'd77, 4'b1111, edge_count <= 2,
                       $sformatf("write from edge %0d after rst_n", edge_count));
          expect_read(ADDR_NUM_BATCHES, (edge_count <= 2) ? 32'd0 : 32'd77, 1'b0, "write after rst_n");
        end else begin
          expect_read(ADDR_ID, ID_VALUE, edge_count <= 2, $sformatf("read from edge %0d after rst_n", edge_count));
        end
      end
    end
  endtask

  // The master moves address and data after the request has risen, against
  // the protocol. The access still uses what it presented first.
  task automatic test_unstable_master();
    logic error;
    expect_write(ADDR_Z, 32'h0000_0A0A, 4'b1111, 1'b0, "before unstable master");
    expect_write(ADDR_Z + 12'h4, 32'h0000_0B0B, 4'b1111, 1'b0, "before unstable master");
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = ADDR_Z;
    pwdata = 32'h0000_1C1C;
    pstrb = 4'b1111;
    @(negedge pclk);
    penable = 1'b1;
    @(negedge pclk);
    paddr = ADDR_Z + 12'h4;
    pwdata = 32'h0000_2D2D;
    pwrite = 1'b0;
    while (pready !== 1'b1) begin
      @(negedge pclk);
    end
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    check(!error, "unstable master: refused");
    expect_read(ADDR_Z, 32'h0000_1C1C, 1'b0, "unstable master: first address written");
    expect_read(ADDR_Z + 12'h4, 32'h0000_0B0B, 1'b0, "unstable master: second address untouched");
  endtask

  // A core clock far slower than pclk: the bridge waits for each
  // acknowledge to fall, also across an APB reset that ends while the core
  // still holds it.
  task automatic test_slow_core_clock();
    logic [31:0] read_data;
    logic        error;
    logic        abandoned;
    clk_low_ns = 23.5;
    clk_high_ns = 23.5;
    repeat (20) @(posedge pclk);
    for (int n = 0; n < 4; n++) begin
      expect_write(ADDR_Z + 12'(4 * n), 32'h0000_0100 + 32'(n), 4'b1111, 1'b0, "slow clk write");
    end
    for (int n = 0; n < 4; n++) begin
      expect_read(ADDR_Z + 12'(4 * n), 32'h0000_0100 + 32'(n), 1'b0, "slow clk read");
    end
    fork
      apb_access(1'b1, ADDR_S + 12'h4, 32'h0000_0BBB, 4'b1111, read_data, error, abandoned);
      begin
        @(posedge ack_level);
        #1.3;
        apb_reset(APB_RESET_NS);
      end
    join
    check(abandoned, "slow clk: access not abandoned");
    expect_read(ADDR_S + 12'h4, 32'h0000_0BBB, 1'b0, "slow clk: first access after APB reset");
    expect_read(ADDR_Z, 32'h0000_0100, 1'b0, "slow clk: Z0 kept");
    clk_low_ns = 0.471;
    clk_high_ns = 0.472;
    repeat (4) @(posedge pclk);
  endtask

  // A core reset far shorter than the specification's minimum, just after a
  // write request rises, leaves every register at reset and is never followed
  // by a replay of the request.
  task automatic test_short_core_reset();
    logic [31:0] read_data;
    logic        error;
    logic        abandoned;
    for (int step = 0; step < 8; step++) begin
      expect_write(ADDR_S + 12'h8, 32'h0000_0111, 4'b1111, 1'b0, "before short core reset");
      fork
        apb_access(1'b1, ADDR_S + 12'h8, 32'h0000_0222, 4'b1111, read_data, error, abandoned);
        begin
          @(posedge req_level);
          #(0.2 + 0.7 * step);
          core_reset(2.0);
        end
      join
      check(!abandoned && (error || read_data === 32'd0), "short core reset: access completed");
      repeat (4) @(posedge pclk);
      expect_read(ADDR_S + 12'h8, 32'd0, 1'b0, "short core reset: no replay");
    end
  endtask

  // MAIN
  // Both resets are asserted by a falling edge, as at power-up.
  initial begin
    rst_n_pin = 1'b1;
    presetn_pin = 1'b1;
    #0.001;
    rst_n_pin = 1'b0;
    presetn_pin = 1'b0;
    #(50.0);
    presetn_pin = 1'b1;
    #(7.3);
    rst_n_pin = 1'b1;
    settle();

    check_reset_values("after reset");
    test_registers();
    test_refusals();
    test_alpha();
    test_start_rules();
    test_pass();
    test_errors();

    core_reset(CORE_RESET_NS);
    settle();
    check_reset_values("after core reset");
    test_random(400);

    test_unstable_master();
    test_slow_core_clock();
    test_short_core_reset();
    test_access_in_core_reset();
    test_core_reset_in_access();
    test_apb_reset_in_access();
    test_both_resets();
    test_first_access_after_core_reset();

    @(posedge pclk);
    #2.5;
    apb_reset(APB_RESET_NS);
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "first access after APB reset alone");

    $display("APB wait states for a served access: %0d to %0d", wait_min, wait_max);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", failures);
    end
  end

  initial begin
    #(2ms);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
