// Reference decoder for the testbench
package thornbill_reference_pkg;

  import code_tables_pkg::*;

  typedef logic [5:0] symbol_t;
  typedef logic [63:0] row_t;

  localparam int PAGE_ROWS = 256;
  localparam int FRAME_ROWS = 64;
  localparam int MAX_SEQUENCE = 16;

  // Powers and logarithms of alpha, with x^6 + x + 1
  localparam symbol_t ALPHA_POWER [63] = '{
    6'h01, 6'h02, 6'h04, 6'h08, 6'h10, 6'h20, 6'h03, 6'h06, 6'h0c, 6'h18, 6'h30, 6'h23, 6'h05, 6'h0a,
    6'h14, 6'h28, 6'h13, 6'h26, 6'h0f, 6'h1e, 6'h3c, 6'h3b, 6'h35, 6'h29, 6'h11, 6'h22, 6'h07, 6'h0e,
    6'h1c, 6'h38, 6'h33, 6'h25, 6'h09, 6'h12, 6'h24, 6'h0b, 6'h16, 6'h2c, 6'h1b, 6'h36, 6'h2f, 6'h1d,
    6'h3a, 6'h37, 6'h2d, 6'h19, 6'h32, 6'h27, 6'h0d, 6'h1a, 6'h34, 6'h2b, 6'h15, 6'h2a, 6'h17, 6'h2e,
    6'h1f, 6'h3e, 6'h3f, 6'h3d, 6'h39, 6'h31, 6'h21
  };

  localparam logic [5:0] ALPHA_LOG [64] = '{
    6'd0, 6'd0, 6'd1, 6'd6, 6'd2, 6'd12, 6'd7, 6'd26, 6'd3, 6'd32, 6'd13, 6'd35, 6'd8, 6'd48, 6'd27,
    6'd18, 6'd4, 6'd24, 6'd33, 6'd16, 6'd14, 6'd52, 6'd36, 6'd54, 6'd9, 6'd45, 6'd49, 6'd38, 6'd28,
    6'd41, 6'd19, 6'd56, 6'd5, 6'd62, 6'd25, 6'd11, 6'd34, 6'd31, 6'd17, 6'd47, 6'd15, 6'd23, 6'd53,
    6'd51, 6'd37, 6'd44, 6'd55, 6'd40, 6'd10, 6'd61, 6'd46, 6'd30, 6'd50, 6'd22, 6'd39, 6'd43, 6'd29,
    6'd60, 6'd42, 6'd21, 6'd20, 6'd59, 6'd57, 6'd58
  };

  // Outer capacities T_1 to T_3
  localparam int OUTER_CAPACITY [4] = '{0, 8, 4, 2};

  // Result of one row decoding
  typedef struct packed {
    logic    failed;
    row_t    pattern;
    symbol_t estimate;
  } row_decision_t;

  // Result of one page decoding
  typedef struct packed {
    logic [15:0] status;
    logic [10:0] flipped;
    logic [8:0]  failed_rows;
  } page_figures_t;

  // Decoder methods, kept in a class so that the simulator compiles each once
  class reference_decoder;

    // Field arithmetic
    static function automatic symbol_t alpha_to(input int power);
      int reduced;
      reduced = power % 63;
      if (reduced < 0) begin
        reduced = reduced + 63;
      end
      return ALPHA_POWER[reduced];
    endfunction

    static function automatic symbol_t times(input symbol_t a, input symbol_t b);
      if (a == 6'd0 || b == 6'd0) begin
        return 6'd0;
      end
      return alpha_to(int'(ALPHA_LOG[a]) + int'(ALPHA_LOG[b]));
    endfunction

    static function automatic symbol_t divide(input symbol_t a, input symbol_t b);
      if (a == 6'd0 || b == 6'd0) begin
        return 6'd0;
      end
      return alpha_to(int'(ALPHA_LOG[a]) - int'(ALPHA_LOG[b]));
    endfunction

    // Row syndromes and leaders
    static function automatic symbol_t row_syndrome(input row_t row, input int power);
      symbol_t total;
      total = 6'd0;
      for (int n = 0; n < 63; n++) begin
        if (row[n]) begin
          total = total ^ alpha_to(power * n);
        end
      end
      return total;
    endfunction

    static function automatic logic row_parity(input row_t row);
      return ^row;
    endfunction

    static function automatic row_t leader(input int level, input symbol_t symbol);
      row_t row;
      row = '0;
      for (int m = 0; m < 6; m++) begin
        if (symbol[m]) begin
          case (level)
            1: row = row ^ LEADER_1[m];
            2: row = row ^ LEADER_2[m];
            default: row = row ^ LEADER_3[m];
          endcase
        end
      end
      return row;
    endfunction

    // Shortest connection polynomial of a series
    static function automatic int berlekamp_massey(
      input symbol_t series [MAX_SEQUENCE],
      input int length,
      output symbol_t locator [MAX_SEQUENCE + 1]
    );
      symbol_t previous [MAX_SEQUENCE + 1];
      symbol_t saved [MAX_SEQUENCE + 1];
      symbol_t previous_discrepancy;
      symbol_t discrepancy;
      symbol_t scale;
      int span;
      int shift;
      for (int k = 0; k <= MAX_SEQUENCE; k++) begin
        locator[k] = 6'd0;
        previous[k] = 6'd0;
      end
      locator[0] = 6'd1;
      previous[0] = 6'd1;
      previous_discrepancy = 6'd1;
      span = 0;
      shift = 1;
      for (int n = 0; n < length; n++) begin
        discrepancy = series[n];
        for (int k = 1; k <= span; k++) begin
          discrepancy = discrepancy ^ times(locator[k], series[n - k]);
        end
        if (discrepancy == 6'd0) begin
          shift++;
        end else begin
          saved = locator;
          scale = divide(discrepancy, previous_discrepancy);
          for (int k = 0; k + shift <= MAX_SEQUENCE; k++) begin
            locator[k + shift] = locator[k + shift] ^ times(scale, previous[k]);
          end
          if (2 * span <= n) begin
            span = n + 1 - span;
            previous = saved;
            previous_discrepancy = discrepancy;
            shift = 1;
          end else begin
            shift++;
          end
        end
      end
      return span;
    endfunction

    static function automatic int degree_of(input symbol_t poly [MAX_SEQUENCE + 1]);
      int degree;
      degree = 0;
      for (int k = 0; k <= MAX_SEQUENCE; k++) begin
        if (poly[k] != 6'd0) begin
          degree = k;
        end
      end
      return degree;
    endfunction

    static function automatic symbol_t evaluate(input symbol_t poly [MAX_SEQUENCE + 1], input symbol_t point);
      symbol_t total;
      total = 6'd0;
      for (int k = MAX_SEQUENCE; k >= 0; k--) begin
        total = times(total, point) ^ poly[k];
      end
      return total;
    endfunction

    static function automatic symbol_t evaluate_derivative(input symbol_t poly [MAX_SEQUENCE + 1], input symbol_t point);
      symbol_t total;
      total = 6'd0;
      for (int k = 1; k <= MAX_SEQUENCE; k += 2) begin
        total = total ^ times(poly[k], alpha_to(int'(ALPHA_LOG[point]) * (k - 1)));
      end
      if (point == 6'd0) begin
        total = poly[1];
      end
      return total;
    endfunction

    // Row decoding of one level
    static function automatic row_decision_t decode_row(input int level, input row_t residual);
      row_decision_t decision;
      symbol_t syndromes [8];
      symbol_t series [MAX_SEQUENCE];
      symbol_t locator [MAX_SEQUENCE + 1];
      int span;
      int degree;
      int roots;
      int errors;
      logic parity;
      logic reproduced;

      for (int j = 0; j < 8; j++) begin
        syndromes[j] = row_syndrome(residual, j + 1);
      end
      parity = row_parity(residual);
      for (int j = 0; j < MAX_SEQUENCE; j++) begin
        series[j] = (j < 8) ? syndromes[j] : 6'd0;
      end

      // Locate and search positions 0 to 62
      span = berlekamp_massey(series, 2 * level, locator);
      degree = degree_of(locator);
      decision.pattern = '0;
      roots = 0;
      for (int n = 0; n < 63; n++) begin
        if (evaluate(locator, alpha_to(-n)) == 6'd0) begin
          decision.pattern[n] = 1'b1;
          roots++;
        end
      end
      decision.pattern[63] = ((roots + int'(parity)) % 2) == 1;
      errors = roots + int'(decision.pattern[63]);

      // Check the solution against the residual
      reproduced = row_parity(decision.pattern) == parity;
      for (int j = 1; j < 2 * level; j += 2) begin
        if (row_syndrome(decision.pattern, j) != syndromes[j - 1]) begin
          reproduced = 1'b0;
        end
      end
      decision.failed = !(span <= level && degree <= level && roots == degree && errors <= level && reproduced);
      if (decision.failed) begin
        decision.pattern = '0;
      end
      if (level < 4) begin
        decision.estimate = syndromes[2 * level] ^ row_syndrome(decision.pattern, 2 * level + 1);
      end else begin
        decision.estimate = 6'd0;
      end
      return decision;
    endfunction

    // Outer syndromes Z_0 to Z_15 of a column
    static function automatic void outer_syndromes(input symbol_t column [FRAME_ROWS], output symbol_t syndromes [MAX_SEQUENCE]);
      for (int j = 0; j < MAX_SEQUENCE; j++) begin
        syndromes[j] = (j == 0) ? column[63] : 6'd0;
        for (int r = 0; r < 63; r++) begin
          syndromes[j] = syndromes[j] ^ times(column[r], alpha_to(r * j));
        end
      end
    endfunction

    // Outer decoding of one level; returns the number of corrections, or -1
    static function automatic int decode_column(input int level, inout symbol_t column [FRAME_ROWS]);
      symbol_t syndromes [MAX_SEQUENCE];
      symbol_t series [MAX_SEQUENCE];
      symbol_t locator [MAX_SEQUENCE + 1];
      symbol_t product [MAX_SEQUENCE + 1];
      symbol_t values [FRAME_ROWS];
      symbol_t located;
      symbol_t inverse_point;
      int capacity;
      int length;
      int span;
      int roots;
      int count;

      capacity = OUTER_CAPACITY[level];
      outer_syndromes(column, syndromes);

      // Try row 63 correct, then row 63 wrong
      for (int hypothesis = 1; hypothesis <= 2; hypothesis++) begin
        length = (hypothesis == 1) ? 2 * capacity : 2 * capacity - 1;
        for (int j = 0; j < MAX_SEQUENCE; j++) begin
          if (hypothesis == 1) begin
            series[j] = (j < length) ? syndromes[j] : 6'd0;
          end else begin
            series[j] = (j < length) ? syndromes[j + 1] : 6'd0;
          end
        end
        span = berlekamp_massey(series, length, locator);
        if (span > capacity - (hypothesis - 1) || degree_of(locator) != span) begin
          continue;
        end
        roots = 0;
        for (int r = 0; r < 63; r++) begin
          if (evaluate(locator, alpha_to(-r)) == 6'd0) begin
            roots++;
          end
        end
        if (roots != span) begin
          continue;
        end

        // Omega = S(z) Lambda(z) mod z^length
        for (int k = 0; k <= MAX_SEQUENCE; k++) begin
          product[k] = 6'd0;
        end
        for (int k = 0; k < length; k++) begin
          for (int m = 0; m <= k; m++) begin
            product[k] = product[k] ^ times(series[k - m], locator[m]);
          end
        end

        // Forney values
        for (int r = 0; r < FRAME_ROWS; r++) begin
          values[r] = 6'd0;
        end
        located = 6'd0;
        for (int r = 0; r < 63; r++) begin
          inverse_point = alpha_to(-r);
          if (evaluate(locator, inverse_point) == 6'd0) begin
            values[r] = divide(evaluate(product, inverse_point), evaluate_derivative(locator, inverse_point));
            if (hypothesis == 1) begin
              values[r] = times(values[r], alpha_to(r));
            end
            located = located ^ values[r];
          end
        end
        if (hypothesis == 2) begin
          values[63] = syndromes[0] ^ located;
        end

        count = 0;
        for (int r = 0; r < FRAME_ROWS; r++) begin
          if (values[r] != 6'd0) begin
            count++;
          end
          column[r] = column[r] ^ values[r];
        end

        // The corrected column must be a codeword
        outer_syndromes(column, syndromes);
        for (int j = 0; j < 2 * capacity; j++) begin
          if (syndromes[j] != 6'd0) begin
            $fatal(1, "reference outer decoding left syndrome %0d at level %0d", j, level);
          end
        end
        return count;
      end
      return -1;
    endfunction

    // Decode a page level by level
    static function automatic page_figures_t decode_page(input row_t received [PAGE_ROWS], output row_t corrected [PAGE_ROWS]);
      page_figures_t figures;
      row_t coset [PAGE_ROWS];
      logic failed_early [PAGE_ROWS];
      row_decision_t decision;
      symbol_t column [FRAME_ROWS];
      int corrections [4];
      int outcome;
      int flipped;
      int failed_rows;
      logic uncorrectable;

      uncorrectable = 1'b0;
      for (int row = 0; row < PAGE_ROWS; row++) begin
        coset[row] = '0;
        failed_early[row] = 1'b0;
      end
      for (int level = 0; level < 4; level++) begin
        corrections[level] = 0;
      end

      // Levels 1 to 3
      for (int level = 1; level <= 3; level++) begin
        for (int frame = 0; frame < 4; frame++) begin
          for (int r = 0; r < FRAME_ROWS; r++) begin
            decision = decode_row(level, received[64 * frame + r] ^ coset[64 * frame + r]);
            column[r] = decision.estimate;
            failed_early[64 * frame + r] = failed_early[64 * frame + r] | decision.failed;
          end
          outcome = decode_column(level, column);
          if (outcome < 0) begin
            uncorrectable = 1'b1;
          end else begin
            corrections[level] += outcome;
          end
          for (int r = 0; r < FRAME_ROWS; r++) begin
            coset[64 * frame + r] = coset[64 * frame + r] ^ leader(level, column[r]);
          end
        end
      end

      // Level 4 and the final write-back
      flipped = 0;
      for (int row = 0; row < PAGE_ROWS; row++) begin
        decision = decode_row(4, received[row] ^ coset[row]);
        if (decision.failed) begin
          uncorrectable = 1'b1;
          corrected[row] = received[row];
        end else begin
          corrected[row] = received[row] ^ decision.pattern;
          flipped += $countones(decision.pattern);
        end
      end

      failed_rows = 0;
      for (int row = 0; row < PAGE_ROWS; row++) begin
        if (failed_early[row]) begin
          failed_rows++;
        end
      end
      figures.status = {uncorrectable, 4'(corrections[3]), 5'(corrections[2]), 6'(corrections[1])};
      figures.flipped = 11'(flipped);
      figures.failed_rows = 9'(failed_rows);
      return figures;
    endfunction

    // Check that a row is a code row; returns its three symbols
    static function automatic logic split_code_row(input row_t row, output symbol_t symbols [4]);
      row_t rest;
      rest = row;
      symbols[0] = 6'd0;
      for (int level = 1; level <= 3; level++) begin
        symbols[level] = row_syndrome(rest, 2 * level + 1);
        rest = rest ^ leader(level, symbols[level]);
      end
      return row_syndrome(rest, 1) == 6'd0 && row_syndrome(rest, 3) == 6'd0 && row_syndrome(rest, 5) == 6'd0
        && row_syndrome(rest, 7) == 6'd0 && !row_parity(rest);
    endfunction

    // Check that a page is a code page; returns the number of faults found
    static function automatic int code_page_faults(input row_t rows [PAGE_ROWS]);
      symbol_t symbols [4];
      symbol_t columns [4][FRAME_ROWS];
      symbol_t syndromes [MAX_SEQUENCE];
      int faults;
      faults = 0;
      for (int frame = 0; frame < 4; frame++) begin
        for (int r = 0; r < FRAME_ROWS; r++) begin
          if (!split_code_row(rows[64 * frame + r], symbols)) begin
            faults++;
          end
          for (int level = 1; level <= 3; level++) begin
            columns[level][r] = symbols[level];
          end
        end
        for (int level = 1; level <= 3; level++) begin
          outer_syndromes(columns[level], syndromes);
          for (int j = 0; j < 2 * OUTER_CAPACITY[level]; j++) begin
            if (syndromes[j] != 6'd0) begin
              faults++;
            end
          end
        end
      end
      return faults;
    endfunction

  endclass

  // Memory test: March C- on every port of the 11 SRAM macros
  localparam int MEMORY_MACROS = 11;
  localparam int MEMORY_WORDS = 256;
  localparam int MARCH_BACKGROUND_STEPS = 2560;
  localparam int MARCH_PASS_STEPS = 2 * MARCH_BACKGROUND_STEPS;
  localparam int MARCH_PASSES = 4;

  typedef struct packed {
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
  } march_step_t;

  // Faults that the testbench puts into the SRAM models. Cell faults sit in the array and act on both ports;
  // address and data faults sit in one port's BIST multiplexer.
  typedef enum logic [2:0] {
    FAULT_STUCK,
    FAULT_TRANSITION,
    FAULT_COUPLING,
    FAULT_ADDRESS,
    FAULT_DATA
  } fault_kind_t;

  // value is the stuck value, the value that a transition fault cannot leave, or the aggressor's value before
  // the transition that triggers a coupling fault. position is a data bit, or an address bit of FAULT_ADDRESS.
  typedef struct packed {
    fault_kind_t kind;
    logic [3:0]  macro;
    logic        port;
    logic [7:0]  address;
    logic [4:0]  position;
    logic        value;
    logic [7:0]  victim_address;
    logic [4:0]  victim_position;
    logic        invert;
    logic        victim_value;
  } memory_fault_t;

  class march_reference;

    // Solid background, or the checkerboard of address bits 0 and 2
    static function automatic logic [31:0] background(int checkerboard, logic [7:0] address);
      return (checkerboard != 0 && (address[0] ^ address[2])) ? 32'hFFFF_FFFF : 32'h0000_0000;
    endfunction

    // Access k of a pass: the six elements over the solid background, then over the checkerboard
    static function automatic march_step_t step(int index);
      march_step_t access;
      int rest;
      int element;
      int position;
      logic complement;
      rest = index % MARCH_BACKGROUND_STEPS;
      if (rest < MEMORY_WORDS) begin
        element = 1;
        position = rest;
        access.write = 1'b1;
      end else if (rest < MEMORY_WORDS + 8 * MEMORY_WORDS) begin
        element = 2 + (rest - MEMORY_WORDS) / (2 * MEMORY_WORDS);
        position = ((rest - MEMORY_WORDS) % (2 * MEMORY_WORDS)) / 2;
        access.write = ((rest - MEMORY_WORDS) % 2) == 1;
      end else begin
        element = 6;
        position = rest - 9 * MEMORY_WORDS;
        access.write = 1'b0;
      end
      access.address = (element == 4 || element == 5) ? 8'(MEMORY_WORDS - 1 - position) : 8'(position);

      // Read 0, write 1 in elements 2 and 4; read 1, write 0 in elements 3 and 5
      case (element)
        1, 6: complement = 1'b0;
        2, 4: complement = access.write;
        default: complement = !access.write;
      endcase
      access.data = background(index / MARCH_BACKGROUND_STEPS, access.address);
      if (complement) begin
        access.data = ~access.data;
      end
      return access;
    endfunction

    // Pass of a macro's port: group 0 (macros 0 to 5) runs port A then B, then group 1 (macros 6 to 10)
    static function automatic int pass_of(int macro, int port);
      if (macro == MEMORY_MACROS - 1 && port == 1) begin
        return -1;
      end
      return 2 * int'(macro >= 6) + port;
    endfunction

  endclass

  // The memories with their faults, run through the four passes to find what the test must report
  class march_fault_model;
    memory_fault_t faults [$];
    logic [31:0] memory [MEMORY_MACROS][MEMORY_WORDS];
    logic [MEMORY_MACROS - 1:0] fail_map;
    logic failed;
    int first_macro;
    int first_port;
    int first_address;
    logic [31:0] first_bits;
    int first_pass;
    int first_step;

    function new();
      fail_map = '0;
      failed = 1'b0;
      first_macro = 0;
      first_port = 0;
      first_address = 0;
      first_bits = '0;
      first_pass = 0;
      first_step = 0;
    endfunction

    function logic [7:0] port_address(int macro, int port, logic [7:0] address);
      logic [7:0] mapped;
      mapped = address;
      foreach (faults[k]) begin
        if (faults[k].kind == FAULT_ADDRESS && faults[k].macro == macro && faults[k].port == port) begin
          mapped[faults[k].position[2:0]] = faults[k].value;
        end
      end
      return mapped;
    endfunction

    function logic [31:0] port_data(int macro, int port, logic [31:0] data);
      logic [31:0] written;
      written = data;
      foreach (faults[k]) begin
        if (faults[k].kind == FAULT_DATA && faults[k].macro == macro && faults[k].port == port) begin
          written[faults[k].position] = faults[k].value;
        end
      end
      return written;
    endfunction

    // Write a word, then let the cell faults act in list order, as the testbench does after each clock edge
    function void store(int macro, logic [7:0] address, logic [31:0] value);
      logic [31:0] previous;
      logic now;
      previous = memory[macro][address];
      memory[macro][address] = value;
      foreach (faults[k]) begin
        if (faults[k].macro != macro) begin
          continue;
        end
        case (faults[k].kind)
          FAULT_STUCK: memory[macro][faults[k].address][faults[k].position] = faults[k].value;
          FAULT_TRANSITION: begin
            if (faults[k].address == address && previous[faults[k].position] === faults[k].value
                && value[faults[k].position] === !faults[k].value) begin
              memory[macro][address][faults[k].position] = faults[k].value;
            end
          end
          FAULT_COUPLING: begin
            now = memory[macro][address][faults[k].position];
            if (faults[k].address == address && previous[faults[k].position] === faults[k].value
                && now === !faults[k].value) begin
              if (faults[k].invert) begin
                memory[macro][faults[k].victim_address][faults[k].victim_position] =
                  !memory[macro][faults[k].victim_address][faults[k].victim_position];
              end else begin
                memory[macro][faults[k].victim_address][faults[k].victim_position] = faults[k].victim_value;
              end
            end
          end
          default: ;
        endcase
      end
    endfunction

    // Run the passes. Macros of a group take each access in the same cycle, so the first failure is the
    // earliest access that fails, and the lowest-numbered macro among those that fail in it. Port B's passes
    // write through port B and read through port A, as the decoder does.
    function void run();
      march_step_t access;
      logic [7:0] address;
      logic [31:0] bits;
      int port;
      for (int pass = 0; pass < MARCH_PASSES; pass++) begin
        port = pass % 2;
        for (int index = 0; index < MARCH_PASS_STEPS; index++) begin
          access = march_reference::step(index);
          for (int macro = 0; macro < MEMORY_MACROS; macro++) begin
            if (march_reference::pass_of(macro, port) != pass) begin
              continue;
            end
            address = port_address(macro, access.write ? port : 0, access.address);
            if (access.write) begin
              store(macro, address, port_data(macro, port, access.data));
            end else begin
              bits = memory[macro][address] ^ access.data;
              if (bits !== 32'h0) begin
                fail_map[macro] = 1'b1;
                if (!failed) begin
                  failed = 1'b1;
                  first_macro = macro;
                  first_port = port;
                  first_address = int'(access.address);
                  first_bits = bits;
                  first_pass = pass;
                  first_step = index;
                end
              end
            end
          end
        end
      end
    endfunction

    // Register values that the test must load
    function logic [31:0] status();
      return 32'h2 | (failed ? 32'h4 : 32'h0) | (32'(fail_map) << 16);
    endfunction

    function logic [31:0] failure();
      return failed ? 32'((first_macro << 12) | (first_port << 8) | first_address) : 32'h0;
    endfunction

    function logic [31:0] fail_bits();
      return failed ? first_bits : 32'h0;
    endfunction
  endclass

endpackage
