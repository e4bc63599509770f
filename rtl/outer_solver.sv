// Outer key equation solver
module outer_solver
  import thornbill_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [1:0]       load_level,
  input  logic [15:0][5:0] syndromes,
  input  logic             shift,
  input  logic             iterate,
  input  logic             choose_second,
  input  logic             search,
  output logic [8:1][5:0]  locator,
  output gf_t              window_sum,
  output logic [4:0]       length,
  output gf_t              syndrome_zero
);

  // Z_i starts at position i and moves up a position each step, so the
  // window at positions 15 to 23 takes Z_15 first and holds the newest at 15
  gf_t        line [24];
  gf_t        auxiliary [8];
  gf_t        inverse_scale;
  logic [4:0] iteration;
  gf_t        correction;
  gf_t        sum_inverse;
  gf_t        stepped_locator [8:1];
  logic       grow;

  logic       line_load;
  logic       line_clk;
  logic       locator_load;
  logic       locator_clk;
  logic       auxiliary_load;
  logic       auxiliary_clk;
  logic       length_load;
  logic       length_clk;

  // Keep the level's 2T syndromes and zero the rest
  function automatic logic keep_syndrome(input logic [1:0] level, input int index);
    case (level)
      2'd0: keep_syndrome = 1'b1;
      2'd1: keep_syndrome = index < 8;
      default: keep_syndrome = index < 4;
    endcase
  endfunction

  // Sum the locator against the window, Lambda_0 being 1
  always_comb begin
    window_sum = line[15];
    for (int k = 1; k < 9; k++) begin
      window_sum = window_sum ^ gf_mul(locator[k], line[15+k]);
    end
  end

  outer_inverse u_inverse (
    .value(window_sum),
    .inverse(sum_inverse)
  );

  assign correction = gf_mul(window_sum, inverse_scale);
  assign grow = (window_sum != '0) && ({length, 1'b0} <= {1'b0, iteration});

  // Step the locator for the search
  for (genvar k = 1; k < 9; k++) begin : g_step
    localparam gf_t STEP = gf_alpha(LANES * k);

    assign stepped_locator[k] = gf_mul(locator[k], STEP);
  end

  // Slide the syndromes through the window
  assign line_load = load || choose_second || shift;

  clock_gate u_line_gate (
    .clk(clk),
    .enable(line_load),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (load) begin
      for (int i = 0; i < 16; i++) begin
        line[i] <= keep_syndrome(load_level, i) ? syndromes[i] : '0;
      end
      for (int i = 16; i < 24; i++) begin
        line[i] <= '0;
      end
    end else if (choose_second) begin
      line[15] <= '0;
    end else if (shift) begin
      line[0] <= '0;
      for (int i = 1; i < 24; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  // Keep Z_0 for the last row
  always_ff @(posedge clk) begin
    if (load) begin
      syndrome_zero <= syndromes[0];
    end
  end

  // Iterate Berlekamp-Massey over Z_(2T-1) .. Z_0, then step the result
  assign locator_load = load || iterate || search;

  clock_gate u_locator_gate (
    .clk(clk),
    .enable(locator_load),
    .test_enable(scan_en),
    .gated_clk(locator_clk)
  );

  always_ff @(posedge locator_clk) begin
    if (load) begin
      for (int k = 1; k < 9; k++) begin
        locator[k] <= '0;
      end
    end else if (iterate) begin
      for (int k = 1; k < 9; k++) begin
        locator[k] <= locator[k] ^ gf_mul(correction, auxiliary[k-1]);
      end
    end else if (search) begin
      for (int k = 1; k < 9; k++) begin
        locator[k] <= stepped_locator[k];
      end
    end
  end

  assign auxiliary_load = load || iterate;

  clock_gate u_auxiliary_gate (
    .clk(clk),
    .enable(auxiliary_load),
    .test_enable(scan_en),
    .gated_clk(auxiliary_clk)
  );

  always_ff @(posedge auxiliary_clk) begin
    if (load) begin
      auxiliary[0] <= 6'd1;
      for (int k = 1; k < 8; k++) begin
        auxiliary[k] <= '0;
      end
      iteration <= '0;
    end else if (iterate) begin
      iteration <= iteration + 5'd1;
      if (grow) begin
        auxiliary[0] <= 6'd1;
        for (int k = 1; k < 8; k++) begin
          auxiliary[k] <= locator[k];
        end
      end else begin
        auxiliary[0] <= '0;
        for (int k = 1; k < 8; k++) begin
          auxiliary[k] <= auxiliary[k-1];
        end
      end
    end
  end

  assign length_load = load || (iterate && grow);

  clock_gate u_length_gate (
    .clk(clk),
    .enable(length_load),
    .test_enable(scan_en),
    .gated_clk(length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (load) begin
      inverse_scale <= 6'd1;
      length <= '0;
    end else if (iterate && grow) begin
      inverse_scale <= sum_inverse;
      length <= iteration + 5'd1 - length;
    end
  end

endmodule
