// Outer syndrome accumulators
module outer_syndromes
  import thornbill_pkg::*;
(
  input  logic             clk,
  input  logic             valid,
  input  logic [5:0]       row,
  input  gf_t              symbol,
  output logic [15:0][5:0] syndromes
);

  gf_t accumulator [16];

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

    always_ff @(posedge clk) begin
      if (valid) begin
        accumulator[j] <= syndromes[j];
      end
    end
  end

endmodule
