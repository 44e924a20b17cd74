// Self-test of the reference model against known values and field identities.
module model_selftest_tb;
  import dqc_model_pkg::*;

  `include "model_vectors.svh"

  int passed = 0;
  int failed = 0;
  logic [31:0] state = 32'h1;

  // RESULT BOOKKEEPING
  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAILED: %s", what);
    end
  endfunction

  // Same generator as model_vectors.py.
  function automatic word_t next_word();
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state = x;
    return x;
  endfunction

  function automatic word_t random_element();
    return dqc_model::bb_reduce(wide_t'(next_word()));
  endfunction

  function automatic quartic_t random_quartic();
    quartic_t value;
    for (int i = 0; i < 4; i++) begin
      value[i] = random_element();
    end
    return value;
  endfunction

  // KNOWN VALUES
  task automatic known_values(input bit corrupt);
    quartic_t expected;
    for (int k = 0; k < BASE_MUL_COUNT; k++) begin
      check(dqc_model::bb_mul(BASE_MUL[k][0], BASE_MUL[k][1]) == BASE_MUL[k][2],
            $sformatf("base product %0d: %h * %h", k, BASE_MUL[k][0], BASE_MUL[k][1]));
    end
    for (int k = 0; k < BASE_INV_COUNT; k++) begin
      check(dqc_model::bb_inv(BASE_INV[k][0]) == BASE_INV[k][1],
            $sformatf("base inverse %0d of %h", k, BASE_INV[k][0]));
    end
    for (int k = 0; k < EXT_MUL_COUNT; k++) begin
      expected = EXT_MUL[k][2];
      if (corrupt && k == EXT_MUL_COUNT - 1) begin
        expected[2] = expected[2] ^ 32'h0000_0100;
      end
      check(dqc_model::ext_mul(EXT_MUL[k][0], EXT_MUL[k][1]) == expected,
            $sformatf("extension product %0d: got %h, expected %h", k, dqc_model::ext_mul(EXT_MUL[k][0], EXT_MUL[k][1]),
                      expected));
    end
    for (int k = 0; k < EXT_INV_COUNT; k++) begin
      check(dqc_model::ext_inv(EXT_INV[k][0]) == EXT_INV[k][1],
            $sformatf("extension inverse %0d of %h", k, EXT_INV[k][0]));
    end
  endtask

  // IDENTITIES
  task automatic identities();
    word_t a;
    word_t x;
    quartic_t e;
    quartic_t f;
    quartic_t g;
    quartic_t ef;
    quartic_t z;
    quartic_t d;
    quartic_t values[];
    quartic_t inverses[];
    int bad_inverse = 0;
    int bad_ring = 0;
    int bad_point = 0;
    int bad_batch = 0;

    for (int k = 0; k < 200; k++) begin
      a = random_element();
      if (a != 0 && dqc_model::bb_mul(a, dqc_model::bb_inv(a)) != 32'd1) begin
        bad_inverse++;
      end
      e = random_quartic();
      f = random_quartic();
      g = random_quartic();
      if (!dqc_model::ext_is_zero(e) && dqc_model::ext_mul(e, dqc_model::ext_inv(e)) != QUARTIC_ONE) begin
        bad_inverse++;
      end
      ef = dqc_model::ext_mul(e, f);
      if (ef != dqc_model::ext_mul(f, e)
          || dqc_model::ext_mul(ef, g) != dqc_model::ext_mul(e, dqc_model::ext_mul(f, g))
          || dqc_model::ext_mul(e, dqc_model::ext_add(f, g)) != dqc_model::ext_add(ef, dqc_model::ext_mul(e, g))
          || dqc_model::ext_add(dqc_model::ext_sub(e, f), f) != e) begin
        bad_ring++;
      end

      x = next_word();
      z = random_quartic();
      z[1 + k % 3] = z[1 + k % 3] | 32'd1;
      d = dqc_model::ext_sub(dqc_model::ext_from_base(x), z);
      if (dqc_model::ext_mul(d, dqc_model::ext_inv(d)) != QUARTIC_ONE) begin
        bad_point++;
      end
    end
    check(bad_inverse == 0, $sformatf("a * a^-1 = 1 failed %0d times", bad_inverse));
    check(bad_ring == 0, $sformatf("ring identities failed %0d times", bad_ring));
    check(bad_point == 0, $sformatf("(x - z) * (x - z)^-1 = 1 failed %0d times", bad_point));

    check(dqc_model::bb_inv(32'd0) == 32'd0 && dqc_model::ext_inv('0) == '0, "zero maps to zero");
    check(dqc_model::ext_mul(QUARTIC_ONE, EXT_MUL[2][0]) == dqc_model::ext_reduce(EXT_MUL[2][0]), "one is neutral");
    e = '0;
    e[3] = 32'd1;
    f = '0;
    f[1] = 32'd1;
    check(dqc_model::ext_mul(e, f) == dqc_model::ext_from_base(32'd11), "X^3 * X = 11");

    values = new[ROWS_PER_BATCH];
    for (int i = 0; i < ROWS_PER_BATCH; i++) begin
      values[i] = random_quartic();
      if (dqc_model::ext_is_zero(values[i])) begin
        values[i] = QUARTIC_ONE;
      end
    end
    dqc_model::ext_batch_inverse(values, inverses);
    for (int i = 0; i < ROWS_PER_BATCH; i++) begin
      if (inverses[i] != dqc_model::ext_inv(values[i])) begin
        bad_batch++;
      end
    end
    check(bad_batch == 0, $sformatf("batch inverse differs from direct inversion in %0d rows", bad_batch));
  endtask

  // WHOLE PASS
  task automatic whole_pass();
    int rows;
    quartic_t alpha[];
    quartic_t z;
    quartic_t s;
    word_t column_words[];
    word_t points[];
    word_t short_points[];
    quartic_t partials[];
    quartic_t quotients[];
    quartic_t direct;
    quartic_t sum;
    quartic_t term;
    quartic_t difference;
    logic [63:0] digest;
    int unsigned weight;
    bit ok;
    int row;
    int batch;
    int out_index;

    state = PASS_SEED;
    rows = PASS_BATCHES * ROWS_PER_BATCH;
    alpha = new[PASS_COLUMNS];
    for (int j = 0; j < PASS_COLUMNS; j++) begin
      for (int i = 0; i < 4; i++) begin
        alpha[j][i] = next_word();
      end
    end
    for (int i = 0; i < 4; i++) begin
      z[i] = next_word();
    end
    for (int i = 0; i < 4; i++) begin
      s[i] = next_word();
    end
    column_words = new[rows * PASS_COLUMNS];
    points = new[rows];
    for (int g = 0; g < rows; g++) begin
      for (int j = 0; j < PASS_COLUMNS; j++) begin
        column_words[g * PASS_COLUMNS + j] = next_word();
      end
      points[g] = next_word();
    end
    partials = new[rows];
    for (int o = 0; o < rows; o++) begin
      for (int i = 0; i < 4; i++) begin
        partials[o][i] = next_word();
      end
    end

    ok = dqc_model::pass_quotients(PASS_COLUMNS, PASS_BATCHES, alpha, z, s, column_words, points, partials, quotients);
    check(ok, "pass accepted its inputs");

    for (int k = 0; k < PASS_SAMPLE_COUNT; k++) begin
      check(quotients[PASS_SAMPLE_INDEX[k]] == PASS_SAMPLE[k],
            $sformatf("pass quotient %0d: got %h, expected %h", PASS_SAMPLE_INDEX[k], quotients[PASS_SAMPLE_INDEX[k]],
                      PASS_SAMPLE[k]));
    end
    digest = '0;
    for (int o = 0; o < rows; o++) begin
      for (int i = 0; i < 4; i++) begin
        weight = 4 * o + i + 1;
        digest = digest + 64'(quotients[o][i]) * 64'(weight);
      end
    end
    check(digest == PASS_DIGEST, $sformatf("pass digest %h, expected %h", digest, PASS_DIGEST));

    // Row 37 of batch 1, straight from the formula.
    batch = 1;
    row = 37;
    sum = '0;
    for (int j = 0; j < PASS_COLUMNS; j++) begin
      term = dqc_model::ext_from_base(column_words[(batch * 256 + row) * PASS_COLUMNS + j]);
      sum = dqc_model::ext_add(sum, dqc_model::ext_mul(alpha[j], term));
    end
    out_index = batch * 256 + 255 - row;
    difference = dqc_model::ext_sub(dqc_model::ext_from_base(points[batch * 256 + row]), z);
    direct = dqc_model::ext_add(partials[out_index],
                                dqc_model::ext_mul(dqc_model::ext_sub(sum, s), dqc_model::ext_inv(difference)));
    check(dqc_model::output_index(batch, row) == out_index && quotients[out_index] == direct,
          "output order of one row");
    check(dqc_model::output_last(255) && dqc_model::output_last(511) && !dqc_model::output_last(0)
          && !dqc_model::output_last(256), "last quotient of a batch");

    short_points = new[rows - 1](points);
    ok = dqc_model::pass_quotients(PASS_COLUMNS, PASS_BATCHES, alpha, z, s, column_words, short_points, partials,
                                   quotients);
    check(!ok, "pass refuses a short point list");
    ok = dqc_model::pass_quotients(0, PASS_BATCHES, alpha, z, s, column_words, points, partials, quotients);
    check(!ok, "pass refuses C = 0");
  endtask

  initial begin
    bit corrupt;
    corrupt = $test$plusargs("bad");
    if (corrupt) begin
      $display("+bad: one known extension product is corrupted, so this run must fail");
    end
    known_values(corrupt);
    state = 32'h9E37_79B9;
    identities();
    whole_pass();
    $display("selftest: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("model self-test failed");
    end
    $finish;
  end

endmodule
