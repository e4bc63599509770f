// Thornbill-ECC parameters and field arithmetic
package thornbill_pkg;

  // Chien positions a cycle
  localparam int CHIEN_POSITIONS = 64;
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

  // Powers of alpha
  localparam gf_t ALPHA_POWER [63] = '{
    6'h01, 6'h02, 6'h04, 6'h08, 6'h10, 6'h20, 6'h03, 6'h06, 6'h0c,
    6'h18, 6'h30, 6'h23, 6'h05, 6'h0a, 6'h14, 6'h28, 6'h13, 6'h26,
    6'h0f, 6'h1e, 6'h3c, 6'h3b, 6'h35, 6'h29, 6'h11, 6'h22, 6'h07,
    6'h0e, 6'h1c, 6'h38, 6'h33, 6'h25, 6'h09, 6'h12, 6'h24, 6'h0b,
    6'h16, 6'h2c, 6'h1b, 6'h36, 6'h2f, 6'h1d, 6'h3a, 6'h37, 6'h2d,
    6'h19, 6'h32, 6'h27, 6'h0d, 6'h1a, 6'h34, 6'h2b, 6'h15, 6'h2a,
    6'h17, 6'h2e, 6'h1f, 6'h3e, 6'h3f, 6'h3d, 6'h39, 6'h31, 6'h21
  };

  // Raise alpha to a constant power
  function automatic gf_t gf_alpha(input int power);
    int reduced;
    reduced = power % 63;
    if (reduced < 0) begin
      reduced = reduced + 63;
    end
    return ALPHA_POWER[reduced];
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

  // Memory test
  localparam int MBIST_MACROS = 11;
  localparam int MBIST_RECORD_BITS = 32;

  typedef struct packed {
    logic mode;
    logic access;
    logic write;
    logic port;
    logic group;
    logic invert;
    logic checkerboard;
    logic first;
    logic down;
    logic step;
    logic unload;
  } mbist_command_t;

endpackage
