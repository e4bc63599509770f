// Core smoke testbench
`timescale 1ns / 1ps
module core_smoke_tb;
  import thornbill_pkg::*;
  import code_tables_pkg::*;

  localparam int PAGES = 10;
  localparam int STREAM_PAGES = 6;
  // Pages 8 and 9 begin with a broken page that an early in_first ends. While it fills, ENABLE is cleared
  // (page 8) or presetn is pulsed (page 9), from the offer of its row BREAK_ACTION_ROW on; ENABLE is set
  // again RESTORE_CYCLES after the new page's row 0 is accepted
  localparam int DISABLE_PAGE = 8;
  localparam int PRESET_PAGE = 9;
  localparam int BREAK_ACTION_ROW = 40;
  localparam int RESTORE_CYCLES = 300;
  localparam int TAIL_LIMIT = (CHIEN_POSITIONS == 16) ? 74 : (CHIEN_POSITIONS == 32) ? 72 : 76;
  localparam int LATENCY_LIMIT = PAGE_ROWS + DECODE_CYCLES + TAIL_LIMIT;
  localparam logic [63:0] GENERATOR_4 = 64'h1db2777;
  localparam int OUTER_CAPACITY [4] = '{0, 8, 4, 2};

  typedef logic [63:0] row_t;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_first;
  logic [63:0] in_data;
  logic        in_ready;
  logic        out_valid;
  logic        out_first;
  logic [63:0] out_data;
  logic [15:0] out_status;
  logic        pclk;
  logic        presetn;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [7:0]  scan_out;

  row_t        clean_rows [PAGES][PAGE_ROWS];
  row_t        sent_rows [PAGES][PAGE_ROWS];
  logic [15:0] expected_status [PAGES];
  int          idle_before [PAGES];
  int          broken_rows [PAGES];
  logic        broken_by_gap [PAGES];
  logic        held_back [PAGES];
  logic        page_released;
  logic        page_started [PAGES];
  int          break_action_page;
  int          flipped_before_preset;
  longint      accept_cycle [PAGES][PAGE_ROWS];
  longint      cycle;
  int          pages_sent;
  int          pages_seen;
  int          rows_seen;
  int          latency;
  int          checks;
  int          failures;
  int          seed;
  int          frame_rows;
  int          flipped_total;
  logic [31:0] register_value;

  thornbill_ecc dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_data(out_data),
    .out_status(out_status),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Port spacing of the two-port SRAMs. Their read and write port clocks arrive apart, so no word may be read
  // in the cycle of its write or in the cycle after.
  localparam int SRAMS = 10;
  int          port_conflicts [SRAMS];
  int          port_reads [SRAMS];
  int          port_writes [SRAMS];
  string       port_names [SRAMS] = '{"u_syndrome_memory0", "u_syndrome_memory1", "u_coset_memory_lo", "u_coset_memory_hi", "u_page_buffers.u_buffer0_lo", "u_page_buffers.u_buffer0_hi", "u_page_buffers.u_buffer1_lo", "u_page_buffers.u_buffer1_hi", "u_page_buffers.u_buffer2_lo", "u_page_buffers.u_buffer2_hi"};

  sram_port_monitor u_port_monitor_0 (
    .clk(clk),
    .a_enable(dut.u_syndrome_memory0.a_enable),
    .a_write(dut.u_syndrome_memory0.a_write),
    .a_address(dut.u_syndrome_memory0.a_address),
    .b_enable(dut.u_syndrome_memory0.b_enable),
    .b_write(dut.u_syndrome_memory0.b_write),
    .b_address(dut.u_syndrome_memory0.b_address),
    .conflicts(port_conflicts[0]),
    .reads(port_reads[0]),
    .writes(port_writes[0])
  );

  sram_port_monitor u_port_monitor_1 (
    .clk(clk),
    .a_enable(dut.u_syndrome_memory1.a_enable),
    .a_write(dut.u_syndrome_memory1.a_write),
    .a_address(dut.u_syndrome_memory1.a_address),
    .b_enable(dut.u_syndrome_memory1.b_enable),
    .b_write(dut.u_syndrome_memory1.b_write),
    .b_address(dut.u_syndrome_memory1.b_address),
    .conflicts(port_conflicts[1]),
    .reads(port_reads[1]),
    .writes(port_writes[1])
  );

  sram_port_monitor u_port_monitor_2 (
    .clk(clk),
    .a_enable(dut.u_coset_memory_lo.a_enable),
    .a_write(dut.u_coset_memory_lo.a_write),
    .a_address(dut.u_coset_memory_lo.a_address),
    .b_enable(dut.u_coset_memory_lo.b_enable),
    .b_write(dut.u_coset_memory_lo.b_write),
    .b_address(dut.u_coset_memory_lo.b_address),
    .conflicts(port_conflicts[2]),
    .reads(port_reads[2]),
    .writes(port_writes[2])
  );

  sram_port_monitor u_port_monitor_3 (
    .clk(clk),
    .a_enable(dut.u_coset_memory_hi.a_enable),
    .a_write(dut.u_coset_memory_hi.a_write),
    .a_address(dut.u_coset_memory_hi.a_address),
    .b_enable(dut.u_coset_memory_hi.b_enable),
    .b_write(dut.u_coset_memory_hi.b_write),
    .b_address(dut.u_coset_memory_hi.b_address),
    .conflicts(port_conflicts[3]),
    .reads(port_reads[3]),
    .writes(port_writes[3])
  );

  sram_port_monitor u_port_monitor_4 (
    .clk(clk),
    .a_enable(dut.u_page_buffers.u_buffer0_lo.a_enable),
    .a_write(dut.u_page_buffers.u_buffer0_lo.a_write),
    .a_address(dut.u_page_buffers.u_buffer0_lo.a_address),
    .b_enable(dut.u_page_buffers.u_buffer0_lo.b_enable),
    .b_write(dut.u_page_buffers.u_buffer0_lo.b_write),
    .b_address(dut.u_page_buffers.u_buffer0_lo.b_address),
    .conflicts(port_conflicts[4]),
    .reads(port_reads[4]),
    .writes(port_writes[4])
  );

  sram_port_monitor u_port_monitor_5 (
    .clk(clk),
    .a_enable(dut.u_page_buffers.u_buffer0_hi.a_enable),
    .a_write(dut.u_page_buffers.u_buffer0_hi.a_write),
    .a_address(dut.u_page_buffers.u_buffer0_hi.a_address),
    .b_enable(dut.u_page_buffers.u_buffer0_hi.b_enable),
    .b_write(dut.u_page_buffers.u_buffer0_hi.b_write),
    .b_address(dut.u_page_buffers.u_buffer0_hi.b_address),
    .conflicts(port_conflicts[5]),
    .reads(port_reads[5]),
    .writes(port_writes[5])
  );

  sram_port_monitor u_port_monitor_6 (
    .clk(clk),
    .a_enable(dut.u_page_buffers.u_buffer1_lo.a_enable),
    .a_write(dut.u_page_buffers.u_buffer1_lo.a_write),
    .a_address(dut.u_page_buffers.u_buffer1_lo.a_address),
    .b_enable(dut.u_page_buffers.u_buffer1_lo.b_enable),
    .b_write(dut.u_page_buffers.u_buffer1_lo.b_write),
    .b_address(dut.u_page_buffers.u_buffer1_lo.b_address),
    .conflicts(port_conflicts[6]),
    .reads(port_reads[6]),
    .writes(port_writes[6])
  );

  sram_port_monitor u_port_monitor_7 (
    .clk(clk),
    .a_enable(dut.u_page_buffers.u_buffer1_hi.a_enable),
    .a_write(dut.u_page_buffers.u_buffer1_hi.a_write),
    .a_address(dut.u_page_buffers.u_buffer1_hi.a_address),
    .b_enable(dut.u_page_buffers.u_buffer1_hi.b_enable),
    .b_write(dut.u_page_buffers.u_buffer1_hi.b_write),
    .b_address(dut.u_page_buffers.u_buffer1_hi.b_address),
    .conflicts(port_conflicts[7]),
    .reads(port_reads[7]),
    .writes(port_writes[7])
  );

  sram_port_monitor u_port_monitor_8 (
    .clk(clk),
    .a_enable(dut.u_page_buffers.u_buffer2_lo.a_enable),
    .a_write(dut.u_page_buffers.u_buffer2_lo.a_write),
    .a_address(dut.u_page_buffers.u_buffer2_lo.a_address),
    .b_enable(dut.u_page_buffers.u_buffer2_lo.b_enable),
    .b_write(dut.u_page_buffers.u_buffer2_lo.b_write),
    .b_address(dut.u_page_buffers.u_buffer2_lo.b_address),
    .conflicts(port_conflicts[8]),
    .reads(port_reads[8]),
    .writes(port_writes[8])
  );

  sram_port_monitor u_port_monitor_9 (
    .clk(clk),
    .a_enable(dut.u_page_buffers.u_buffer2_hi.a_enable),
    .a_write(dut.u_page_buffers.u_buffer2_hi.a_write),
    .a_address(dut.u_page_buffers.u_buffer2_hi.a_address),
    .b_enable(dut.u_page_buffers.u_buffer2_hi.b_enable),
    .b_write(dut.u_page_buffers.u_buffer2_hi.b_write),
    .b_address(dut.u_page_buffers.u_buffer2_hi.b_address),
    .conflicts(port_conflicts[9]),
    .reads(port_reads[9]),
    .writes(port_writes[9])
  );


  // Clocks: 7.5 ns core, 20 ns APB
  initial begin
    clk = 1'b0;
    forever #3.75 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #10 pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Record a check
  function automatic void check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL at cycle %0d: %s", cycle, message);
      end
    end
  endfunction

  // Draw a random number below a limit
  function automatic int draw(input int limit);
    return int'({$random(seed)} % limit);
  endfunction

  // Field tables, filled once at the start
  gf_t         alpha_power [63];
  int          alpha_log [64];

  task automatic fill_field_tables();
    gf_t value;
    value = 6'd1;
    for (int power = 0; power < 63; power++) begin
      alpha_power[power] = value;
      alpha_log[value] = power;
      value = {value[4:0], 1'b0} ^ (value[5] ? 6'b000011 : 6'b000000);
    end
  endtask

  function automatic gf_t multiply(input gf_t a, input gf_t b);
    if (a == '0 || b == '0) begin
      return '0;
    end
    return alpha_power[(alpha_log[a] + alpha_log[b]) % 63];
  endfunction

  // Evaluate a polynomial over GF(2^6), lowest coefficient first
  function automatic gf_t evaluate(input gf_t coefficients [64], input int length, input gf_t point);
    gf_t total;
    total = '0;
    for (int k = length - 1; k >= 0; k--) begin
      total = multiply(total, point) ^ coefficients[k];
    end
    return total;
  endfunction

  // Leader of a symbol at a level
  function automatic row_t leader(input int level, input gf_t symbol);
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

  // Build a random code page. The loops run to frame_rows, a variable, so
  // that a compiler does not unroll the page generator.
  task automatic make_page(input int page);
    gf_t   message [64];
    gf_t   symbols [4][64];
    row_t  base;
    for (int frame = 0; frame < 4; frame++) begin
      for (int level = 1; level <= 3; level++) begin
        for (int k = 0; k < frame_rows; k++) begin
          message[k] = (k < frame_rows - 2 * OUTER_CAPACITY[level]) ? gf_t'(draw(64)) : '0;
        end
        for (int r = 0; r < frame_rows - 1; r++) begin
          symbols[level][r] = evaluate(message, frame_rows, alpha_power[r]);
        end
        symbols[level][63] = message[0];
      end
      for (int r = 0; r < frame_rows; r++) begin
        // Add shifts of g_4 that stay within bits 0 to 62
        base = '0;
        for (int k = 0; k + 24 < frame_rows - 1; k++) begin
          if (draw(2) == 1) begin
            base = base ^ (GENERATOR_4 << k);
          end
        end
        base[63] = ^base[62:0];
        clean_rows[page][64 * frame + r] = base ^ leader(1, symbols[1][r]) ^ leader(2, symbols[2][r])
          ^ leader(3, symbols[3][r]);
      end
    end
    sent_rows[page] = clean_rows[page];
    expected_status[page] = '0;
  endtask

  // Flip one bit in a number of rows
  task automatic add_single_errors(input int page, input int rows);
    int row;
    int position;
    for (int k = 0; k < rows; k++) begin
      row = draw(PAGE_ROWS);
      position = (k == 0) ? 0 : (k == 1) ? 63 : (k == 2) ? 62 : draw(64);
      if (sent_rows[page][row] == clean_rows[page][row]) begin
        sent_rows[page][row][position] = ~sent_rows[page][row][position];
      end
    end
  endtask

  // Flip two bits in a few rows of each frame; the level-1 estimate of
  // such a row is wrong unless the two positions differ by a multiple of 21
  task automatic add_double_errors(input int page, input int rows_per_frame);
    int first;
    int second;
    int row;
    for (int frame = 0; frame < 4; frame++) begin
      for (int k = 0; k < rows_per_frame; k++) begin
        row = 64 * frame + 8 * k + draw(8);
        first = draw(63);
        second = (first + 1 + draw(20)) % 63;
        if (k == 0) begin
          second = 63;
        end
        sent_rows[page][row][first] = ~sent_rows[page][row][first];
        sent_rows[page][row][second] = ~sent_rows[page][row][second];
      end
    end
    expected_status[page][5:0] = 6'(4 * rows_per_frame);
  endtask

  // APB write with one wait state
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (!pready);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // APB read with one wait state
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = address;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (!pready);
    data = prdata;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Source: every page at the earliest cycle that in_ready allows, after
  // an optional idle time and a broken page that ends in a gap or in an
  // early in_first
  initial begin
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = '0;
    pages_sent = 0;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    for (int page = 0; page < PAGES; page++) begin
      if (held_back[page]) begin
        wait (page_released === 1'b1);
      end
      if (idle_before[page] != 0) begin
        @(negedge clk);
        in_valid = 1'b0;
        repeat (idle_before[page]) @(negedge clk);
      end
      for (int row = 0; row < broken_rows[page]; row++) begin
        @(negedge clk);
        in_valid = 1'b1;
        in_first = (row == 0);
        in_data = ~sent_rows[page][row];
        if (row == BREAK_ACTION_ROW) begin
          break_action_page = page;
        end
        @(posedge clk);
        // Once row 0 has transferred, in_ready stays 1 to the end of the page
        if (row != 0) begin
          check(in_ready === 1'b1, $sformatf("in_ready 0 in mid-page, broken page before page %0d, row %0d", page,
            row));
        end
        while (!in_ready) begin
          @(posedge clk);
        end
      end
      if (broken_rows[page] != 0 && broken_by_gap[page]) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'b0;
      end
      for (int row = 0; row < PAGE_ROWS; row++) begin
        @(negedge clk);
        in_valid = 1'b1;
        in_first = (row == 0);
        in_data = sent_rows[page][row];
        @(posedge clk);
        if (row != 0) begin
          check(in_ready === 1'b1, $sformatf("in_ready 0 in mid-page, page %0d row %0d", page, row));
        end
        while (!in_ready) begin
          @(posedge clk);
        end
        accept_cycle[page][row] = cycle;
        if (row == 0) begin
          page_started[page] = 1'b1;
        end
      end
      pages_sent++;
      $display("core_smoke: page %0d sent, row 0 accepted at cycle %0d", page, accept_cycle[page][0]);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;
  end

  // Sink: rows, status, latency
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (out_valid === 1'b1) begin
        check(pages_seen < PAGES, "row beyond the last page");
        if (pages_seen < PAGES) begin
          check(out_first === (rows_seen == 0), $sformatf("out_first on page %0d row %0d", pages_seen, rows_seen));
          check(out_data === clean_rows[pages_seen][rows_seen],
            $sformatf("page %0d row %0d: %h, expected %h", pages_seen, rows_seen, out_data,
            clean_rows[pages_seen][rows_seen]));
          check(out_status === expected_status[pages_seen],
            $sformatf("page %0d status %h, expected %h", pages_seen, out_status, expected_status[pages_seen]));
          if (pages_seen == 0 && rows_seen == 0) begin
            latency = int'(cycle - accept_cycle[0][0]);
          end
          check(cycle - accept_cycle[pages_seen][rows_seen] == latency,
            $sformatf("page %0d row %0d latency %0d, expected %0d", pages_seen, rows_seen,
            cycle - accept_cycle[pages_seen][rows_seen], latency));
          rows_seen++;
          if (rows_seen == PAGE_ROWS) begin
            $display("core_smoke: page %0d received, status %h", pages_seen, expected_status[pages_seen]);
            rows_seen = 0;
            pages_seen++;
          end
        end
      end else begin
        check(out_first === 1'b0 && out_data === '0 && out_status === '0, "outputs not zero between rows");
      end
    end
  end

  // Sequence
  initial begin
    seed = 7;
    cycle = 0;
    pages_seen = 0;
    rows_seen = 0;
    latency = 0;
    checks = 0;
    failures = 0;
    // Resets fall at 1 ns, so that an edge reaches every reset from any start state
    rst_n = 1'b1;
    presetn = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;

    // Pages: two clean, three with single errors and one with double errors
    // at the maximum rate, then two after idle time and broken pages, and two
    // clean pages that start inside a broken page after ENABLE is cleared or
    // presetn is pulsed
    $display("core_smoke: P = %0d, page period %0d", CHIEN_POSITIONS, PAGE_PERIOD);
    frame_rows = 64;
    fill_field_tables();
    for (int page = 0; page < DISABLE_PAGE; page++) begin
      make_page(page);
    end
    add_single_errors(2, 20);
    add_single_errors(3, 120);
    add_single_errors(4, 256);
    add_double_errors(5, 3);
    add_single_errors(7, 40);
    make_page(DISABLE_PAGE);
    make_page(PRESET_PAGE);
    for (int page = 0; page < PAGES; page++) begin
      idle_before[page] = 0;
      broken_rows[page] = 0;
      broken_by_gap[page] = 1'b0;
      held_back[page] = 1'b0;
      page_started[page] = 1'b0;
    end
    idle_before[6] = 700;
    broken_rows[6] = 100;
    broken_by_gap[6] = 1'b1;
    broken_rows[7] = 37;
    broken_rows[DISABLE_PAGE] = 120;
    broken_rows[PRESET_PAGE] = 120;
    held_back[PRESET_PAGE] = 1'b1;
    page_released = 1'b0;
    break_action_page = -1;

    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("core_smoke: reset released");
    apb_write(12'h000, 32'h1);
    $display("core_smoke: enable set");

    // ENABLE cleared while the broken page before page 8 fills; the early in_first of page 8 must still start it
    wait (break_action_page == DISABLE_PAGE);
    apb_write(12'h000, 32'h0);
    $display("core_smoke: enable cleared at cycle %0d, inside the broken page before page %0d", cycle, DISABLE_PAGE);
    wait (page_started[DISABLE_PAGE] === 1'b1);
    repeat (RESTORE_CYCLES) @(posedge clk);
    apb_write(12'h000, 32'h1);
    $display("core_smoke: enable set again at cycle %0d", cycle);

    // Results of pages 0 to 8 as software sees them, before presetn clears the counters
    wait (cycle >= accept_cycle[DISABLE_PAGE][0] + LATENCY_LIMIT + PAGE_ROWS + 16);
    repeat (20) @(posedge pclk);
    flipped_before_preset = 0;
    for (int page = 0; page <= DISABLE_PAGE; page++) begin
      for (int row = 0; row < PAGE_ROWS; row++) begin
        flipped_before_preset += $countones(sent_rows[page][row] ^ clean_rows[page][row]);
      end
    end
    check(pages_seen == DISABLE_PAGE + 1, $sformatf("%0d pages received before page %0d, expected %0d", pages_seen,
      PRESET_PAGE, DISABLE_PAGE + 1));
    apb_read(12'h00C, register_value);
    check(register_value == 32'(DISABLE_PAGE + 1), $sformatf("PAGE_COUNT %0d before presetn", register_value));
    apb_read(12'h010, register_value);
    check(register_value == 32'd0, $sformatf("UNCORR_COUNT %0d before presetn", register_value));
    apb_read(12'h014, register_value);
    check(register_value == 32'd3, $sformatf("FRAMING_COUNT %0d before presetn", register_value));
    apb_read(12'h018, register_value);
    check(register_value == 32'd12, $sformatf("LEVEL1_COUNT %0d before presetn", register_value));
    apb_read(12'h024, register_value);
    check(register_value == 32'(flipped_before_preset), $sformatf("LEVEL4_COUNT %0d before presetn, expected %0d",
      register_value, flipped_before_preset));
    $display("core_smoke: registers read before presetn, %0d bits corrected at level 4", flipped_before_preset);
    page_released = 1'b1;

    // presetn alone pulsed while the broken page before page 9 fills; the early in_first of page 9 must still
    // start it
    wait (break_action_page == PRESET_PAGE);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;
    $display("core_smoke: presetn pulsed up to cycle %0d, inside the broken page before page %0d", cycle,
      PRESET_PAGE);
    wait (page_started[PRESET_PAGE] === 1'b1);
    repeat (RESTORE_CYCLES) @(posedge clk);
    apb_write(12'h000, 32'h1);
    $display("core_smoke: enable set again at cycle %0d", cycle);

    wait (pages_seen == PAGES);
    repeat (10) @(posedge clk);

    // Page period and latency
    for (int page = 1; page < STREAM_PAGES; page++) begin
      check(accept_cycle[page][0] - accept_cycle[page - 1][0] == PAGE_PERIOD,
        $sformatf("page %0d started %0d cycles after the one before", page,
        accept_cycle[page][0] - accept_cycle[page - 1][0]));
    end
    check(latency <= LATENCY_LIMIT, $sformatf("latency %0d over %0d", latency, LATENCY_LIMIT));
    check(scan_out === '0, "scan_out not zero");

    // Port spacing, on memories that saw both reads and writes
    for (int sram = 0; sram < SRAMS; sram++) begin
      $display("core_smoke: %s read %0d and written %0d times, %0d port spacing conflicts", port_names[sram],
        port_reads[sram], port_writes[sram], port_conflicts[sram]);
      check(port_reads[sram] > 0 && port_writes[sram] > 0, $sformatf("%s saw no read or no write",
        port_names[sram]));
      if (port_conflicts[sram] != 0) begin
        $display("core_smoke: port spacing: %s read a word in the cycle of its write or the cycle after, %0d times",
          port_names[sram], port_conflicts[sram]);
      end
      check(port_conflicts[sram] == 0, $sformatf("port spacing conflicts in %s", port_names[sram]));
    end

    // Page 9's result and the framing error of the page that it broke, as software sees them since presetn
    repeat (20) @(posedge pclk);
    flipped_total = 0;
    for (int row = 0; row < PAGE_ROWS; row++) begin
      flipped_total += $countones(sent_rows[PRESET_PAGE][row] ^ clean_rows[PRESET_PAGE][row]);
    end
    apb_read(12'h00C, register_value);
    check(register_value == 32'd1, $sformatf("PAGE_COUNT %0d since presetn", register_value));
    apb_read(12'h010, register_value);
    check(register_value == 32'd0, $sformatf("UNCORR_COUNT %0d since presetn", register_value));
    apb_read(12'h014, register_value);
    check(register_value == 32'd1, $sformatf("FRAMING_COUNT %0d since presetn", register_value));
    apb_read(12'h018, register_value);
    check(register_value == 32'd0, $sformatf("LEVEL1_COUNT %0d since presetn", register_value));
    apb_read(12'h024, register_value);
    check(register_value == 32'(flipped_total), $sformatf("LEVEL4_COUNT %0d since presetn, expected %0d",
      register_value, flipped_total));
    $display("core_smoke: registers read since presetn, %0d bits corrected at level 4", flipped_total);

    $display("FIGURE chien_positions %0d", CHIEN_POSITIONS);
    $display("FIGURE page_cycles %0d", accept_cycle[STREAM_PAGES - 1][0] - accept_cycle[STREAM_PAGES - 2][0]);
    $display("FIGURE latency_cycles %0d", latency);
    $display("core_smoke: tail %0d cycles", latency - PAGE_ROWS - DECODE_CYCLES);
    $display("core_smoke: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "core_smoke: %0d checks failed", failures);
    end
    $finish;
  end

  // Bound the run
  initial begin
    #(7.5 * (PAGES + 5) * (PAGE_PERIOD + 400));
    $fatal(1, "core_smoke: time-out after %0d pages", pages_seen);
  end

endmodule

// Read and write port spacing of one two-port SRAM wrapper
module sram_port_monitor (
  input  logic       clk,
  input  logic       a_enable,
  input  logic       a_write,
  input  logic [7:0] a_address,
  input  logic       b_enable,
  input  logic       b_write,
  input  logic [7:0] b_address,
  output int         conflicts,
  output int         reads,
  output int         writes
);

  logic       wrote;
  logic [7:0] written;

  initial begin
    conflicts = 0;
    reads = 0;
    writes = 0;
    wrote = 1'b0;
    written = '0;
  end

  // Count reads that meet a write of the same word in this cycle or the one before
  always @(posedge clk) begin
    if (a_enable === 1'b1 && a_write === 1'b0) begin
      reads++;
      if ((b_enable === 1'b1 && b_write === 1'b1 && b_address === a_address) || (wrote && written === a_address)) begin
        conflicts++;
      end
    end
    if (b_enable === 1'b1 && b_write === 1'b1) begin
      writes++;
    end
    wrote <= b_enable === 1'b1 && b_write === 1'b1;
    written <= b_address;
  end

endmodule
