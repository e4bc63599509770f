// Testbench pages and error patterns
package thornbill_stimulus_pkg;

  import thornbill_reference_pkg::*;

  // Level-4 generator polynomial, degree 24
  localparam logic [24:0] GENERATOR_4 = 25'h1db2777;

  // One page with its expected result
  class page_item;
    string name;
    int number;
    row_t clean [PAGE_ROWS];
    row_t received [PAGE_ROWS];
    row_t expected [PAGE_ROWS];
    page_figures_t figures;
    logic has_case;
    logic must_flag;
    logic within_capacity;
    int flag_row;
    page_figures_t case_figures;
    row_t case_rows [PAGE_ROWS];
    int t0;
    real load_time;

    function new(string page_name);
      name = page_name;
      number = 0;
      for (int row = 0; row < PAGE_ROWS; row++) begin
        clean[row] = '0;
        received[row] = '0;
        expected[row] = '0;
        case_rows[row] = '0;
      end
      figures = '0;
      has_case = 1'b0;
      must_flag = 1'b0;
      within_capacity = 1'b0;
      flag_row = 0;
      case_figures = '0;
      t0 = 0;
      load_time = -1.0;
    endfunction

    // Flip bits of one row
    function void flip(int row, int position);
      received[row][position] = ~received[row][position];
    endfunction

    // Decode the received rows with the reference
    function void predict();
      figures = reference_decoder::decode_page(received, expected);
    endfunction

    // Compare the reference with the model's own expectation
    function int case_mismatches();
      int faults;
      faults = 0;
      if (has_case) begin
        for (int row = 0; row < PAGE_ROWS; row++) begin
          if (case_rows[row] != expected[row]) begin
            faults++;
          end
        end
        if (case_figures != figures) begin
          faults++;
        end
      end
      return faults;
    endfunction
  endclass

  // Random pages and error patterns
  class page_source;
    longint unsigned state;
    logic used [PAGE_ROWS];

    function new(longint unsigned seed);
      state = seed ^ 64'h9e3779b97f4a7c15;
      if (state == 0) begin
        state = 64'h1;
      end
      for (int row = 0; row < PAGE_ROWS; row++) begin
        used[row] = 1'b0;
      end
    endfunction

    // Draw from an xorshift generator, so runs repeat in every simulator
    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    // Random word of B_4
    function row_t b4_word();
      logic [38:0] data;
      logic [62:0] product;
      data = 39'(next());
      product = '0;
      for (int k = 0; k < 39; k++) begin
        if (data[k]) begin
          product = product ^ (63'(GENERATOR_4) << k);
        end
      end
      return {^product, product};
    endfunction

    // Random A_i codeword: a polynomial of degree below 64 - 2T at every point
    function void outer_word(int level, output symbol_t column [FRAME_ROWS]);
      symbol_t coefficients [FRAME_ROWS];
      symbol_t point;
      int size;
      size = FRAME_ROWS - 2 * OUTER_CAPACITY[level];
      for (int k = 0; k < FRAME_ROWS; k++) begin
        coefficients[k] = (k < size) ? symbol_t'(next()) : 6'd0;
      end
      for (int r = 0; r < FRAME_ROWS; r++) begin
        point = (r == 63) ? 6'd0 : reference_decoder::alpha_to(r);
        column[r] = 6'd0;
        for (int k = size - 1; k >= 0; k--) begin
          column[r] = reference_decoder::times(column[r], point) ^ coefficients[k];
        end
      end
    endfunction

    // Random code page
    function void code_page(page_item page);
      symbol_t column [FRAME_ROWS];
      for (int row = 0; row < PAGE_ROWS; row++) begin
        page.clean[row] = b4_word();
      end
      for (int frame = 0; frame < 4; frame++) begin
        for (int level = 1; level <= 3; level++) begin
          outer_word(level, column);
          for (int r = 0; r < FRAME_ROWS; r++) begin
            page.clean[64 * frame + r] = page.clean[64 * frame + r] ^ reference_decoder::leader(level, column[r]);
          end
        end
      end
      for (int row = 0; row < PAGE_ROWS; row++) begin
        page.received[row] = page.clean[row];
      end
    endfunction

    // Page of one repeated row
    function void constant_page(page_item page, row_t value);
      for (int row = 0; row < PAGE_ROWS; row++) begin
        page.clean[row] = value;
        page.received[row] = value;
      end
    endfunction

    // Flip a number of distinct random bits of a row
    function void random_errors(page_item page, int row, int count);
      row_t mask;
      int position;
      mask = '0;
      for (int k = 0; k < count; k++) begin
        do begin
          position = below(64);
        end while (mask[position]);
        mask[position] = 1'b1;
      end
      page.received[row] = page.received[row] ^ mask;
    endfunction

    // Choose distinct rows of a frame, skipping rows already used
    function int free_row(int frame);
      int row;
      do begin
        row = 64 * frame + below(64);
      end while (used[row]);
      used[row] = 1'b1;
      return row;
    endfunction

    // Error weights for a frame: rows with 4, 3 and 2 errors, and rows with one
    function void weighted_frame(page_item page, int frame, int fours, int threes, int twos, int ones);
      for (int row = 0; row < PAGE_ROWS; row++) begin
        used[row] = 1'b0;
      end
      for (int k = 0; k < fours; k++) begin
        random_errors(page, free_row(frame), 4);
      end
      for (int k = 0; k < threes; k++) begin
        random_errors(page, free_row(frame), 3);
      end
      for (int k = 0; k < twos; k++) begin
        random_errors(page, free_row(frame), 2);
      end
      for (int k = 0; k < ones; k++) begin
        random_errors(page, free_row(frame), 1);
      end
    endfunction

    // Most correctable pattern: 56, 4, 2 and 2 rows with 1, 2, 3 and 4 errors
    function void peak_frame(page_item page, int frame);
      weighted_frame(page, frame, 2, 2, 4, 56);
    endfunction

    // Random pattern within the correction capacity
    function void correctable_frame(page_item page, int frame);
      int fours;
      int threes;
      int twos;
      fours = below(3);
      threes = below(5 - fours);
      twos = below(9 - fours - threes);
      weighted_frame(page, frame, fours, threes, twos, below(64 - fours - threes - twos + 1));
    endfunction
  endclass

endpackage
