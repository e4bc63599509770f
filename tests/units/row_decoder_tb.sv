// Row decoder unit testbench
module row_decoder_tb;
  import thornbill_pkg::*;

  // Latency that keeps the outer decoder's window
  localparam int LATENCY_LIMIT = 40;

  // First position of the second Chien cycle, or a group edge at P = 64
  localparam int CYCLE_EDGE = (CHIEN_POSITIONS < 64) ? CHIEN_POSITIONS : 32;

  // Stimulus classes
  typedef enum int {
    CLEAN,
    CORRECTABLE,
    BIT_0,
    BIT_63,
    BIT_0_AND_63,
    ONE_TOO_MANY,
    FIVE_ERRORS,
    BEYOND,
    RESIDUAL,
    RESIDUAL_S1_ZERO,
    CLASS_COUNT
  } row_class_t;

  typedef struct {
    int          request_cycle;
    row_class_t  row_class;
    logic [1:0]  level;
    logic [1:0]  frame;
    logic [5:0]  row;
    logic [31:0] word;
    logic [5:0]  symbol;
    logic        fail;
    logic [31:0] final_word;
  } expected_t;

  logic        clk;
  logic        rst_n;
  logic        request_valid;
  logic [1:0]  request_level;
  logic [1:0]  request_frame;
  logic [5:0]  request_row;
  logic [31:0] request_word;
  logic        result_valid;
  logic [1:0]  result_level;
  logic [1:0]  result_frame;
  logic [5:0]  result_row;
  logic [5:0]  result_symbol;
  logic        result_fail;
  logic [31:0] result_word;

  row_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .request_valid(request_valid),
    .request_level(request_level),
    .request_frame(request_frame),
    .request_row(request_row),
    .request_word(request_word),
    .result_valid(result_valid),
    .result_level(result_level),
    .result_frame(result_frame),
    .result_row(result_row),
    .result_symbol(result_symbol),
    .result_fail(result_fail),
    .result_word(result_word)
  );

  // Field tables, built here from x^6 + x + 1
  logic [5:0]      exponent [63];
  logic [23:0]     position_syndromes [63];
  logic [63:0]     small_patterns [$];
  logic [63:0]     pattern_by_key [int unsigned];

  int              cycle;
  int              latency;
  int              errors;
  int              checked;
  int              issued;
  int              flushed;
  int              class_rows [4][CLASS_COUNT];
  int              level_passes [4];
  int              level_fails [4];
  expected_t       pending [$];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Count cycles for the latency check
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [5:0] alpha_power(int power);
    return exponent[((power % 63) + 63) % 63];
  endfunction

  // Add up the syndromes of a pattern over bits 0 to 62
  function automatic logic [23:0] pattern_syndromes(logic [63:0] pattern);
    logic [23:0] value;
    value = '0;
    for (int position = 0; position < 63; position++) begin
      if (pattern[position]) begin
        value = value ^ position_syndromes[position];
      end
    end
    return value;
  endfunction

  function automatic logic [23:0] level_mask(int level_number);
    return 24'((64'd1 << (6 * level_number)) - 1);
  endfunction

  function automatic int unsigned table_key(int level_number, logic [23:0] syndromes);
    return (32'(level_number) << 24) | 32'(syndromes & level_mask(level_number));
  endfunction

  // Build the power, syndrome and pattern tables
  task automatic build_tables();
    logic [5:0] value;
    value = 6'd1;
    for (int power = 0; power < 63; power++) begin
      exponent[power] = value;
      value = {value[4:0], 1'b0} ^ (value[5] ? 6'b000011 : 6'b000000);
    end
    for (int position = 0; position < 63; position++) begin
      position_syndromes[position] = {alpha_power(7 * position), alpha_power(5 * position),
                                      alpha_power(3 * position), alpha_power(position)};
    end

    small_patterns.push_back(64'd0);
    for (int first = 0; first < 63; first++) begin
      small_patterns.push_back(64'd1 << first);
    end
    for (int first = 0; first < 63; first++) begin
      for (int second = first + 1; second < 63; second++) begin
        small_patterns.push_back((64'd1 << first) | (64'd1 << second));
      end
    end

    // Patterns of weight min(level, 2) or less have distinct syndromes at each level
    for (int level_number = 1; level_number <= 4; level_number++) begin
      foreach (small_patterns[index]) begin
        int unsigned key;
        if ($countones(small_patterns[index]) <= ((level_number < 2) ? level_number : 2)) begin
          key = table_key(level_number, pattern_syndromes(small_patterns[index]));
          if (pattern_by_key.exists(key)) begin
            $display("ERROR: table key collision at level %0d", level_number);
            errors++;
          end
          pattern_by_key[key] = small_patterns[index];
        end
      end
    end
  endtask

  // Find the only pattern of weight level or less in bits 0 to 62 that has
  // the row's syndromes, by splitting it into two patterns from the tables.
  function automatic logic find_pattern(int level_number, logic [23:0] syndromes, output logic [63:0] pattern);
    int   outer_weight;
    logic found;
    found = 1'b0;
    pattern = '0;
    outer_weight = (level_number > 2) ? level_number - 2 : 0;
    foreach (small_patterns[index]) begin
      logic [63:0] outer;
      logic [63:0] inner;
      int unsigned key;
      outer = small_patterns[index];
      if ($countones(outer) <= outer_weight) begin
        key = table_key(level_number, syndromes ^ pattern_syndromes(outer));
        if (pattern_by_key.exists(key)) begin
          inner = pattern_by_key[key];
          if ((inner & outer) == '0) begin
            if (found && pattern != (inner | outer)) begin
              $display("ERROR: two patterns of weight %0d share syndromes", level_number);
              errors++;
            end
            found = 1'b1;
            pattern = inner | outer;
          end
        end
      end
    end
    return found;
  endfunction

  // Decode a residual as the specification defines the outcome
  function automatic expected_t expect_row(row_class_t row_class, logic [1:0] level, logic [31:0] word);
    expected_t   result;
    int          level_number;
    logic [23:0] syndromes;
    logic [63:0] pattern;
    logic        parity;
    logic        pass;
    logic        bit_63;
    int          weight;
    int          slot;
    logic [5:0]  error_sum;

    level_number = int'(level) + 1;
    syndromes = word[23:0];
    parity = word[24];
    pass = find_pattern(level_number, syndromes, pattern);
    weight = $countones(pattern);
    bit_63 = 1'(weight) ^ parity;
    if (weight + int'(bit_63) > level_number) begin
      pass = 1'b0;
    end

    result.row_class = row_class;
    result.level = level;
    result.word = word;
    result.fail = !pass;
    result.symbol = '0;
    result.final_word = '0;
    if (level_number < 4) begin
      result.symbol = syndromes[6 * level_number +: 6];
      if (pass) begin
        error_sum = '0;
        for (int position = 0; position < 63; position++) begin
          if (pattern[position]) begin
            error_sum = error_sum ^ alpha_power((2 * level_number + 1) * position);
          end
        end
        result.symbol = result.symbol ^ error_sum;
      end
    end else begin
      result.final_word[29] = word[29];
      result.final_word[28] = !pass;
      if (pass) begin
        result.final_word[27:25] = 3'(weight);
        result.final_word[24] = bit_63;
        slot = 0;
        for (int position = 0; position < 63; position++) begin
          if (pattern[position]) begin
            result.final_word[6 * slot +: 6] = 6'(position);
            slot++;
          end
        end
      end
    end
    return result;
  endfunction

  // Draw a pattern of the given weight between two positions
  function automatic logic [63:0] random_pattern(int weight, int lowest, int highest);
    logic [63:0] pattern;
    pattern = '0;
    while ($countones(pattern) < weight) begin
      pattern[lowest + int'($urandom_range(highest - lowest))] = 1'b1;
    end
    return pattern;
  endfunction

  // Residual of a code row with the given errors. The symbols of this level
  // and above show up in the syndromes above S_(2i-1) only.
  function automatic logic [31:0] residual_word(logic [1:0] level, logic [63:0] pattern);
    logic [31:0] word;
    logic [23:0] upper;
    word = '0;
    word[23:0] = pattern_syndromes(pattern);
    upper = 24'($urandom) & ~level_mask(int'(level) + 1);
    word[23:0] = word[23:0] ^ upper;
    word[24] = ^pattern;
    word[29] = 1'($urandom);
    return word;
  endfunction

  // Check a constructed row against the weight that built it
  function automatic void check_construction(expected_t row, logic [63:0] pattern);
    int level_number;
    int weight;
    level_number = int'(row.level) + 1;
    weight = $countones(pattern);
    if (weight <= level_number && row.fail) begin
      $display("ERROR: reference fails a row of %0d errors at level %0d", weight, level_number);
      errors++;
    end
    if (weight == level_number + 1 && !row.fail) begin
      $display("ERROR: reference passes a row of %0d errors at level %0d", weight, level_number);
      errors++;
    end
    if (level_number == 4 && weight <= level_number && !row.fail
        && (row.final_word[24] != pattern[63] || int'(row.final_word[27:25]) != $countones(pattern[62:0]))) begin
      $display("ERROR: reference finds other errors than the constructed ones");
      errors++;
    end
  endfunction

  // Build a row of a class with its expected result
  function automatic expected_t make_row(row_class_t row_class, logic [1:0] level, logic [63:0] pattern);
    expected_t row;
    logic [31:0] word;
    if (row_class == RESIDUAL || row_class == RESIDUAL_S1_ZERO) begin
      word = $urandom;
      word[31:30] = '0;
      word[28:25] = '0;
      if (row_class == RESIDUAL_S1_ZERO) begin
        word[5:0] = '0;
      end
    end else begin
      word = residual_word(level, pattern);
    end
    row = expect_row(row_class, level, word);
    if (row_class != RESIDUAL && row_class != RESIDUAL_S1_ZERO) begin
      check_construction(row, pattern);
    end
    row.frame = 2'($urandom);
    row.row = 6'($urandom);
    return row;
  endfunction

  // Drive one request and keep the spacing to the next. With leave_reset the
  // reset ends on the same edge, so the row comes in the first cycle after it.
  task automatic issue(expected_t row, logic leave_reset = 1'b0);
    @(negedge clk);
    if (leave_reset) begin
      rst_n = 1'b1;
    end
    request_valid = 1'b1;
    request_level = row.level;
    request_frame = row.frame;
    request_row = row.row;
    request_word = row.word;
    row.request_cycle = cycle;
    pending.push_back(row);
    class_rows[row.level][row.row_class]++;
    issued++;
    for (int gap = 1; gap < CHIEN_CYCLES; gap++) begin
      @(negedge clk);
      request_valid = 1'b0;
      request_level = 'x;
      request_frame = 'x;
      request_row = 'x;
      request_word = 'x;
    end
  endtask

  // Leave the request port idle
  task automatic idle(int cycles);
    for (int count = 0; count < cycles; count++) begin
      @(negedge clk);
      request_valid = 1'b0;
      request_level = 'x;
      request_frame = 'x;
      request_row = 'x;
      request_word = 'x;
    end
  endtask

  // Send rows of every class at one level, back to back
  task automatic directed_level(logic [1:0] level);
    int level_number;
    level_number = int'(level) + 1;

    for (int count = 0; count < 4; count++) begin
      issue(make_row(CLEAN, level, '0));
    end
    for (int position = 0; position < 64; position++) begin
      issue(make_row((position == 0) ? BIT_0 : (position == 63) ? BIT_63 : CORRECTABLE, level, 64'd1 << position));
    end
    issue(make_row((level_number >= 2) ? BIT_0_AND_63 : ONE_TOO_MANY, level, (64'd1 << 63) | 64'd1));
    for (int weight = 1; weight <= level_number; weight++) begin
      for (int count = 0; count < 24; count++) begin
        issue(make_row(CORRECTABLE, level, random_pattern(weight, 0, 63)));
      end
    end

    // Errors packed into one group, at the ends and across Chien cycles
    issue(make_row(CORRECTABLE, level, random_pattern(level_number, 0, 3)));
    issue(make_row(CORRECTABLE, level, random_pattern(level_number, 59, 62)));
    issue(make_row(CORRECTABLE, level, random_pattern(level_number, 60, 63)));
    issue(make_row(CORRECTABLE, level, random_pattern(level_number, CYCLE_EDGE - 2, CYCLE_EDGE + 1)));
    issue(make_row(CORRECTABLE, level, random_pattern(level_number, 8, 15)));
    if (level_number >= 2) begin
      issue(make_row(BIT_0_AND_63, level, random_pattern(level_number - 2, 1, 62) | (64'd1 << 63) | 64'd1));
    end

    for (int count = 0; count < 24; count++) begin
      issue(make_row(ONE_TOO_MANY, level, random_pattern(level_number + 1, 0, 63)));
    end
    issue(make_row(ONE_TOO_MANY, level, random_pattern(level_number - 1, 1, 62) | (64'd1 << 63) | 64'd1));
    issue(make_row(ONE_TOO_MANY, level, random_pattern(level_number + 1, 58, 63)));
    for (int count = 0; count < 16; count++) begin
      issue(make_row(BEYOND, level, random_pattern(level_number + 2 + int'($urandom_range(2)), 0, 63)));
    end
    for (int count = 0; count < 40; count++) begin
      issue(make_row(RESIDUAL, level, '0));
    end
    for (int count = 0; count < 16; count++) begin
      issue(make_row(RESIDUAL_S1_ZERO, level, '0));
    end
  endtask

  // Send the five-error row of the specification
  task automatic five_error_row();
    logic [63:0] pattern;
    logic [31:0] word;
    pattern = (64'd1 << 0) | (64'd1 << 23) | (64'd1 << 29) | (64'd1 << 42) | (64'd1 << 53);
    word = residual_word(2'd3, pattern);
    if (word[23:0] != {alpha_power(21), alpha_power(21), 6'd0, 6'd0} || word[24] != 1'b1) begin
      $display("ERROR: five-error row syndromes differ from the specification");
      errors++;
    end
    issue(make_row(FIVE_ERRORS, 2'd3, pattern));
  endtask

  // Send mixed levels and classes, with random gaps
  task automatic random_rows(int rows);
    for (int count = 0; count < rows; count++) begin
      logic [1:0] level;
      int         level_number;
      int         choice;
      level = 2'($urandom);
      level_number = int'(level) + 1;
      choice = int'($urandom_range(99));
      if (choice < 10) begin
        issue(make_row(CLEAN, level, '0));
      end else if (choice < 55) begin
        issue(make_row(CORRECTABLE, level, random_pattern(1 + int'($urandom_range(level_number - 1)), 0, 63)));
      end else if (choice < 65) begin
        issue(make_row(ONE_TOO_MANY, level, random_pattern(level_number + 1, 0, 63)));
      end else if (choice < 75) begin
        issue(make_row(BEYOND, level, random_pattern(level_number + 2 + int'($urandom_range(3)), 0, 63)));
      end else if (choice < 95) begin
        issue(make_row(RESIDUAL, level, '0));
      end else begin
        issue(make_row(RESIDUAL_S1_ZERO, level, '0));
      end
      if ($urandom_range(15) == 0) begin
        idle(1 + int'($urandom_range(CHIEN_CYCLES + 3)));
      end
      if ((count + 1) % 2000 == 0) begin
        $display("random rows: %0d issued, %0d checked, %0d errors", count + 1, checked, errors);
      end
    end
  endtask

  // Reset with rows at every depth of the pipeline. The rows in flight are
  // dropped, and the rows after the reset must decode as usual.
  task automatic reset_in_flight();
    for (int wait_cycles = 0; wait_cycles <= latency + 1; wait_cycles++) begin
      for (int count = 0; count < 3; count++) begin
        logic [1:0] level;
        level = 2'($urandom);
        issue(make_row(CORRECTABLE, level, random_pattern(int'(level) + 1, 0, 63)));
      end
      idle(wait_cycles);
      @(posedge clk);
      #1;
      rst_n = 1'b0;
      flushed += pending.size();
      pending.delete();
      idle(16);
      rst_n = 1'b1;
      for (int count = 0; count < 4; count++) begin
        issue(make_row(CORRECTABLE, 2'(count), random_pattern(count + 1, 0, 63)));
      end
      idle(latency + 2);
    end
  endtask

  // Draw a row of any level that either passes or fails
  function automatic expected_t any_row();
    logic [1:0] level;
    level = 2'($urandom);
    if ($urandom_range(3) == 0) begin
      return make_row(RESIDUAL, level, '0);
    end
    return make_row(CORRECTABLE, level, random_pattern(1 + int'($urandom_range(int'(level))), 0, 63));
  endfunction

  // Send rows at every spacing from back to back to past the ring's length,
  // then runs longer than the ring after pauses that stop the unit clock with
  // the ring pointer at each of its values
  task automatic ring_rows();
    int ring_length;
    ring_length = dut.RING_LENGTH;
    for (int gap = 0; gap <= ring_length + 2; gap++) begin
      for (int count = 0; count < 2 * ring_length + 1; count++) begin
        issue(any_row());
        idle(gap);
      end
    end
    // Each single row moves the stopped pointer by its flight's cycles
    for (int stop = 0; stop < ring_length; stop++) begin
      idle(latency + 2);
      for (int count = 0; count < ring_length && int'(dut.ring_pointer) != stop; count++) begin
        issue(any_row());
        idle(latency + 2);
      end
      if (int'(dut.ring_pointer) != stop) begin
        $display("ERROR: ring: pointer stopped at %0d, not %0d", dut.ring_pointer, stop);
        errors++;
      end
      for (int count = 0; count < 3 * ring_length; count++) begin
        issue(any_row());
      end
    end
    idle(latency + 2);
  endtask

  // Reset with the ring full of older rows, send a row in the first cycle
  // after the reset, and follow it with a run longer than the ring
  task automatic row_after_reset();
    for (int count = 0; count < 2 * dut.RING_LENGTH; count++) begin
      issue(any_row());
    end
    idle(latency + 2);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    idle(16);
    issue(any_row(), 1'b1);
    for (int count = 0; count < 2 * dut.RING_LENGTH; count++) begin
      issue(any_row());
    end
    idle(latency + 2);
  endtask

  // Send every residual of levels 1 to 3, with random syndromes above them
  task automatic exhaustive_rows();
    for (int level = 0; level < 3; level++) begin
      int unsigned combinations;
      combinations = 32'd1 << (6 * (level + 1) + 1);
      $display("exhaustive rows at level %0d: %0d", level + 1, combinations);
      for (int unsigned value = 0; value < combinations; value++) begin
        expected_t   row;
        logic [31:0] word;
        word = $urandom;
        word[31:30] = '0;
        word[28:25] = '0;
        word[24] = value[0];
        for (int bit_index = 0; bit_index < 6 * (level + 1); bit_index++) begin
          word[bit_index] = value[bit_index + 1];
        end
        row = expect_row(RESIDUAL, 2'(level), word);
        row.frame = 2'($urandom);
        row.row = 6'($urandom);
        issue(row);
      end
    end
  endtask

  // Compare every result with the oldest row in flight
  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown(result_valid)) begin
        $display("ERROR: result_valid unknown at cycle %0d", cycle);
        errors++;
      end else if (result_valid) begin
        if (pending.size() == 0) begin
          $display("ERROR: result without a request at cycle %0d", cycle);
          errors++;
        end else begin
          expected_t row;
          logic      mismatch;
          row = pending.pop_front();
          mismatch = 1'b0;
          if (cycle - row.request_cycle != latency) begin
            mismatch = 1'b1;
          end
          if (result_level !== row.level || result_frame !== row.frame || result_row !== row.row) begin
            mismatch = 1'b1;
          end
          if (result_fail !== row.fail) begin
            mismatch = 1'b1;
          end
          if (row.level != 2'd3 && result_symbol !== row.symbol) begin
            mismatch = 1'b1;
          end
          if (row.level == 2'd3 && result_word !== row.final_word) begin
            mismatch = 1'b1;
          end
          if (mismatch) begin
            errors++;
            if (errors <= 20) begin
              $display("ERROR: level %0d class %0d word %h after %0d cycles: got fail %b symbol %h word %h, expected fail %b symbol %h word %h",
                       int'(row.level) + 1, int'(row.row_class), row.word, cycle - row.request_cycle,
                       result_fail, result_symbol, result_word, row.fail, row.symbol, row.final_word);
            end
          end
          if (row.fail) begin
            level_fails[row.level]++;
          end else begin
            level_passes[row.level]++;
          end
          checked++;
        end
      end
    end
  end

  // Check the request ring. Each row must read the entry that it wrote, and
  // no entry may be written again before its row has read it; a write on the
  // edge of the read is allowed, because the read takes the old value.
  logic [63:0] ring_unread;
  int          ring_row [64];
  int          ring_writes;
  int          ring_reads;
  int          ring_checked;
  int          ring_faults;

  always @(negedge clk) begin
    if (!rst_n) begin
      ring_unread = '0;
      ring_writes = 0;
      ring_reads = 0;
    end else begin
      if (dut.request_final_load) begin
        int entry;
        entry = int'(dut.ring_read);
        if ($isunknown(dut.ring_read) || entry >= dut.RING_LENGTH || !ring_unread[entry]
            || ring_row[entry] != ring_reads) begin
          ring_faults++;
          errors++;
          if (ring_faults <= 10) begin
            $display("ERROR: ring: row %0d reads entry %0d at cycle %0d, which holds %s", ring_reads,
                     entry, cycle, ring_unread[entry] ? $sformatf("row %0d", ring_row[entry]) : "no row");
          end
        end else begin
          ring_unread[entry] = 1'b0;
        end
        ring_reads++;
        ring_checked++;
      end
      if ($countones(dut.ring_load) > (dut.row_valid[1] ? 1 : 0)) begin
        ring_faults++;
        errors++;
        $display("ERROR: ring: entries %b written at cycle %0d with stage 1 valid %b", dut.ring_load, cycle,
                 dut.row_valid[1]);
      end
      for (int entry = 0; entry < dut.RING_LENGTH; entry++) begin
        if (dut.ring_load[entry]) begin
          if (ring_unread[entry]) begin
            ring_faults++;
            errors++;
            if (ring_faults <= 10) begin
              $display("ERROR: ring: entry %0d written again at cycle %0d before row %0d read it", entry, cycle,
                       ring_row[entry]);
            end
          end
          ring_unread[entry] = 1'b1;
          ring_row[entry] = ring_writes;
          ring_writes++;
        end
      end
    end
  end

  // Print the rows of each class and fail on a class left out
  task automatic report_coverage();
    string names [CLASS_COUNT];
    names = '{"clean", "correctable", "bit 0", "bit 63", "bits 0 and 63", "one too many",
              "five errors", "beyond", "residual", "residual S1 = 0"};
    for (int level = 0; level < 4; level++) begin
      $display("level %0d: %0d passed, %0d failed", level + 1, level_passes[level], level_fails[level]);
      for (int row_class = 0; row_class < CLASS_COUNT; row_class++) begin
        logic needed;
        needed = (row_class == FIVE_ERRORS) ? (level == 3) : (row_class != BIT_0_AND_63 || level > 0);
        $display("  %s: %0d", names[row_class], class_rows[level][row_class]);
        if (needed && class_rows[level][row_class] == 0) begin
          $display("ERROR: no %s rows at level %0d", names[row_class], level + 1);
          errors++;
        end
      end
      if (level_passes[level] == 0 || level_fails[level] == 0) begin
        $display("ERROR: level %0d lacks passing or failing rows", level + 1);
        errors++;
      end
    end
  endtask

  initial begin
    int random_count;

    cycle = 0;
    errors = 0;
    checked = 0;
    issued = 0;
    flushed = 0;
    ring_checked = 0;
    ring_faults = 0;
    latency = dut.ROW_DECODER_LATENCY;
    rst_n = 1'b0;
    request_valid = 1'b0;
    request_level = '0;
    request_frame = '0;
    request_row = '0;
    request_word = '0;
    if (!$value$plusargs("rows=%d", random_count)) begin
      random_count = 6000;
    end

    $display("row decoder: %0d positions a cycle, latency %0d cycles", CHIEN_POSITIONS, latency);
    if (latency > LATENCY_LIMIT) begin
      $display("ERROR: latency %0d is above %0d", latency, LATENCY_LIMIT);
      errors++;
    end

    build_tables();
    $display("tables: %0d patterns of weight 2 or less", small_patterns.size());

    idle(4);
    $display("first row in the first cycle after reset");
    issue(make_row(CORRECTABLE, 2'd3, random_pattern(4, 0, 63)), 1'b1);
    idle(latency + 2);

    $display("ring of %0d entries: every spacing, and runs after the clock stops", dut.RING_LENGTH);
    ring_rows();
    row_after_reset();

    for (int level = 0; level < 4; level++) begin
      $display("directed rows at level %0d", level + 1);
      directed_level(2'(level));
    end
    five_error_row();
    idle(latency + 4);

    $display("core reset with rows in flight");
    reset_in_flight();

    $display("random rows: %0d", random_count);
    random_rows(random_count);
    idle(latency + 4);

    if ($test$plusargs("exhaustive")) begin
      exhaustive_rows();
      idle(latency + 4);
    end

    report_coverage();
    if (pending.size() != 0) begin
      $display("ERROR: %0d rows without a result", pending.size());
      errors++;
    end
    if (checked + flushed != issued) begin
      $display("ERROR: %0d rows issued, %0d checked, %0d dropped by reset", issued, checked, flushed);
      errors++;
    end
    $display("ring: %0d reads checked, %0d faults", ring_checked, ring_faults);
    if (ring_checked == 0) begin
      $display("ERROR: ring: no read was checked");
      errors++;
    end
    $display("%0d rows checked, %0d dropped by reset, %0d errors", checked, flushed, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
