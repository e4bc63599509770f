// Storage units testbench
`timescale 1ns / 1ps
module storage_units_tb;
  import thornbill_pkg::*;

  localparam int RANDOM_CYCLES = 4000;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  int   failures = 0;
  int   checks = 0;

  always #3.75 clk = ~clk;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $display("ERROR storage_units_tb at %0t: %s", $realtime, message);
      end
    end
  endtask

  // Two-port wrapper, both ports reading after a fill through port B
  logic        a_enable;
  logic        a_write;
  logic [7:0]  a_address;
  logic [31:0] a_read_data;
  logic        b_enable;
  logic        b_write;
  logic [7:0]  b_address;
  logic [31:0] b_write_data;
  logic [31:0] b_read_data;

  // The memory test stays idle in this bench
  mbist_command_t bist_command = '0;
  logic           bist_fail_2p;
  logic           bist_fail_1p;

  sram_2p_256x32 u_sram_2p (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(1'b0),
    .bist_command(bist_command),
    .bist_fail(bist_fail_2p),
    .a_enable(a_enable),
    .a_write(a_write),
    .a_address(a_address),
    .a_write_data(32'd0),
    .a_read_data(a_read_data),
    .b_enable(b_enable),
    .b_write(b_write),
    .b_address(b_address),
    .b_write_data(b_write_data),
    .b_read_data(b_read_data)
  );

  // Single-port wrapper
  logic        single_read;
  logic [7:0]  single_read_address;
  logic [31:0] single_read_data;
  logic        single_write;
  logic [7:0]  single_write_address;
  logic [31:0] single_write_data;

  sram_1p_256x32 u_sram_1p (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(1'b0),
    .bist_command(bist_command),
    .bist_fail(bist_fail_1p),
    .read(single_read),
    .read_address(single_read_address),
    .read_data(single_read_data),
    .write(single_write),
    .write_address(single_write_address),
    .write_data(single_write_data)
  );

  // Row output
  logic        drain_start;
  logic        drain_read;
  logic [7:0]  drain_address;
  logic [63:0] drain_data;
  logic [15:0] page_status;
  logic        out_valid;
  logic        out_first;
  logic [63:0] out_data;
  logic [15:0] out_status;

  row_output u_row_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .drain_start(drain_start),
    .drain_read(drain_read),
    .drain_address(drain_address),
    .drain_data(drain_data),
    .page_status(page_status),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_data(out_data),
    .out_status(out_status)
  );

  // Row syndrome
  logic        row_valid;
  logic [7:0]  row_index;
  logic [63:0] row_data;
  logic        syndrome_write;
  logic [7:0]  syndrome_address;
  logic [31:0] syndrome_word;
  logic        page_ready;

  row_syndrome u_row_syndrome (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_data(row_data),
    .page_complete(1'b0),
    .write(syndrome_write),
    .write_address(syndrome_address),
    .write_data(syndrome_word),
    .page_ready(page_ready)
  );

  // Row input
  logic        in_valid;
  logic        in_first;
  logic [63:0] in_data;
  logic        in_ready;
  logic        input_valid;
  logic [7:0]  input_index;
  logic [63:0] input_data;
  logic        page_complete;
  logic        framing_toggle;

  row_input u_row_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(1'b1),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .in_ready(in_ready),
    .row_valid(input_valid),
    .row_index(input_index),
    .row_data(input_data),
    .page_complete(page_complete),
    .framing_toggle(framing_toggle)
  );

  // Coset re-encoder, for its coset write enable and page figures
  logic        update_valid;
  logic [1:0]  update_level;
  logic        update_first;
  logic        coset_write;
  logic [31:0] update_syndrome;
  logic        coset_store;
  logic [10:0] flipped_bits;
  logic [8:0]  failed_rows;
  logic        level4_failed;

  coset_reencoder u_coset_reencoder (
    .clk(clk),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update_level(update_level),
    .update_first(update_first),
    .coset_write(coset_write),
    .row_word(64'd0),
    .coset_word(64'd0),
    .syndrome_word(update_syndrome),
    .decided_symbol(6'd0),
    .decided_fail(1'b0),
    .coset_store(coset_store),
    .coset_write_data(),
    .syndrome_write_data(),
    .writeback_data(),
    .flipped_bits(flipped_bits),
    .failed_rows(failed_rows),
    .level4_failed(level4_failed)
  );

  // Syndrome word of a row, summed position by position
  function automatic logic [31:0] row_syndromes(input logic [63:0] row);
    gf_t s [4];
    logic parity;
    s = '{default: '0};
    parity = ^row;
    for (int n = 0; n < 63; n++) begin
      if (row[n]) begin
        for (int j = 0; j < 4; j++) begin
          s[j] = s[j] ^ gf_alpha((2 * j + 1) * n);
        end
      end
    end
    return {7'd0, parity, s[3], s[2], s[1], s[0]};
  endfunction

  function automatic logic [63:0] random_row();
    return {$urandom(), $urandom()};
  endfunction

  // Hold every input low through reset
  task automatic idle_inputs();
    a_enable = 1'b0;
    a_write = 1'b0;
    a_address = '0;
    b_enable = 1'b0;
    b_write = 1'b1;
    b_address = '0;
    b_write_data = '0;
    single_read = 1'b0;
    single_read_address = '0;
    single_write = 1'b0;
    single_write_address = '0;
    single_write_data = '0;
    drain_start = 1'b0;
    drain_data = '0;
    page_status = '0;
    row_valid = 1'b0;
    row_index = '0;
    row_data = '0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = '0;
    update_valid = 1'b0;
    update_level = '0;
    update_first = 1'b0;
    coset_write = 1'b0;
    update_syndrome = '0;
  endtask

  // Read registers: each takes the word on the edge after a read and holds otherwise
  task automatic test_sram_2p();
    logic [31:0] contents [256];
    logic [31:0] a_expected;
    logic [31:0] b_expected;
    int          a_reads;
    $display("storage_units_tb: two-port wrapper read registers");
    for (int address = 0; address < 256; address++) begin
      contents[address] = $urandom();
      @(negedge clk);
      b_enable = 1'b1;
      b_write = 1'b1;
      b_address = 8'(address);
      b_write_data = contents[address];
    end
    @(negedge clk);
    b_enable = 1'b0;
    b_write = 1'b0;
    a_expected = 'x;
    b_expected = 'x;
    a_reads = 0;
    repeat (RANDOM_CYCLES) begin
      a_enable = ($urandom_range(2) == 0);
      a_address = 8'($urandom());
      b_enable = ($urandom_range(2) == 0);
      b_address = 8'($urandom());
      scan_en = ($urandom_range(3) == 0);
      @(negedge clk);
      if (a_enable) a_expected = contents[a_address];
      if (b_enable) b_expected = contents[b_address];
      a_reads += a_enable;
      a_enable = 1'b0;
      b_enable = 1'b0;
      scan_en = ($urandom_range(3) == 0);
      @(negedge clk);
      if (!$isunknown(a_expected)) check(a_read_data === a_expected, $sformatf("a_read_data %h, expected %h", a_read_data, a_expected));
      if (!$isunknown(b_expected)) check(b_read_data === b_expected, $sformatf("b_read_data %h, expected %h", b_read_data, b_expected));
    end
    scan_en = 1'b0;
    $display("storage_units_tb: %0d port A reads checked against held data", a_reads);
  endtask

  task automatic test_sram_1p();
    logic [31:0] contents [256];
    logic [31:0] expected;
    int          reads;
    $display("storage_units_tb: single-port wrapper read register");
    for (int address = 0; address < 256; address++) begin
      contents[address] = $urandom();
      @(negedge clk);
      single_write = 1'b1;
      single_write_address = 8'(address);
      single_write_data = contents[address];
    end
    @(negedge clk);
    single_write = 1'b0;
    expected = 'x;
    reads = 0;
    repeat (RANDOM_CYCLES) begin
      @(negedge clk);
      single_read = 1'b0;
      single_write = 1'b0;
      case ($urandom_range(3))
        0: begin
          single_read = 1'b1;
          single_read_address = 8'($urandom());
        end
        1: begin
          single_write = 1'b1;
          single_write_address = 8'($urandom());
          single_write_data = $urandom();
        end
        default: ;
      endcase
      @(posedge clk);
      if (single_write) contents[single_write_address] = single_write_data;
      @(negedge clk);
      if (single_read) begin
        expected = contents[single_read_address];
        reads++;
      end
      single_read = 1'b0;
      single_write = 1'b0;
      @(posedge clk);
      @(negedge clk);
      if (!$isunknown(expected)) check(single_read_data === expected, $sformatf("read_data %h, expected %h", single_read_data, expected));
    end
    $display("storage_units_tb: %0d single-port reads checked", reads);
  endtask

  // Output registers follow the drain reads and are zero between rows
  logic [63:0] drain_rows [256];
  logic [7:0]  drain_address_1;
  logic [7:0]  drain_address_2;
  logic [7:0]  drain_address_3;
  logic        drain_read_1;
  logic        drain_read_2;
  logic        drain_driving;

  always_ff @(posedge clk) begin
    drain_address_1 <= drain_address;
    drain_read_1 <= drain_read;
    drain_address_2 <= drain_address_1;
    drain_read_2 <= drain_read_1;
    drain_address_3 <= drain_address_2;
  end

  always @(negedge clk) begin
    if (drain_driving) begin
      drain_data = drain_read_2 ? drain_rows[drain_address_2] : random_row();
      page_status = drain_read_2 ? 16'hA5C3 : 16'($urandom());
    end
  end

  task automatic test_row_output();
    int rows;
    $display("storage_units_tb: row output registers");
    foreach (drain_rows[row]) drain_rows[row] = random_row();
    drain_driving = 1'b1;
    rows = 0;
    for (int page = 0; page < 2; page++) begin
      repeat (20) @(negedge clk);
      drain_start = 1'b1;
      @(negedge clk);
      drain_start = 1'b0;
      repeat (300) begin
        @(negedge clk);
        if (out_valid) begin
          check(out_data === drain_rows[drain_address_3] && out_status === 16'hA5C3,
            $sformatf("out_data %h for row %0d", out_data, drain_address_3));
          rows++;
        end else begin
          check(out_data === '0 && out_status === '0, $sformatf("out_data %h between rows", out_data));
        end
      end
    end
    drain_driving = 1'b0;
    $display("storage_units_tb: %0d rows left the output registers", rows);
  endtask

  // Syndrome word registers take a row's word under row_valid and hold it
  task automatic test_row_syndrome();
    logic [31:0] expected;
    logic [7:0]  expected_address;
    int          rows;
    $display("storage_units_tb: row syndrome word");
    expected = 'x;
    rows = 0;
    repeat (RANDOM_CYCLES) begin
      @(negedge clk);
      if (!$isunknown(expected)) begin
        check(syndrome_word === expected && syndrome_address === expected_address,
          $sformatf("syndrome word %h at %0d, expected %h at %0d", syndrome_word, syndrome_address, expected, expected_address));
      end
      row_valid = ($urandom_range(3) == 0);
      row_index = 8'($urandom());
      row_data = random_row();
      if (row_valid) begin
        expected = row_syndromes(row_data);
        expected_address = row_index;
        rows++;
      end
    end
    @(negedge clk);
    row_valid = 1'b0;
    $display("storage_units_tb: %0d row syndrome words checked", rows);
  endtask

  // Input registers hand the accepted row on under row_valid
  task automatic test_row_input();
    logic [63:0] accepted;
    logic [7:0]  index;
    int          rows;
    $display("storage_units_tb: row input registers");
    rows = 0;
    index = 0;
    accepted = 'x;
    while (rows < 256) begin
      @(negedge clk);
      if (input_valid) begin
        check(input_data === accepted && input_index === index - 8'd1,
          $sformatf("row_data %h index %0d, expected %h index %0d", input_data, input_index, accepted, index - 8'd1));
      end
      in_valid = in_ready && ($urandom_range(7) != 0 || index != 0);
      in_first = in_valid && index == 0;
      in_data = random_row();
      if (in_valid) begin
        accepted = in_data;
        index++;
        rows++;
      end
    end
    @(negedge clk);
    check(input_valid === 1'b1 && input_data === accepted, "row 255 was not handed on");
    in_valid = 1'b0;
    repeat (50) begin
      in_data = random_row();
      @(negedge clk);
      check(input_valid === 1'b0, "row_valid without a transfer");
    end
    $display("storage_units_tb: %0d input rows checked", rows);
  endtask

  // Coset writes at levels 1 and 2 pass, level 3 is dropped; figures load at level 4 only
  task automatic test_coset_reencoder();
    logic [10:0] flipped;
    logic [8:0]  failed;
    logic        failed_4;
    logic [2:0]  count;
    bit          started;
    $display("storage_units_tb: coset write enable and page figures");
    started = 0;
    repeat (RANDOM_CYCLES) begin
      @(negedge clk);
      update_valid = $urandom_range(1);
      update_level = 2'($urandom());
      update_first = ($urandom_range(15) == 0) || !started;
      coset_write = update_valid && update_level != 2'd3;
      update_syndrome = $urandom();
      #1;
      check(coset_store === (coset_write && update_level != 2'd2),
        $sformatf("coset_store %b at level %0d", coset_store, update_level + 1));
      if (update_valid && update_level == 2'd3) begin
        count = update_syndrome[27:25];
        if (update_first) begin
          flipped = update_syndrome[28] ? 11'd0 : 11'(count) + 11'(update_syndrome[24]);
          failed = 9'(update_syndrome[29]);
          failed_4 = update_syndrome[28];
        end else begin
          flipped += update_syndrome[28] ? 11'd0 : 11'(count) + 11'(update_syndrome[24]);
          failed += 9'(update_syndrome[29]);
          failed_4 |= update_syndrome[28];
        end
        started = 1;
      end
      @(posedge clk);
      #1;
      if (started) begin
        check(flipped_bits === flipped && failed_rows === failed && level4_failed === failed_4,
          $sformatf("figures %0d %0d %b, expected %0d %0d %b", flipped_bits, failed_rows, level4_failed, flipped, failed, failed_4));
      end
    end
    @(negedge clk);
    update_valid = 1'b0;
    coset_write = 1'b0;
  endtask

  initial begin
    idle_inputs();
    scan_en = 1'b0;
    drain_driving = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    test_sram_2p();
    test_sram_1p();
    test_row_output();
    test_row_syndrome();
    test_row_input();
    test_coset_reencoder();

    if (failures == 0) begin
      $display("storage_units_tb: %0d checks passed", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule
