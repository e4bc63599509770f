// Row decoder
module row_decoder
  import thornbill_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic [1:0]  request_level,
  input  logic [1:0]  request_frame,
  input  logic [5:0]  request_row,
  input  logic [31:0] request_word,
  output logic        result_valid,
  output logic [1:0]  result_level,
  output logic [1:0]  result_frame,
  output logic [5:0]  result_row,
  output logic [5:0]  result_symbol,
  output logic        result_fail,
  output logic [31:0] result_word
);

  // Latency from request to locator, from locator to the last roots, and of
  // the two check stages
  localparam int LOCATOR_LATENCY = 5;
  localparam int CHIEN_LATENCY = 4 + CHIEN_CYCLES;
  localparam int ROW_DECODER_LATENCY = LOCATOR_LATENCY + CHIEN_LATENCY + 2;
  localparam int CHIEN_STAGES = 5;

  // Requests come at least CHIEN_CYCLES apart. A row's locator degree
  // therefore waits in registers that load once a row and hold for
  // CHIEN_CYCLES cycles, rather than in a shift register that moves every
  // cycle.
  localparam int LOCATOR_STAGES = (ROW_DECODER_LATENCY - 2 - LOCATOR_LATENCY) / CHIEN_CYCLES + 1;

  // Ring of request entries from stage 1 to the error sums' stage
  localparam int RING_LENGTH = ROW_DECODER_LATENCY - 3;
  localparam int POINTER_BITS = $clog2(RING_LENGTH);

  typedef struct packed {
    logic [1:0] level;
    logic [1:0] frame;
    logic [5:0] row;
    logic       history;
    logic       parity;
    gf_t        syndrome_1;
    gf_t        syndrome_3;
    gf_t        syndrome_5;
    gf_t        syndrome_7;
  } request_t;

  typedef struct packed {
    logic [2:0] degree;
    logic       degree_high;
  } locator_info_t;

  typedef gf_t [63:0] power_table_t;

  // Tabulate alpha^(multiplier n) over the positions
  function automatic power_table_t power_table(int multiplier);
    power_table_t table_value;
    for (int position = 0; position < 64; position++) begin
      table_value[position] = gf_alpha(multiplier * position);
    end
    return table_value;
  endfunction

  localparam power_table_t POWER_1 = power_table(1);
  localparam power_table_t POWER_3 = power_table(3);
  localparam power_table_t POWER_5 = power_table(5);
  localparam power_table_t POWER_7 = power_table(7);

  logic                            gated_clk;
  logic [ROW_DECODER_LATENCY:0]    row_valid;
  logic [ROW_DECODER_LATENCY-1:0]  stage_load;
  logic [ROW_DECODER_LATENCY-1:0]  stage_clk;
  logic                            row_active;
  request_t                        request_fields;
  request_t                        request_hold;
  request_t                        request_ring [RING_LENGTH];
  logic [RING_LENGTH-1:0]          ring_load;
  logic [RING_LENGTH-1:0]          ring_clk;
  logic [POINTER_BITS-1:0]         ring_pointer;
  logic [POINTER_BITS-1:0]         ring_pointer_next;
  logic                            ring_read_load;
  logic [POINTER_BITS-1:0]         ring_read;
  request_t                        ring_entry;
  logic                            request_final_load;
  locator_info_t                   locator_hold [LOCATOR_STAGES];
  logic                            locator_hold_load;
  logic                            locator_hold_clk;
  request_t                        request_final;
  locator_info_t                   locator_final;

  gf_t [4:1]                       locator;
  logic [2:0]                      locator_degree;
  logic                            locator_degree_high;
  gf_t [3:0]                       root_position;
  logic [2:0]                      root_count;
  logic                            root_overflow;

  gf_t                             root_sum_1;
  gf_t                             root_sum_3;
  gf_t                             root_sum_5;
  gf_t                             root_sum_7;
  gf_t                             error_sum_1;
  gf_t                             error_sum_3;
  gf_t                             error_sum_5;
  gf_t                             error_sum_7;
  gf_t [3:0]                       error_position;
  logic [2:0]                      error_count;
  logic                            error_overflow;
  logic                            bit_63;
  logic [2:0]                      error_total;
  logic                            reproduced;
  logic                            passed;
  gf_t                             estimate;
  logic [29:0]                     final_status;
  logic [29:0]                     result_status;

  // Clock the unit only while a row is in flight
  assign row_active = request_valid | (|row_valid[ROW_DECODER_LATENCY:1]);

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(row_active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Track each row to its result
  assign row_valid[0] = request_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid[ROW_DECODER_LATENCY:1] <= '0;
    end else begin
      row_valid[ROW_DECODER_LATENCY:1] <= row_valid[ROW_DECODER_LATENCY-1:0];
    end
  end

  // Clock each stage only for the row it takes. Every bank of stage k loads
  // while row_valid[k] is set, and the stages of one row share its gate. A
  // stage of the Chien search takes a row for CHIEN_CYCLES cycles. The
  // locator and search registers have no load enable of their own, because
  // nothing reads them between rows.
  always_comb begin
    stage_load = row_valid[ROW_DECODER_LATENCY-1:0];
    for (int stage = 0; stage < CHIEN_STAGES; stage++) begin
      stage_load[LOCATOR_LATENCY + stage] = |row_valid[LOCATOR_LATENCY + stage +: CHIEN_CYCLES];
    end
  end

  for (genvar stage = 0; stage < ROW_DECODER_LATENCY; stage++) begin : g_stage
    clock_gate u_stage_gate (
      .clk(gated_clk),
      .enable(stage_load[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // Hold the request fields
  always_comb begin
    request_fields.level = request_level;
    request_fields.frame = request_frame;
    request_fields.row = request_row;
    request_fields.history = request_word[29];
    request_fields.parity = request_word[24];
    request_fields.syndrome_1 = request_word[5:0];
    request_fields.syndrome_3 = request_word[11:6];
    request_fields.syndrome_5 = request_word[17:12];
    request_fields.syndrome_7 = request_word[23:18];
  end

  always_ff @(posedge stage_clk[0]) begin
    if (request_valid) begin
      request_hold <= request_fields;
    end
  end

  // Count unit-clock cycles round the ring
  assign ring_pointer_next = (ring_pointer == POINTER_BITS'(RING_LENGTH - 1)) ? '0 : ring_pointer + 1'b1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pointer <= '0;
    end else begin
      ring_pointer <= ring_pointer_next;
    end
  end

  // Write each request into the entry under the pointer as it leaves stage 0.
  // The unit clock runs in every cycle of a row's flight, so the pointer is
  // back at the row's entry when the row reaches the error sums' stage, and
  // the next write to that entry comes on that edge at the earliest.
  for (genvar entry = 0; entry < RING_LENGTH; entry++) begin : g_ring
    assign ring_load[entry] = row_valid[1] && ring_pointer == POINTER_BITS'(entry);

    clock_gate u_ring_gate (
      .clk(gated_clk),
      .enable(ring_load[entry]),
      .test_enable(scan_en),
      .gated_clk(ring_clk[entry])
    );

    // Each entry is a register of its own, since a memory of nine clocks
    // has no map
    request_t request_entry;

    always_ff @(posedge ring_clk[entry]) begin
      if (ring_load[entry]) begin
        request_entry <= request_hold;
      end
    end

    assign request_ring[entry] = request_entry;
  end

  // Select the row's entry a stage ahead, and hold the select between rows
  assign ring_read_load = row_valid[ROW_DECODER_LATENCY - 3];

  always_ff @(posedge stage_clk[ROW_DECODER_LATENCY - 3]) begin
    if (ring_read_load) begin
      ring_read <= ring_pointer_next;
    end
  end

  // Read entry 0 for a select past the ring, which no row makes
  always_comb begin
    ring_entry = request_ring[0];
    for (int entry = 1; entry < RING_LENGTH; entry++) begin
      if (ring_read == POINTER_BITS'(entry)) begin
        ring_entry = request_ring[entry];
      end
    end
  end

  // Take the row's request beside its error sums
  assign request_final_load = row_valid[ROW_DECODER_LATENCY - 2];

  always_ff @(posedge stage_clk[ROW_DECODER_LATENCY - 2]) begin
    if (request_final_load) begin
      request_final <= ring_entry;
    end
  end

  // Solve for the locator
  error_locator u_error_locator (
    .stage_clk(stage_clk[4:1]),
    .level(request_hold.level),
    .syndrome_1(request_hold.syndrome_1),
    .syndrome_3(request_hold.syndrome_3),
    .syndrome_5(request_hold.syndrome_5),
    .syndrome_7(request_hold.syndrome_7),
    .locator(locator),
    .degree(locator_degree),
    .degree_high(locator_degree_high)
  );

  // One gate serves the locator holds of every stage, so that the holds keep
  // a single clock
  always_comb begin
    locator_hold_load = 1'b0;
    for (int stage = 0; stage < LOCATOR_STAGES; stage++) begin
      locator_hold_load |= row_valid[LOCATOR_LATENCY + stage * CHIEN_CYCLES];
    end
  end

  clock_gate u_locator_hold_gate (
    .clk(gated_clk),
    .enable(locator_hold_load),
    .test_enable(scan_en),
    .gated_clk(locator_hold_clk)
  );

  always_ff @(posedge locator_hold_clk) begin
    if (row_valid[LOCATOR_LATENCY]) begin
      locator_hold[0].degree <= locator_degree;
      locator_hold[0].degree_high <= locator_degree_high;
    end
    for (int stage = 1; stage < LOCATOR_STAGES; stage++) begin
      if (row_valid[LOCATOR_LATENCY + stage * CHIEN_CYCLES]) begin
        locator_hold[stage] <= locator_hold[stage - 1];
      end
    end
  end

  assign locator_final = locator_hold[LOCATOR_STAGES - 1];

  // Search for the roots
  chien_array u_chien_array (
    .stage_clk(stage_clk[LOCATOR_LATENCY +: CHIEN_STAGES]),
    .load(row_valid[LOCATOR_LATENCY]),
    .locator(locator),
    .root_position(root_position),
    .root_count(root_count),
    .root_overflow(root_overflow)
  );

  // Sum the powers of the roots found
  always_comb begin
    root_sum_1 = '0;
    root_sum_3 = '0;
    root_sum_5 = '0;
    root_sum_7 = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (3'(slot) < root_count) begin
        root_sum_1 = root_sum_1 ^ POWER_1[root_position[slot]];
        root_sum_3 = root_sum_3 ^ POWER_3[root_position[slot]];
        root_sum_5 = root_sum_5 ^ POWER_5[root_position[slot]];
        root_sum_7 = root_sum_7 ^ POWER_7[root_position[slot]];
      end
    end
  end

  always_ff @(posedge stage_clk[ROW_DECODER_LATENCY - 2]) begin
    error_sum_1 <= root_sum_1;
    error_sum_3 <= root_sum_3;
    error_sum_5 <= root_sum_5;
    error_sum_7 <= root_sum_7;
    error_position <= root_position;
    error_count <= root_count;
    error_overflow <= root_overflow;
  end

  // Check the errors found and form the estimate
  always_comb begin
    // The bit-63 rule always reproduces p
    bit_63 = error_count[0] ^ request_final.parity;
    error_total = error_count + {2'b0, bit_63};

    reproduced = (error_sum_1 == request_final.syndrome_1);
    if (request_final.level >= 2'd1 && error_sum_3 != request_final.syndrome_3) begin
      reproduced = 1'b0;
    end
    if (request_final.level >= 2'd2 && error_sum_5 != request_final.syndrome_5) begin
      reproduced = 1'b0;
    end
    if (request_final.level >= 2'd3 && error_sum_7 != request_final.syndrome_7) begin
      reproduced = 1'b0;
    end

    passed = !locator_final.degree_high
             && !error_overflow
             && error_count == locator_final.degree
             && error_total <= {1'b0, request_final.level} + 3'd1
             && reproduced;

    case (request_final.level)
      2'd0: estimate = request_final.syndrome_3 ^ (passed ? error_sum_3 : '0);
      2'd1: estimate = request_final.syndrome_5 ^ (passed ? error_sum_5 : '0);
      2'd2: estimate = request_final.syndrome_7 ^ (passed ? error_sum_7 : '0);
      default: estimate = '0;
    endcase

    final_status = '0;
    if (request_final.level == 2'd3) begin
      final_status[29] = request_final.history;
      final_status[28] = !passed;
      if (passed) begin
        final_status[27:25] = error_count;
        final_status[24] = bit_63;
        final_status[23:0] = error_position;
      end
    end
  end

  assign result_valid = row_valid[ROW_DECODER_LATENCY];
  assign result_word = {2'b00, result_status};

  always_ff @(posedge stage_clk[ROW_DECODER_LATENCY - 1]) begin
    if (row_valid[ROW_DECODER_LATENCY - 1]) begin
      result_level <= request_final.level;
      result_frame <= request_final.frame;
      result_row <= request_final.row;
      result_symbol <= estimate;
      result_fail <= !passed;
      result_status <= final_status;
    end
  end

endmodule
