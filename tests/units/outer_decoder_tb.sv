// Outer decoder testbench
module outer_decoder_tb;

  localparam int ROWS = 64;
  localparam int MAX_PAGES = 64;
  localparam int MAX_SOLVES = MAX_PAGES * 12;
  localparam int LATENCY_LIMIT = 64;

  logic       clk;
  logic       rst_n;
  logic       scan_en;
  logic       estimate_valid;
  logic [1:0] estimate_level;
  logic [1:0] estimate_frame;
  logic [5:0] estimate_row;
  logic [5:0] estimate_symbol;
  logic [1:0] lookup_frame;
  logic [5:0] lookup_row;
  logic [5:0] lookup_value;
  logic       solved_valid;
  logic [1:0] solved_level;
  logic [1:0] solved_frame;
  logic       solved_fail;
  logic [3:0] solved_count;

  logic [5:0] symbols [MAX_SOLVES * ROWS];
  logic [5:0] expected [MAX_SOLVES * ROWS];
  logic [7:0] results [MAX_SOLVES];
  logic [7:0] page_word [1];

  int  pages;
  int  cycle;
  int  errors;
  int  checked_lookups;
  int  checked_solves;
  int  worst_latency;
  int  solves_seen;
  int  edges;
  int  row63_seen;
  int  row63_edge [MAX_SOLVES];
  bit  solved [MAX_SOLVES];
  bit  stream_active;
  int  pending_entry;
  int  pending_row;

  outer_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .estimate_valid(estimate_valid),
    .estimate_level(estimate_level),
    .estimate_frame(estimate_frame),
    .estimate_row(estimate_row),
    .estimate_symbol(estimate_symbol),
    .lookup_frame(lookup_frame),
    .lookup_row(lookup_row),
    .lookup_value(lookup_value),
    .solved_valid(solved_valid),
    .solved_level(solved_level),
    .solved_frame(solved_frame),
    .solved_fail(solved_fail),
    .solved_count(solved_count)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #3.75 clk = ~clk;
    end
  end

  function automatic void report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Check each solve against the vectors, in frame order, on the edges the unit sees
  always @(posedge clk) begin
    edges++;
    if (stream_active && estimate_valid && estimate_row == 6'd63) begin
      row63_edge[row63_seen] = edges;
      row63_seen++;
    end
    if (stream_active && solved_valid) begin
      int entry;
      int level;
      int frame;
      int latency;
      entry = solves_seen;
      level = (entry / 4) % 3;
      frame = entry % 4;
      latency = edges - row63_edge[entry];
      if (entry >= row63_seen) begin
        report_error($sformatf("solve %0d reported before its row 63", entry));
      end else if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        report_error($sformatf("solve %0d took %0d cycles after row 63", entry, latency));
      end
      if (solved_level != level[1:0] || solved_frame != frame[1:0]) begin
        report_error($sformatf("solve %0d reported level %0d frame %0d, expected %0d %0d",
                               entry, solved_level + 1, solved_frame, level + 1, frame));
      end
      if (solved_fail != results[entry][4] || solved_count != results[entry][3:0]) begin
        report_error($sformatf("solve %0d gave fail %0b count %0d, expected fail %0b count %0d",
                               entry, solved_fail, solved_count, results[entry][4], results[entry][3:0]));
      end
      solved[entry] = 1'b1;
      solves_seen++;
      checked_solves++;
    end
  end

  // Step to the next cycle and compare the lookup asked for in the previous one
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    if (pending_entry >= 0) begin
      if (lookup_value != expected[pending_entry * ROWS + pending_row]) begin
        report_error($sformatf("solve %0d row %0d looked up %02h, expected %02h", pending_entry,
                               pending_row, lookup_value, expected[pending_entry * ROWS + pending_row]));
      end
      checked_lookups++;
      pending_entry = -1;
    end
  endtask

  // Drive one level of a page: bursts D0 D1 D2 U0 D3 U1 U2 U3
  task automatic run_level(input int page, input int level, input int spacing, input int delay);
    int decode_start [4];
    int update_start [4];
    int level_cycles;
    decode_start[0] = 0;
    decode_start[1] = ROWS * spacing;
    decode_start[2] = 2 * ROWS * spacing;
    update_start[0] = 3 * ROWS * spacing;
    decode_start[3] = 3 * ROWS * spacing + ROWS;
    update_start[1] = 4 * ROWS * spacing + ROWS;
    update_start[2] = 4 * ROWS * spacing + 2 * ROWS;
    update_start[3] = 4 * ROWS * spacing + 3 * ROWS;
    level_cycles = 4 * ROWS * spacing + 4 * ROWS;

    for (int t = 0; t < level_cycles; t++) begin
      next_cycle();

      // Offer an estimate, or noise with valid low
      estimate_valid = 1'b0;
      estimate_level = 2'($urandom);
      estimate_frame = 2'($urandom);
      estimate_row = 6'($urandom);
      estimate_symbol = 6'($urandom);
      for (int frame = 0; frame < 4; frame++) begin
        int offset;
        offset = t - decode_start[frame] - delay;
        if (offset >= 0 && offset % spacing == 0 && offset / spacing < ROWS) begin
          int entry;
          int row;
          entry = (page * 3 + level) * 4 + frame;
          row = offset / spacing;
          estimate_valid = 1'b1;
          estimate_level = level[1:0];
          estimate_frame = frame[1:0];
          estimate_row = row[5:0];
          estimate_symbol = symbols[entry * ROWS + row];
        end
      end

      // Look up a row in U bursts, anything elsewhere
      lookup_frame = 2'($urandom);
      lookup_row = 6'($urandom);
      for (int frame = 0; frame < 4; frame++) begin
        int row;
        row = t - update_start[frame];
        if (row >= 0 && row < ROWS) begin
          int entry;
          entry = (page * 3 + level) * 4 + frame;
          if (!solved[entry]) begin
            report_error($sformatf("solve %0d not reported before its U burst", entry));
          end
          lookup_frame = frame[1:0];
          lookup_row = row[5:0];
          pending_entry = entry;
          pending_row = row;
        end
      end
    end
  endtask

  // Stream every page at one rate, with level 4 left idle
  task automatic run_stream(input int positions, input int delay);
    int spacing;
    int errors_before;
    spacing = 64 / positions;
    errors_before = errors;
    solves_seen = 0;
    row63_seen = 0;
    for (int entry = 0; entry < MAX_SOLVES; entry++) begin
      solved[entry] = 1'b0;
    end
    stream_active = 1'b1;
    $display("stream at P = %0d, row decoder delay %0d", positions, delay);
    for (int page = 0; page < pages; page++) begin
      for (int level = 0; level < 3; level++) begin
        run_level(page, level, spacing, delay);
      end
      estimate_valid = 1'b0;
      repeat (256 * (spacing + 1)) begin
        next_cycle();
      end
      if (page % 8 == 7 || page == pages - 1) begin
        $display("  page %0d done, %0d solves, %0d errors", page, solves_seen, errors - errors_before);
      end
    end
    if (solves_seen != pages * 12) begin
      report_error($sformatf("P = %0d: %0d solves reported, expected %0d", positions, solves_seen, pages * 12));
    end
    stream_active = 1'b0;
  endtask

  initial begin
    string folder;
    errors = 0;
    cycle = 0;
    checked_lookups = 0;
    checked_solves = 0;
    worst_latency = 0;
    solves_seen = 0;
    row63_seen = 0;
    edges = 0;
    pending_entry = -1;
    pending_row = 0;
    stream_active = 1'b0;
    scan_en = 1'b0;
    estimate_valid = 1'b0;
    estimate_level = '0;
    estimate_frame = '0;
    estimate_row = '0;
    estimate_symbol = '0;
    lookup_frame = '0;
    lookup_row = '0;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("BENCH FAIL");
      $fatal(1, "no +vectors=FOLDER given");
    end
    page_word[0] = '0;
    $readmemh({folder, "/pages.hex"}, page_word);
    pages = int'(page_word[0]);
    if (pages < 1 || pages > MAX_PAGES) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d pages in %s", pages, folder);
    end
    $readmemh({folder, "/symbols.hex"}, symbols, 0, pages * 12 * ROWS - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, pages * 12 * ROWS - 1);
    $readmemh({folder, "/results.hex"}, results, 0, pages * 12 - 1);
    $display("read %0d pages from %s", pages, folder);

    // Give the reset a falling edge, whatever the start state
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (20) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (5) begin
      @(negedge clk);
    end

    run_stream(32, 40);
    run_stream(64, 60);

    $display("%0d solves and %0d lookups checked, worst latency %0d cycles after row 63",
             checked_solves, checked_lookups, worst_latency);
    if (errors == 0 && checked_solves == 2 * pages * 12) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
