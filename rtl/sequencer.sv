// Decode sequencer
module sequencer
  import thornbill_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fill_write,
  input  logic [7:0]  fill_address,
  input  logic [31:0] fill_word,
  input  logic        page_ready,

  output logic        decode_take,
  output logic        decode_read,
  output logic [7:0]  decode_address,
  output logic        writeback,
  output logic [7:0]  writeback_address,
  output logic        drain_start,

  output logic [1:0]  syndrome_read,
  output logic [7:0]  syndrome_read_address,
  input  logic [31:0] syndrome_read_data [2],
  output logic [1:0]  syndrome_write,
  output logic [7:0]  syndrome_write_address [2],
  output logic [31:0] syndrome_write_data [2],

  output logic        coset_read,
  output logic [7:0]  coset_read_address,
  output logic        coset_write,
  output logic [7:0]  coset_write_address,

  output logic        symbol_read,
  output logic [7:0]  symbol_read_address,
  input  logic [31:0] symbol_read_data,
  output logic        symbol_write,
  output logic [7:0]  symbol_write_address,
  output logic [31:0] symbol_write_data,

  output logic        request_valid,
  output logic [1:0]  request_level,
  output logic [1:0]  request_frame,
  output logic [5:0]  request_row,
  output logic [31:0] request_word,
  input  logic        result_valid,
  input  logic [1:0]  result_level,
  input  logic [1:0]  result_frame,
  input  logic [5:0]  result_row,
  input  logic [5:0]  result_symbol,
  input  logic        result_fail,
  input  logic [31:0] result_word,

  output logic        estimate_valid,
  output logic [1:0]  lookup_frame,
  output logic [5:0]  lookup_row,
  input  logic [5:0]  lookup_value,
  input  logic        solved_valid,
  input  logic [1:0]  solved_level,
  input  logic [1:0]  solved_frame,
  input  logic        solved_fail,
  input  logic [3:0]  solved_count,

  output logic        update_valid,
  output logic [1:0]  update_level,
  output logic        update_first,
  output logic [31:0] update_syndrome,
  output logic [5:0]  update_symbol,
  output logic        update_fail,
  input  logic [31:0] update_syndrome_word,
  input  logic [10:0] flipped_bits,
  input  logic [8:0]  failed_rows,
  input  logic        level4_failed,

  output logic        result_toggle,
  output logic [35:0] result_data,

  output logic        decode_busy
);

  localparam int CHIEN_SHIFT = $clog2(CHIEN_CYCLES);

  // Fields that travel with a slot down the read pipeline
  typedef struct packed {
    logic [1:0] level;
    logic [1:0] frame;
    logic [5:0] row;
    logic       memory;
  } slot_t;

  // Control bits of a slot
  typedef struct packed {
    logic decode;
    logic update;
    logic first;
    logic last;
    logic level4_first;
  } flags_t;

  logic        decoding;
  logic [1:0]  level;
  logic [2:0]  burst;
  logic [7:0]  burst_cycle;
  logic        fill_memory;
  logic        page_memory;

  logic        burst_update;
  logic [1:0]  burst_frame;
  logic        burst_end;
  logic        level_end;
  logic        decode_end;
  slot_t       slot;
  flags_t      slot_flags;
  logic        slot_symbol_read;

  slot_t       a_slot;
  slot_t       b_slot;
  slot_t       c_slot;
  slot_t       d_slot;
  flags_t      a_flags;
  flags_t      b_flags;
  flags_t      c_flags;
  flags_t      d_flags;
  logic        d_syndrome_update;
  logic        e_last;
  logic        f_last;

  logic [31:0] syndrome_word;
  logic [6:0]  estimate;

  logic [6:0]  symbol_lane [3];
  logic [27:0] symbol_word;
  logic        estimate_in;
  logic        word_complete;
  logic        symbol_pending;

  logic        level4_write;
  logic [7:0]  level4_address;
  logic [31:0] level4_word;

  logic [5:0]  corrected_1;
  logic [4:0]  corrected_2;
  logic [3:0]  corrected_3;
  logic        outer_failed;
  logic [3:0]  solved_added;

  logic        request_load;
  logic        request_clk;
  logic        lane_load;
  logic        lane_clk;
  logic        word_load;
  logic        word_clk;
  logic        level4_load;
  logic        level4_clk;
  logic        solved_load;
  logic        solved_clk;
  logic        result_load;
  logic        result_clk;

  // Burst order: D0 D1 D2 U0 D3 U1 U2 U3 for levels 1 to 3, D0 U0 D1 U1 D2 U2 D3 U3 for level 4
  always_comb begin
    if (level == 2'd3) begin
      burst_update = burst[0];
      burst_frame = burst[2:1];
    end else begin
      case (burst)
        3'd0: {burst_update, burst_frame} = {1'b0, 2'd0};
        3'd1: {burst_update, burst_frame} = {1'b0, 2'd1};
        3'd2: {burst_update, burst_frame} = {1'b0, 2'd2};
        3'd3: {burst_update, burst_frame} = {1'b1, 2'd0};
        3'd4: {burst_update, burst_frame} = {1'b0, 2'd3};
        3'd5: {burst_update, burst_frame} = {1'b1, 2'd1};
        3'd6: {burst_update, burst_frame} = {1'b1, 2'd2};
        default: {burst_update, burst_frame} = {1'b1, 2'd3};
      endcase
    end
  end

  assign burst_end = burst_update ? (burst_cycle == 8'(UPDATE_BURST_CYCLES - 1)) : (burst_cycle == 8'(DECODE_BURST_CYCLES - 1));
  assign level_end = burst_end & (burst == 3'd7);
  assign decode_end = level_end & (level == 2'd3);

  // Schedule counters; a page's first slot follows its last syndrome write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoding <= 1'b0;
      level <= '0;
      burst <= '0;
      burst_cycle <= '0;
      fill_memory <= 1'b0;
      page_memory <= 1'b0;
    end else if (page_ready) begin
      decoding <= 1'b1;
      level <= '0;
      burst <= '0;
      burst_cycle <= '0;
      fill_memory <= ~fill_memory;
      page_memory <= fill_memory;
    end else if (decoding) begin
      if (burst_end) begin
        burst_cycle <= '0;
        burst <= burst + 3'd1;
        if (level_end) begin
          level <= level + 2'd1;
        end
        if (decode_end) begin
          decoding <= 1'b0;
        end
      end else begin
        burst_cycle <= burst_cycle + 8'd1;
      end
    end
  end

  assign decode_busy = decoding;

  // The period rule lets a page start only in the last slot of the one before
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert ((page_ready && decoding && !decode_end) !== 1'b1)
        else $error("sequencer: page ready in the middle of a decode");
    end
  end

  // Slot of this cycle
  always_comb begin
    slot.level = level;
    slot.frame = burst_frame;
    slot.row = burst_update ? burst_cycle[5:0] : 6'(burst_cycle >> CHIEN_SHIFT);
    slot.memory = page_memory;

    slot_flags.decode = decoding & ~burst_update & ((burst_cycle & 8'(CHIEN_CYCLES - 1)) == '0);
    slot_flags.update = decoding & burst_update;
    slot_flags.first = decoding & (level == 2'd0) & (burst == 3'd0) & (burst_cycle == '0);
    slot_flags.last = decoding & decode_end;
    slot_flags.level4_first = decoding & (level == 2'd3) & (burst == 3'd1) & (burst_cycle == '0);
  end

  assign slot_symbol_read = slot_flags.update & (level != 2'd3) & (burst_cycle[1:0] == 2'd0);

  // Read pipeline: A reads the row word and the decided symbols, B the
  // syndrome and coset words and the correction, D updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_flags <= '0;
      b_flags <= '0;
      c_flags <= '0;
      d_flags <= '0;
      e_last <= 1'b0;
      f_last <= 1'b0;
      decode_read <= 1'b0;
      symbol_read <= 1'b0;
      syndrome_read <= '0;
      coset_read <= 1'b0;
      coset_write <= 1'b0;
      writeback <= 1'b0;
      d_syndrome_update <= 1'b0;
    end else begin
      a_flags <= slot_flags;
      b_flags <= a_flags;
      c_flags <= b_flags;
      d_flags <= c_flags;
      e_last <= d_flags.last;
      f_last <= e_last;

      decode_read <= slot_flags.update;
      symbol_read <= slot_symbol_read;

      syndrome_read[0] <= (a_flags.decode | (a_flags.update & (a_slot.level != 2'd0))) & ~a_slot.memory;
      syndrome_read[1] <= (a_flags.decode | (a_flags.update & (a_slot.level != 2'd0))) & a_slot.memory;
      coset_read <= a_flags.update & (a_slot.level == 2'd1 || a_slot.level == 2'd2);

      coset_write <= c_flags.update & (c_slot.level != 2'd3);
      d_syndrome_update <= c_flags.update & (c_slot.level != 2'd3);
      writeback <= c_flags.update & (c_slot.level == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    a_slot <= slot;
    b_slot <= a_slot;
    c_slot <= b_slot;
    d_slot <= c_slot;

    decode_address <= {slot.frame, slot.row};
    symbol_read_address <= {slot.level, slot.frame, slot.row[5:2]};
    syndrome_read_address <= {a_slot.frame, a_slot.row};
    coset_read_address <= {a_slot.frame, a_slot.row};
    lookup_frame <= a_slot.frame;
    lookup_row <= a_slot.row;
    coset_write_address <= {c_slot.frame, c_slot.row};
    writeback_address <= {c_slot.frame, c_slot.row};
  end

  // Estimate of the row from the decided-symbol word, corrected by the outer decoder
  always_comb begin
    case (c_slot.row[1:0])
      2'd0: estimate = symbol_read_data[6:0];
      2'd1: estimate = symbol_read_data[13:7];
      2'd2: estimate = symbol_read_data[20:14];
      default: estimate = symbol_read_data[27:21];
    endcase
  end

  always_ff @(posedge clk) begin
    if (c_flags.update) begin
      update_symbol <= estimate[5:0] ^ lookup_value;
      update_fail <= estimate[6];
    end
  end

  // Syndrome word of the slot in D
  assign syndrome_word = syndrome_read_data[d_slot.memory];

  assign update_valid = d_flags.update;
  assign update_level = d_slot.level;
  assign update_first = d_flags.level4_first;
  assign update_syndrome = syndrome_word;
  assign decode_take = d_flags.first;
  assign drain_start = d_flags.last;

  // Row decoder requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= d_flags.decode;
    end
  end

  assign request_load = d_flags.decode;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(request_load),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (request_load) begin
      request_level <= d_slot.level;
      request_frame <= d_slot.frame;
      request_row <= d_slot.row;
      request_word <= syndrome_word;
    end
  end

  // Collect four estimates a word and hold a finished word until the port is free
  assign estimate_in = result_valid & (result_level != 2'd3);
  assign estimate_valid = estimate_in;
  assign word_complete = estimate_in & (result_row[1:0] == 2'd3);

  assign lane_load = estimate_in && result_row[1:0] != 2'd3;

  clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_load),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (lane_load) begin
      symbol_lane[result_row[1:0]] <= {result_fail, result_symbol};
    end
  end

  assign word_load = word_complete;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_load),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (word_load) begin
      symbol_word <= {result_fail, result_symbol, symbol_lane[2], symbol_lane[1], symbol_lane[0]};
      symbol_write_address <= {result_level, result_frame, result_row[5:2]};
    end
  end

  // Reads have fixed slots, so a write takes the next cycle without one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_write <= 1'b0;
      symbol_pending <= 1'b0;
    end else begin
      symbol_write <= (word_complete | symbol_pending) & ~slot_symbol_read;
      symbol_pending <= (word_complete | symbol_pending) & slot_symbol_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert ((word_complete && symbol_pending) !== 1'b1)
        else $error("sequencer: decided-symbol word overrun");
    end
  end

  assign symbol_write_data = {4'd0, symbol_word};

  // Level-4 results go back to the syndrome memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level4_write <= 1'b0;
    end else begin
      level4_write <= result_valid & (result_level == 2'd3);
    end
  end

  assign level4_load = result_valid && result_level == 2'd3;

  clock_gate u_level4_gate (
    .clk(clk),
    .enable(level4_load),
    .test_enable(scan_en),
    .gated_clk(level4_clk)
  );

  always_ff @(posedge level4_clk) begin
    if (level4_load) begin
      level4_address <= {result_frame, result_row};
      level4_word <= result_word;
    end
  end

  // Syndrome memory write ports. The fill memory is never the one in decode,
  // and level-4 results never meet updates, so the selects follow the roles.
  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      syndrome_write[memory] = (fill_write && fill_memory == 1'(memory))
        || (level4_write && page_memory == 1'(memory))
        || (d_syndrome_update && d_slot.memory == 1'(memory));
      if (fill_memory == 1'(memory)) begin
        syndrome_write_address[memory] = fill_address;
        syndrome_write_data[memory] = fill_word;
      end else if (level4_write) begin
        syndrome_write_address[memory] = level4_address;
        syndrome_write_data[memory] = level4_word;
      end else begin
        syndrome_write_address[memory] = {d_slot.frame, d_slot.row};
        syndrome_write_data[memory] = update_syndrome_word;
      end
    end
  end

  // Outer decoding results; a page's first solve is level 1, frame 0
  assign solved_added = solved_fail ? 4'd0 : solved_count;

  assign solved_load = solved_valid;

  clock_gate u_solved_gate (
    .clk(clk),
    .enable(solved_load),
    .test_enable(scan_en),
    .gated_clk(solved_clk)
  );

  always_ff @(posedge solved_clk) begin
    if (solved_load) begin
      if (solved_level == 2'd0 && solved_frame == 2'd0) begin
        corrected_1 <= 6'(solved_added);
        corrected_2 <= '0;
        corrected_3 <= '0;
        outer_failed <= solved_fail;
      end else begin
        case (solved_level)
          2'd0: corrected_1 <= corrected_1 + 6'(solved_added);
          2'd1: corrected_2 <= corrected_2 + 5'(solved_added);
          default: corrected_3 <= corrected_3 + 4'(solved_added);
        endcase
        outer_failed <= outer_failed | solved_fail;
      end
    end
  end

  // Load the page result after the last update, then flip the toggle
  assign result_load = e_last;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (result_load) begin
      result_data <= {failed_rows, flipped_bits, outer_failed | level4_failed, corrected_3, corrected_2, corrected_1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_toggle <= 1'b0;
    end else if (f_last) begin
      result_toggle <= ~result_toggle;
    end
  end

endmodule
