// Outer syndrome accumulators
module outer_syndromes
  import thornbill_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             valid,
  input  logic [5:0]       row,
  input  gf_t              symbol,
  output logic [15:0][5:0] syndromes
);

  gf_t  accumulator [16];
  logic accumulator_load;
  logic accumulator_clk;

  // Clock the sums for each row taken
  assign accumulator_load = valid;

  clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(accumulator_load),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  // Each sum steps as T_j <- alpha^-j T_j + y in row order. Row 63 adds into
  // Z_0 alone, and the step that takes it scales T_j to exactly Z_j.
  for (genvar j = 0; j < 16; j++) begin : g_sum
    localparam gf_t STEP = gf_alpha(-j);

    gf_t scaled;

    always_comb begin
      scaled = gf_mul(accumulator[j], STEP);
      if (row == 6'd0) begin
        scaled = '0;
      end
      syndromes[j] = scaled;
      if (row != 6'd63 || j == 0) begin
        syndromes[j] = scaled ^ symbol;
      end
    end

    always_ff @(posedge accumulator_clk) begin
      if (accumulator_load) begin
        accumulator[j] <= syndromes[j];
      end
    end
  end

endmodule
