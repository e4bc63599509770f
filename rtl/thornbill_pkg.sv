// Thornbill-ECC parameters and field arithmetic
package thornbill_pkg;

  // Chien positions a cycle
  localparam int CHIEN_POSITIONS = 32;
  localparam int CHIEN_CYCLES = 64 / CHIEN_POSITIONS;

  // Page geometry
  localparam int ROW_BITS = 64;
  localparam int ROWS_PER_FRAME = 64;
  localparam int FRAMES = 4;
  localparam int PAGE_ROWS = ROWS_PER_FRAME * FRAMES;

  // Decode schedule
  localparam int DECODE_BURST_CYCLES = ROWS_PER_FRAME * CHIEN_CYCLES;
  localparam int UPDATE_BURST_CYCLES = ROWS_PER_FRAME;
  localparam int DECODE_CYCLES = 1024 * (CHIEN_CYCLES + 1);
  localparam int PAGE_PERIOD = DECODE_CYCLES;

  typedef logic [5:0] gf_t;

  // Multiply in GF(2^6) with x^6 + x + 1
  function automatic gf_t gf_mul(input gf_t a, input gf_t b);
    logic [10:0] product;
    product = '0;
    for (int i = 0; i < 6; i++) begin
      if (b[i]) begin
        product = product ^ (11'(a) << i);
      end
    end
    for (int i = 10; i >= 6; i--) begin
      if (product[i]) begin
        product = product ^ (11'b1000011 << (i - 6));
      end
    end
    return product[5:0];
  endfunction

  // Raise alpha to a constant power
  function automatic gf_t gf_alpha(input int power);
    gf_t value;
    int reduced;
    reduced = power % 63;
    if (reduced < 0) begin
      reduced = reduced + 63;
    end
    value = 6'd1;
    for (int i = 0; i < reduced; i++) begin
      value = gf_mul(value, 6'd2);
    end
    return value;
  endfunction

  // Square in GF(2^6)
  function automatic gf_t gf_square(input gf_t a);
    return gf_mul(a, a);
  endfunction

  // Invert in GF(2^6); zero maps to zero
  function automatic gf_t gf_inverse(input gf_t a);
    gf_t result;
    gf_t base;
    result = 6'd1;
    base = a;
    // a^62 = a^-1, and 62 = 0b111110
    for (int i = 1; i < 6; i++) begin
      base = gf_mul(base, base);
      result = gf_mul(result, base);
    end
    return result;
  endfunction

endpackage
