// Outer decoder schedule and decisions
module outer_control #(
  parameter int LANES = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic [1:0] start_level,
  input  logic [1:0] start_frame,
  input  logic [4:0] length,
  input  logic [3:0] count,
  input  logic [5:0] last_row_value,
  output logic       busy,
  output logic       shift,
  output logic       iterate,
  output logic       choose_second,
  output logic       search,
  output logic       shift_evaluator,
  output logic       start_search,
  output logic       write_last_row,
  output logic       table_clear,
  output logic [1:0] table_frame,
  output logic       solved_valid,
  output logic [1:0] solved_level,
  output logic [1:0] solved_frame,
  output logic       solved_fail,
  output logic [3:0] solved_count
);

  // Steps after the syndromes are loaded
  localparam logic [5:0] LAST_ITERATION = 6'd15;
  localparam logic [5:0] EVALUATOR_END = 6'd24;
  localparam logic [5:0] SEARCH_END = EVALUATOR_END + 6'(64 / LANES);
  localparam logic [5:0] COMMIT_STEP = SEARCH_END + 6'd2;
  localparam logic [5:0] FINISH_STEP = COMMIT_STEP + 6'd1;

  logic [5:0] step;
  logic [1:0] level;
  logic [5:0] first_step;
  logic       second_fits;
  logic       first_fits;
  logic       second;
  logic       holds;
  logic       last_row_wrong;
  logic       commit;
  logic       solved_load;
  logic       solved_clk;

  // Run the fixed schedule of one solve
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      step <= step + 6'd1;
      if (step == FINISH_STEP) begin
        busy <= 1'b0;
      end
    end
  end

  // A frame never ends while the previous one is being solved; unknowns before reset pass
  always_ff @(posedge clk) begin
    assert ((start && busy && step != FINISH_STEP) !== 1'b1)
      else $error("outer_control: frame done while the solver is busy");
  end

  always_ff @(posedge clk) begin
    if (start) begin
      level <= start_level;
      table_frame <= start_frame;
    end
  end

  // Smaller levels start later, so that every level ends on the same step
  always_comb begin
    case (level)
      2'd0: first_step = 6'd0;
      2'd1: first_step = 6'd8;
      default: first_step = 6'd12;
    endcase
  end

  always_comb begin
    case (level)
      2'd0: second_fits = length <= 5'd7;
      2'd1: second_fits = length <= 5'd3;
      default: second_fits = length <= 5'd1;
    endcase
  end

  always_comb begin
    case (level)
      2'd0: first_fits = length <= 5'd8;
      2'd1: first_fits = length <= 5'd4;
      default: first_fits = length <= 5'd2;
    endcase
  end

  // Before the last iteration, the locator over Z_1 .. Z_(2T-1) decides the
  // hypothesis. When it fits in T - 1, the first hypothesis can hold only
  // with the same corrections, so it is never searched.
  assign choose_second = busy && step == LAST_ITERATION && second_fits;

  always_ff @(posedge clk) begin
    if (busy && step == LAST_ITERATION) begin
      second <= second_fits;
    end
  end

  // Decode the steps
  assign shift = busy && (step < LAST_ITERATION || (step > LAST_ITERATION && step < EVALUATOR_END));
  assign iterate = busy && step >= first_step && step <= LAST_ITERATION && !choose_second;
  assign shift_evaluator = busy && step > LAST_ITERATION && step <= EVALUATOR_END;
  assign start_search = busy && step == EVALUATOR_END;
  assign search = busy && step > EVALUATOR_END && step <= SEARCH_END;
  assign commit = busy && step == COMMIT_STEP;

  // Judge the hypothesis after its last block
  assign holds = (second || first_fits) && {1'b0, count} == length;
  assign last_row_wrong = last_row_value != '0;
  assign write_last_row = commit && second && holds && last_row_wrong;

  // Clear the table before the search writes it, and again on failure
  assign table_clear = start_search || (commit && !holds);

  // Report the solve
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solved_valid <= 1'b0;
    end else begin
      solved_valid <= commit;
    end
  end

  assign solved_load = commit;

  clock_gate u_solved_gate (
    .clk(clk),
    .enable(solved_load),
    .test_enable(scan_en),
    .gated_clk(solved_clk)
  );

  always_ff @(posedge solved_clk or negedge rst_n) begin
    if (!rst_n) begin
      solved_level <= '0;
      solved_frame <= '0;
      solved_fail <= 1'b0;
      solved_count <= '0;
    end else if (solved_load) begin
      solved_level <= level;
      solved_frame <= table_frame;
      solved_fail <= !holds;
      if (!holds) begin
        solved_count <= '0;
      end else if (second) begin
        solved_count <= count + {3'd0, last_row_wrong};
      end else begin
        solved_count <= count;
      end
    end
  end

endmodule
