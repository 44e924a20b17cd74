package inverter_reference_pkg;

  localparam longint unsigned MODULUS = 64'h7800_0001;

  typedef longint unsigned ext_ref_t [4];

  function automatic longint unsigned mul_mod(longint unsigned a, longint unsigned b);
    return (a * b) % MODULUS;
  endfunction

  function automatic longint unsigned add_ref(longint unsigned a, longint unsigned b);
    return (a + b) % MODULUS;
  endfunction

  function automatic longint unsigned sub_ref(longint unsigned a, longint unsigned b);
    return (a + MODULUS - b) % MODULUS;
  endfunction

  // Schoolbook product, reduced by X^4 = 11.
  function automatic ext_ref_t ext_mul(ext_ref_t a, ext_ref_t b);
    longint unsigned wide [7];
    ext_ref_t result;
    for (int index = 0; index < 7; index++) begin
      wide[index] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        wide[i+j] = add_ref(wide[i+j], mul_mod(a[i], b[j]));
      end
    end
    for (int index = 0; index < 4; index++) begin
      result[index] = (index < 3) ? add_ref(wide[index], mul_mod(11, wide[index+4])) : wide[index];
    end
    return result;
  endfunction

  // a^(p^4 - 2)
  function automatic ext_ref_t ext_inverse(ext_ref_t a);
    logic [127:0] exponent;
    logic [127:0] modulus;
    ext_ref_t result;
    ext_ref_t base;
    modulus = 128'(MODULUS);
    exponent = modulus * modulus * modulus * modulus - 128'd2;
    result = '{1, 0, 0, 0};
    base = a;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (exponent[bit_index]) begin
        result = ext_mul(result, base);
      end
      base = ext_mul(base, base);
    end
    return result;
  endfunction

  function automatic bit ext_equal(ext_ref_t a, ext_ref_t b);
    return a[0] == b[0] && a[1] == b[1] && a[2] == b[2] && a[3] == b[3];
  endfunction

endpackage
