// Outer Chien search and Forney values
module outer_chien
  import thornbill_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [8:1][5:0]  locator,
  input  gf_t              window_sum,
  input  gf_t              syndrome_zero,
  input  logic             shift,
  input  logic             start,
  input  logic             run,
  input  logic             write_last_row,
  output logic [3:0]       count,
  output gf_t              last_row_value,
  output logic [7:0]       write_enable,
  output logic [7:0][5:0]  write_row,
  output logic [7:0][5:0]  write_value
);

  localparam int BLOCKS = 64 / LANES;
  localparam int BLOCK_BITS = $clog2(BLOCKS);
  localparam int LANE_BITS = $clog2(LANES);

  gf_t                   evaluator [9];
  gf_t                   stepped_evaluator [9];
  logic [BLOCK_BITS-1:0] block;

  logic                  lane_root [LANES];
  gf_t                   lane_odd [LANES];
  gf_t                   lane_numerator [LANES];

  logic                  stage_valid;
  logic [BLOCK_BITS-1:0] stage_block;
  logic                  stage_root [LANES];
  gf_t                   stage_odd [LANES];
  gf_t                   stage_numerator [LANES];

  gf_t                   odd_inverse [LANES];
  gf_t                   lane_value [LANES];
  logic [3:0]            lane_slot [LANES];
  logic                  lane_write [LANES];
  logic [3:0]            found;
  gf_t                   found_sum;
  gf_t                   value_sum;

  logic                  evaluator_load;
  logic                  evaluator_clk;
  logic                  count_load;
  logic                  count_clk;

  // Collect the evaluator from the window sums, then step it with the locator
  for (genvar k = 0; k < 9; k++) begin : g_step
    localparam gf_t STEP = gf_alpha(LANES * k);

    assign stepped_evaluator[k] = gf_mul(evaluator[k], STEP);
  end

  assign evaluator_load = shift || run;

  clock_gate u_evaluator_gate (
    .clk(clk),
    .enable(evaluator_load),
    .test_enable(scan_en),
    .gated_clk(evaluator_clk)
  );

  always_ff @(posedge evaluator_clk) begin
    if (shift) begin
      for (int k = 0; k < 8; k++) begin
        evaluator[k] <= evaluator[k+1];
      end
      evaluator[8] <= window_sum;
    end else if (run) begin
      for (int k = 0; k < 9; k++) begin
        evaluator[k] <= stepped_evaluator[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      block <= '0;
    end else if (run) begin
      block <= block + 1'b1;
    end
  end

  // Evaluate both polynomials at alpha^(LANES block + lane)
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gf_t weighted_locator [9];
    gf_t weighted_evaluator [9];
    gf_t even;
    gf_t odd;
    gf_t numerator;

    assign weighted_locator[0] = 6'd1;

    for (genvar k = 0; k < 9; k++) begin : g_weight
      localparam gf_t WEIGHT = gf_alpha(lane * k);

      if (k > 0) begin : g_locator
        assign weighted_locator[k] = gf_mul(locator[k], WEIGHT);
      end
      assign weighted_evaluator[k] = gf_mul(evaluator[k], WEIGHT);
    end

    always_comb begin
      even = '0;
      odd = '0;
      numerator = '0;
      for (int k = 0; k < 9; k++) begin
        if (k % 2 == 0) begin
          even = even ^ weighted_locator[k];
        end else begin
          odd = odd ^ weighted_locator[k];
        end
        numerator = numerator ^ weighted_evaluator[k];
      end
    end

    // Position 63 would repeat position 0, so it never counts
    assign lane_root[lane] = even == odd && !(block == BLOCK_BITS'(BLOCKS - 1) && lane == LANES - 1);
    assign lane_odd[lane] = odd;
    assign lane_numerator[lane] = numerator;
  end

  // Element by element, so that each register keeps its lane's index in every reading of the RTL
  always_ff @(posedge clk) begin
    stage_block <= block;
    for (int lane = 0; lane < LANES; lane++) begin
      stage_root[lane] <= lane_root[lane];
      stage_odd[lane] <= lane_odd[lane];
      stage_numerator[lane] <= lane_numerator[lane];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_inverse
    outer_inverse u_inverse (
      .value(stage_odd[lane]),
      .inverse(odd_inverse[lane])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= run;
    end
  end

  // Divide for each root and give it the next free slot
  always_comb begin
    found = '0;
    found_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_value[lane] = gf_mul(stage_numerator[lane], odd_inverse[lane]);
      lane_slot[lane] = count + found;
      lane_write[lane] = stage_valid && stage_root[lane] && !lane_slot[lane][3];
      if (stage_valid && stage_root[lane]) begin
        found = found + 4'd1;
        found_sum = found_sum ^ lane_value[lane];
      end
    end
  end

  // Count the roots, at most 8 for a locator of degree 8. Without a root both
  // sums would reload their own value, so their clock runs only on a start or a root.
  assign count_load = start || found != '0;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_load),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (start) begin
      count <= '0;
      value_sum <= '0;
    end else if (count_load) begin
      count <= count + found;
      value_sum <= value_sum ^ found_sum;
    end
  end

  // Row 63 takes what Z_0 leaves over
  assign last_row_value = syndrome_zero ^ value_sum;

  // Route each write to its slot
  always_comb begin
    write_enable = '0;
    write_row = '0;
    write_value = '0;
    for (int slot = 0; slot < 8; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_write[lane] && lane_slot[lane][2:0] == slot[2:0]) begin
          write_enable[slot] = 1'b1;
          write_row[slot] = write_row[slot] | {stage_block, lane[LANE_BITS-1:0]};
          write_value[slot] = write_value[slot] | lane_value[lane];
        end
      end
      if (write_last_row && count[2:0] == slot[2:0]) begin
        write_enable[slot] = 1'b1;
        write_row[slot] = 6'd63;
        write_value[slot] = last_row_value;
      end
    end
  end

endmodule
