// Chien search array
module chien_array
  import thornbill_pkg::*;
(
  input  logic [4:0]     stage_clk,
  input  logic           load,
  input  gf_t [4:1]      locator,
  output gf_t [3:0]      root_position,
  output logic [2:0]     root_count,
  output logic           root_overflow
);

  localparam int CYCLE_BITS = (CHIEN_CYCLES > 1) ? $clog2(CHIEN_CYCLES) : 1;
  localparam int PAIRS = CHIEN_POSITIONS / 2;
  localparam int PAIRS_PER_COPY = 4;
  localparam int COPIES = PAIRS / PAIRS_PER_COPY;
  localparam int COPIES_PER_STEP = (COPIES < 8) ? COPIES : 8;
  localparam int STEP_REGISTERS = COPIES / COPIES_PER_STEP;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = CHIEN_POSITIONS / GROUP_SIZE;

  // Stages of the search, each on its own gated clock
  localparam int STEP_STAGE = 0;
  localparam int COPY_STAGE = 1;
  localparam int HIT_STAGE = 2;
  localparam int GROUP_STAGE = 3;
  localparam int FOUND_STAGE = 4;

  // Roots found in a range of positions, in ascending order. Count 5 stands
  // for five or more, and every slot at or above the count holds zero.
  typedef struct packed {
    logic [2:0] count;
    gf_t [3:0]  position;
  } roots_t;

  typedef struct packed {
    logic [2:0]  count;
    logic [3:0][2:0] index;
  } group_roots_t;

  typedef gf_t [4:1] scale_t;

  // alpha^(-k distance) for k = 1 to 4
  function automatic scale_t scale_set(int distance);
    scale_t value;
    for (int k = 1; k <= 4; k++) begin
      value[k] = gf_alpha(-k * distance);
    end
    return value;
  endfunction

  localparam scale_t STEP_SCALE = scale_set(CHIEN_POSITIONS);
  localparam scale_t NEXT_POSITION_SCALE = scale_set(1);

  function automatic roots_t merge_roots(roots_t lower, roots_t upper);
    roots_t merged;
    logic [3:0] total;

    total = {1'b0, lower.count} + {1'b0, upper.count};
    merged.count = (total > 4'd5) ? 3'd5 : total[2:0];
    for (int slot = 0; slot < 4; slot++) begin
      merged.position[slot] = lower.position[slot];
      for (int taken = 0; taken <= slot; taken++) begin
        if (lower.count == 3'(taken)) begin
          merged.position[slot] = upper.position[slot - taken];
        end
      end
    end
    return merged;
  endfunction

  function automatic roots_t single_root(logic hit, gf_t position);
    roots_t value;
    value = '0;
    value.count = {2'b0, hit};
    value.position[0] = hit ? position : '0;
    return value;
  endfunction

  // Collect one group of eight evaluators as a tree of merges
  function automatic group_roots_t collect_group(logic [GROUP_SIZE-1:0] hits);
    roots_t pairs [4];
    roots_t quads [2];
    roots_t whole;
    group_roots_t value;

    for (int pair = 0; pair < 4; pair++) begin
      pairs[pair] = merge_roots(single_root(hits[2 * pair], gf_t'(2 * pair)),
                                single_root(hits[2 * pair + 1], gf_t'(2 * pair + 1)));
    end
    for (int quad = 0; quad < 2; quad++) begin
      quads[quad] = merge_roots(pairs[2 * quad], pairs[2 * quad + 1]);
    end
    whole = merge_roots(quads[0], quads[1]);

    value.count = whole.count;
    for (int slot = 0; slot < 4; slot++) begin
      value.index[slot] = whole.position[slot][2:0];
    end
    return value;
  endfunction

  gf_t [4:1]                locator_step [STEP_REGISTERS];
  gf_t [4:1]                locator_copy [COPIES];
  logic [CYCLE_BITS-1:0]    step_cycle;
  logic [CYCLE_BITS-1:0]    copy_cycle;
  logic [CYCLE_BITS-1:0]    hit_cycle;
  logic [CYCLE_BITS-1:0]    group_cycle;
  logic [CHIEN_POSITIONS-1:0] hit_next;
  logic [CHIEN_POSITIONS-1:0] hit;
  group_roots_t             group_roots [GROUPS];
  roots_t                   cycle_roots;
  roots_t                   found;

  // Step the locator through the Chien cycles. Each step register feeds up to
  // eight copies, and each copy four pairs of evaluators, whose inputs the
  // layout buffers to the fanout limit. Registers clocked at every row cost
  // more than buffers that switch only with the locator's bits. The copies of
  // one step register hold equal values, and synthesis must keep them apart.
  //
  // Each stage clock runs only while a row passes the stage, so the registers
  // hold between rows and the evaluators behind the copies stay still.
  for (genvar set = 0; set < STEP_REGISTERS; set++) begin : g_step
    if (CHIEN_CYCLES > 1) begin : g_stepping
      always_ff @(posedge stage_clk[STEP_STAGE]) begin
        for (int k = 1; k <= 4; k++) begin
          if (load) begin
            locator_step[set][k] <= locator[k];
          end else begin
            locator_step[set][k] <= gf_mul(locator_step[set][k], STEP_SCALE[k]);
          end
        end
      end
    end else begin : g_loading
      always_ff @(posedge stage_clk[STEP_STAGE]) begin
        locator_step[set] <= locator;
      end
    end
  end

  // Track the Chien cycle down the pipeline
  if (CHIEN_CYCLES > 1) begin : g_cycle
    always_ff @(posedge stage_clk[STEP_STAGE]) begin
      if (load) begin
        step_cycle <= '0;
      end else begin
        step_cycle <= step_cycle + 1'b1;
      end
    end

    always_ff @(posedge stage_clk[COPY_STAGE]) begin
      copy_cycle <= step_cycle;
    end

    always_ff @(posedge stage_clk[HIT_STAGE]) begin
      hit_cycle <= copy_cycle;
    end

    always_ff @(posedge stage_clk[GROUP_STAGE]) begin
      group_cycle <= hit_cycle;
    end
  end else begin : g_single_cycle
    assign step_cycle = '0;
    assign copy_cycle = '0;
    assign hit_cycle = '0;
    assign group_cycle = '0;
  end

  always_ff @(posedge stage_clk[COPY_STAGE]) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      locator_copy[copy] <= locator_step[copy / COPIES_PER_STEP];
    end
  end

  // Evaluate Lambda(alpha^-n) at n = c P + 2 pair and the position above it.
  // The lower evaluator's terms are shared with the upper one, so each copy
  // bit drives only the lower evaluators' constant multipliers.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_evaluator
    localparam scale_t LOWER_SCALE = scale_set(2 * pair);

    gf_t [4:1] term;
    gf_t       lower_sum;
    gf_t       upper_sum;

    always_comb begin
      lower_sum = 6'd1;
      upper_sum = 6'd1;
      for (int k = 1; k <= 4; k++) begin
        term[k] = gf_mul(locator_copy[pair / PAIRS_PER_COPY][k], LOWER_SCALE[k]);
        lower_sum = lower_sum ^ term[k];
        upper_sum = upper_sum ^ gf_mul(term[k], NEXT_POSITION_SCALE[k]);
      end
    end

    assign hit_next[2 * pair] = (lower_sum == '0);

    // Position 63 would repeat position 0
    if (2 * pair + 1 == CHIEN_POSITIONS - 1) begin : g_last
      assign hit_next[2 * pair + 1] = (upper_sum == '0) && (copy_cycle != CYCLE_BITS'(CHIEN_CYCLES - 1));
    end else begin : g_inner
      assign hit_next[2 * pair + 1] = (upper_sum == '0);
    end
  end

  always_ff @(posedge stage_clk[HIT_STAGE]) begin
    hit <= hit_next;
  end

  // Collect the roots of each group
  always_ff @(posedge stage_clk[GROUP_STAGE]) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_roots[group] <= collect_group(hit[group * GROUP_SIZE +: GROUP_SIZE]);
    end
  end

  // Merge the groups and add them to the roots of earlier cycles
  always_comb begin
    roots_t nodes [GROUPS];

    for (int group = 0; group < GROUPS; group++) begin
      nodes[group] = '0;
      nodes[group].count = group_roots[group].count;
      for (int slot = 0; slot < 4; slot++) begin
        if (3'(slot) < group_roots[group].count) begin
          nodes[group].position[slot] = gf_t'(int'(group_cycle) * CHIEN_POSITIONS + group * GROUP_SIZE)
                                        | gf_t'(group_roots[group].index[slot]);
        end
      end
    end

    for (int width = GROUPS; width > 1; width = width / 2) begin
      for (int node = 0; node < width / 2; node++) begin
        nodes[node] = merge_roots(nodes[2 * node], nodes[2 * node + 1]);
      end
    end
    cycle_roots = nodes[0];
  end

  always_ff @(posedge stage_clk[FOUND_STAGE]) begin
    if (group_cycle == '0) begin
      found <= cycle_roots;
    end else begin
      found <= merge_roots(found, cycle_roots);
    end
  end

  assign root_position = found.position;
  assign root_count = (found.count > 3'd4) ? 3'd4 : found.count;
  assign root_overflow = (found.count > 3'd4);

endmodule
