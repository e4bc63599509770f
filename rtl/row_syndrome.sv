// Row syndrome unit
module row_syndrome
  import thornbill_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        row_valid,
  input  logic [7:0]  row_index,
  input  logic [63:0] row_data,
  input  logic        page_complete,

  output logic        write,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic        page_ready
);

  // Bit b of the syndrome word is the parity of the row under column b:
  // bits 23:0 hold S_1, S_3, S_5 and S_7 over bits 0 to 62, bit 24 is p
  function automatic logic [24:0][63:0] syndrome_columns();
    logic [24:0][63:0] columns;
    gf_t power_value;
    for (int b = 0; b < 24; b++) begin
      columns[b] = '0;
      for (int n = 0; n < 63; n++) begin
        power_value = gf_alpha((2 * (b / 6) + 1) * n);
        columns[b][n] = power_value[b % 6];
      end
    end
    columns[24] = '1;
    return columns;
  endfunction

  localparam logic [24:0][63:0] COLUMNS = syndrome_columns();

  logic [24:0] syndromes;
  logic        word_load;
  logic        word_clk;

  // XOR trees
  always_comb begin
    for (int b = 0; b < 25; b++) begin
      syndromes[b] = ^(row_data & COLUMNS[b]);
    end
  end

  // Register the word; bit 29 starts cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      page_ready <= 1'b0;
    end else begin
      write <= row_valid;
      page_ready <= page_complete;
    end
  end

  assign word_load = row_valid;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_load),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (word_load) begin
      write_address <= row_index;
      write_data <= {7'd0, syndromes};
    end
  end

endmodule
