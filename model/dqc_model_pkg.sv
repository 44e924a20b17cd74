// Reference model of the quotient combiner: BabyBear, its quartic extension and a whole pass.
package dqc_model_pkg;

  // FIELD
  typedef longint unsigned wide_t;
  typedef logic [31:0] word_t;                 // one port word, possibly out of range
  typedef logic [3:0][31:0] quartic_t;         // limb i in bits 32i+31:32i

  localparam wide_t MODULUS = 64'h7800_0001;
  localparam wide_t NONRESIDUE = 64'd11;
  localparam int unsigned ROWS_PER_BATCH = 256;

  localparam quartic_t QUARTIC_ONE = {32'd0, 32'd0, 32'd0, 32'd1};

  // Static methods, so that a simulator can call them rather than expand each call in place.
  class dqc_model;

    // BASE FIELD
    static function word_t bb_reduce(input wide_t value);
      return word_t'(value % MODULUS);
    endfunction

    static function word_t bb_add(input word_t a, input word_t b);
      return bb_reduce(wide_t'(a) + wide_t'(b));
    endfunction

    static function word_t bb_sub(input word_t a, input word_t b);
      return bb_reduce(wide_t'(a) % MODULUS + MODULUS - wide_t'(b) % MODULUS);
    endfunction

    static function word_t bb_neg(input word_t a);
      return bb_sub(32'd0, a);
    endfunction

    static function word_t bb_mul(input word_t a, input word_t b);
      return bb_reduce((wide_t'(a) % MODULUS) * (wide_t'(b) % MODULUS));
    endfunction

    static function word_t bb_pow(input word_t base, input wide_t exponent);
      word_t result;
      word_t square;
      result = 32'd1;
      square = bb_reduce(wide_t'(base));
      while (exponent != 0) begin
        if (exponent[0]) begin
          result = bb_mul(result, square);
        end
        square = bb_mul(square, square);
        exponent = exponent >> 1;
      end
      return result;
    endfunction

    // Zero has no inverse and maps to zero.
    static function word_t bb_inv(input word_t a);
      return bb_pow(a, MODULUS - 2);
    endfunction

    // QUARTIC EXTENSION
    static function quartic_t ext_reduce(input quartic_t a);
      quartic_t result;
      for (int i = 0; i < 4; i++) begin
        result[i] = bb_reduce(wide_t'(a[i]));
      end
      return result;
    endfunction

    static function quartic_t ext_from_base(input word_t a);
      quartic_t result;
      result = '0;
      result[0] = bb_reduce(wide_t'(a));
      return result;
    endfunction

    static function quartic_t ext_add(input quartic_t a, input quartic_t b);
      quartic_t result;
      for (int i = 0; i < 4; i++) begin
        result[i] = bb_add(a[i], b[i]);
      end
      return result;
    endfunction

    static function quartic_t ext_sub(input quartic_t a, input quartic_t b);
      quartic_t result;
      for (int i = 0; i < 4; i++) begin
        result[i] = bb_sub(a[i], b[i]);
      end
      return result;
    endfunction

    // Schoolbook product, with X^4 folded back as 11.
    static function quartic_t ext_mul(input quartic_t a, input quartic_t b);
      quartic_t result;
      word_t term;
      result = '0;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          term = bb_mul(a[i], b[j]);
          if (i + j >= 4) begin
            result[i + j - 4] = bb_add(result[i + j - 4], bb_mul(term, word_t'(NONRESIDUE)));
          end else begin
            result[i + j] = bb_add(result[i + j], term);
          end
        end
      end
      return result;
    endfunction

    static function quartic_t ext_scale(input quartic_t a, input word_t k);
      quartic_t result;
      for (int i = 0; i < 4; i++) begin
        result[i] = bb_mul(a[i], k);
      end
      return result;
    endfunction

    // With Y = X^2, a = A + X B and its conjugate A - X B have the product
    // A^2 - Y B^2 in F_p[Y]/(Y^2 - 11), whose inverse needs one base inversion.
    // Zero maps to zero.
    static function quartic_t ext_inv(input quartic_t a);
      quartic_t reduced;
      quartic_t conjugate;
      quartic_t norm;
      quartic_t norm_conjugate;
      word_t base_norm;
      reduced = ext_reduce(a);
      conjugate = reduced;
      conjugate[1] = bb_neg(reduced[1]);
      conjugate[3] = bb_neg(reduced[3]);
      norm = ext_mul(reduced, conjugate);
      norm_conjugate = norm;
      norm_conjugate[2] = bb_neg(norm[2]);
      base_norm = bb_sub(bb_mul(norm[0], norm[0]), bb_mul(word_t'(NONRESIDUE), bb_mul(norm[2], norm[2])));
      return ext_scale(ext_mul(conjugate, norm_conjugate), bb_inv(base_norm));
    endfunction

    static function bit ext_is_zero(input quartic_t a);
      return ext_reduce(a) == '0;
    endfunction

    // BATCH INVERSION
    // Montgomery's trick: prefix products, one inversion, then the backward pass.
    static function void ext_batch_inverse(input quartic_t values[], output quartic_t inverses[]);
      quartic_t prefix[];
      quartic_t running;
      int count;
      count = values.size();
      prefix = new[count];
      inverses = new[count];
      running = QUARTIC_ONE;
      for (int i = 0; i < count; i++) begin
        prefix[i] = running;
        running = ext_mul(running, values[i]);
      end
      running = ext_inv(running);
      for (int i = count - 1; i >= 0; i--) begin
        inverses[i] = ext_mul(running, prefix[i]);
        running = ext_mul(running, values[i]);
      end
    endfunction

    // ORDER
    // Output position of row r of batch b: batches ascending, rows descending.
    static function int unsigned output_index(input int unsigned batch, input int unsigned row);
      return batch * ROWS_PER_BATCH + (ROWS_PER_BATCH - 1 - row);
    endfunction

    static function bit output_last(input int unsigned index);
      return (index % ROWS_PER_BATCH) == ROWS_PER_BATCH - 1;
    endfunction

    // WHOLE PASS
    // column_words holds row g's column j at g * columns + j and points holds x of row g, both in
    // row-stream order. partials and quotients are in output order. Returns 0 on inconsistent sizes.
    static function bit pass_quotients(
      input  int unsigned columns,
      input  int unsigned batches,
      input  quartic_t    alpha[],
      input  quartic_t    z,
      input  quartic_t    s,
      input  word_t       column_words[],
      input  word_t       points[],
      input  quartic_t    partials[],
      output quartic_t    quotients[]
    );
      int unsigned rows;
      quartic_t numerators[];
      quartic_t differences[];
      quartic_t inverses[];
      quartic_t sum;
      quartic_t reduced_z;
      quartic_t reduced_s;
      int unsigned row_index;
      int unsigned out_index;

      rows = batches * ROWS_PER_BATCH;
      quotients = new[rows];
      if (columns < 1 || columns > 128 || alpha.size() < columns || column_words.size() != rows * columns
          || points.size() != rows || partials.size() != rows) begin
        return 1'b0;
      end

      reduced_z = ext_reduce(z);
      reduced_s = ext_reduce(s);
      numerators = new[ROWS_PER_BATCH];
      differences = new[ROWS_PER_BATCH];

      for (int unsigned batch = 0; batch < batches; batch++) begin
        for (int unsigned row = 0; row < ROWS_PER_BATCH; row++) begin
          row_index = batch * ROWS_PER_BATCH + row;
          sum = '0;
          for (int unsigned j = 0; j < columns; j++) begin
            sum = ext_add(sum, ext_scale(ext_reduce(alpha[j]), column_words[row_index * columns + j]));
          end
          numerators[row] = ext_sub(sum, reduced_s);
          differences[row] = ext_sub(ext_from_base(points[row_index]), reduced_z);
        end

        ext_batch_inverse(differences, inverses);

        for (int unsigned row = 0; row < ROWS_PER_BATCH; row++) begin
          out_index = output_index(batch, row);
          quotients[out_index] = ext_add(ext_reduce(partials[out_index]), ext_mul(numerators[row], inverses[row]));
        end
      end
      return 1'b1;
    endfunction

  endclass

endpackage
