// Outer decoder
module outer_decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       estimate_valid,
  input  logic [1:0] estimate_level,
  input  logic [1:0] estimate_frame,
  input  logic [5:0] estimate_row,
  input  logic [5:0] estimate_symbol,
  input  logic [1:0] lookup_frame,
  input  logic [5:0] lookup_row,
  output logic [5:0] lookup_value,
  output logic       solved_valid,
  output logic [1:0] solved_level,
  output logic [1:0] solved_frame,
  output logic       solved_fail,
  output logic [3:0] solved_count
);

  // Positions that the Chien search tests each cycle
  localparam int SEARCH_LANES = 2;

  logic             gated_clk;
  logic             busy;

  logic             input_valid;
  logic [1:0]       input_level;
  logic [1:0]       input_frame;
  logic [5:0]       input_row;
  logic [5:0]       input_symbol;
  logic             frame_done;

  logic [15:0][5:0] syndromes;

  logic             shift;
  logic             iterate;
  logic             choose_second;
  logic             search;
  logic             shift_evaluator;
  logic             start_search;
  logic             write_last_row;
  logic             table_clear;
  logic [1:0]       table_frame;

  logic [8:1][5:0]  locator;
  logic [5:0]       window_sum;
  logic [4:0]       length;
  logic [5:0]       syndrome_zero;
  logic [3:0]       count;
  logic [5:0]       last_row_value;
  logic [7:0]       write_enable;
  logic [7:0][5:0]  write_row;
  logic [7:0][5:0]  write_value;
  logic [5:0]       table_value;

  // Run the unit's clock for each estimate and while a frame is solved
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(estimate_valid | input_valid | busy),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Register the row decoder's results
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= estimate_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    input_level <= estimate_level;
    input_frame <= estimate_frame;
    input_row <= estimate_row;
    input_symbol <= estimate_symbol;
  end

  assign frame_done = input_valid && input_row == 6'd63;

  outer_syndromes u_syndromes (
    .clk(gated_clk),
    .scan_en(scan_en),
    .valid(input_valid),
    .row(input_row),
    .symbol(input_symbol),
    .syndromes(syndromes)
  );

  outer_control #(
    .LANES(SEARCH_LANES)
  ) u_control (
    .clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(frame_done),
    .start_level(input_level),
    .start_frame(input_frame),
    .length(length),
    .count(count),
    .last_row_value(last_row_value),
    .busy(busy),
    .shift(shift),
    .iterate(iterate),
    .choose_second(choose_second),
    .search(search),
    .shift_evaluator(shift_evaluator),
    .start_search(start_search),
    .write_last_row(write_last_row),
    .table_clear(table_clear),
    .table_frame(table_frame),
    .solved_valid(solved_valid),
    .solved_level(solved_level),
    .solved_frame(solved_frame),
    .solved_fail(solved_fail),
    .solved_count(solved_count)
  );

  outer_solver #(
    .LANES(SEARCH_LANES)
  ) u_solver (
    .clk(gated_clk),
    .scan_en(scan_en),
    .load(frame_done),
    .load_level(input_level),
    .syndromes(syndromes),
    .shift(shift),
    .iterate(iterate),
    .choose_second(choose_second),
    .search(search),
    .locator(locator),
    .window_sum(window_sum),
    .length(length),
    .syndrome_zero(syndrome_zero)
  );

  outer_chien #(
    .LANES(SEARCH_LANES)
  ) u_chien (
    .clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .locator(locator),
    .window_sum(window_sum),
    .syndrome_zero(syndrome_zero),
    .shift(shift_evaluator),
    .start(start_search),
    .run(search),
    .write_last_row(write_last_row),
    .count(count),
    .last_row_value(last_row_value),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_value(write_value)
  );

  outer_table u_table (
    .clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_frame(table_frame),
    .clear(table_clear),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_value(write_value),
    .lookup_frame(lookup_frame),
    .lookup_row(lookup_row),
    .lookup_value(table_value)
  );

  // Answer lookups on the free-running clock, because U bursts come while the unit is idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_value <= '0;
    end else begin
      lookup_value <= table_value;
    end
  end

endmodule
