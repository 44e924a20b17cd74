// Self-checking top-level testbench of the quotient combiner; +test=NAME picks the scenario.
module hornsea_dqc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dqc_model_pkg::*;

  // REGISTER MAP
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

  function automatic logic [11:0] z_address(input int limb);
    return ADDR_Z + 12'(4 * limb);
  endfunction

  function automatic logic [11:0] s_address(input int limb);
    return ADDR_S + 12'(4 * limb);
  endfunction

  function automatic logic [11:0] alpha_address(input int j, input int limb);
    return ADDR_ALPHA + 12'(16 * j + 4 * limb);
  endfunction

  localparam logic [31:0] ID_VALUE = 32'h4451_4301;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] ERR_ROW_RANGE = 32'h01;
  localparam logic [31:0] ERR_ROW_TLAST = 32'h02;
  localparam logic [31:0] ERR_PQ_RANGE = 32'h04;
  localparam logic [31:0] ERR_PQ_TLAST = 32'h08;
  localparam logic [31:0] ERR_CONFIG = 32'h10;
  localparam logic [31:0] ERR_APB_RANGE = 32'h20;
  localparam logic [31:0] P_WORD = 32'h7800_0001;

  // TIMING
  localparam real CORE_RESET_NS = 40.0;        // minimum rst_n length
  localparam real APB_RESET_NS = 30.0;         // minimum presetn length
  localparam int unsigned APB_TIMEOUT = 400;   // pclk cycles for one access
  localparam longint unsigned PROGRESS_TIMEOUT = 40000;
  localparam longint unsigned RUN_LIMIT = 3_000_000;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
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

  // RUN STATE
  string test_name = "";
  int unsigned seed = 1;
  bit checks_on = 1'b0;
  bit failed = 1'b0;
  string first_failure = "no +test=NAME given";
  longint unsigned cycle = 0;
  longint unsigned last_progress = 0;

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      first_failure = message;
      $display("%0.3f ns (clk cycle %0d): %s", $realtime, cycle, message);
    end
    $finish;
  endfunction

  final begin
    if (failed || test_name == "") begin
      $error("%s", first_failure);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

  // CLOCKS
  real period_ns = 0.943;
  int unsigned clk_high_ps = 472;
  int unsigned clk_low_ps = 471;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = $rtoi(period_ns * 500.0 + 0.5);
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // The APB clock starts at an odd offset so that its edges sweep across the core clock.
  initial begin
    #3.217ns;
    forever begin
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
      #5ns;
    end
  end

  // RANDOM NUMBERS
  localparam int RNG_ROW = 0;
  localparam int RNG_PQ = 1;
  localparam int RNG_SINK = 2;
  localparam int RNG_PHASE = 3;

  logic [31:0] rng_state [4] = '{32'h1, 32'h2, 32'h3, 32'h4};

  function automatic logic [31:0] random_word(input int stream);
    logic [31:0] x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic int unsigned random_below(input int stream, input int unsigned bound);
    return random_word(stream) % bound;
  endfunction

  function automatic void seed_random(input int unsigned value);
    for (int i = 0; i < 4; i++) begin
      rng_state[i] = 32'h9E37_79B9 * (value + 1) + 32'h7F4A_7C15 * (i + 1);
      if (rng_state[i] == 0) begin
        rng_state[i] = 32'h1;
      end
      repeat (8) begin
        void'(random_word(i));
      end
    end
  endfunction

  // PASS DATA
  typedef struct {
    int unsigned columns;
    int unsigned batches;
    int unsigned row_range_percent;    // column and x words at or above p
    int unsigned pq_range_percent;     // partial-quotient limbs at or above p
    int unsigned apb_range_percent;    // Z, S and alpha words at or above p
    int unsigned row_tlast_faults;
    int unsigned pq_tlast_faults;
    bit chain_partials;                // q_in is the previous pass's output
  } pass_plan_t;

  pass_plan_t plan;
  int unsigned pass_rows = 0;
  int unsigned beats_per_row = 1;
  int unsigned pass_count = 0;
  quartic_t alpha_words [];            // as written, limb order 0 to 3
  quartic_t z_word = '0;
  quartic_t s_word = '0;
  quartic_t expected_q [];
  quartic_t previous_q [];
  logic [31:0] expected_errors = '0;

  logic [63:0] row_data [];
  logic [31:0] row_user [];
  bit row_last [];
  int unsigned row_total = 0;
  logic [127:0] pq_data [];
  bit pq_last [];
  int unsigned pq_total = 0;
  int unsigned q_total = 0;
  longint unsigned q_cycle [];
  real q_time_ns [];

  // Inputs, expected quotients and stream beats of one pass, drawn from the data generator.
  class pass_stimulus;
    logic [31:0] state;
    pass_plan_t plan;
    int unsigned rows;
    int unsigned beats_per_row;
    quartic_t alpha_words [];          // as written, limb order 0 to 3
    quartic_t alpha_model [];          // as the block should hold them
    quartic_t z_word;
    quartic_t s_word;
    word_t column_words [];
    word_t point_words [];
    quartic_t partial_words [];
    quartic_t expected_q [];
    logic [63:0] row_data [];
    logic [31:0] row_user [];
    bit row_last [];
    logic [127:0] pq_data [];
    bit pq_last [];
    logic [31:0] expected_errors;

    function new(input logic [31:0] seed_word);
      state = (seed_word == 0) ? 32'h1 : seed_word;
    endfunction

    function logic [31:0] next_word();
      logic [31:0] x;
      x = state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      state = x;
      return x;
    endfunction

    function int unsigned below(input int unsigned bound);
      return next_word() % bound;
    endfunction

    function word_t out_of_range_word();
      case (below(8))
        0: return P_WORD;
        1: return P_WORD + 1;
        2: return 2 * P_WORD - 1;
        3: return 2 * P_WORD;
        4: return 2 * P_WORD + 1;
        5: return 32'hFFFF_FFFF;
        default: return P_WORD + below(32'hFFFF_FFFF - P_WORD + 1);
      endcase
    endfunction

    function word_t element(input int unsigned range_percent);
      if (range_percent != 0 && below(100) < range_percent) begin
        return out_of_range_word();
      end
      case (below(16))
        0: return 32'd0;
        1: return 32'd1;
        2: return P_WORD - 1;
        default: return dqc_model::bb_reduce(wide_t'(next_word()));
      endcase
    endfunction

    function quartic_t quartic(input int unsigned range_percent);
      quartic_t value;
      for (int i = 0; i < 4; i++) begin
        value[i] = element(range_percent);
      end
      return value;
    endfunction

    function bit any_out_of_range(input quartic_t value);
      for (int i = 0; i < 4; i++) begin
        if (value[i] >= P_WORD) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A beat for a misplaced TLAST: one that should carry TLAST when clear_last is set, else one
    // that should not. Where no beat of that kind is left, any unflipped beat does.
    function int unsigned pick_fault(input bit last [], input bit flipped [], input bit clear_last);
      int unsigned total;
      int unsigned index;
      total = last.size();
      index = below(total);
      for (int k = 0; k < total; k++) begin
        if (!flipped[index] && last[index] == clear_last) begin
          return index;
        end
        index = (index + 1) % total;
      end
      for (int k = 0; k < total; k++) begin
        if (!flipped[index]) begin
          return index;
        end
        index = (index + 1) % total;
      end
      return index;
    endfunction

    function bit recompute();
      return dqc_model::pass_quotients(plan.columns, plan.batches, alpha_model, z_word, s_word, column_words,
                                       point_words, partial_words, expected_q);
    endfunction

    function bit build(input pass_plan_t new_plan, input quartic_t previous_q []);
      bit flipped [];
      int unsigned beat;
      int unsigned flip;
      bit row_range;
      bit pq_range;

      plan = new_plan;
      rows = plan.batches * ROWS_PER_BATCH;
      beats_per_row = (plan.columns + 1) / 2;
      expected_errors = '0;

      // configuration
      alpha_words = new[plan.columns];
      for (int j = 0; j < plan.columns; j++) begin
        alpha_words[j] = quartic(plan.apb_range_percent);
        if (any_out_of_range(alpha_words[j])) begin
          expected_errors |= ERR_APB_RANGE;
        end
      end
      alpha_model = alpha_words;
      z_word = quartic(plan.apb_range_percent);
      s_word = quartic(plan.apb_range_percent);
      if (dqc_model::ext_is_zero({z_word[3:1], 32'h0})) begin
        z_word[1 + below(3)] = 32'd1 + below(1000);
      end
      if (any_out_of_range(z_word) || any_out_of_range(s_word)) begin
        expected_errors |= ERR_APB_RANGE;
      end

      // rows and partial quotients
      row_range = 1'b0;
      column_words = new[rows * plan.columns];
      point_words = new[rows];
      for (int r = 0; r < rows; r++) begin
        for (int j = 0; j < plan.columns; j++) begin
          column_words[r * plan.columns + j] = element(plan.row_range_percent);
          row_range |= column_words[r * plan.columns + j] >= P_WORD;
        end
        point_words[r] = element(plan.row_range_percent);
        row_range |= point_words[r] >= P_WORD;
      end
      pq_range = 1'b0;
      partial_words = new[rows];
      for (int o = 0; o < rows; o++) begin
        partial_words[o] = plan.chain_partials ? previous_q[o] : quartic(plan.pq_range_percent);
        pq_range |= any_out_of_range(partial_words[o]);
      end
      if (row_range) begin
        expected_errors |= ERR_ROW_RANGE;
      end
      if (pq_range) begin
        expected_errors |= ERR_PQ_RANGE;
      end

      // row beats; the ignored upper half and later TUSER words hold junk, often out of range
      row_data = new[rows * beats_per_row];
      row_user = new[rows * beats_per_row];
      row_last = new[rows * beats_per_row];
      for (int r = 0; r < rows; r++) begin
        for (int k = 0; k < beats_per_row; k++) begin
          beat = r * beats_per_row + k;
          row_data[beat][31:0] = column_words[r * plan.columns + 2 * k];
          if (2 * k + 1 < plan.columns) begin
            row_data[beat][63:32] = column_words[r * plan.columns + 2 * k + 1];
          end else begin
            row_data[beat][63:32] = out_of_range_word();
          end
          row_user[beat] = (k == 0) ? point_words[r] : next_word();
          row_last[beat] = (k == beats_per_row - 1);
        end
      end
      flipped = new[row_last.size()];
      for (int f = 0; f < plan.row_tlast_faults; f++) begin
        flip = pick_fault(row_last, flipped, f % 2 == 0);
        row_last[flip] = !row_last[flip];
        flipped[flip] = 1'b1;
        expected_errors |= ERR_ROW_TLAST;
      end

      // partial-quotient beats in output order, TLAST on row 0 of each batch
      pq_data = new[rows];
      pq_last = new[rows];
      for (int o = 0; o < rows; o++) begin
        pq_data[o] = partial_words[o];
        pq_last[o] = dqc_model::output_last(o);
      end
      flipped = new[rows];
      for (int f = 0; f < plan.pq_tlast_faults; f++) begin
        flip = pick_fault(pq_last, flipped, f % 2 == 0);
        pq_last[flip] = !pq_last[flip];
        flipped[flip] = 1'b1;
        expected_errors |= ERR_PQ_TLAST;
      end

      return recompute();
    endfunction
  endclass

  pass_stimulus stimulus;

  // Takes over a new pass's data for the stream process.
  task automatic prepare_pass(input pass_plan_t new_plan);
    if (!stimulus.build(new_plan, previous_q)) begin
      fail("model refused the pass inputs");
    end
    take_stimulus();
    pass_count++;
    $display("pass %0d prepared: C = %0d, %0d batches, %0d rows", pass_count, plan.columns, plan.batches, pass_rows);
  endtask

  task automatic take_stimulus();
    plan = stimulus.plan;
    pass_rows = stimulus.rows;
    beats_per_row = stimulus.beats_per_row;
    alpha_words = stimulus.alpha_words;
    z_word = stimulus.z_word;
    s_word = stimulus.s_word;
    expected_q = stimulus.expected_q;
    expected_errors = stimulus.expected_errors;
    row_data = stimulus.row_data;
    row_user = stimulus.row_user;
    row_last = stimulus.row_last;
    row_total = row_data.size();
    pq_data = stimulus.pq_data;
    pq_last = stimulus.pq_last;
    pq_total = pq_data.size();
    q_total = pass_rows;
    q_cycle = new[q_total];
    q_time_ns = new[q_total];
  endtask

  function automatic pass_plan_t clean_plan(input int unsigned columns, input int unsigned batches);
    pass_plan_t value;
    value.columns = columns;
    value.batches = batches;
    value.row_range_percent = 0;
    value.pq_range_percent = 0;
    value.apb_range_percent = 0;
    value.row_tlast_faults = 0;
    value.pq_tlast_faults = 0;
    value.chain_partials = 1'b0;
    return value;
  endfunction

  // STREAM CONTROL
  // The test sequence changes these on the falling clock edge; the stream process reads them on the rising one.
  typedef enum int {SINK_ALWAYS, SINK_RANDOM, SINK_PULSE, SINK_AFTER_VALID, SINK_SWEEP} sink_mode_t;

  bit armed = 1'b0;                    // a pass was started and no core reset came since
  bit core_reset_seen = 1'b0;

  bit row_enable = 1'b0;
  bit row_restart = 1'b0;
  bit row_overrun = 1'b0;              // keep a junk beat valid after the last row
  int unsigned row_gap = 0;            // percent of cycles without a new beat
  int unsigned row_next = 0;
  int unsigned row_taken = 0;
  int unsigned row_blocked = 0;        // consecutive cycles with TVALID and no TREADY
  int unsigned row_hold_beats [$];
  int unsigned row_hold_cycles = 0;
  bit row_holding = 1'b0;
  longint unsigned row_hold_start = 0;

  bit pq_enable = 1'b0;
  bit pq_restart = 1'b0;
  bit pq_overrun = 1'b0;
  int unsigned pq_gap = 0;
  int unsigned pq_next = 0;
  int unsigned pq_taken = 0;
  bit pq_paced = 1'b0;                 // 13 to 31 idle cycles after each beat
  int unsigned pq_wait = 0;

  sink_mode_t sink_mode = SINK_ALWAYS;
  int unsigned sink_ready_percent = 50;
  bit sink_hold = 1'b0;
  bit sink_restart = 1'b0;
  bit sink_quiet = 1'b0;               // no quotient may appear
  int unsigned q_received = 0;
  bit q_waiting = 1'b0;
  logic [127:0] q_waiting_data = '0;
  logic q_waiting_last = 1'b0;
  int unsigned pulse_wait = 0;
  int after_valid_delay = -1;
  int unsigned after_valid_spread = 4; // TREADY rises 0 to this - 1 cycles after TVALID is seen

  int unsigned sweep_period = 12;
  int unsigned sweep_repeats = 3;
  int unsigned sweep_position = 0;
  int unsigned sweep_round = 0;
  int unsigned sweep_count = 0;
  int unsigned sweep_settle = 0;
  int unsigned sweep_drops = 0;
  int unsigned sweep_hits = 0;         // drops that met a waiting quotient
  longint unsigned waited_cycles = 0;  // cycles with a quotient waiting for TREADY
  bit [27:0] frame_phases = '0;        // phases of quotient appearance, in cycles not waited
  bit [27:0] row_phases = '0;
  int sweep_state = 0;

  bit chaos_on = 1'b0;
  int unsigned chaos_left = 0;
  int unsigned chaos_phase = 0;

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  function automatic bit row_hold_now();
    if (row_hold_beats.size() == 0 || row_next != row_hold_beats[0]) begin
      return 1'b0;
    end
    if (!row_holding) begin
      row_holding = 1'b1;
      row_hold_start = cycle;
    end
    if (cycle - row_hold_start < longint'(row_hold_cycles)) begin
      return 1'b1;
    end
    void'(row_hold_beats.pop_front());
    row_holding = 1'b0;
    return 1'b0;
  endfunction

  task automatic row_step();
    bit taken;
    taken = s_axis_row_tvalid && s_axis_row_tready;
    if (checks_on) begin
      if ($isunknown(s_axis_row_tready)) begin
        fail("s_axis_row_tready is unknown");
      end
      if (s_axis_row_tready && !(armed && row_taken < row_total)) begin
        fail($sformatf("s_axis_row_tready is 1 outside a pass (armed %0d, %0d of %0d beats taken, rst_n %0d)",
                       armed, row_taken, row_total, rst_n));
      end
    end
    if (row_restart) begin
      row_restart = 1'b0;
      row_next = 0;
      row_taken = 0;
      row_holding = 1'b0;
      row_blocked = 0;
      s_axis_row_tvalid <= 1'b0;
      return;
    end
    if (taken) begin
      row_taken++;
      row_next++;
      note_progress();
    end
    row_blocked = (s_axis_row_tvalid && !s_axis_row_tready) ? row_blocked + 1 : 0;
    if (s_axis_row_tvalid && !taken) begin
      return;
    end
    if (row_enable && row_next < row_total && !row_hold_now() && random_below(RNG_ROW, 100) >= row_gap) begin
      s_axis_row_tvalid <= 1'b1;
      s_axis_row_tdata <= row_data[row_next];
      s_axis_row_tuser <= row_user[row_next];
      s_axis_row_tlast <= row_last[row_next];
    end else if (row_enable && row_overrun && row_next >= row_total) begin
      s_axis_row_tvalid <= 1'b1;
      s_axis_row_tdata <= {random_word(RNG_ROW), random_word(RNG_ROW)};
      s_axis_row_tuser <= random_word(RNG_ROW);
      s_axis_row_tlast <= 1'b1;
    end else begin
      s_axis_row_tvalid <= 1'b0;
      s_axis_row_tdata <= 'x;
      s_axis_row_tuser <= 'x;
      s_axis_row_tlast <= 1'bx;
    end
  endtask

  task automatic pq_step();
    bit taken;
    taken = s_axis_pq_tvalid && s_axis_pq_tready;
    if (checks_on) begin
      if ($isunknown(s_axis_pq_tready)) begin
        fail("s_axis_pq_tready is unknown");
      end
      if (s_axis_pq_tready && !armed) begin
        fail($sformatf("s_axis_pq_tready is 1 with no pass started since the last core reset (rst_n %0d)", rst_n));
      end
      if (taken && pq_taken >= pq_total) begin
        fail($sformatf("a partial quotient beyond the %0d of the pass was taken", pq_total));
      end
    end
    if (pq_restart) begin
      pq_restart = 1'b0;
      pq_next = 0;
      pq_taken = 0;
      pq_wait = 0;
      s_axis_pq_tvalid <= 1'b0;
      return;
    end
    if (taken) begin
      pq_taken++;
      pq_next++;
      // A junk beat follows the pass's last one at once, so that a TREADY open one cycle too long takes it.
      pq_wait = (pq_paced && pq_next < pq_total) ? 13 + (7 * pq_taken) % 19 : 0;
      note_progress();
    end
    if (s_axis_pq_tvalid && !taken) begin
      return;
    end
    if (pq_wait != 0) begin
      pq_wait--;
      s_axis_pq_tvalid <= 1'b0;
    end else if (pq_enable && pq_next < pq_total && random_below(RNG_PQ, 100) >= pq_gap) begin
      s_axis_pq_tvalid <= 1'b1;
      s_axis_pq_tdata <= pq_data[pq_next];
      s_axis_pq_tlast <= pq_last[pq_next];
    end else if (pq_enable && pq_overrun && pq_next >= pq_total) begin
      s_axis_pq_tvalid <= 1'b1;
      s_axis_pq_tdata <= {random_word(RNG_PQ), random_word(RNG_PQ), random_word(RNG_PQ), random_word(RNG_PQ)};
      s_axis_pq_tlast <= 1'b1;
    end else begin
      s_axis_pq_tvalid <= 1'b0;
      s_axis_pq_tdata <= 'x;
      s_axis_pq_tlast <= 1'bx;
    end
  endtask

  // Sweep: after a transfer, TREADY drops for the one cycle sweep_position cycles later; every
  // position from 0 to sweep_period - 1 is taken sweep_repeats times, with two transfers between drops.
  function automatic bit sweep_ready(input bit taken);
    case (sweep_state)
      0: begin
        if (taken) begin
          sweep_count = 0;
          if (sweep_position == 0) begin
            sweep_state = 2;
            return 1'b0;
          end
          sweep_state = 1;
        end
        return 1'b1;
      end
      1: begin
        sweep_count++;
        if (sweep_count == sweep_position) begin
          sweep_state = 2;
          return 1'b0;
        end
        return 1'b1;
      end
      2: begin
        sweep_drops++;
        sweep_round++;
        if (sweep_round == sweep_repeats) begin
          sweep_round = 0;
          sweep_position++;
        end
        sweep_settle = 2;
        sweep_state = (sweep_position == sweep_period) ? 4 : 3;
        return 1'b1;
      end
      3: begin
        if (taken) begin
          sweep_settle--;
        end
        if (sweep_settle == 0) begin
          sweep_state = 0;
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  task automatic sink_step();
    bit taken;
    bit ready;
    taken = m_axis_q_tvalid && m_axis_q_tready;
    if (checks_on) begin
      if ($isunknown(m_axis_q_tvalid)) begin
        fail("m_axis_q_tvalid is unknown");
      end
      if (m_axis_q_tvalid && $isunknown({m_axis_q_tdata, m_axis_q_tlast})) begin
        fail("quotient data or TLAST unknown while TVALID is 1");
      end
      if (m_axis_q_tvalid && !(armed && q_received < q_total)) begin
        fail($sformatf("m_axis_q_tvalid is 1 with no quotient due (armed %0d, %0d of %0d received, rst_n %0d)",
                       armed, q_received, q_total, rst_n));
      end
      if (m_axis_q_tvalid && sink_quiet) begin
        fail("a quotient appeared while both input streams were empty");
      end
      if (q_waiting && !core_reset_seen && (m_axis_q_tvalid !== 1'b1 || m_axis_q_tdata !== q_waiting_data
                                            || m_axis_q_tlast !== q_waiting_last)) begin
        fail($sformatf("quotient %0d changed or lost TVALID before its transfer", q_received));
      end
    end
    core_reset_seen = 1'b0;
    if (sink_mode == SINK_SWEEP && m_axis_q_tvalid && !m_axis_q_tready) begin
      sweep_hits++;
    end
    if (m_axis_q_tvalid && !q_waiting) begin
      frame_phases[int'((cycle - waited_cycles) % 12)] = 1'b1;
      row_phases[int'((cycle - waited_cycles) % (2 * plan.columns > 12 ? 2 * plan.columns : 12))] = 1'b1;
    end
    if (m_axis_q_tvalid && !m_axis_q_tready) begin
      waited_cycles++;
    end
    q_waiting = m_axis_q_tvalid && !m_axis_q_tready;
    q_waiting_data = m_axis_q_tdata;
    q_waiting_last = m_axis_q_tlast;

    if (sink_restart) begin
      sink_restart = 1'b0;
      q_received = 0;
      taken = 1'b0;
    end
    if (taken && armed && q_received < q_total) begin
      if (m_axis_q_tdata !== expected_q[q_received] || m_axis_q_tlast !== dqc_model::output_last(q_received)) begin
        fail($sformatf("quotient %0d (batch %0d, row %0d): got %h last %0d, expected %h last %0d", q_received,
                       q_received / ROWS_PER_BATCH, ROWS_PER_BATCH - 1 - q_received % ROWS_PER_BATCH,
                       m_axis_q_tdata, m_axis_q_tlast, expected_q[q_received], dqc_model::output_last(q_received)));
      end
      q_cycle[q_received] = cycle;
      q_time_ns[q_received] = $realtime;
      q_received++;
      note_progress();
    end

    case (sink_mode)
      SINK_ALWAYS: ready = 1'b1;
      SINK_RANDOM: ready = random_below(RNG_SINK, 100) < sink_ready_percent;
      SINK_PULSE: begin
        if (pulse_wait == 0) begin
          ready = 1'b1;
          pulse_wait = 1 + random_below(RNG_SINK, 8);
        end else begin
          ready = 1'b0;
          pulse_wait--;
        end
      end
      SINK_AFTER_VALID: begin
        if (taken) begin
          ready = 1'b0;
          after_valid_delay = -1;
        end else if (m_axis_q_tready) begin
          ready = 1'b1;
        end else if (m_axis_q_tvalid) begin
          if (after_valid_delay < 0) begin
            after_valid_delay = int'(random_below(RNG_SINK, after_valid_spread));
          end
          ready = (after_valid_delay == 0);
          if (after_valid_delay > 0) begin
            after_valid_delay--;
          end
        end else begin
          ready = 1'b0;
        end
      end
      SINK_SWEEP: ready = sweep_ready(taken);
      default: ready = 1'b1;
    endcase
    if (sink_hold) begin
      ready = 1'b0;
    end
    m_axis_q_tready <= ready;
  endtask

  always @(posedge clk) begin : streams
    cycle = cycle + 1;
    row_step();
    pq_step();
    sink_step();
    if (checks_on && cycle - last_progress > PROGRESS_TIMEOUT) begin
      fail($sformatf("watchdog: no transfer or APB response for %0d cycles", PROGRESS_TIMEOUT));
    end
    if (cycle > RUN_LIMIT) begin
      fail("watchdog: run limit reached");
    end
  end

  // Random phases for the backpressure run: every sink mode in turn, random input gaps, and
  // some phases with both inputs kept full.
  always @(posedge clk) begin : chaos
    if (chaos_on) begin
      if (chaos_left == 0) begin
        chaos_phase++;
        chaos_left = 150 + random_below(RNG_PHASE, 1200);
        case (chaos_phase % 4)
          0: sink_mode <= SINK_RANDOM;
          1: sink_mode <= SINK_PULSE;
          2: sink_mode <= SINK_AFTER_VALID;
          default: sink_mode <= SINK_ALWAYS;
        endcase
        sink_ready_percent <= 20 + random_below(RNG_PHASE, 80);
        if (random_below(RNG_PHASE, 3) == 0) begin
          row_gap <= 0;
          pq_gap <= 0;
        end else begin
          row_gap <= random_below(RNG_PHASE, 90);
          pq_gap <= random_below(RNG_PHASE, 90);
        end
      end else begin
        chaos_left--;
      end
    end
  end

  // PARTIAL-QUOTIENT TREADY
  // The ports leave two things open: the cycle in which a pass opens after its START write, and the cycles in
  // which a held partial quotient is added, which wait for the inverter. The bench therefore keeps every state of
  // the buffers that the ports allow so far, and fails when none of them gives the TREADY that it sees.
  localparam int PQ_STATES = 72;       // pass open, beats buffered, one held, quotients waiting, TREADY
  localparam int PQ_OPEN_STATES = 36;  // the upper half, with the pass open

  bit [PQ_STATES-1:0] pq_states;
  int unsigned pq_rule_taken = 0;      // partial quotients taken in this pass
  int unsigned pq_rule_sent = 0;       // quotients transferred in this pass
  int unsigned pq_rule_limit = 0;
  bit pq_rule_pass = 1'b0;             // started and not past its last quotient
  bit pq_rule_opening = 1'b0;          // START written, the pass may open in any cycle
  bit pq_rule_ready_before = 1'b0;     // m_axis_q_tready in the cycle before
  bit start_setup_seen = 1'b0;
  bit start_answer_seen = 1'b0;
  bit start_refused = 1'b0;
  bit start_in_access = 1'b0;

  function automatic int pq_state(input int active, input int buffered, input int held, input int waiting,
                                  input int ready);
    return (((active * 3 + buffered) * 2 + held) * 3 + waiting) * 2 + ready;
  endfunction

  function automatic bit [PQ_STATES-1:0] pq_states_with(input bit [PQ_STATES-1:0] states, input bit active);
    bit [PQ_STATES-1:0] kept;
    kept = '0;
    for (int index = 0; index < PQ_STATES; index++) begin
      if (states[index] && (index >= PQ_OPEN_STATES) == active) begin
        kept[index] = 1'b1;
      end
    end
    return kept;
  endfunction

  // START writes on the bus
  always @(posedge pclk) begin : start_monitor
    if (!presetn) begin
      start_in_access = 1'b0;
    end else if (psel && !penable && pwrite && paddr == ADDR_CTRL && pwdata[0] && pstrb == 4'b1111) begin
      start_in_access = 1'b1;
      start_setup_seen = 1'b1;
    end else if (start_in_access && pready) begin
      start_in_access = 1'b0;
      start_refused = pslverr;
      start_answer_seen = 1'b1;
    end
  end

  always @(posedge clk) begin : pq_ready_rule
    bit [PQ_STATES-1:0] next_states;
    bit accept;
    bit frozen;
    bit sent;
    bit may_be_0;
    bit may_be_1;
    int buffered_after;
    int held_after;
    int waiting_after;
    int ready_after;
    bit move;

    if (!rst_n) begin
      pq_states = '0;
      pq_states[pq_state(0, 0, 0, 0, 0)] = 1'b1;
      pq_rule_taken = 0;
      pq_rule_sent = 0;
      pq_rule_pass = 1'b0;
      pq_rule_opening = 1'b0;
      pq_rule_ready_before = 1'b0;
      start_setup_seen = 1'b0;
      start_answer_seen = 1'b0;
    end else begin
      // START
      if (start_setup_seen) begin
        start_setup_seen = 1'b0;
        if (!pq_rule_pass) begin
          pq_rule_opening = 1'b1;
          pq_rule_taken = 0;
          pq_rule_sent = 0;
          pq_rule_limit = pq_total;
        end
      end
      if (start_answer_seen) begin
        start_answer_seen = 1'b0;
        if (pq_rule_opening) begin
          pq_rule_opening = 1'b0;
          pq_rule_pass = !start_refused;
          pq_states = pq_states_with(pq_states, !start_refused);
        end
      end

      // states that give this cycle's TREADY and TVALID
      may_be_0 = 1'b0;
      may_be_1 = 1'b0;
      for (int index = 0; index < PQ_STATES; index++) begin
        if (pq_states[index] && ((index / 2) % 3 != 0) == m_axis_q_tvalid) begin
          may_be_0 |= index % 2 == 0;
          may_be_1 |= index % 2 == 1;
        end
        if ((index % 2) != s_axis_pq_tready || ((index / 2) % 3 != 0) != m_axis_q_tvalid) begin
          pq_states[index] = 1'b0;
        end
      end
      if (checks_on && pq_states == '0) begin
        if (!may_be_0 && !may_be_1) begin
          fail($sformatf("m_axis_q_tvalid is %b, which no state of the output stage gives", m_axis_q_tvalid));
        end else begin
          fail($sformatf("s_axis_pq_tready is %b where the buffers give %s (%0d of %0d taken, %0d sent)",
                         s_axis_pq_tready, may_be_1 ? "1" : "0", pq_rule_taken, pq_rule_limit, pq_rule_sent));
        end
      end

      // next states, with or without an add
      accept = s_axis_pq_tvalid && s_axis_pq_tready;
      frozen = m_axis_q_tvalid && !pq_rule_ready_before;
      sent = m_axis_q_tvalid && m_axis_q_tready;
      next_states = '0;
      for (int active = 0; active < 2; active++) begin
        for (int buffered = 0; buffered < 3; buffered++) begin
          for (int held = 0; held < 2; held++) begin
            for (int waiting = 0; waiting < 3; waiting++) begin
              for (int add = 0; add < 2; add++) begin
                if ((pq_states[pq_state(active, buffered, held, waiting, 0)]
                     || pq_states[pq_state(active, buffered, held, waiting, 1)])
                    && (add == 0 || (held == 1 && waiting < 2 && !frozen))) begin
                  move = buffered != 0 && (held == 0 || add == 1) && !frozen;
                  buffered_after = buffered - int'(move) + int'(accept);
                  held_after = move ? 1 : (add == 1 ? 0 : held);
                  waiting_after = waiting - int'(sent) + add;
                  ready_after = int'(active == 1 && pq_rule_taken + int'(accept) < pq_rule_limit
                                     && buffered_after <= 1);
                  next_states[pq_state(active, buffered_after, held_after, waiting_after, ready_after)] = 1'b1;
                  if (pq_rule_opening && active == 0) begin
                    next_states[pq_state(1, buffered_after, held_after, waiting_after, ready_after)] = 1'b1;
                  end
                end
              end
            end
          end
        end
      end
      pq_states = next_states;

      // counts and the end of the pass
      pq_rule_taken += int'(accept);
      pq_rule_sent += int'(sent);
      if (pq_rule_pass && pq_rule_sent >= pq_rule_limit) begin
        pq_rule_pass = 1'b0;
        for (int index = PQ_OPEN_STATES; index < PQ_STATES; index++) begin
          if (pq_states[index]) begin
            pq_states[index - PQ_OPEN_STATES] = 1'b1;
            pq_states[index] = 1'b0;
          end
        end
      end
      pq_rule_ready_before = m_axis_q_tready;
    end
  end

  // APB MONITOR
  always @(posedge pclk) begin
    if (checks_on) begin
      if (!presetn && (pready !== 1'b0 || pslverr !== 1'b0)) begin
        fail("pready or pslverr is not 0 while presetn is low");
      end
      if (presetn && $isunknown(pready)) begin
        fail("pready is unknown");
      end
      if (psel && penable && pready && $isunknown(pslverr)) begin
        fail("pslverr is unknown at a response");
      end
    end
  end

  // APB MASTER
  // One process runs every access and checks its outcome; the test sequence posts a request and
  // waits for the answer.
  typedef enum int {APB_ANY, APB_OK, APB_REFUSED, APB_VALUE} apb_check_t;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    apb_check_t check;
    logic [31:0] expected;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int unsigned apb_posted = 0;
  int unsigned apb_answered = 0;
  logic [31:0] apb_answer_data = '0;
  bit apb_answer_error = 1'b0;
  bit apb_answer_done = 1'b0;
  int unsigned apb_cycles = 0;         // pclk cycles of the last completed access

  function automatic string apb_text(input apb_request_t request);
    if (request.write) begin
      return $sformatf("APB write of %h to 0x%03h with strobe %b", request.data, request.address, request.strobe);
    end
    return $sformatf("APB read of 0x%03h", request.address);
  endfunction

  function automatic void apb_judge(input apb_request_t request);
    if (request.check == APB_ANY) begin
      return;
    end
    if (!apb_answer_done) begin
      fail($sformatf("%s was abandoned", apb_text(request)));
    end
    case (request.check)
      APB_OK: begin
        if (apb_answer_error) begin
          fail($sformatf("%s was refused", apb_text(request)));
        end
      end
      APB_REFUSED: begin
        if (!apb_answer_error || (!request.write && apb_answer_data !== 32'h0)) begin
          fail($sformatf("%s gave %h with pslverr %0d, expected a refusal", apb_text(request), apb_answer_data,
                         apb_answer_error));
        end
      end
      default: begin
        if (apb_answer_error || apb_answer_data !== request.expected) begin
          fail($sformatf("%s gave %h with pslverr %0d, expected %h", apb_text(request), apb_answer_data,
                         apb_answer_error, request.expected));
        end
      end
    endcase
  endfunction

  // A presetn assertion abandons the access, as the master is reset with the bus.
  initial begin : apb_master
    apb_request_t request;
    int unsigned waits;
    forever begin
      wait (apb_requests.size() != 0);
      request = apb_requests.pop_front();
      apb_answer_data = '0;
      apb_answer_error = 1'b0;
      apb_answer_done = 1'b0;
      @(posedge pclk);
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= request.write;
      paddr <= request.address;
      pwdata <= request.write ? request.data : 32'hDEAD_BEEF;
      pstrb <= request.write ? request.strobe : 4'b0000;
      waits = 0;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn) begin
          psel = 1'b0;
          penable = 1'b0;
          break;
        end
        waits++;
        if (waits == 1) begin
          penable <= 1'b1;
        end else if (pready === 1'b1) begin
          apb_answer_data = prdata;
          apb_answer_error = pslverr;
          apb_answer_done = 1'b1;
          apb_cycles = waits;
          psel <= 1'b0;
          penable <= 1'b0;
          note_progress();
          break;
        end else if (waits > APB_TIMEOUT) begin
          fail($sformatf("%s got no response", apb_text(request)));
        end
      end
      if (apb_answer_done && !request.write && $isunknown(apb_answer_data)) begin
        fail($sformatf("%s returned unknown bits", apb_text(request)));
      end
      apb_judge(request);
      apb_answered++;
    end
  end

  task automatic apb_post(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, input apb_check_t check, input logic [31:0] expected);
    int unsigned ticket;
    apb_requests.push_back('{write, address, data, strobe, check, expected});
    apb_posted++;
    ticket = apb_posted;
    wait (apb_answered == ticket);
  endtask

  // An access whose outcome the caller judges.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                            output bit done);
    apb_post(write, address, data, strobe, APB_ANY, '0);
    read_data = apb_answer_data;
    error = apb_answer_error;
    done = apb_answer_done;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_post(1'b1, address, data, 4'b1111, APB_OK, '0);
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    apb_post(1'b1, address, data, strobe, APB_REFUSED, '0);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_post(1'b0, address, '0, 4'b0000, APB_OK, '0);
    data = apb_answer_data;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    apb_post(1'b0, address, '0, 4'b0000, APB_VALUE, expected);
  endtask

  task automatic apb_read_refused(input logic [11:0] address);
    apb_post(1'b0, address, '0, 4'b0000, APB_REFUSED, '0);
  endtask

  // RESETS
  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    armed = 1'b0;
    core_reset_seen = 1'b1;
    #(length_ns * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real length_ns);
    presetn = 1'b0;
    #(length_ns * 1ns);
    presetn = 1'b1;
  endtask

  task automatic power_on(input real core_ns, input real apb_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      #(core_ns * 1ns) rst_n = 1'b1;
      #(apb_ns * 1ns) presetn = 1'b1;
    join
    repeat (4) @(posedge pclk);
    @(negedge clk);
    note_progress();
    checks_on = 1'b1;
  endtask

  // PASS SEQUENCING
  task automatic clk_wait(input int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_quotients(input int unsigned count);
    while (q_received < count) begin
      @(negedge clk);
    end
  endtask

  task automatic write_config();
    apb_write(ADDR_NUM_COLUMNS, plan.columns);
    apb_write(ADDR_NUM_BATCHES, plan.batches);
    for (int i = 0; i < 4; i++) begin
      apb_write(z_address(i), z_word[i]);
      apb_write(s_address(i), s_word[i]);
    end
    for (int j = 0; j < plan.columns; j++) begin
      for (int i = 0; i < 4; i++) begin
        apb_write(alpha_address(j, i), alpha_words[j][i]);
      end
    end
  endtask

  // Restarts the sources on the new pass's data, then writes START.
  task automatic start_pass(input bit rows_on = 1'b1, input bit partials_on = 1'b1);
    @(negedge clk);
    row_restart = 1'b1;
    pq_restart = 1'b1;
    sink_restart = 1'b1;
    row_enable = rows_on;
    pq_enable = partials_on;
    armed = 1'b1;
    note_progress();
    apb_write(ADDR_CTRL, 32'h1);
    $display("pass %0d started at %0.1f ns", pass_count, $realtime);
  endtask

  task automatic finish_pass();
    while (!(q_received == q_total && row_taken == row_total && pq_taken == pq_total)) begin
      @(negedge clk);
    end
    clk_wait(4);
    apb_expect(ADDR_STATUS, STATUS_DONE);
    apb_expect(ADDR_ROWS_IN, pass_rows);
    apb_expect(ADDR_QUOTIENTS_OUT, pass_rows);
    apb_expect(ADDR_ERROR, expected_errors);
    if (expected_errors != 0) begin
      apb_write(ADDR_ERROR, expected_errors);
      apb_expect(ADDR_ERROR, 32'h0);
    end
    previous_q = expected_q;
    @(negedge clk);
    armed = 1'b0;
    $display("pass %0d done at %0.1f ns: %0d quotients bit-exact, ERROR %h as expected", pass_count, $realtime,
             q_received, expected_errors);
  endtask

  task automatic run_pass(input pass_plan_t new_plan);
    prepare_pass(new_plan);
    write_config();
    start_pass();
    finish_pass();
  endtask

  task automatic full_rate();
    @(negedge clk);
    row_gap = 0;
    pq_gap = 0;
    sink_mode = SINK_ALWAYS;
    sink_hold = 1'b0;
  endtask

  // Register values after a core reset.
  task automatic expect_reset_values();
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_ERROR, 32'h0);
    apb_expect(ADDR_NUM_COLUMNS, 32'h0);
    apb_expect(ADDR_NUM_BATCHES, 32'h0);
    apb_expect(ADDR_ROWS_IN, 32'h0);
    apb_expect(ADDR_QUOTIENTS_OUT, 32'h0);
    for (int i = 0; i < 4; i++) begin
      apb_expect(z_address(i), 32'h0);
      apb_expect(s_address(i), 32'h0);
    end
  endtask

  typedef logic [31:0] config_words_t [10];

  task automatic read_config(output config_words_t words);
    apb_read(ADDR_NUM_COLUMNS, words[0]);
    apb_read(ADDR_NUM_BATCHES, words[1]);
    for (int i = 0; i < 4; i++) begin
      apb_read(z_address(i), words[2 + i]);
      apb_read(s_address(i), words[6 + i]);
    end
  endtask

  function automatic string config_name(input int index);
    if (index == 0) begin
      return "NUM_COLUMNS";
    end
    if (index == 1) begin
      return "NUM_BATCHES";
    end
    return $sformatf("%s%0d", index < 6 ? "Z" : "S", (index - 2) % 4);
  endfunction

  // Compares every configuration register with a saved copy, but for the one at skip.
  task automatic expect_config(input config_words_t saved, input int skip, input string context_text);
    config_words_t now;
    read_config(now);
    for (int i = 0; i < 10; i++) begin
      if (i != skip && now[i] !== saved[i]) begin
        fail($sformatf("%s: %s changed from %h to %h", context_text, config_name(i), saved[i], now[i]));
      end
    end
  endtask

  // TESTS
  task automatic test_workload();
    real cycles_per_row;
    prepare_pass(clean_plan(6, 6));
    write_config();
    full_rate();
    start_pass();
    finish_pass();
    cycles_per_row = real'(q_cycle[1280] - q_cycle[512]) / 768.0;
    $display("FIGURE cycles_per_row %0.3f", cycles_per_row);
    $display("FIGURE load_start_ns %0.1f", q_time_ns[512]);
    $display("FIGURE load_end_ns %0.1f", q_time_ns[1280]);
  endtask

  task automatic test_idle();
    prepare_pass(clean_plan(6, 2));
    write_config();
    full_rate();
    start_pass(1'b0, 1'b0);
    apb_expect(ADDR_STATUS, STATUS_BUSY);
    clk_wait(200);
    sink_quiet = 1'b1;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    clk_wait(4000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    sink_quiet = 1'b0;
    if (row_taken != 0 || pq_taken != 0) begin
      fail("beats were taken while both sources were idle");
    end
    row_enable = 1'b1;
    pq_enable = 1'b1;
    note_progress();
    finish_pass();
  endtask

  task automatic test_backpressure();
    pass_plan_t next;
    @(negedge clk);
    chaos_on = 1'b1;
    row_overrun = 1'b1;
    pq_overrun = 1'b1;
    prepare_pass(clean_plan(5, 3));
    write_config();
    start_pass();
    finish_pass();
    next = clean_plan(6, 3);
    next.chain_partials = 1'b1;
    run_pass(next);
    $display("backpressure: %0d sink phases", chaos_phase);
    if (chaos_phase < 8) begin
      fail("backpressure run too short to visit every sink mode twice");
    end
  endtask

  task automatic test_columns(input int unsigned columns, input int unsigned batches);
    full_rate();
    @(negedge clk);
    row_overrun = 1'b1;
    pq_overrun = 1'b1;
    run_pass(clean_plan(columns, batches));
  endtask

  // Row 255 of every batch waits before its last beat, so its row sum is written long after its
  // forward product.
  task automatic test_c128();
    full_rate();
    prepare_pass(clean_plan(128, 2));
    write_config();
    @(negedge clk);
    row_hold_beats.delete();
    for (int b = 0; b < plan.batches; b++) begin
      row_hold_beats.push_back((b * ROWS_PER_BATCH + 256) * beats_per_row - 1);
    end
    row_hold_cycles = 3000;
    start_pass();
    finish_pass();
    if (row_hold_beats.size() != 0) begin
      fail("the gaps before row 255's last beat were not taken");
    end
  endtask

  task automatic sweep_pass(input int unsigned columns, input int unsigned period);
    full_rate();
    prepare_pass(clean_plan(columns, 2));
    write_config();
    @(negedge clk);
    sweep_period = period;
    sweep_repeats = 3;
    sweep_position = 0;
    sweep_round = 0;
    sweep_drops = 0;
    sweep_hits = 0;
    sweep_state = 0;
    sink_mode = SINK_SWEEP;
    start_pass();
    finish_pass();
    $display("stall sweep at C = %0d: %0d one-cycle drops over %0d positions, %0d of them met a waiting quotient",
             columns, sweep_drops, period, sweep_hits);
    if (sweep_state != 4) begin
      fail($sformatf("stall sweep at C = %0d ended at position %0d of %0d", columns, sweep_position, period));
    end
  endtask

  // With every stream ready the quotients leave at one fixed phase of the inverter frame, so a
  // single-cycle drop freezes the block only where it meets one. Here the partial quotients come
  // 13 to 31 cycles apart, so the quotients appear at shifting phases, and the receiver holds each
  // one for exactly one cycle. The phases are counted in cycles not spent waiting for TREADY.
  task automatic walk_pass(input int unsigned columns);
    full_rate();
    prepare_pass(clean_plan(columns, 1));
    write_config();
    @(negedge clk);
    pq_paced = 1'b1;
    pq_overrun = 1'b1;
    row_overrun = 1'b1;
    after_valid_spread = 1;
    sink_mode = SINK_AFTER_VALID;
    frame_phases = '0;
    row_phases = '0;
    start_pass();
    finish_pass();
    @(negedge clk);
    pq_paced = 1'b0;
    after_valid_spread = 4;
    $display("phase walk at C = %0d: quotients appeared at %0d of 12 frame phases and %0d of %0d row phases",
             columns, $countones(frame_phases), $countones(row_phases), 2 * columns > 12 ? 2 * columns : 12);
  endtask

  task automatic test_stall_sweep();
    sweep_pass(6, 12);
    sweep_pass(7, 14);
    walk_pass(6);
    walk_pass(7);
  endtask

  task automatic test_pq_starve();
    full_rate();
    prepare_pass(clean_plan(6, 4));
    write_config();
    start_pass(1'b1, 1'b0);
    while (!(row_taken == row_total || (row_taken > 2 * ROWS_PER_BATCH * beats_per_row && row_blocked > 2000))) begin
      @(negedge clk);
    end
    $display("partial quotients released after %0d rows, the row stream blocked for %0d cycles",
             row_taken / beats_per_row, row_blocked);
    if (row_taken <= 2 * ROWS_PER_BATCH * beats_per_row) begin
      fail("fewer than two batches of rows arrived while the partial quotients were held");
    end
    if (q_received != 0) begin
      fail("a quotient left old_value its partial quotient arrived");
    end
    pq_enable = 1'b1;
    note_progress();
    finish_pass();
  endtask

  // Pclk cycles of an ordinary access, from the setup phase to the response.
  int unsigned access_cycles = 5;

  task automatic measure_access();
    apb_expect(ADDR_ID, ID_VALUE);
    access_cycles = apb_cycles;
    $display("an APB access takes %0d pclk cycles", access_cycles);
  endtask

  // An access whose setup phase starts on the first pclk edge after rst_n rises is refused.
  task automatic first_access_after_core_reset();
    apb_read_refused(ADDR_ID);
  endtask

  task automatic stale_sources(input int unsigned cycles);
    @(negedge clk);
    if (!s_axis_row_tvalid || !s_axis_pq_tvalid) begin
      fail("the sources were not holding a beat through the reset");
    end
    clk_wait(cycles);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    bit error;
    bit done;
    config_words_t saved;

    measure_access();

    // core reset alone, mid-traffic and during a STATUS read
    full_rate();
    prepare_pass(clean_plan(6, 2));
    write_config();
    start_pass();
    wait_until_quotients(40);
    fork
      apb_access(1'b0, ADDR_STATUS, 32'h0, 4'b0000, data, error, done);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2.3ns;
        core_reset(CORE_RESET_NS);
        if (apb_answered == apb_posted) begin
          first_access_after_core_reset();
        end else begin
          $display("the STATUS read was still open when rst_n rose, so no access started in the first cycle");
        end
      end
    join
    if (!done || (error && data !== 32'h0) || (!error && data !== STATUS_BUSY && data !== 32'h0)) begin
      fail($sformatf("STATUS read with rst_n in its cycle 1: done %0d, pslverr %0d, data %h", done, error, data));
    end
    stale_sources(500);
    expect_reset_values();
    run_pass(clean_plan(6, 1));

    // core reset alone, in each pclk cycle of a write and of a read
    for (int i = 0; i <= access_cycles; i++) begin
      old_value = 32'h0100_0000 + i;
      value = 32'h0200_0000 + i;
      apb_write(z_address(1), old_value);
      fork
        apb_access(1'b1, z_address(1), value, 4'b1111, data, error, done);
        begin
          @(posedge pclk);
          repeat (i) @(posedge pclk);
          #2.9ns;
          core_reset(CORE_RESET_NS);
        end
      join
      if (!done) begin
        fail($sformatf("write with rst_n in its cycle %0d did not complete", i));
      end
      repeat (3) @(posedge pclk);
      apb_expect(z_address(1), 32'h0);

      apb_write(z_address(1), old_value);
      fork
        apb_access(1'b0, z_address(1), 32'h0, 4'b0000, data, error, done);
        begin
          @(posedge pclk);
          repeat (i) @(posedge pclk);
          #6.1ns;
          core_reset(CORE_RESET_NS);
        end
      join
      if (!done || (error && data !== 32'h0) || (!error && data !== old_value && data !== 32'h0)) begin
        fail($sformatf("read with rst_n in its cycle %0d: done %0d, pslverr %0d, data %h", i, done, error, data));
      end
      repeat (3) @(posedge pclk);
    end
    #3.9ns;
    core_reset(CORE_RESET_NS);
    first_access_after_core_reset();

    // APB reset alone, in each pclk cycle of a write and of a read, no pass running
    repeat (3) @(posedge pclk);
    apb_write(ADDR_NUM_COLUMNS, 32'h11);
    apb_write(ADDR_NUM_BATCHES, 32'h3);
    for (int i = 0; i < 4; i++) begin
      apb_write(z_address(i), 32'h0300_0000 + i);
      apb_write(s_address(i), 32'h0400_0000 + i);
    end
    for (int i = 0; i < access_cycles; i++) begin
      read_config(saved);
      old_value = saved[4];
      value = 32'h0500_0000 + i;
      fork
        apb_access(1'b1, z_address(2), value, 4'b1111, data, error, done);
        begin
          @(posedge pclk);
          repeat (i) @(posedge pclk);
          #4.4ns;
          apb_reset(APB_RESET_NS);
        end
      join
      apb_read(z_address(2), data);
      if ((done && data !== value) || (data !== old_value && data !== value)) begin
        fail($sformatf("write with presetn in its cycle %0d left Z2 = %h, neither %h nor %h", i, data, old_value,
                       value));
      end
      expect_config(saved, 4, $sformatf("write to Z2 with presetn in its cycle %0d", i));

      read_config(saved);
      old_value = saved[4];
      fork
        apb_access(1'b0, z_address(2), 32'h0, 4'b0000, data, error, done);
        begin
          @(posedge pclk);
          repeat (i) @(posedge pclk);
          #7.3ns;
          apb_reset(APB_RESET_NS);
        end
      join
      if (done && data !== old_value) begin
        fail($sformatf("read of Z2 with presetn in its cycle %0d completed with %h, expected %h", i, data, old_value));
      end
      expect_config(saved, -1, "read with presetn");
    end

    // APB reset alone, mid-traffic
    run_pass_with_apb_reset();

    // both resets together, mid-traffic and mid-access
    full_rate();
    prepare_pass(clean_plan(6, 2));
    write_config();
    start_pass();
    wait_until_quotients(30);
    fork
      apb_access(1'b0, ADDR_STATUS, 32'h0, 4'b0000, data, error, done);
      begin
        @(posedge pclk);
        repeat (2) @(posedge pclk);
        #1.7ns;
        fork
          apb_reset(APB_RESET_NS);
          core_reset(CORE_RESET_NS);
        join
      end
    join
    first_access_after_core_reset();
    stale_sources(300);
    expect_reset_values();
    run_pass(clean_plan(6, 1));

    // both resets together, in each pclk cycle of a write
    for (int i = 0; i < access_cycles; i++) begin
      apb_write(z_address(3), 32'h0600_0000 + i);
      fork
        apb_access(1'b1, z_address(3), 32'h0700_0000 + i, 4'b1111, data, error, done);
        begin
          @(posedge pclk);
          repeat (i) @(posedge pclk);
          #5.2ns;
          fork
            apb_reset(APB_RESET_NS);
            core_reset(CORE_RESET_NS);
          join
        end
      join
      first_access_after_core_reset();
      repeat (3) @(posedge pclk);
      apb_expect(z_address(3), 32'h0);
    end

    // the block works after all of it
    run_pass(clean_plan(3, 1));
  endtask

  // A STATUS read abandoned by presetn during a pass, then an access on the first pclk cycle
  // after presetn rises, which is served normally.
  task automatic run_pass_with_apb_reset();
    logic [31:0] data;
    bit error;
    bit done;
    full_rate();
    prepare_pass(clean_plan(6, 1));
    write_config();
    start_pass(1'b1, 1'b0);
    clk_wait(1500);
    fork
      apb_access(1'b0, ADDR_STATUS, 32'h0, 4'b0000, data, error, done);
      begin
        @(posedge pclk);
        repeat (3) @(posedge pclk);
        #3.3ns;
        apb_reset(APB_RESET_NS);
      end
    join
    if (done && (error || data !== STATUS_BUSY)) begin
      fail($sformatf("STATUS read completed before presetn with %h, pslverr %0d", data, error));
    end
    apb_expect(ADDR_STATUS, STATUS_BUSY);
    @(negedge clk);
    pq_enable = 1'b1;
    note_progress();
    finish_pass();
  endtask

  task automatic test_apb();
    logic [31:0] data;
    config_words_t saved;
    pass_plan_t next;
    quartic_t staged;
    int unsigned stall_rows;

    // reset values, ID, write-only registers read as 0
    expect_reset_values();
    apb_expect(ADDR_ALPHA, 32'h0);
    apb_expect(12'hFFC, 32'h0);

    // read and write, unused bits
    apb_write(ADDR_NUM_COLUMNS, 32'hFFFF_FFFF);
    apb_expect(ADDR_NUM_COLUMNS, 32'h0000_00FF);
    apb_write(ADDR_NUM_COLUMNS, 32'h0000_0080);
    apb_expect(ADDR_NUM_COLUMNS, 32'h0000_0080);
    apb_write(ADDR_NUM_BATCHES, 32'hFFFF_FFFF);
    apb_expect(ADDR_NUM_BATCHES, 32'h0000_FFFF);
    apb_write(ADDR_NUM_BATCHES, 32'h0001_2345);
    apb_expect(ADDR_NUM_BATCHES, 32'h0000_2345);
    for (int i = 0; i < 4; i++) begin
      apb_write(z_address(i), P_WORD - 1 - i);
      apb_expect(z_address(i), P_WORD - 1 - i);
      apb_write(s_address(i), 32'h1234_5670 + i);
      apb_expect(s_address(i), 32'h1234_5670 + i);
    end
    apb_expect(ADDR_ERROR, 32'h0);

    // out-of-range Z, S and alpha words are stored reduced and set APB_RANGE
    apb_write(z_address(1), 32'hFFFF_FFFF);
    apb_expect(z_address(1), 32'hFFFF_FFFF - 2 * P_WORD);
    apb_expect(ADDR_ERROR, ERR_APB_RANGE);
    apb_write(ADDR_ERROR, 32'h0);
    apb_expect(ADDR_ERROR, ERR_APB_RANGE);
    apb_write(ADDR_ERROR, ~ERR_APB_RANGE);
    apb_expect(ADDR_ERROR, ERR_APB_RANGE);
    apb_write(ADDR_ERROR, ERR_APB_RANGE);
    apb_expect(ADDR_ERROR, 32'h0);
    apb_write(s_address(3), P_WORD);
    apb_expect(s_address(3), 32'h0);
    apb_expect(ADDR_ERROR, ERR_APB_RANGE);
    apb_write(ADDR_ERROR, 32'hFFFF_FFFF);
    apb_expect(ADDR_ERROR, 32'h0);
    apb_write(alpha_address(100, 0), 2 * P_WORD + 7);
    apb_expect(ADDR_ERROR, ERR_APB_RANGE);
    apb_write(ADDR_ERROR, ERR_APB_RANGE);

    // refusals with no pass running; none changes a register or sets a flag
    read_config(saved);
    apb_write_refused(12'h040, 32'h1, 4'b1111);
    apb_write_refused(12'h100, 32'h1, 4'b1111);
    apb_write_refused(12'h7FC, 32'h1, 4'b1111);
    apb_read_refused(12'h040);
    apb_read_refused(12'h3F0);
    apb_read_refused(12'h7FC);
    apb_write_refused(z_address(0) + 12'd1, 32'h5, 4'b1111);
    apb_write_refused(ADDR_NUM_COLUMNS + 2, 32'h5, 4'b1111);
    apb_write_refused(alpha_address(0, 0) + 12'd3, 32'h5, 4'b1111);
    apb_read_refused(ADDR_STATUS + 1);
    apb_read_refused(ADDR_ID + 3);
    apb_write_refused(ADDR_ID, 32'h0, 4'b1111);
    apb_write_refused(ADDR_STATUS, 32'h3, 4'b1111);
    apb_write_refused(ADDR_ROWS_IN, 32'h5, 4'b1111);
    apb_write_refused(ADDR_QUOTIENTS_OUT, 32'h5, 4'b1111);
    apb_write_refused(ADDR_Z, 32'h0000_0005, 4'b0111);
    apb_write_refused(ADDR_Z, 32'h0000_0005, 4'b0001);
    apb_write_refused(ADDR_Z, 32'hFFFF_FFFF, 4'b1110);
    apb_write_refused(ADDR_Z, 32'h0000_0005, 4'b0000);
    apb_write_refused(ADDR_CTRL, 32'h1, 4'b0001);
    expect_config(saved, -1, "refused accesses");
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_ERROR, 32'h0);

    // START with an invalid configuration
    apb_write(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0);
    check_bad_start(ADDR_NUM_COLUMNS, 32'h0, "NUM_COLUMNS = 0");
    check_bad_start(ADDR_NUM_COLUMNS, 32'd129, "NUM_COLUMNS = 129");
    check_bad_start(ADDR_NUM_COLUMNS, 32'd255, "NUM_COLUMNS = 255");
    check_bad_start(ADDR_NUM_BATCHES, 32'h0, "NUM_BATCHES = 0");
    apb_write(ADDR_NUM_COLUMNS, 32'd4);
    apb_write(ADDR_NUM_BATCHES, 32'd1);
    apb_write(ADDR_Z, 32'h1234);
    apb_write(z_address(1), P_WORD);
    apb_write(z_address(2), 32'h0);
    apb_write(z_address(3), 2 * P_WORD);
    apb_write(ADDR_ERROR, ERR_APB_RANGE);
    apb_write_refused(ADDR_CTRL, 32'h1, 4'b1111);
    apb_expect(ADDR_ERROR, ERR_CONFIG);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_write(ADDR_ERROR, ERR_CONFIG);

    // a pass with out-of-range rows, misplaced partial-quotient TLASTs and alpha written out of order
    full_rate();
    next = clean_plan(3, 2);
    next.row_range_percent = 4;
    next.pq_tlast_faults = 3;
    next.apb_range_percent = 10;
    prepare_pass(next);
    apb_write(ADDR_NUM_COLUMNS, plan.columns);
    apb_write(ADDR_NUM_BATCHES, plan.batches);
    for (int i = 0; i < 4; i++) begin
      apb_write(z_address(i), z_word[i]);
      apb_write(s_address(i), s_word[i]);
    end
    // Limb 0 of alpha_0 is staged and then replaced by the limb 0 written for alpha_2, so alpha_0
    // takes that value; alpha_2's own limb 0 is written again old_value its limb 1.
    staged = stimulus.quartic(0);
    apb_write(alpha_address(0, 0), alpha_words[0][0]);
    apb_write(alpha_address(0, 2), alpha_words[0][2]);
    apb_write(alpha_address(2, 0), staged[0]);
    apb_write(alpha_address(2, 2), staged[2]);
    apb_write(alpha_address(0, 1), alpha_words[0][1]);
    apb_write(alpha_address(0, 3), alpha_words[0][3]);
    stimulus.alpha_model[0][0] = staged[0];
    stimulus.alpha_model[0][2] = staged[2];
    for (int j = 1; j < plan.columns; j++) begin
      for (int i = 0; i < 4; i++) begin
        apb_write(alpha_address(j, i), alpha_words[j][i]);
      end
    end
    for (int j = plan.columns; j < 128; j += 37) begin
      for (int i = 0; i < 4; i++) begin
        apb_write(alpha_address(j, i), (j == plan.columns && i == 3) ? 32'hFFFF_FFFF : stimulus.next_word());
      end
    end
    if (!stimulus.recompute()) begin
      fail("model refused the pass inputs");
    end
    expected_q = stimulus.expected_q;
    expected_errors |= ERR_APB_RANGE;
    apb_expect(ADDR_ERROR, ERR_APB_RANGE);

    // The partial quotients are held back until the busy checks are done, so the pass stays busy.
    start_pass(1'b1, 1'b0);
    apb_expect(ADDR_STATUS, STATUS_BUSY);
    apb_write(ADDR_ERROR, ERR_APB_RANGE);
    expected_errors &= ~ERR_APB_RANGE;

    // configuration writes while busy are refused and change nothing, out-of-range ones included
    read_config(saved);
    apb_write_refused(ADDR_NUM_COLUMNS, 32'd5, 4'b1111);
    apb_write_refused(ADDR_NUM_BATCHES, 32'd9, 4'b1111);
    for (int i = 0; i < 4; i++) begin
      apb_write_refused(z_address(i), 32'hFFFF_FFFF, 4'b1111);
      apb_write_refused(s_address(i), 32'h0000_0077, 4'b1111);
    end
    apb_write_refused(ADDR_CTRL, 32'h1, 4'b1111);
    apb_write_refused(ADDR_CTRL, 32'h0, 4'b1111);
    apb_write_refused(ADDR_ALPHA, 32'h0000_0001, 4'b1111);
    apb_write_refused(alpha_address(0, 1), 32'h0000_0002, 4'b1111);
    apb_write_refused(alpha_address(2, 2), P_WORD + 3, 4'b1111);
    apb_write_refused(alpha_address(2, 3), 32'h0000_0004, 4'b1111);
    expect_config(saved, -1, "configuration writes while busy");
    apb_expect(ADDR_STATUS, STATUS_BUSY);
    apb_read(ADDR_ERROR, data);
    if ((data & ERR_APB_RANGE) != 0) begin
      fail("a refused out-of-range write set APB_RANGE");
    end
    @(negedge clk);
    pq_enable = 1'b1;
    note_progress();

    // a long output stall; status reads must complete
    wait_until_quotients(5);
    @(negedge clk);
    sink_hold = 1'b1;
    clk_wait(100);
    for (int k = 0; k < 6; k++) begin
      apb_expect(ADDR_STATUS, STATUS_BUSY);
      apb_expect(ADDR_QUOTIENTS_OUT, q_received);
      stall_rows = row_taken / beats_per_row;
      apb_expect(ADDR_ROWS_IN, stall_rows);
      clk_wait(400);
    end
    @(negedge clk);
    sink_hold = 1'b0;
    note_progress();
    finish_pass();

    // misplaced row TLASTs and out-of-range partial quotients; a clear while errors keep coming
    next = clean_plan(4, 1);
    next.row_tlast_faults = 6;
    next.pq_range_percent = 3;
    prepare_pass(next);
    write_config();
    start_pass();
    apb_expect(ADDR_STATUS, STATUS_BUSY);
    apb_expect(ADDR_QUOTIENTS_OUT, 32'h0);
    wait_until_quotients(128);
    apb_write(ADDR_ERROR, ERR_ROW_TLAST);
    apb_read(ADDR_ERROR, data);
    if (data != ERR_PQ_RANGE) begin
      fail($sformatf("ERROR %h after clearing ROW_TLAST with every row in, expected PQ_RANGE alone", data));
    end
    expected_errors &= ~ERR_ROW_TLAST;
    finish_pass();

    // the last flags of the run: both TLAST kinds and both range kinds together
    next = clean_plan(2, 1);
    next.row_tlast_faults = 2;
    next.pq_tlast_faults = 2;
    next.row_range_percent = 1;
    next.pq_range_percent = 1;
    run_pass(next);
  endtask

  task automatic check_bad_start(input logic [11:0] address, input logic [31:0] value, input string what);
    apb_write(ADDR_NUM_COLUMNS, 32'd6);
    apb_write(ADDR_NUM_BATCHES, 32'd1);
    apb_write(z_address(2), 32'd5);
    apb_write(address, value);
    apb_write_refused(ADDR_CTRL, 32'h1, 4'b1111);
    apb_expect(ADDR_ERROR, ERR_CONFIG);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_write(ADDR_ERROR, ERR_CONFIG);
    apb_expect(ADDR_ERROR, 32'h0);
    $display("START refused with %s", what);
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    stimulus = new(random_word(RNG_PHASE) ^ 32'h5A5A_0F0F);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    if (test_name == "resets") begin
      power_on(CORE_RESET_NS, APB_RESET_NS);
    end else begin
      power_on(100.0, 100.0);
    end

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "backpressure": test_backpressure();
      "c1": test_columns(1, 3);
      "codd": test_columns(7, 3);
      "c128": test_c128();
      "stall_sweep": test_stall_sweep();
      "pq_starve": test_pq_starve();
      "resets": test_resets();
      "apb": test_apb();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    clk_wait(20);
    $display("test %s finished at %0.1f ns, %0d clk cycles", test_name, $realtime, cycle);
    $finish;
  end

endmodule
