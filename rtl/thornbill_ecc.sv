// Thornbill-ECC top
module thornbill_ecc
  import thornbill_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic        out_first,
  output logic [63:0] out_data,
  output logic [15:0] out_status,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic        apb_clk;
  logic        core_rst_n;
  logic        enable_apb;
  logic        enable;

  // Row input and fill
  logic        row_valid;
  logic [7:0]  row_index;
  logic [63:0] row_data;
  logic        page_complete;
  logic        framing_toggle;
  logic        fill_syndrome_write;
  logic [7:0]  fill_syndrome_address;
  logic [31:0] fill_syndrome_word;
  logic        page_ready;

  // Page buffers
  logic        decode_take;
  logic        decode_read;
  logic [7:0]  decode_address;
  logic [63:0] decode_data;
  logic        writeback;
  logic [7:0]  writeback_address;
  logic [63:0] writeback_data;
  logic        drain_start;
  logic        drain_read;
  logic [7:0]  drain_address;
  logic [63:0] drain_data;

  // Syndrome memories
  logic [1:0]  syndrome_read;
  logic [7:0]  syndrome_read_address;
  logic [31:0] syndrome_read_data [2];
  logic [1:0]  syndrome_write;
  logic [7:0]  syndrome_write_address [2];
  logic [31:0] syndrome_write_data [2];

  // Coset pair
  logic        coset_read;
  logic [7:0]  coset_read_address;
  logic [63:0] coset_read_data;
  logic        coset_write;
  logic        coset_store;
  logic [7:0]  coset_write_address;
  logic [63:0] coset_write_data;

  // Decided-symbol memory
  logic        symbol_read;
  logic [7:0]  symbol_read_address;
  logic [31:0] symbol_read_data;
  logic        symbol_write;
  logic [7:0]  symbol_write_address;
  logic [31:0] symbol_write_data;

  // Row decoder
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

  // Outer decoder
  logic        estimate_valid;
  logic [1:0]  lookup_frame;
  logic [5:0]  lookup_row;
  logic [5:0]  lookup_value;
  logic        solved_valid;
  logic [1:0]  solved_level;
  logic [1:0]  solved_frame;
  logic        solved_fail;
  logic [3:0]  solved_count;

  // Row update
  logic        update_valid;
  logic [1:0]  update_level;
  logic        update_first;
  logic [31:0] update_syndrome;
  logic [5:0]  update_symbol;
  logic        update_fail;
  logic [31:0] update_syndrome_word;
  logic [10:0] flipped_bits;
  logic [8:0]  failed_rows;
  logic        level4_failed;

  // Page result
  logic        result_toggle;
  logic [35:0] result_data;

  // Memory test
  mbist_command_t                   bist_command;
  logic [MBIST_MACROS-1:0]          bist_fail;
  logic                             mbist_request;
  logic                             mbist_active;
  logic                             mbist_busy;
  logic                             mbist_answer;
  logic                             mbist_ran;
  logic [MBIST_MACROS-1:0]          mbist_fail_map;
  logic [3:0]                       mbist_first_macro;
  logic                             mbist_first_port;
  logic [7:0]                       mbist_first_address;
  logic [MBIST_RECORD_BITS-1:0]     mbist_first_record;
  logic                             input_enable;
  logic                             decode_busy;
  logic                             decoder_activity;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Clocks, resets and the enable crossing
  clock_mux u_pclk_mux (
    .clk_0(pclk),
    .clk_1(clk),
    .select(test_mode),
    .clk_out(apb_clk)
  );

  reset_synchronizer u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  synchronizer #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_enable_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(enable_apb),
    .q(enable)
  );

  apb_registers u_apb_registers (
    .pclk(apb_clk),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_rst_n(rst_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .enable(enable_apb),
    .result_toggle(result_toggle),
    .result_data(result_data),
    .framing_toggle(framing_toggle),
    .mbist_request(mbist_request),
    .mbist_busy(mbist_busy),
    .mbist_answer(mbist_answer),
    .mbist_ran(mbist_ran),
    .mbist_fail_map(mbist_fail_map),
    .mbist_first_macro(mbist_first_macro),
    .mbist_first_port(mbist_first_port),
    .mbist_first_address(mbist_first_address),
    .mbist_first_record(mbist_first_record)
  );

  // Memory test
  mbist_controller u_mbist_controller (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(mbist_request),
    .enable(enable),
    .activity(decoder_activity),
    .command(bist_command),
    .fail(bist_fail),
    .active(mbist_active),
    .busy(mbist_busy),
    .answer(mbist_answer),
    .ran(mbist_ran),
    .fail_map(mbist_fail_map),
    .first_macro(mbist_first_macro),
    .first_port(mbist_first_port),
    .first_address(mbist_first_address),
    .first_record(mbist_first_record)
  );

  // A page is in the decoder while rows arrive, its syndromes complete, it decodes or it drains
  assign decoder_activity = row_valid | page_complete | page_ready | decode_busy | drain_read | out_valid;

  // No page starts while a memory test runs
  assign input_enable = enable & ~mbist_active;

  // Fill
  row_input u_row_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(input_enable),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .in_ready(in_ready),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_data(row_data),
    .page_complete(page_complete),
    .framing_toggle(framing_toggle)
  );

  row_syndrome u_row_syndrome (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_data(row_data),
    .page_complete(page_complete),
    .write(fill_syndrome_write),
    .write_address(fill_syndrome_address),
    .write_data(fill_syndrome_word),
    .page_ready(page_ready)
  );

  page_buffers u_page_buffers (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .fill_write(row_valid),
    .fill_address(row_index),
    .fill_data(row_data),
    .page_complete(page_complete),
    .decode_take(decode_take),
    .decode_read(decode_read),
    .decode_address(decode_address),
    .decode_data(decode_data),
    .writeback(writeback),
    .writeback_address(writeback_address),
    .writeback_data(writeback_data),
    .drain_take(drain_start),
    .drain_read(drain_read),
    .drain_address(drain_address),
    .drain_data(drain_data),
    .bist_command(bist_command),
    .bist_fail(bist_fail[5:0])
  );

  // Decode
  sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_write(fill_syndrome_write),
    .fill_address(fill_syndrome_address),
    .fill_word(fill_syndrome_word),
    .page_ready(page_ready),
    .decode_take(decode_take),
    .decode_read(decode_read),
    .decode_address(decode_address),
    .writeback(writeback),
    .writeback_address(writeback_address),
    .drain_start(drain_start),
    .syndrome_read(syndrome_read),
    .syndrome_read_address(syndrome_read_address),
    .syndrome_read_data(syndrome_read_data),
    .syndrome_write(syndrome_write),
    .syndrome_write_address(syndrome_write_address),
    .syndrome_write_data(syndrome_write_data),
    .coset_read(coset_read),
    .coset_read_address(coset_read_address),
    .coset_write(coset_write),
    .coset_write_address(coset_write_address),
    .symbol_read(symbol_read),
    .symbol_read_address(symbol_read_address),
    .symbol_read_data(symbol_read_data),
    .symbol_write(symbol_write),
    .symbol_write_address(symbol_write_address),
    .symbol_write_data(symbol_write_data),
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
    .result_word(result_word),
    .estimate_valid(estimate_valid),
    .lookup_frame(lookup_frame),
    .lookup_row(lookup_row),
    .lookup_value(lookup_value),
    .solved_valid(solved_valid),
    .solved_level(solved_level),
    .solved_frame(solved_frame),
    .solved_fail(solved_fail),
    .solved_count(solved_count),
    .update_valid(update_valid),
    .update_level(update_level),
    .update_first(update_first),
    .update_syndrome(update_syndrome),
    .update_symbol(update_symbol),
    .update_fail(update_fail),
    .update_syndrome_word(update_syndrome_word),
    .flipped_bits(flipped_bits),
    .failed_rows(failed_rows),
    .level4_failed(level4_failed),
    .result_toggle(result_toggle),
    .result_data(result_data),
    .decode_busy(decode_busy)
  );

  row_decoder u_row_decoder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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

  outer_decoder u_outer_decoder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .estimate_valid(estimate_valid),
    .estimate_level(result_level),
    .estimate_frame(result_frame),
    .estimate_row(result_row),
    .estimate_symbol(result_symbol),
    .lookup_frame(lookup_frame),
    .lookup_row(lookup_row),
    .lookup_value(lookup_value),
    .solved_valid(solved_valid),
    .solved_level(solved_level),
    .solved_frame(solved_frame),
    .solved_fail(solved_fail),
    .solved_count(solved_count)
  );

  coset_reencoder u_coset_reencoder (
    .clk(clk),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update_level(update_level),
    .update_first(update_first),
    .coset_write(coset_write),
    .row_word(decode_data),
    .coset_word(coset_read_data),
    .syndrome_word(update_syndrome),
    .decided_symbol(update_symbol),
    .decided_fail(update_fail),
    .coset_store(coset_store),
    .coset_write_data(coset_write_data),
    .syndrome_write_data(update_syndrome_word),
    .writeback_data(writeback_data),
    .flipped_bits(flipped_bits),
    .failed_rows(failed_rows),
    .level4_failed(level4_failed)
  );

  // Syndrome memories Y0 and Y1: port A reads, port B writes
  sram_2p_256x32 #(
    .GROUP(1'b1)
  ) u_syndrome_memory0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .a_enable(syndrome_read[0]),
    .a_write(1'b0),
    .a_address(syndrome_read_address),
    .a_write_data(32'd0),
    .a_read_data(syndrome_read_data[0]),
    .b_enable(syndrome_write[0]),
    .b_write(1'b1),
    .b_address(syndrome_write_address[0]),
    .b_write_data(syndrome_write_data[0]),
    .b_read_data(),
    .bist_command(bist_command),
    .bist_fail(bist_fail[6])
  );

  sram_2p_256x32 #(
    .GROUP(1'b1)
  ) u_syndrome_memory1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .a_enable(syndrome_read[1]),
    .a_write(1'b0),
    .a_address(syndrome_read_address),
    .a_write_data(32'd0),
    .a_read_data(syndrome_read_data[1]),
    .b_enable(syndrome_write[1]),
    .b_write(1'b1),
    .b_address(syndrome_write_address[1]),
    .b_write_data(syndrome_write_data[1]),
    .b_read_data(),
    .bist_command(bist_command),
    .bist_fail(bist_fail[7])
  );

  // Coset pair: bits 31:0 in lo, 63:32 in hi
  sram_2p_256x32 #(
    .GROUP(1'b1)
  ) u_coset_memory_lo (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .a_enable(coset_read),
    .a_write(1'b0),
    .a_address(coset_read_address),
    .a_write_data(32'd0),
    .a_read_data(coset_read_data[31:0]),
    .b_enable(coset_store),
    .b_write(1'b1),
    .b_address(coset_write_address),
    .b_write_data(coset_write_data[31:0]),
    .b_read_data(),
    .bist_command(bist_command),
    .bist_fail(bist_fail[8])
  );

  sram_2p_256x32 #(
    .GROUP(1'b1)
  ) u_coset_memory_hi (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .a_enable(coset_read),
    .a_write(1'b0),
    .a_address(coset_read_address),
    .a_write_data(32'd0),
    .a_read_data(coset_read_data[63:32]),
    .b_enable(coset_store),
    .b_write(1'b1),
    .b_address(coset_write_address),
    .b_write_data(coset_write_data[63:32]),
    .b_read_data(),
    .bist_command(bist_command),
    .bist_fail(bist_fail[9])
  );

  // Decided symbols
  sram_1p_256x32 #(
    .GROUP(1'b1)
  ) u_symbol_memory (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .read(symbol_read),
    .read_address(symbol_read_address),
    .read_data(symbol_read_data),
    .write(symbol_write),
    .write_address(symbol_write_address),
    .write_data(symbol_write_data),
    .bist_command(bist_command),
    .bist_fail(bist_fail[10])
  );

  // Drain
  row_output u_row_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .drain_start(drain_start),
    .drain_read(drain_read),
    .drain_address(drain_address),
    .drain_data(drain_data),
    .page_status(result_data[15:0]),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_data(out_data),
    .out_status(out_status)
  );

endmodule
