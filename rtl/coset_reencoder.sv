// Coset re-encoder
module coset_reencoder
  import thornbill_pkg::*;
  import code_tables_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  input  logic        update_valid,
  input  logic [1:0]  update_level,
  input  logic        update_first,
  input  logic        coset_write,
  input  logic [63:0] row_word,
  input  logic [63:0] coset_word,
  input  logic [31:0] syndrome_word,
  input  logic [5:0]  decided_symbol,
  input  logic        decided_fail,

  output logic        coset_store,
  output logic [63:0] coset_write_data,
  output logic [31:0] syndrome_write_data,
  output logic [63:0] writeback_data,

  output logic [10:0] flipped_bits,
  output logic [8:0]  failed_rows,
  output logic        level4_failed
);

  // Bit b of the syndrome word is the parity of the residual under column b:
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

  logic [63:0] leader;
  logic [63:0] coset_old;
  logic [63:0] residual;
  logic [24:0] syndromes;
  logic        history;

  logic [5:0]  position [4];
  logic [2:0]  error_count;
  logic        bit_63;
  logic        row_failed;
  logic        history_failed;
  logic [63:0] error_mask;
  logic        figures_load;
  logic        figures_clk;

  // Leader of the decided symbol
  always_comb begin
    leader = '0;
    for (int m = 0; m < 6; m++) begin
      if (decided_symbol[m]) begin
        case (update_level)
          2'd0: leader = leader ^ LEADER_1[m];
          2'd1: leader = leader ^ LEADER_2[m];
          default: leader = leader ^ LEADER_3[m];
        endcase
      end
    end
  end

  // Store the leader of levels 1 and 2 only. Level 3 reads the leader of
  // level 2, and no later read takes the one of level 3.
  assign coset_store = coset_write & (update_level != 2'd2);

  // Accumulate the leader; level 1 starts from zero
  assign coset_old = (update_level == 2'd0) ? '0 : coset_word;
  assign coset_write_data = coset_old ^ leader;
  assign residual = row_word ^ coset_write_data;

  // Syndromes of the new residual
  always_comb begin
    for (int b = 0; b < 25; b++) begin
      syndromes[b] = ^(residual & COLUMNS[b]);
    end
  end

  // Level 1 reads no syndrome word, since fill clears bit 29
  assign history = decided_fail | ((update_level != 2'd0) & syndrome_word[29]);
  assign syndrome_write_data = {2'd0, history, 4'd0, syndromes};

  // Error mask of the level-4 result
  assign position[0] = syndrome_word[5:0];
  assign position[1] = syndrome_word[11:6];
  assign position[2] = syndrome_word[17:12];
  assign position[3] = syndrome_word[23:18];
  assign bit_63 = syndrome_word[24];
  assign error_count = syndrome_word[27:25];
  assign row_failed = syndrome_word[28];
  assign history_failed = syndrome_word[29];

  always_comb begin
    error_mask = '0;
    for (int n = 0; n < 63; n++) begin
      for (int k = 0; k < 4; k++) begin
        if (error_count > 3'(k) && position[k] == 6'(n)) begin
          error_mask[n] = 1'b1;
        end
      end
    end
    error_mask[63] = bit_63;
  end

  // Failed rows are written back unchanged
  assign writeback_data = row_failed ? row_word : row_word ^ error_mask;

  // Page figures of the final update
  assign figures_load = update_valid & (update_level == 2'd3);

  clock_gate u_figures_gate (
    .clk(clk),
    .enable(figures_load),
    .test_enable(scan_en),
    .gated_clk(figures_clk)
  );

  always_ff @(posedge figures_clk) begin
    if (figures_load) begin
      if (update_first) begin
        flipped_bits <= row_failed ? 11'd0 : 11'(error_count) + 11'(bit_63);
        failed_rows <= 9'(history_failed);
        level4_failed <= row_failed;
      end else begin
        flipped_bits <= flipped_bits + (row_failed ? 11'd0 : 11'(error_count) + 11'(bit_63));
        failed_rows <= failed_rows + 9'(history_failed);
        level4_failed <= level4_failed | row_failed;
      end
    end
  end

endmodule
