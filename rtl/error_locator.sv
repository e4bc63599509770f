// Row error locator
module error_locator
  import thornbill_pkg::*;
(
  input  logic [4:1] stage_clk,
  input  logic [1:0] level,
  input  gf_t        syndrome_1,
  input  gf_t        syndrome_3,
  input  gf_t        syndrome_5,
  input  gf_t        syndrome_7,
  output gf_t [4:1]  locator,
  output logic [2:0] degree,
  output logic       degree_high
);

  // Inversionless binary Berlekamp-Massey state. The correction polynomial is
  // kept divided by z, because every update multiplies it by z at least once.
  typedef struct packed {
    gf_t [7:0]  lambda;
    gf_t [7:0]  correction;
    gf_t        gamma;
    logic [2:0] length;
  } solver_t;

  typedef gf_t [7:1] syndromes_t;
  typedef gf_t [63:0] field_table_t;

  // Tabulate the field inverse
  function automatic field_table_t inverse_table();
    field_table_t table_value;
    for (int element = 0; element < 64; element++) begin
      table_value[element] = gf_inverse(gf_t'(element));
    end
    return table_value;
  endfunction

  localparam field_table_t INVERSE = inverse_table();

  // Fill in the even syndromes
  function automatic syndromes_t all_syndromes(gf_t odd_1, gf_t odd_3, gf_t odd_5, gf_t odd_7);
    syndromes_t value;
    value[1] = odd_1;
    value[2] = gf_square(odd_1);
    value[3] = odd_3;
    value[4] = gf_square(value[2]);
    value[5] = odd_5;
    value[6] = gf_square(odd_3);
    value[7] = odd_7;
    return value;
  endfunction

  // Run odd step 2 step + 1 and the even step after it, whose discrepancy is
  // always zero for a binary code
  function automatic solver_t iterate(solver_t state, syndromes_t syndrome, int step);
    solver_t next;
    gf_t discrepancy;

    discrepancy = '0;
    for (int j = 0; j <= 2 * step; j++) begin
      discrepancy = discrepancy ^ gf_mul(state.lambda[j], syndrome[2 * step + 1 - j]);
    end

    next = state;
    for (int j = 0; j < 8; j++) begin
      next.lambda[j] = gf_mul(state.gamma, state.lambda[j]);
      if (j >= 2) begin
        next.lambda[j] = next.lambda[j] ^ gf_mul(discrepancy, state.correction[j - 2]);
      end
    end

    if (discrepancy != '0 && 32'(state.length) <= step) begin
      next.correction = state.lambda;
      next.length = 3'(2 * step + 1 - 32'(state.length));
      next.gamma = discrepancy;
    end else begin
      next.correction = state.correction << 12;
    end
    return next;
  endfunction

  syndromes_t input_syndrome;
  solver_t    first_state;
  solver_t    second_state;
  solver_t    third_state;
  solver_t    fourth_state;

  logic [1:0] stage_1_level;
  gf_t [7:2]  stage_1_syndrome;
  gf_t [3:0]  stage_1_lambda;
  logic       stage_1_correction_0;
  gf_t        stage_1_correction_1;
  logic [3:2] stage_1_correction_high;
  gf_t        stage_1_gamma;
  logic [1:0] stage_1_length;

  logic [1:0] stage_2_level;
  gf_t [7:2]  stage_2_syndrome;
  gf_t [5:0]  stage_2_lambda;
  gf_t [3:0]  stage_2_correction;
  logic [5:4] stage_2_correction_high;
  gf_t        stage_2_gamma;

  logic [1:0] stage_3_level;
  gf_t [7:0]  stage_3_lambda;

  gf_t        lambda_0_inverse;
  logic [2:0] raw_degree;

  // Run steps 0 and 1
  always_comb begin
    input_syndrome = all_syndromes(syndrome_1, syndrome_3, syndrome_5, syndrome_7);

    first_state = '0;
    first_state.lambda[0] = 6'd1;
    first_state.lambda[1] = syndrome_1;
    if (syndrome_1 != '0) begin
      first_state.correction[0] = 6'd1;
      first_state.gamma = syndrome_1;
      first_state.length = 3'd1;
    end else begin
      first_state.correction[1] = 6'd1;
      first_state.gamma = 6'd1;
      first_state.length = 3'd0;
    end

    second_state = first_state;
    if (level >= 2'd1) begin
      second_state = iterate(first_state, input_syndrome, 1);
    end
  end

  // Register the even syndromes ready for use, and drop S_1, which later
  // steps multiply only by zero coefficients. Register only the correction
  // bits that can be set. After step 1 the correction polynomial is
  // 1 + S_1 z, z^2 or z^3, and after step 2 it is Lambda or z^2 times the
  // last one.
  always_ff @(posedge stage_clk[1]) begin
    stage_1_level <= level;
    stage_1_syndrome <= input_syndrome[7:2];
    stage_1_lambda <= second_state.lambda[3:0];
    stage_1_correction_0 <= second_state.correction[0][0];
    stage_1_correction_1 <= second_state.correction[1];
    stage_1_correction_high[2] <= second_state.correction[2][0];
    stage_1_correction_high[3] <= second_state.correction[3][0];
    stage_1_gamma <= second_state.gamma;
    stage_1_length <= second_state.length[1:0];
  end

  // Run step 2 from level 3 up
  always_comb begin
    third_state = '0;
    third_state.lambda[3:0] = stage_1_lambda;
    third_state.correction[0] = {5'b0, stage_1_correction_0};
    third_state.correction[1] = stage_1_correction_1;
    third_state.correction[2] = {5'b0, stage_1_correction_high[2]};
    third_state.correction[3] = {5'b0, stage_1_correction_high[3]};
    third_state.gamma = stage_1_gamma;
    third_state.length = {1'b0, stage_1_length};
    if (stage_1_level >= 2'd2) begin
      third_state = iterate(third_state, {stage_1_syndrome, 6'd0}, 2);
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    stage_2_level <= stage_1_level;
    stage_2_syndrome <= stage_1_syndrome;
    stage_2_lambda <= third_state.lambda[5:0];
    stage_2_correction <= third_state.correction[3:0];
    stage_2_correction_high[4] <= third_state.correction[4][0];
    stage_2_correction_high[5] <= third_state.correction[5][0];
    stage_2_gamma <= third_state.gamma;
  end

  // Run step 3 at level 4. Only Lambda leaves this step, which needs no length.
  always_comb begin
    fourth_state = '0;
    fourth_state.lambda[5:0] = stage_2_lambda;
    fourth_state.correction[3:0] = stage_2_correction;
    fourth_state.correction[4] = {5'b0, stage_2_correction_high[4]};
    fourth_state.correction[5] = {5'b0, stage_2_correction_high[5]};
    fourth_state.gamma = stage_2_gamma;
    if (stage_2_level == 2'd3) begin
      fourth_state = iterate(fourth_state, {stage_2_syndrome, 6'd0}, 3);
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    stage_3_level <= stage_2_level;
    stage_3_lambda <= fourth_state.lambda;
  end

  // Normalize so that Lambda(0) = 1
  always_comb begin
    lambda_0_inverse = INVERSE[stage_3_lambda[0]];

    raw_degree = 3'd0;
    for (int j = 1; j < 8; j++) begin
      if (stage_3_lambda[j] != '0) begin
        raw_degree = 3'(j);
      end
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    for (int k = 1; k <= 4; k++) begin
      locator[k] <= gf_mul(stage_3_lambda[k], lambda_0_inverse);
    end
    degree <= raw_degree;
    degree_high <= {1'b0, raw_degree} > {2'b0, stage_3_level} + 4'd1;
  end

endmodule
