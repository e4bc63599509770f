// Thornbill-ECC top-level testbench
module thornbill_ecc_tb;

  import thornbill_pkg::CHIEN_POSITIONS;
  import thornbill_pkg::PAGE_PERIOD;
  import thornbill_pkg::DECODE_CYCLES;
  import thornbill_reference_pkg::*;
  import thornbill_stimulus_pkg::*;

  // Schedule figures. The tail is the RTL's own, measured at each P, and every row of every page must leave
  // exactly LATENCY cycles after it arrived.
  localparam int TAIL_P16 = 9;
  localparam int TAIL_P32 = 9;
  localparam int TAIL_P64 = 9;
  localparam int BUILT_TAIL = (CHIEN_POSITIONS == 16) ? TAIL_P16 : (CHIEN_POSITIONS == 32) ? TAIL_P32 : TAIL_P64;
  localparam int LATENCY = thornbill_pkg::PAGE_ROWS + DECODE_CYCLES + BUILT_TAIL;
  localparam int RESULT_EARLIEST = PAGE_ROWS - 1 + DECODE_CYCLES;
  localparam int SETTLE_CYCLES = 64;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PAGE_STATUS = 12'h008;
  localparam logic [11:0] PAGE_COUNT = 12'h00C;
  localparam logic [11:0] UNCORR_COUNT = 12'h010;
  localparam logic [11:0] FRAMING_COUNT = 12'h014;
  localparam logic [11:0] LEVEL1_COUNT = 12'h018;
  localparam logic [11:0] LEVEL2_COUNT = 12'h01C;
  localparam logic [11:0] LEVEL3_COUNT = 12'h020;
  localparam logic [11:0] LEVEL4_COUNT = 12'h024;
  localparam logic [11:0] CLEAR = 12'h028;
  localparam logic [11:0] FAILED_ROWS = 12'h02C;
  localparam logic [11:0] REFRESH_THRESHOLD = 12'h030;
  localparam logic [11:0] MBIST_CTRL = 12'h034;
  localparam logic [11:0] MBIST_STATUS = 12'h038;
  localparam logic [11:0] MBIST_FAILURE = 12'h03C;
  localparam logic [11:0] MBIST_FAIL_BITS = 12'h040;

  localparam logic [4:0] ENABLE = 5'b00001;
  localparam logic [4:0] IRQ_PAGE = 5'b00010;
  localparam logic [4:0] IRQ_UNCORRECTABLE = 5'b00100;
  localparam logic [4:0] IRQ_FRAMING = 5'b01000;
  localparam logic [4:0] IRQ_REFRESH = 5'b10000;
  localparam logic [5:0] IRQ_MBIST = 6'b100000;
  localparam logic [3:0] PAGE_DONE = 4'b0001;
  localparam logic [3:0] UNCORRECTABLE = 4'b0010;
  localparam logic [3:0] FRAMING_ERROR = 4'b0100;
  localparam logic [3:0] REFRESH = 4'b1000;
  localparam logic [4:0] MBIST_DONE = 5'b10000;

  // MBIST_STATUS fields
  localparam logic [31:0] TEST_BUSY = 32'h01;
  localparam logic [31:0] TEST_DONE = 32'h02;
  localparam logic [31:0] TEST_FAIL = 32'h04;
  localparam logic [31:0] TEST_ABORTED = 32'h08;
  localparam logic [31:0] TEST_REFUSED = 32'h10;
  localparam logic [31:0] TEST_FLAGS = 32'h1F;

  // Counter slots in the register model
  localparam int PAGES = 0;
  localparam int UNCORRECTABLE_PAGES = 1;
  localparam int FRAMING_ERRORS = 2;
  localparam int LEVEL1 = 3;
  localparam int LEVEL2 = 4;
  localparam int LEVEL3 = 5;
  localparam int LEVEL4 = 6;

  // Offset pclk so that none of its edges meets an edge of clk
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 3.3;

  // Clocks
  real clk_period = 7.5;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int cycle = 0;
  int pcycle = 0;
  real clk_origin = 0.0;

  // Ports
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_ready;
  logic        out_valid;
  logic        out_first;
  logic [63:0] out_data;
  logic [15:0] out_status;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  thornbill_ecc dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_data(out_data),
    .out_status(out_status),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  int seed = 1;
  int failures = 0;
  logic core_checks = 1'b0;
  logic apb_checks = 1'b0;
  page_source source;

  // Input model
  logic transferred = 1'b0;
  logic page_open = 1'b0;
  int page_rows = 0;
  page_item filling;
  int last_complete_t0 = -1;
  int release_cycle = 0;
  int reset_cycle = -1;
  int last_framing_cycle = -1000;
  int framing_seen = 0;
  int pages_accepted = 0;
  logic enable_now = 1'b0;
  page_item offered;
  int enable_rise_cycle = 0;
  int enable_fall_cycle = 0;

  // Output model
  page_item out_queue [$];
  int latency = -1;
  int pages_on_time = 0;
  int pages_out = 0;
  int page_starts [$];

  // Register model
  logic [5:0]  model_ctrl = '0;
  logic [4:0]  model_status = '0;
  logic [31:0] model_count [7];
  logic [31:0] model_page_status = '0;
  logic [31:0] model_failed_rows = '0;
  logic [10:0] model_threshold = '0;
  logic [4:0]  clear_after_result = '0;
  real         threshold_times [$];
  logic [10:0] threshold_values [$];
  int          refresh_asked = 0;
  int          refresh_on_failed_rows = 0;
  int          refresh_declined = 0;
  page_item result_queue [$];
  page_item ambiguous_queue [$];
  int framing_queue [$];
  int apb_release_pcycle = 0;
  int apb_access_cycles = 0;
  real last_completion_time = 0.0;
  real irq_rise_time = 0.0;
  int irq_rises = 0;
  logic irq_seen = 1'b0;
  logic irq_wrong = 1'b0;
  logic [4:0] snapshot_status = '0;
  logic [5:0] snapshot_ctrl = '0;
  logic snapshot_known = 1'b0;
  logic presetn_before = 1'b0;

  // Memory test model. A whole test takes MBIST_CYCLES clk cycles from the START write to BUSY falling, checked
  // within MBIST_CYCLES_MARGIN. The answer to a taken START is applied when the bench has seen it.
  localparam int MBIST_CYCLES = 20600;
  localparam int MBIST_CYCLES_MARGIN = 206;
  localparam int MBIST_TAKE_CYCLES = 16;
  logic [31:0] model_mbist_status = '0;
  logic [31:0] model_mbist_failure = '0;
  logic [31:0] model_mbist_fail_bits = '0;
  logic mbist_in_flight = 1'b0;
  real  mbist_start_time = 0.0;
  int   mbist_start_cycle = 0;
  logic mbist_orphan = 1'b0;
  int   mbist_orphan_cycle = 0;
  int   mbist_answer_cycle = -1000;
  int   mbist_first_ready = -1;
  real  core_reset_time = 0.0;

  // Report a failed check
  function automatic void fail(string message);
    failures++;
    $display("ERROR cycle %0d pclk %0d: %s", cycle, pcycle, message);
    if (failures >= 12) begin
      $display("BENCH FAIL %0d checks failed in %s", failures, test_name);
      $finish;
    end
  endfunction

  function automatic string page_label(page_item page);
    return $sformatf("%s (page %0d, t0 %0d)", page.name, page.number, page.t0);
  endfunction

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 7.5;
    end
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // Hold pclk in scan capture, where clk runs the APB
  logic pclk_stopped = 1'b0;

  initial begin
    if ($test$plusargs("test=test_mode")) begin
      wait (0);
    end
    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = !pclk_stopped;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (cycle == 0) begin
      clk_origin = $realtime;
    end
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    pcycle <= pcycle + 1;
  end

  // Time of the clk edge that ends cycle k
  function automatic real edge_time(int k);
    return clk_origin + real'(k) * clk_period;
  endfunction

  // Cycle whose ending clk edge is nearest to a time
  function automatic int cycle_at(real at);
    return int'((at - clk_origin) / clk_period + 0.5);
  endfunction

  // Register model updates

  function automatic void model_clear_counters();
    for (int k = 0; k < 7; k++) begin
      model_count[k] = '0;
    end
  endfunction

  function automatic logic result_certain(page_item page, int now);
    return now >= page.t0 + LATENCY + SETTLE_CYCLES;
  endfunction

  // Keep each REFRESH_THRESHOLD value with the time of the edge that wrote it
  function automatic void log_threshold(real edge_ns, logic [10:0] value);
    model_threshold = value;
    threshold_times.push_back(edge_ns);
    threshold_values.push_back(value);
  endfunction

  function automatic logic [10:0] threshold_before(real edge_ns);
    logic [10:0] value;
    value = '0;
    foreach (threshold_times[k]) begin
      if (threshold_times[k] < edge_ns - 0.1) begin
        value = threshold_values[k];
      end
    end
    return value;
  endfunction

  function automatic int page_corrections(page_item page);
    return int'(page.figures.status[5:0]) + int'(page.figures.status[10:6]) + int'(page.figures.status[14:11])
      + int'(page.figures.flipped);
  endfunction

  // The threshold held before the edge that loads the page's result. Where the test has not timed that edge,
  // the threshold must not change while the result may load.
  function automatic logic [10:0] judged_threshold(page_item page);
    real first;
    real last;
    if (page.load_time >= 0.0) begin
      return threshold_before(page.load_time);
    end
    first = edge_time(page.t0 + RESULT_EARLIEST);
    last = edge_time(page.t0 + LATENCY + SETTLE_CYCLES);
    foreach (threshold_times[k]) begin
      if (threshold_times[k] > first - 0.1 && threshold_times[k] < last + 0.1) begin
        fail($sformatf("bench: REFRESH_THRESHOLD written at %0.2f ns, while the result of %s may load",
          threshold_times[k], page_label(page)));
      end
    end
    return threshold_before(first);
  endfunction

  function automatic void apply_result(page_item page);
    logic [10:0] threshold;
    logic reached;
    logic failed;
    logic asked;
    string verdict;
    threshold = judged_threshold(page);
    reached = page_corrections(page) >= int'(threshold);
    failed = page.figures.failed_rows != '0;
    asked = threshold != '0 && !page.figures.status[15] && (reached || failed);
    if (asked) begin
      model_status = model_status | REFRESH;
    end
    if (threshold != '0) begin
      refresh_asked += int'(asked);
      refresh_on_failed_rows += int'(asked && !reached);
      refresh_declined += int'(!asked);
    end
    if (threshold != '0 || page.load_time >= 0.0) begin
      verdict = !asked ? "no refresh" : reached ? "asks for a refresh" : "asks for a refresh on its failed rows";
      if (page.figures.status[15]) begin
        verdict = "uncorrectable, no refresh";
      end
      $display("cycle %0d: %s, %0d corrections, %0d failed rows, threshold %0d: %s", cycle, page_label(page),
        page_corrections(page), page.figures.failed_rows, threshold, verdict);
    end
    model_count[PAGES] += 1;
    model_count[UNCORRECTABLE_PAGES] += 32'(page.figures.status[15]);
    model_count[LEVEL1] += 32'(page.figures.status[5:0]);
    model_count[LEVEL2] += 32'(page.figures.status[10:6]);
    model_count[LEVEL3] += 32'(page.figures.status[14:11]);
    model_count[LEVEL4] += 32'(page.figures.flipped);
    model_page_status = {5'd0, page.figures.flipped, page.figures.status};
    model_failed_rows = {23'd0, page.figures.failed_rows};
    model_status = model_status | PAGE_DONE;
    if (page.figures.status[15]) begin
      model_status = model_status | UNCORRECTABLE;
    end
    model_status = model_status & ~clear_after_result;
    clear_after_result = '0;
  endfunction

  // Apply the events that have surely reached the registers. A result is
  // certain 64 cycles after its page starts to leave, and never earlier than
  // its decode can end; between the two, register and irq checks wait.
  function automatic void settle(int now);
    while (result_queue.size() > 0 && result_certain(result_queue[0], now)) begin
      apply_result(result_queue.pop_front());
    end
    while (framing_queue.size() > 0 && now - framing_queue[0] >= SETTLE_CYCLES) begin
      void'(framing_queue.pop_front());
      model_count[FRAMING_ERRORS] += 1;
      model_status = model_status | FRAMING_ERROR;
    end
  endfunction

  // An event may be on its way to the registers within the next margin cycles
  function automatic logic unsettled(int now, int margin);
    foreach (result_queue[k]) begin
      if (now + margin >= result_queue[k].t0 + RESULT_EARLIEST && !result_certain(result_queue[k], now)) begin
        return 1'b1;
      end
    end
    return framing_queue.size() > 0 || ambiguous_queue.size() > 0 || mbist_in_flight;
  endfunction

  // Memory test model

  // Whether the core may still run a test whose answer presetn dropped: 0 no, 1 yes, 2 perhaps
  function automatic int mbist_orphan_state(int now);
    if (!mbist_orphan) begin
      return 0;
    end
    if (now < mbist_orphan_cycle + MBIST_CYCLES - MBIST_CYCLES_MARGIN) begin
      return 1;
    end
    if (now < mbist_orphan_cycle + MBIST_CYCLES + MBIST_CYCLES_MARGIN) begin
      return 2;
    end
    mbist_orphan = 1'b0;
    return 0;
  endfunction

  // A write of 1 to START, on the edge that completes it. Every such write ends in one MBIST_DONE: at once
  // when the registers refuse it, else with the core's answer.
  function automatic void mbist_start_model();
    int orphan;
    logic core_reset_seen;
    orphan = mbist_orphan_state(cycle);
    if (orphan == 2) begin
      fail("bench: START written while the core may or may not still run the test that presetn cut off");
    end
    core_reset_seen = !rst_n || real'(cycle - release_cycle) * clk_period < 4.0 * PCLK_PERIOD;
    if (rst_n && core_reset_seen) begin
      fail("bench: START written while the release of rst_n crosses into the APB domain");
    end
    if (model_ctrl[0] || model_mbist_status[0] || orphan != 0 || core_reset_seen) begin
      model_mbist_status = model_mbist_status | TEST_REFUSED;
      model_status = model_status | MBIST_DONE;
      $display("cycle %0d: START refused in the registers (ENABLE %0d, BUSY %0d, core still running %0d, core reset %0d)",
        cycle, model_ctrl[0], model_mbist_status[0], orphan != 0, core_reset_seen);
    end else begin
      model_mbist_status = (model_mbist_status & ~TEST_FLAGS) | TEST_BUSY;
      model_status = model_status & ~MBIST_DONE;
      mbist_in_flight = 1'b1;
      mbist_start_time = last_completion_time;
      mbist_start_cycle = cycle;
      mbist_first_ready = -1;
`ifdef THORNBILL_MBIST_PROBES
      probe_restart();
`endif
      $display("cycle %0d: START taken", cycle);
    end
  endfunction

  // in_ready may be held low by a test in the core, and for eight cycles after its answer was seen
  function automatic logic mbist_holds_input(int k);
    return mbist_in_flight || mbist_orphan_state(k) != 0 || k < mbist_answer_cycle + 8;
  endfunction

  // Input monitor and model

  // Allow six clk cycles for ENABLE to cross, and eight before in_ready must follow it
  function automatic logic enable_seen_recently(int k);
    return enable_now || k - enable_fall_cycle <= 6;
  endfunction

  function automatic logic period_elapsed(int k);
    return last_complete_t0 < 0 || k - last_complete_t0 >= PAGE_PERIOD;
  endfunction

  function automatic void framing_event(int k, string reason);
    if (k - last_framing_cycle >= 8) begin
      framing_queue.push_back(k);
    end
    last_framing_cycle = k;
    framing_seen++;
    $display("cycle %0d: framing error (%s)", k, reason);
  endfunction

  function automatic void complete_page(int k);
    page_item page;
    page = filling;
    page.predict();
    if (page.case_mismatches() != 0) begin
      fail($sformatf("reference decoder and case file disagree on %s", page_label(page)));
    end
    if (page.must_flag && !(page.figures.status[15] && page.expected[page.flag_row] == page.received[page.flag_row])) begin
      fail($sformatf("reference decoder does not flag %s and keep row %0d as received", page_label(page),
        page.flag_row));
    end
    last_complete_t0 = page.t0;
    pages_accepted++;
    page_starts.push_back(page.t0);
    out_queue.push_back(page);
    result_queue.push_back(page);
    $display("cycle %0d: accepted %s, status %04h, flipped %0d, failed rows %0d", k, page_label(page),
      page.figures.status, page.figures.flipped, page.figures.failed_rows);
  endfunction

  always @(posedge clk) begin
    logic transfer;
    int k;
    k = cycle;
    transfer = in_valid && in_ready;
    transferred <= transfer;
    if (core_checks && mbist_in_flight && in_ready === 1'b1 && k >= mbist_start_cycle + MBIST_TAKE_CYCLES
        && mbist_first_ready < 0) begin
      mbist_first_ready = k;
    end
    if (core_checks) begin
      if ($isunknown(in_ready)) begin
        fail("in_ready is unknown");
      end else if (!rst_n || k <= release_cycle + 2) begin
        if (in_ready) begin
          fail("in_ready is 1 during or just after the core reset");
        end
      end else if (page_open) begin
        if (!in_ready) begin
          fail($sformatf("in_ready fell inside %s at row %0d", page_label(filling), page_rows));
        end
      end else begin
        if (in_ready && !(enable_seen_recently(k) && period_elapsed(k))) begin
          fail($sformatf("in_ready is 1 outside a page with enable %0d, %0d cycles after the last complete page",
            enable_now, k - last_complete_t0));
        end
        if (!in_ready && enable_now && k - enable_rise_cycle >= 8 && k - release_cycle >= 8 && period_elapsed(k)
            && !mbist_holds_input(k)) begin
          fail("in_ready is 0 although the block is enabled, out of reset and a page period has passed");
        end
      end
    end

    // Framing
    if (rst_n && core_checks) begin
      if (page_open && !transfer) begin
        framing_event(k, "gap inside a page");
        page_open = 1'b0;
      end
      if (transfer) begin
        if (in_first) begin
          if (page_open) begin
            framing_event(k, $sformatf("in_first on row %0d", page_rows));
          end
          if (offered != null && offered.received[0] == in_data) begin
            filling = offered;
          end else begin
            filling = new("unplanned page");
          end
          filling.t0 = k;
          filling.received[0] = in_data;
          page_rows = 1;
          page_open = 1'b1;
        end else if (page_open) begin
          if (filling.received[page_rows] != in_data) begin
            filling = copy_page(filling, page_rows);
          end
          filling.received[page_rows] = in_data;
          page_rows++;
          if (page_rows == PAGE_ROWS) begin
            page_open = 1'b0;
            complete_page(k);
          end
        end
      end
    end
  end

  // A page whose rows differ from the plan is checked against the reference alone
  function automatic page_item copy_page(page_item page, int rows);
    page_item copy;
    copy = new("altered page");
    copy.t0 = page.t0;
    for (int row = 0; row < rows; row++) begin
      copy.received[row] = page.received[row];
    end
    return copy;
  endfunction

  // Hold the first row of the page at the head of the queue to the built latency
  function automatic void check_latency(page_item page, int m);
    int seen;
    seen = m - page.t0;
    if (out_valid === 1'b1 && out_first === 1'b1) begin
      if (latency < 0) begin
        latency = seen;
        $display("FIGURE latency_cycles %0d", latency);
      end
      $display("cycle %0d: first row of %s left after %0d cycles", m, page_label(page), seen);
      if (seen != LATENCY) begin
        fail($sformatf("latency: first row of %s left after %0d cycles, not %0d", page_label(page), seen, LATENCY));
      end else begin
        pages_on_time++;
      end
    end else if (seen == LATENCY) begin
      fail($sformatf("latency: first row of %s had not left after %0d cycles", page_label(page), LATENCY));
    end
  endfunction

  // Output monitor. Inputs change and outputs are sampled on the falling edge
  // of each clock, so that no check races the design's own edge.

  always @(negedge clk) begin
    int m;
    int index;
    page_item page;
    logic expect_valid;
    logic expect_first;
    logic [63:0] expect_data;
    logic [15:0] expect_status;
    m = cycle;
    if (core_checks && m != reset_cycle) begin
      expect_valid = 1'b0;
      expect_first = 1'b0;
      expect_data = '0;
      expect_status = '0;
      page = null;
      index = 0;
      if (out_queue.size() > 0) begin
        page = out_queue[0];
        check_latency(page, m);
        index = m - LATENCY - page.t0;
        if (index >= 0 && index < PAGE_ROWS) begin
          expect_valid = 1'b1;
          expect_first = index == 0;
          expect_data = page.expected[index];
          expect_status = page.figures.status;
        end
      end
      if ($isunknown({out_valid, out_first, out_data, out_status})) begin
        fail("east port outputs are unknown");
      end else if (out_valid != expect_valid || out_first != expect_first || out_data != expect_data
          || out_status != expect_status) begin
        fail($sformatf("east port: expected valid %0d first %0d data %h status %h, seen %0d %0d %h %h%s",
          expect_valid, expect_first, expect_data, expect_status, out_valid, out_first, out_data, out_status,
          page == null ? "" : $sformatf(" (%s row %0d)", page_label(page), index)));
      end
      if (page != null && expect_valid && index == PAGE_ROWS - 1) begin
        void'(out_queue.pop_front());
        pages_out++;
        check_output_page(page);
      end
    end
  end

  // Check a correctable page against the code itself, apart from the reference
  function automatic void check_output_page(page_item page);
    int faults;
    if (page.within_capacity && (page.figures.status[15] || page.expected != page.clean)) begin
      fail($sformatf("reference decoder does not restore %s, which is within the correction capacity",
        page_label(page)));
    end
    if (!page.figures.status[15]) begin
      faults = reference_decoder::code_page_faults(page.expected);
      if (faults != 0) begin
        fail($sformatf("%s is marked correctable but leaves %0d code faults", page_label(page), faults));
      end
    end
    $display("cycle %0d: %s left, status %04h", cycle, page_label(page), page.figures.status);
  endfunction

  // APB and interrupt monitors

  function automatic logic address_error(logic write, logic [11:0] address);
    if (address[1:0] != 2'b00 || address > MBIST_FAIL_BITS) begin
      return 1'b1;
    end
    if (write) begin
      return !(address == CTRL || address == STATUS || address == CLEAR || address == REFRESH_THRESHOLD
        || address == MBIST_CTRL);
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] unused_bits(logic [11:0] address);
    case (address)
      CTRL: return 32'hFFFF_FFC0;
      STATUS: return 32'hFFFF_FFE0;
      REFRESH_THRESHOLD: return 32'hFFFF_F800;
      PAGE_STATUS: return 32'hF800_0000;
      FAILED_ROWS: return 32'hFFFF_FE00;
      CLEAR: return 32'hFFFF_FFFF;
      MBIST_CTRL: return 32'hFFFF_FFFF;
      MBIST_STATUS: return 32'hF800_FFE0;
      MBIST_FAILURE: return 32'hFFFF_0E00;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // Check one rising edge of the APB clock. The wait-state count is not checked while timed is 0, because a
  // reset release may still delay pready then.
  function automatic void check_apb_edge(logic timed);
    if ($isunknown({pready, irq})) begin
      fail("pready or irq is unknown");
    end else if (!presetn) begin
      if (pready) begin
        fail("pready is 1 while presetn is asserted");
      end
      apb_access_cycles = 0;
    end else if (psel && penable) begin
      apb_access_cycles++;
      if (pready) begin
        if (apb_access_cycles != 2 && timed) begin
          fail($sformatf("transfer completed after %0d access cycles", apb_access_cycles));
        end
        if ($isunknown(pslverr) || pslverr != address_error(pwrite, paddr)) begin
          fail($sformatf("pslverr %b for %s of %03h", pslverr, pwrite ? "write" : "read", paddr));
        end
        if (!pwrite) begin
          if ($isunknown(prdata)) begin
            fail($sformatf("prdata unknown for %03h", paddr));
          end else if (address_error(1'b0, paddr) && prdata != '0) begin
            fail($sformatf("failed read of %03h returned %h", paddr, prdata));
          end else if ((prdata & unused_bits(paddr)) != '0) begin
            fail($sformatf("unused bits of %03h read as %h", paddr, prdata));
          end
        end
        apb_access_cycles = 0;
      end else if (apb_access_cycles >= 2 && timed) begin
        fail("pready did not rise in the second access cycle");
      end else if (apb_access_cycles > 12) begin
        fail("APB transfer does not complete");
      end
    end else begin
      if (pready) begin
        fail("pready is 1 outside the second access cycle");
      end
      apb_access_cycles = 0;
    end
  endfunction

  always @(posedge pclk) begin
    if (apb_checks) begin
      check_apb_edge(pcycle - apb_release_pcycle > 8);
    end
  end

  // Interrupt follows STATUS and CTRL one cycle of the APB clock later, checked on its falling edge
  function automatic void check_irq_edge(logic checks, int released, real half_period);
    logic expected;
    if (checks) begin
      if (!presetn) begin
        if (irq !== 1'b0 && !presetn_before) begin
          fail("irq is not 0 while presetn is asserted");
        end
      end else if (released > 1) begin
        expected = |(snapshot_status & snapshot_ctrl[5:1]);
        // Report a wrong irq once until it is right again, so that the register checks still report
        if (snapshot_known && irq !== expected && !irq_wrong) begin
          fail($sformatf("irq %b, expected %b from STATUS %05b and CTRL %06b", irq, expected, snapshot_status,
            snapshot_ctrl));
        end
        irq_wrong = snapshot_known && irq !== expected;
        if (snapshot_ctrl[5:1] == 5'b00000 && irq !== 1'b0) begin
          fail("irq is 1 with every interrupt enable clear");
        end
      end
      if (irq === 1'b1 && !irq_seen) begin
        irq_rise_time = $realtime - half_period;
        irq_rises++;
      end
      irq_seen = irq === 1'b1;
    end
    presetn_before = presetn;
    snapshot_status = model_status;
    snapshot_ctrl = model_ctrl;
    snapshot_known = !unsettled(cycle, 8) && presetn && released > 8;
  endfunction

  always @(negedge pclk) begin
    settle(cycle);
    check_irq_edge(apb_checks, pcycle - apb_release_pcycle, PCLK_PERIOD / 2.0);
  end

  // APB transfers

  // APB transfers, served by one process so that each call stays small
  logic        apb_start_now = 1'b0;
  logic        apb_request = 1'b0;
  logic        apb_request_now = 1'b0;
  logic        apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_reply_data = '0;
  logic        apb_reply_error = 1'b0;

  // In scan capture the bus changes a quarter period after each rising clk edge, not on the falling edge, so
  // that a register clocked on the wrong edge of clk answers half a cycle early.
  logic apb_on_clk = 1'b0;
  logic drive_strobe = 1'b0;

  always @(posedge clk) begin
    if (apb_on_clk) begin
      #(clk_period / 4.0);
      drive_strobe = 1'b1;
      #(clk_period / 4.0);
      drive_strobe = 1'b0;
    end
  end

  task automatic apb_drive_edge();
    if (apb_on_clk) begin
      @(posedge drive_strobe);
    end else begin
      @(negedge pclk);
    end
  endtask

  task automatic apb_sample_edge();
    if (apb_on_clk) begin
      @(posedge clk);
    end else begin
      @(posedge pclk);
    end
  endtask

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    while (apb_request) begin
      apb_drive_edge();
    end
    apb_request_now = apb_start_now;
    apb_start_now = 1'b0;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1'b1;
    wait (apb_request == 1'b0);
    read_data = apb_reply_data;
    error = apb_reply_error;
  endtask

  initial begin
    forever begin
      wait (apb_request == 1'b1);
      if (!apb_request_now) begin
        apb_drive_edge();
      end
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= apb_request_write;
      paddr <= apb_request_address;
      pwdata <= apb_request_write ? apb_request_data : 32'h0;
      apb_drive_edge();
      penable <= 1'b1;
      do begin
        apb_sample_edge();
      end while (pready !== 1'b1);
      apb_reply_data = prdata;
      apb_reply_error = pslverr;
      last_completion_time = $realtime;
      if (apb_request_write && !address_error(1'b1, apb_request_address)) begin
        settle(cycle);
        case (apb_request_address)
          CTRL: begin
            if (apb_request_data[0] && !model_ctrl[0]) begin
              enable_rise_cycle = cycle;
            end
            if (!apb_request_data[0] && model_ctrl[0]) begin
              enable_fall_cycle = cycle;
            end
            model_ctrl = apb_request_data[5:0];
            enable_now = apb_request_data[0];
          end
          STATUS: model_status = model_status & ~apb_request_data[4:0];
          MBIST_CTRL: begin
            if (apb_request_data[0]) begin
              mbist_start_model();
            end
          end
          REFRESH_THRESHOLD: log_threshold(last_completion_time, apb_request_data[10:0]);
          CLEAR: begin
            if (apb_request_data[0]) begin
              model_clear_counters();
            end
          end
          default: ;
        endcase
      end
      apb_drive_edge();
      psel <= 1'b0;
      penable <= 1'b0;
      pwrite <= 1'b0;
      apb_request = 1'b0;
    end
  end

  // Scan capture monitors, on clk
  logic capture_checks = 1'b0;
  int apb_release_cycle = 0;
  logic [34:0] held_outputs = '0;
  logic held_presetn = 1'b0;

  always @(posedge clk) begin
    if (capture_checks) begin
      check_apb_edge(1'b1);
    end
  end

  always @(negedge clk) begin
    if (capture_checks) begin
      settle(cycle);
      check_irq_edge(1'b1, cycle - apb_release_cycle, clk_period / 2.0);
    end
  end

  // Check that the APB outputs hold from a quarter period after each rising edge to the next
  always @(posedge drive_strobe) begin
    held_outputs = {prdata, pready, pslverr, irq};
    held_presetn = presetn;
  end

  always @(posedge clk) begin
    if (capture_checks && presetn && held_presetn && {prdata, pready, pslverr, irq} !== held_outputs) begin
      fail($sformatf("APB outputs changed between rising clk edges: prdata %h, pready pslverr irq %b, were %h, %b",
        prdata, {pready, pslverr, irq}, held_outputs[34:3], held_outputs[2:0]));
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, address, data, ignored, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string where);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %03h reads %h, expected %h", where, address, data, expected));
    end
  endtask

  // Read every register once nothing is on its way, and compare with the model
  logic check_request = 1'b0;
  string check_where = "";

  task automatic check_registers(input string where);
    while (check_request) begin
      @(negedge clk);
    end
    if (mbist_in_flight) begin
      fail($sformatf("bench: register check at %s while a memory test is in flight", where));
      return;
    end
    check_where = where;
    check_request = 1'b1;
    wait (check_request == 1'b0);
  endtask

  initial begin
    forever begin
      wait (check_request == 1'b1);
      begin
        logic [31:0] count;
        page_item page;
        while (1) begin
          settle(cycle);
          if (!unsettled(cycle, 200) || (ambiguous_queue.size() > 0 && result_queue.size() == 0
              && framing_queue.size() == 0)) begin
            break;
          end
          @(negedge clk);
        end

        // Resolve results that a reset may have cut off
        if (ambiguous_queue.size() > 0) begin
          apb_read(PAGE_COUNT, count);
          if (count - model_count[PAGES] > 32'(ambiguous_queue.size())) begin
            fail($sformatf("%s: PAGE_COUNT %0d after %0d results in doubt, model %0d", check_where, count,
              ambiguous_queue.size(), model_count[PAGES]));
          end
          while (ambiguous_queue.size() > 0) begin
            page = ambiguous_queue.pop_front();
            if (count != model_count[PAGES]) begin
              $display("cycle %0d: result of %s was counted", cycle, page_label(page));
              apply_result(page);
            end else begin
              $display("cycle %0d: result of %s was dropped", cycle, page_label(page));
            end
          end
        end

        expect_register(PAGE_COUNT, model_count[PAGES], check_where);
        expect_register(UNCORR_COUNT, model_count[UNCORRECTABLE_PAGES], check_where);
        expect_register(FRAMING_COUNT, model_count[FRAMING_ERRORS], check_where);
        expect_register(LEVEL1_COUNT, model_count[LEVEL1], check_where);
        expect_register(LEVEL2_COUNT, model_count[LEVEL2], check_where);
        expect_register(LEVEL3_COUNT, model_count[LEVEL3], check_where);
        expect_register(LEVEL4_COUNT, model_count[LEVEL4], check_where);
        expect_register(PAGE_STATUS, model_page_status, check_where);
        expect_register(FAILED_ROWS, model_failed_rows, check_where);
        expect_register(REFRESH_THRESHOLD, {21'd0, model_threshold}, check_where);
        expect_register(STATUS, {27'd0, model_status}, check_where);
        expect_register(CTRL, {26'd0, model_ctrl}, check_where);
        expect_register(MBIST_CTRL, 32'h0, check_where);
        expect_register(MBIST_STATUS, model_mbist_status, check_where);
        expect_register(MBIST_FAILURE, model_mbist_failure, check_where);
        expect_register(MBIST_FAIL_BITS, model_mbist_fail_bits, check_where);
        $display("cycle %0d: registers match after %s (pages %0d, framing errors %0d)", cycle, check_where,
          model_count[PAGES], model_count[FRAMING_ERRORS]);
      end
      check_request = 1'b0;
    end
  end

  // Resets

  // Drop what the core loses at a core reset
  function automatic void core_reset_model();
    page_item kept [$];
    settle(cycle);
    reset_cycle = cycle;
    core_reset_time = $realtime;
    mbist_orphan = 1'b0;
    page_open = 1'b0;
    last_complete_t0 = -1;
    out_queue.delete();
    foreach (result_queue[k]) begin
      if (cycle >= result_queue[k].t0 + RESULT_EARLIEST - 2) begin
        ambiguous_queue.push_back(result_queue[k]);
      end else begin
        $display("cycle %0d: %s lost in the core reset", cycle, page_label(result_queue[k]));
      end
    end
    result_queue.delete();
    if (framing_queue.size() > 0) begin
      fail("bench: core reset with a framing event in flight");
    end
  endfunction

  task automatic core_reset(input int length, input logic now = 1'b0);
    if (!now) begin
      @(negedge clk);
    end
    rst_n <= 1'b0;
    core_reset_model();
    $display("cycle %0d: rst_n asserted for %0d cycles", cycle, length);
    repeat (length) begin
      @(negedge clk);
    end
    rst_n <= 1'b1;
    release_cycle = cycle;
  endtask

  function automatic void apb_reset_model();
    settle(cycle);
    foreach (result_queue[k]) begin
      if (cycle + 40 >= result_queue[k].t0 + RESULT_EARLIEST) begin
        fail("bench: APB reset close to a page result");
      end
    end
    model_ctrl = '0;
    model_status = '0;
    model_clear_counters();
    model_page_status = '0;
    model_failed_rows = '0;
    model_mbist_status = '0;
    model_mbist_failure = '0;
    model_mbist_fail_bits = '0;
    if (mbist_in_flight) begin
      mbist_in_flight = 1'b0;
      mbist_orphan = 1'b1;
      mbist_orphan_cycle = mbist_start_cycle;
    end
    log_threshold($realtime, '0);
    if (enable_now) begin
      enable_fall_cycle = cycle;
    end
    enable_now = 1'b0;
  endfunction

  // Hold presetn for a number of pclk cycles; the caller may start a transfer at release
  task automatic apb_reset(input int length);
    @(negedge pclk);
    presetn <= 1'b0;
    apb_reset_model();
    $display("cycle %0d: presetn asserted for %0d pclk cycles", cycle, length);
    repeat (length) begin
      @(negedge pclk);
    end
    presetn <= 1'b1;
    apb_release_pcycle = pcycle;
  endtask

  // Both resets from the start state
  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    model_clear_counters();
    repeat (2) begin
      @(negedge clk);
    end
    core_checks = 1'b1;
    repeat (2) begin
      @(negedge pclk);
    end
    apb_checks = 1'b1;
    repeat (16) begin
      @(negedge clk);
    end
    rst_n <= 1'b1;
    release_cycle = cycle;
    @(negedge pclk);
    presetn <= 1'b1;
    apb_release_pcycle = pcycle;
    repeat (4) begin
      @(negedge pclk);
    end
  endtask

  // Row source

  // Offer one row until it transfers
  task automatic offer_row(input logic [63:0] data, input logic first);
    in_valid <= 1'b1;
    in_first <= first;
    in_data <= data;
    do begin
      @(negedge clk);
    end while (!transferred);
  endtask

  task automatic idle_source();
    in_valid <= 1'b0;
    in_first <= 1'b0;
    in_data <= '0;
  endtask

  // Send rows first to last of a page, row 0 with in_first
  task automatic send_rows(input page_item page, input int first, input int last);
    offered = page;
    for (int row = first; row <= last; row++) begin
      offer_row(page.received[row], row == 0);
    end
  endtask

  task automatic send_page(input page_item page, input logic now = 1'b0);
    if (!now) begin
      @(negedge clk);
    end
    send_rows(page, 0, PAGE_ROWS - 1);
    idle_source();
  endtask

  task automatic wait_until_cycle(input int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // Send a page with its row 0 offered exactly at a cycle
  task automatic send_page_at(input page_item page, input int start);
    while (cycle < start) begin
      @(negedge clk);
    end
    if (cycle != start || !in_ready) begin
      fail($sformatf("bench: cannot start %s at cycle %0d", page_label(page), start));
    end
    send_rows(page, 0, PAGE_ROWS - 1);
    idle_source();
  endtask

  // Wait until every accepted page has left
  task automatic wait_pages_out();
    while (out_queue.size() > 0 || page_open) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Pages

  int page_number = 0;

  function automatic page_item new_page(string name);
    page_item page;
    page = new(name);
    page.number = page_number;
    page_number++;
    return page;
  endfunction

  function automatic page_item clean_page();
    page_item page;
    page = new_page("clean page");
    source.code_page(page);
    page.within_capacity = 1'b1;
    return page;
  endfunction

  function automatic page_item peak_page();
    page_item page;
    page = new_page("peak page");
    source.code_page(page);
    for (int frame = 0; frame < 4; frame++) begin
      source.peak_frame(page, frame);
    end
    page.within_capacity = 1'b1;
    return page;
  endfunction

  // Single errors only, so that no row fails row decoding before level 4
  function automatic page_item single_error_page();
    page_item page;
    page = new_page("single-error page");
    source.code_page(page);
    for (int frame = 0; frame < 4; frame++) begin
      source.weighted_frame(page, frame, 0, 0, 0, 16 + source.below(33));
    end
    page.within_capacity = 1'b1;
    return page;
  endfunction

  // One row with two errors, which fails row decoding at level 1 and costs three corrections
  function automatic page_item two_error_page();
    page_item page;
    page = new_page("page with one two-error row");
    source.code_page(page);
    source.random_errors(page, source.below(PAGE_ROWS), 2);
    page.within_capacity = 1'b1;
    return page;
  endfunction

  // Two errors 21 bits apart in every row. The pair adds nothing to S_3, so each row fails row decoding at
  // level 1 with its level-1 symbol still right, and the page is corrected with all 256 rows failed.
  function automatic page_item paired_error_page();
    page_item page;
    int position;
    page = new_page("page of error pairs 21 bits apart");
    source.code_page(page);
    for (int row = 0; row < PAGE_ROWS; row++) begin
      position = source.below(42);
      page.flip(row, position);
      page.flip(row, position + 21);
    end
    return page;
  endfunction

  function automatic page_item random_page();
    page_item page;
    page = new_page("random correctable page");
    source.code_page(page);
    for (int frame = 0; frame < 4; frame++) begin
      source.correctable_frame(page, frame);
    end
    page.within_capacity = 1'b1;
    return page;
  endfunction

  // Pages of a case file: received rows, expected rows, then the figures word
  logic [63:0] case_words [0:4104];

  task automatic load_cases(input string file, ref page_item pages [$]);
    int count;
    int base;
    page_item page;
    for (int k = 0; k <= 4104; k++) begin
      case_words[k] = '0;
    end
    $readmemh(file, case_words);
    count = int'(case_words[0]);
    if (count < 1 || count > 8) begin
      fail($sformatf("case file %s holds %0d pages", file, count));
      count = 0;
    end
    for (int p = 0; p < count; p++) begin
      base = 1 + p * (2 * PAGE_ROWS + 1);
      page = new_page($sformatf("%s page %0d", file, p));
      for (int row = 0; row < PAGE_ROWS; row++) begin
        page.received[row] = case_words[base + row];
        page.case_rows[row] = case_words[base + PAGE_ROWS + row];
      end
      page.case_figures.status = case_words[base + 2 * PAGE_ROWS][15:0];
      page.case_figures.flipped = case_words[base + 2 * PAGE_ROWS][26:16];
      page.case_figures.failed_rows = case_words[base + 2 * PAGE_ROWS][35:27];
      page.has_case = 1'b1;
      pages.push_back(page);
    end
    $display("loaded %0d pages from %s", count, file);
  endtask

`ifdef THORNBILL_MBIST_PROBES
`include "thornbill_mbist_probes.svh"
`endif

  // Tests

  page_item plan [$];
  int framing_spacing [4] = '{2, 7, 8, 30};

  // Send the planned pages, each after a number of idle cycles
  task automatic send_plan(input int gap_max, input logic now = 1'b0);
    foreach (plan[k]) begin
      if (gap_max > 0) begin
        wait_cycles(source.below(gap_max + 1));
      end
      send_page(plan[k], now && k == 0);
    end
  endtask

  // Send the plan and check the registers after every page
  task automatic run_plan(input int gap_max, input logic clear_status, input logic now = 1'b0);
    int expected_out;
    int done;
    expected_out = pages_out + plan.size();
    fork
      send_plan(gap_max, now);
    join_none
    while (pages_out < expected_out) begin
      done = pages_out;
      wait (pages_out > done);
      check_registers($sformatf("page %0d left", pages_out));
      if (clear_status) begin
        apb_write(STATUS, 32'hF);
      end
    end
    plan.delete();
  endtask

  task automatic take_cases(input string file, input int first, input int count);
    page_item pages [$];
    load_cases(file, pages);
    for (int k = first; k < first + count && k < pages.size(); k++) begin
      plan.push_back(pages[k]);
    end
  endtask

  // Sustained stream of peak pages at the maximum page rate
  localparam int WORKLOAD_PAGES = 16;

  task automatic test_workload();
    int spacing;
    int last;
    int from_ns;
    int span_ns;
    start_up();
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE | IRQ_UNCORRECTABLE | IRQ_FRAMING});
    take_cases("tests/cases/peak.hex", 0, 8);
    while (plan.size() < WORKLOAD_PAGES) begin
      plan.push_back(peak_page());
    end
    run_plan(0, 1'b1);

    // Pages back to back
    spacing = 0;
    for (int k = 1; k < page_starts.size(); k++) begin
      if (k == 1) begin
        spacing = page_starts[1] - page_starts[0];
      end
      if (page_starts[k] - page_starts[k - 1] != PAGE_PERIOD) begin
        fail($sformatf("page %0d started %0d cycles after the one before, not %0d", k,
          page_starts[k] - page_starts[k - 1], PAGE_PERIOD));
      end
    end
    $display("FIGURE page_cycles %0d", spacing);

    // Steady-state window. From row 0 of the second page to one page period after row 0 of the last, every
    // period fills one peak page, decodes without a gap and drains the peak page before.
    if (page_starts.size() != WORKLOAD_PAGES || framing_seen != 0) begin
      fail($sformatf("workload: %0d pages and %0d framing errors, not %0d pages back to back", page_starts.size(),
        framing_seen, WORKLOAD_PAGES));
    end else begin
      last = page_starts[WORKLOAD_PAGES - 1];
      from_ns = int'(edge_time(page_starts[1]));
      span_ns = int'(real'((WORKLOAD_PAGES - 1) * PAGE_PERIOD) * clk_period);
      $display("workload: peak window from row 0 of page 1 (cycle %0d) to cycle %0d, %0d page periods", page_starts[1],
        last + PAGE_PERIOD, WORKLOAD_PAGES - 1);
      $display("FIGURE peak_from_ns %0d", from_ns);
      $display("FIGURE peak_to_ns %0d", from_ns + span_ns);
      $display("FIGURE peak_pages %0d", WORKLOAD_PAGES - 1);
    end
  endtask

  // Check that a run's threshold split its pages, and that failed rows alone asked where the run needs it
  task automatic expect_both_verdicts(input logic on_failed_rows = 1'b0);
    $display("%s: %0d pages asked for a refresh, %0d of them on their failed rows alone, %0d did not", test_name,
      refresh_asked, refresh_on_failed_rows, refresh_declined);
    if (refresh_asked == 0 || refresh_declined == 0) begin
      fail("bench: the refresh threshold did not split the pages of the run");
    end
    if (on_failed_rows && refresh_on_failed_rows == 0) begin
      fail("bench: no page of the run asked for a refresh on its failed rows alone");
    end
  endtask

  // Random correctable patterns with idle time between pages, judged against a threshold that the case pages of
  // either seed reach and miss (176 to 278 corrections). Every case page has failed rows, so those below the
  // threshold ask too, and only the clean page and random pages without failed rows decline.
  localparam logic [31:0] RANDOM_THRESHOLD = 32'd220;

  task automatic test_random();
    start_up();
    apb_write(CTRL, {27'd0, ENABLE | IRQ_UNCORRECTABLE | IRQ_REFRESH});
    apb_write(REFRESH_THRESHOLD, RANDOM_THRESHOLD);
    take_cases("tests/cases/random.hex", (seed % 2 == 1) ? 0 : 4, 4);
    for (int k = 0; k < 3; k++) begin
      plan.push_back(random_page());
    end
    plan.push_back(clean_page());
    run_plan(400, seed % 2 == 0);
    expect_both_verdicts(1'b1);
  endtask

  // Five errors at bits 0, 23, 29, 42 and 53 of one row
  function automatic page_item five_error_page(int row);
    page_item page;
    page = new_page($sformatf("five errors in row %0d", row));
    source.code_page(page);
    page.flip(row, 0);
    page.flip(row, 23);
    page.flip(row, 29);
    page.flip(row, 42);
    page.flip(row, 53);
    page.must_flag = 1'b1;
    page.flag_row = row;
    return page;
  endfunction

  // Uncorrectable pages, each followed at once by a page that must be unharmed
  task automatic test_uncorrectable();
    page_item page;
    start_up();
    apb_write(CTRL, {27'd0, ENABLE | IRQ_UNCORRECTABLE | IRQ_REFRESH});

    // Any correction asks for a refresh, unless the page is uncorrectable
    apb_write(REFRESH_THRESHOLD, 32'd1);
    plan.push_back(five_error_page(77));
    plan.push_back(clean_page());
    take_cases("tests/cases/five_error_row.hex", 2, 2);
    take_cases("tests/cases/uncorrectable.hex", 0, 8);

    // Nine rows with two errors in one frame, and a row with six
    page = new_page("nine wrong level-1 symbols in frame 2");
    source.code_page(page);
    source.weighted_frame(page, 2, 0, 0, 9, 10);
    plan.push_back(page);
    page = new_page("six errors in row 200");
    source.code_page(page);
    source.random_errors(page, 200, 6);
    plan.push_back(page);
    plan.push_back(random_page());
    run_plan(0, 1'b1);
    expect_both_verdicts();
  endtask

  // Bit 0, bit 63 and row 63 cases on top of the model's named cases
  task automatic test_special();
    page_item page;
    start_up();
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE});
    take_cases("tests/cases/special.hex", 0, 8);

    // All-ones rows: bit 0 in every row of frame 0, bit 63 in frame 1, both in eight rows of frame 2
    page = new_page("all-ones page with bit 0 and bit 63 errors");
    source.constant_page(page, '1);
    for (int r = 0; r < 64; r++) begin
      page.flip(r, 0);
      page.flip(64 + r, 63);
    end
    for (int r = 0; r < 8; r++) begin
      page.flip(128 + 8 * r + 7, 0);
      page.flip(128 + 8 * r + 7, 63);
    end

    // Two errors in row 63 of frame 3 and nothing else there
    page.flip(255, 62);
    page.flip(255, 63);
    page.within_capacity = 1'b1;
    plan.push_back(page);

    // Chien boundaries
    page = new_page("single errors at bits 31, 32 and 62");
    source.code_page(page);
    for (int r = 0; r < PAGE_ROWS; r += 3) begin
      page.flip(r, (r % 9 == 0) ? 31 : (r % 9 == 3) ? 32 : 62);
    end
    page.within_capacity = 1'b1;
    plan.push_back(page);
    page = new_page("zero page");
    source.constant_page(page, '0);
    page.within_capacity = 1'b1;
    plan.push_back(page);
    run_plan(0, 1'b1);
  endtask

  // Framing errors, core reset in mid-page, and the pages after them
  task automatic test_framing();
    page_item page;
    page_item next;
    start_up();
    apb_write(CTRL, {27'd0, ENABLE | IRQ_FRAMING});

    // Stray rows outside a page are taken and dropped
    page = clean_page();
    @(negedge clk);
    for (int row = 5; row < 10; row++) begin
      offer_row(page.received[row], 1'b0);
    end
    idle_source();
    plan.push_back(clean_page());
    run_plan(0, 1'b0);

    // Core reset at row 100 while the source holds row 100
    page = clean_page();
    page.name = "page cut by a core reset at row 100";
    @(negedge clk);
    send_rows(page, 0, 99);
    in_valid <= 1'b1;
    in_first <= 1'b0;
    in_data <= page.received[100];
    core_reset(16, 1'b1);
    offer_row(page.received[100], 1'b0);
    send_rows(page, 101, PAGE_ROWS - 1);
    plan.push_back(clean_page());
    run_plan(0, 1'b0, 1'b1);
    check_registers("core reset at row 100");

    // Gap at row 50, the rest of the page without in_first, then a page at once
    page = clean_page();
    page.name = "page with a gap at row 50";
    @(negedge clk);
    send_rows(page, 0, 49);
    idle_source();
    @(negedge clk);
    send_rows(page, 50, PAGE_ROWS - 1);
    plan.push_back(clean_page());
    run_plan(0, 1'b0, 1'b1);

    // Page cut after 100 rows by a gap, and a good page in the next cycle
    page = clean_page();
    page.name = "page cut after 100 rows";
    @(negedge clk);
    send_rows(page, 0, 99);
    idle_source();
    @(negedge clk);
    plan.push_back(random_page());
    run_plan(0, 1'b0, 1'b1);

    // in_first on row 7
    page = clean_page();
    page.name = "page broken by in_first on row 7";
    @(negedge clk);
    send_rows(page, 0, 6);
    plan.push_back(random_page());
    run_plan(0, 1'b0, 1'b1);

    // in_first on row 255
    page = clean_page();
    page.name = "page broken by in_first on row 255";
    @(negedge clk);
    send_rows(page, 0, 254);
    next = clean_page();
    plan.push_back(next);
    run_plan(0, 1'b0, 1'b1);

    // Gap on row 255
    page = clean_page();
    page.name = "page with a gap on row 255";
    @(negedge clk);
    send_rows(page, 0, 254);
    idle_source();
    wait_cycles(4);
    check_registers("framing errors");

    // Framing errors 2, 7, 8 and 30 cycles apart
    foreach (framing_spacing[k]) begin
      page = clean_page();
      @(negedge clk);
      send_rows(page, 0, 0);
      idle_source();
      wait_cycles(framing_spacing[k] - 1);
      send_rows(page, 0, 0);
      idle_source();
      wait_cycles(40);
    end
    check_registers("framing errors close together");
    plan.push_back(clean_page());
    plan.push_back(peak_page());
    run_plan(0, 1'b0);
  endtask

  // Enable cleared and set in mid-page
  task automatic test_enable();
    page_item first;
    page_item second;
    page_item page;
    int accepted;
    start_up();
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE});

    // Clear in mid-page: the page completes, the next one waits
    first = random_page();
    second = random_page();
    fork
      begin
        send_page(first);
        send_page(second);
      end
    join_none
    while (!(page_open && page_rows >= 128)) begin
      @(negedge clk);
    end
    apb_write(CTRL, {27'd0, IRQ_PAGE});
    $display("cycle %0d: ENABLE cleared at row %0d", cycle, page_rows);
    while (!(first.t0 != 0 && cycle >= first.t0 + PAGE_PERIOD + 300)) begin
      @(negedge clk);
    end
    if (pages_accepted != 1) begin
      fail("a page was accepted with ENABLE clear");
    end
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE});

    // Clear and set again in mid-page
    while (!(page_open && page_rows >= 40)) begin
      @(negedge clk);
    end
    apb_write(CTRL, {27'd0, IRQ_PAGE});
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE});
    wait_pages_out();
    check_registers("ENABLE cleared in mid-page");

    // Core reset in mid-page with ENABLE clear, then ENABLE set while the rest of the page arrives
    page = clean_page();
    page.name = "page cut by a core reset at row 80";
    @(negedge clk);
    send_rows(page, 0, 79);
    in_valid <= 1'b1;
    in_first <= 1'b0;
    in_data <= page.received[80];
    fork
      core_reset(16, 1'b1);
      apb_write(CTRL, {27'd0, IRQ_PAGE});
    join
    fork
      begin
        offer_row(page.received[80], 1'b0);
        send_rows(page, 81, PAGE_ROWS - 1);
        idle_source();
      end
    join_none
    wait_cycles(120);
    if (transferred || in_ready) begin
      fail("rows are taken with ENABLE clear");
    end
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE});
    accepted = pages_accepted;
    while (!(in_valid == 1'b0)) begin
      @(negedge clk);
    end
    if (pages_accepted != accepted) begin
      fail("rows without in_first formed a page");
    end
    plan.push_back(peak_page());
    plan.push_back(clean_page());
    run_plan(0, 1'b1);
  endtask

  // Core reset alone in mid-traffic and across a page result
  task automatic test_core_reset();
    page_item page;
    page_item next;
    int result_delay;
    int counted;
    int first_outcome;
    int last_outcome;
    int window_first;
    int window_last;
    start_up();
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE});

    // Measure when a page result raises irq
    page = peak_page();
    plan.push_back(page);
    fork
      send_plan(0);
    join_none
    while (!(irq_rises > 0)) begin
      @(negedge clk);
    end
    result_delay = int'((irq_rise_time - edge_time(page.t0)) / clk_period);
    $display("cycle %0d: irq rose %0d cycles after row 0 of the first page", cycle, result_delay);
    wait_pages_out();
    plan.delete();
    check_registers("first page");
    apb_write(STATUS, 32'hF);

    // Reset while one page drains and the next one decodes
    page = random_page();
    next = random_page();
    fork
      begin
        send_page(page);
        send_page(next);
      end
    join_none
    while (!(page.t0 != 0 && cycle >= page.t0 + LATENCY + 100)) begin
      @(negedge clk);
    end
    core_reset(16);
    page = clean_page();
    send_rows(page, 0, PAGE_ROWS - 1);
    idle_source();
    check_registers("core reset in mid-traffic");

    // Reset in each cycle of a window around the result crossing
    window_first = result_delay - 28;
    window_last = result_delay + 1;
    first_outcome = -1;
    last_outcome = -1;
    for (int offset = window_first; offset <= window_last; offset++) begin
      while (!(page.t0 != 0 && cycle >= page.t0 + offset)) begin
        @(negedge clk);
      end
      counted = int'(model_count[PAGES]);
      core_reset(16);
      next = clean_page();
      fork
        send_page(next, 1'b1);
      join_none
      check_registers($sformatf("core reset %0d cycles after row 0", offset));
      counted = int'(model_count[PAGES]) - counted;
      if (offset == window_first) begin
        first_outcome = counted;
      end
      last_outcome = counted;
      if (model_status[0]) begin
        apb_write(STATUS, 32'hF);
      end
      page = next;
      while (!(page.t0 != 0)) begin
        @(negedge clk);
      end
    end
    if (first_outcome != 0 || last_outcome != 1) begin
      fail($sformatf("reset window did not span the result crossing (first %0d, last %0d)", first_outcome,
        last_outcome));
    end
    wait_pages_out();
    plan.push_back(peak_page());
    run_plan(0, 1'b0);
  endtask

  // Drive a read during the APB reset, and start a transfer in the first cycle after it
  task automatic apb_reset_with_access(input logic [11:0] address, input logic write, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    fork
      apb_reset(4);
      begin
        @(negedge pclk);
        psel <= 1'b1;
        paddr <= PAGE_COUNT;
        pwrite <= 1'b0;
        @(negedge pclk);
        penable <= 1'b1;
        @(negedge pclk);
        @(negedge pclk);
        psel <= 1'b0;
        penable <= 1'b0;
      end
    join
    apb_start_now = 1'b1;
    apb_transfer(write, address, data, read_data, error);
    if (!write && read_data != '0) begin
      fail($sformatf("first read after presetn returned %h", read_data));
    end
  endtask

  // APB reset alone, with the result toggle at 1 and then at 0
  task automatic test_apb_reset();
    page_item first;
    page_item second;
    page_item third;
    start_up();
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE});
    first = random_page();
    second = peak_page();
    third = random_page();
    apb_write(REFRESH_THRESHOLD, 32'd1);
    fork
      begin
        send_page(first);
        send_page(second);
        send_page(third);
      end
    join_none

    // One page done, the next one decoding
    while (!(first.t0 != 0 && cycle >= first.t0 + LATENCY + 300)) begin
      @(negedge clk);
    end
    apb_reset_with_access(CTRL, 1'b0, 32'h0);
    check_registers("APB reset with one page done");
    while (!(second.t0 != 0 && cycle >= second.t0 + PAGE_PERIOD + 400)) begin
      @(negedge clk);
    end
    if (third.t0 != 0) begin
      fail("a page was accepted after the APB reset cleared ENABLE");
    end
    wait_pages_out();
    check_registers("page after the APB reset");

    // Two pages done since the core reset
    apb_reset_with_access(CTRL, 1'b1, {27'd0, ENABLE | IRQ_PAGE});
    check_registers("APB reset with two pages done");
    wait_pages_out();
    while (!(in_valid == 1'b0)) begin
      @(negedge clk);
    end
    plan.push_back(clean_page());
    run_plan(0, 1'b0);
  endtask

  // Both resets together
  task automatic both_resets(input logic rst_first);
    @(negedge clk);
    rst_n <= 1'b0;
    presetn <= 1'b0;
    core_reset_model();
    apb_reset_model();
    $display("cycle %0d: both resets asserted", cycle);
    wait_cycles(16);
    if (rst_first) begin
      rst_n <= 1'b1;
      release_cycle = cycle;
      wait_cycles(5);
    end
    @(negedge pclk);
    presetn <= 1'b1;
    apb_release_pcycle = pcycle;
    if (!rst_first) begin
      wait_cycles(5);
      rst_n <= 1'b1;
      release_cycle = cycle;
    end
  endtask

  task automatic test_both_resets();
    page_item first;
    page_item second;
    start_up();
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE | IRQ_FRAMING});
    first = random_page();
    second = random_page();
    fork
      begin
        send_page(first);
        send_page(second);
      end
    join_none
    while (!(first.t0 != 0 && cycle >= first.t0 + LATENCY + 128)) begin
      @(negedge clk);
    end
    both_resets(1'b1);
    check_registers("both resets in mid-traffic");
    wait_cycles(PAGE_PERIOD / 4);
    if (pages_accepted != 2) begin
      fail("a page was accepted before ENABLE was set again");
    end
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE});
    plan.push_back(random_page());
    plan.push_back(random_page());
    fork
      send_plan(0);
    join_none
    while (!(plan[1].t0 != 0 && cycle >= plan[1].t0 + 100)) begin
      @(negedge clk);
    end
    both_resets(1'b0);
    apb_write(CTRL, {27'd0, ENABLE});
    while (!(in_valid == 1'b0)) begin
      @(negedge clk);
    end
    plan.delete();
    plan.push_back(peak_page());
    run_plan(0, 1'b0);
  endtask

  // Registers, errors and requests that meet on one pclk edge
  real framing_delay [8];
  real result_delay_time = 0.0;

  // Start a write so that it completes on the pclk edge at a given time
  task automatic apb_write_at(input logic [11:0] address, input logic [31:0] data, input real target);
    logic [31:0] ignored;
    logic error;
    @(negedge pclk);
    while ($realtime + 2.5 * PCLK_PERIOD < target - 0.1) begin
      @(negedge pclk);
    end
    if ($realtime + 2.5 * PCLK_PERIOD > target + 0.1) begin
      fail($sformatf("bench: write to %03h cannot complete at %0.2f ns", address, target));
    end
    apb_start_now = 1'b1;
    apb_transfer(1'b1, address, data, ignored, error);
    if (last_completion_time < target - 0.1 || last_completion_time > target + 0.1) begin
      fail($sformatf("bench: write to %03h completed at %0.2f ns, not %0.2f ns", address, last_completion_time,
        target));
    end
  endtask

  // Break a page with a gap in cycle gap_cycle
  task automatic framing_at(input int gap_cycle);
    page_item page;
    page = clean_page();
    wait_until_cycle(gap_cycle - 1);
    if (!in_ready) begin
      fail($sformatf("bench: in_ready is 0 before the framing error planned in cycle %0d", gap_cycle));
    end
    send_rows(page, 0, 0);
    idle_source();
    @(posedge clk);
    @(negedge clk);
    if (last_framing_cycle != gap_cycle) begin
      fail($sformatf("bench: framing error in cycle %0d, planned for %0d", last_framing_cycle, gap_cycle));
    end
  endtask

  // Time of the edge on which an event sets STATUS, from the rise of irq
  task automatic wait_irq_rise(input int rises, output real status_edge);
    int start;
    start = cycle;
    while (irq_rises == rises && cycle < start + PAGE_PERIOD + LATENCY) begin
      @(negedge clk);
    end
    if (irq_rises == rises) begin
      fail("irq did not rise");
    end
    status_edge = irq_rise_time - PCLK_PERIOD;
  endtask

  // Cycle in which a framing error sets STATUS on the edge at a given time
  function automatic int framing_cycle_for(real target, int earliest);
    for (int c = earliest; c < earliest + 600; c++) begin
      if (edge_time(c) + framing_delay[c % 8] > target - 0.1 && edge_time(c) + framing_delay[c % 8] < target + 0.1) begin
        return c;
      end
    end
    fail($sformatf("bench: no framing cycle reaches the edge at %0.2f ns", target));
    return earliest;
  endfunction

  // Pages judged against REFRESH_THRESHOLD, all at the phase of pclk of the result calibration, so that the
  // edge that loads each result is known. Each threshold follows from the page's own corrections. Pages 0 to 3
  // and 6 to 9 have no failed rows, so that their corrections alone decide: above, at, below and 1,024 above,
  // then writes on the load edges of two pages, which must apply from the next page, and a write one edge before
  // the load edge of a third, which applies to it. Pages 4 and 5 have failed rows at a threshold of 0 and on an
  // uncorrectable page. Page 10 has failed rows and few corrections after a page without, and page 11 none after
  // it. Page 12 has failed rows over the largest threshold, which is written to 0 on its load edge, and page 13
  // is judged against that 0. Page 14 has 256 failed rows, FAILED_ROWS bit 8 alone, just under its threshold.
  localparam int REFRESH_PAGES = 15;
  localparam logic [REFRESH_PAGES - 1:0] REFRESH_ASKED = 15'b101_0110_1000_0110;
  localparam logic [REFRESH_PAGES - 1:0] REFRESH_FAILED_ROWS = 15'b111_0100_0011_0000;

  task automatic refresh_cases(input int origin);
    page_item pages [$];
    page_item page;
    int total [REFRESH_PAGES];
    real load_edge;
    logic asked;

    // Pages, their corrections and failed rows
    take_cases("tests/cases/uncorrectable.hex", 0, 1);
    for (int k = 0; k < REFRESH_PAGES; k++) begin
      case (k)
        4, 13: page = random_page();
        5: page = plan.pop_front();
        10: page = two_error_page();
        12: page = peak_page();
        14: page = paired_error_page();
        default: page = single_error_page();
      endcase
      page.predict();
      page.load_time = edge_time(origin + k * PAGE_PERIOD) + result_delay_time - PCLK_PERIOD;
      total[k] = page_corrections(page);
      if (total[k] < 2) begin
        fail($sformatf("bench: %s has %0d corrections, too few for the threshold cases", page_label(page), total[k]));
      end
      if ((page.figures.failed_rows != '0) != REFRESH_FAILED_ROWS[k] || page.figures.status[15] != (k == 5)
          || (k == 14 && page.figures.failed_rows != 9'd256)) begin
        fail($sformatf("bench: %s has status %04h and %0d failed rows, against the plan of refresh case %0d",
          page_label(page), page.figures.status, page.figures.failed_rows, k));
      end
      pages.push_back(page);
    end
    fork
      begin
        foreach (pages[k]) begin
          send_page_at(pages[k], origin + k * PAGE_PERIOD);
        end
      end
    join_none

    apb_write(CTRL, {27'd0, ENABLE});
    apb_write(STATUS, 32'hF);
    for (int k = 0; k < REFRESH_PAGES; k++) begin
      load_edge = pages[k].load_time;
      case (k)
        0: apb_write(REFRESH_THRESHOLD, 32'(total[0] + 1));
        1: apb_write(REFRESH_THRESHOLD, 32'(total[1]));
        2: apb_write(REFRESH_THRESHOLD, 32'(total[2] - 1));
        3: apb_write(REFRESH_THRESHOLD, 32'(total[3] + 1024));
        4: apb_write(REFRESH_THRESHOLD, 32'd0);
        5: apb_write(REFRESH_THRESHOLD, 32'd1);
        6: begin
          apb_write(REFRESH_THRESHOLD, 32'(total[6] + 1));
          apb_write_at(REFRESH_THRESHOLD, 32'((total[6] < total[7]) ? total[6] : total[7]), load_edge);
        end
        7: apb_write_at(REFRESH_THRESHOLD, 32'(((total[7] > total[8]) ? total[7] : total[8]) + 1), load_edge);
        9: begin
          apb_write(REFRESH_THRESHOLD, 32'(total[9] + 1));
          apb_write_at(REFRESH_THRESHOLD, 32'(total[9]), load_edge - PCLK_PERIOD);
        end
        10: apb_write(REFRESH_THRESHOLD, 32'(total[10] + 1));
        11: apb_write(REFRESH_THRESHOLD, 32'(total[11] + 1));
        12: begin
          apb_write(REFRESH_THRESHOLD, 32'h7FF);
          apb_write_at(REFRESH_THRESHOLD, 32'd0, load_edge);
        end
        14: apb_write(REFRESH_THRESHOLD, 32'(total[14] + 1));
        default: ;
      endcase

      // CTRL write of IRQ_REFRESH on the edge that sets REFRESH, with IRQ_PAGE clear
      if (k == 1) begin
        apb_write_at(CTRL, {27'd0, ENABLE | IRQ_REFRESH}, load_edge + PCLK_PERIOD);
        if (irq !== 1'b0) begin
          fail("irq rose on the edge of the CTRL write that sets IRQ_REFRESH");
        end
        @(negedge pclk);
        if (irq !== 1'b1) begin
          fail("irq did not follow the CTRL write of IRQ_REFRESH and REFRESH on the next edge");
        end
      end

      wait_until_cycle(origin + k * PAGE_PERIOD + LATENCY + PAGE_ROWS);
      check_registers($sformatf("refresh case %0d", k));
      asked = (model_status & REFRESH) != '0;
      if (asked != REFRESH_ASKED[k]) begin
        fail($sformatf("bench: refresh case %0d gives REFRESH %0d, planned %0d", k, asked, REFRESH_ASKED[k]));
      end

      // Writes of 1 to the other STATUS bits keep REFRESH, and a write of 1 to it clears it
      if (k == 2) begin
        apb_write(STATUS, 32'h7);
        expect_register(STATUS, {28'd0, REFRESH}, "STATUS write of bits 2 to 0");
        apb_write(STATUS, {28'd0, REFRESH});
        expect_register(STATUS, 32'h0, "STATUS write of REFRESH");
      end
      apb_write(STATUS, 32'hF);
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    page_item page;
    page_item pages [$];
    real status_edge;
    int rises;
    int origin;
    start_up();
    check_registers("reset");

    // Every address, bad ones included
    for (int address = 0; address <= 12'h044; address += 4) begin
      apb_read(12'(address), data);
    end
    apb_read(12'h100, data);
    apb_read(12'hFFC, data);
    apb_read(12'h001, data);
    apb_read(12'h006, data);
    apb_read(CLEAR, data);
    if (data != '0) begin
      fail("CLEAR does not read as 0");
    end
    for (int address = PAGE_STATUS; address <= FAILED_ROWS; address += 4) begin
      if (12'(address) != CLEAR) begin
        apb_write(12'(address), 32'hFFFF_FFFF);
      end
    end
    apb_write(12'h044, 32'hFFFF_FFFF);
    apb_write(12'hFFC, 32'hFFFF_FFFF);
    apb_write(12'h001, 32'h0000_000F);
    apb_write(12'h003, 32'h0000_000F);
    apb_write(12'h032, 32'h0000_07FF);
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(CLEAR, 32'hFFFF_FFFE);

    // Memory test registers: the status registers are read-only, and MBIST_CTRL takes a write without START
    apb_write(MBIST_STATUS, 32'hFFFF_FFFF);
    apb_write(MBIST_FAILURE, 32'hFFFF_FFFF);
    apb_write(MBIST_FAIL_BITS, 32'hFFFF_FFFF);
    apb_write(MBIST_CTRL, 32'hFFFF_FFFE);
    apb_write(12'h035, 32'h0000_0001);
    check_registers("bad accesses");
    apb_write(CTRL, 32'hFFFF_FFE0);
    expect_register(CTRL, 32'h20, "CTRL upper bits");
    apb_write(CTRL, 32'h0000_000A);
    expect_register(CTRL, 32'hA, "CTRL write");
    apb_write(CTRL, 32'hFFFF_FFF5);
    expect_register(CTRL, 32'h35, "CTRL write");

    // REFRESH_THRESHOLD keeps bits 10 to 0
    apb_write(REFRESH_THRESHOLD, 32'hFFFF_FAAA);
    expect_register(REFRESH_THRESHOLD, 32'h2AA, "REFRESH_THRESHOLD write");
    apb_write(REFRESH_THRESHOLD, 32'h0000_0555);
    expect_register(REFRESH_THRESHOLD, 32'h555, "REFRESH_THRESHOLD write");
    apb_write(REFRESH_THRESHOLD, 32'hFFFF_FFFF);
    check_registers("REFRESH_THRESHOLD write");

    // Framing path delay for each phase of clk against pclk, with IRQ_FRAMING alone
    apb_write(CTRL, {27'd0, ENABLE | IRQ_FRAMING});
    wait_cycles(16);
    origin = cycle + 8 - cycle % 8;
    for (int phase = 0; phase < 8; phase++) begin
      rises = irq_rises;
      framing_at(origin + 256 * phase + phase);
      wait_irq_rise(rises, status_edge);
      framing_delay[last_framing_cycle % 8] = status_edge - edge_time(last_framing_cycle);
      $display("cycle %0d: framing error in phase %0d sets STATUS %0.2f ns later", cycle, last_framing_cycle % 8,
        framing_delay[last_framing_cycle % 8]);
      wait_cycles(SETTLE_CYCLES);
      apb_write(STATUS, {28'd0, FRAMING_ERROR});
      wait_cycles(40);
    end
    check_registers("framing calibration");

    // Result path delay, with IRQ_PAGE alone; the next page follows at the maximum rate. Every correction asks
    // for a refresh.
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE});
    apb_write(REFRESH_THRESHOLD, 32'd1);
    pages.push_back(random_page());
    pages.push_back(random_page());
    pages.push_back(random_page());
    fork
      begin
        send_page(pages[0]);
        send_page(pages[1]);
        send_page(pages[2]);
      end
    join_none
    rises = irq_rises;
    wait_irq_rise(rises, status_edge);
    result_delay_time = status_edge - edge_time(pages[0].t0);
    $display("cycle %0d: page result sets STATUS %0.2f ns after row 0", cycle, result_delay_time);
    wait_until_cycle(pages[0].t0 + LATENCY + PAGE_ROWS);
    check_registers("result calibration");

    // STATUS write of 1 on the edge that sets PAGE_DONE and REFRESH: the bits stay 1
    apb_write_at(STATUS, {28'd0, PAGE_DONE | REFRESH}, edge_time(pages[1].t0) + result_delay_time);
    wait_until_cycle(pages[1].t0 + LATENCY + PAGE_ROWS);
    check_registers("STATUS write on the result edge");
    if (model_status != (PAGE_DONE | REFRESH)) begin
      fail($sformatf("bench: STATUS %04b after a page that asks for a refresh", model_status));
    end

    // The same write one edge later clears the bits
    clear_after_result = PAGE_DONE | REFRESH;
    apb_write_at(STATUS, {28'd0, PAGE_DONE | REFRESH}, edge_time(pages[2].t0) + result_delay_time + PCLK_PERIOD);
    wait_until_cycle(pages[2].t0 + LATENCY + PAGE_ROWS);
    check_registers("STATUS write after the result edge");

    // Page result and framing error on one edge
    page = peak_page();
    send_page_at(page, pages[2].t0 + 2 * PAGE_PERIOD);
    framing_at(framing_cycle_for(edge_time(page.t0) + result_delay_time, page.t0 + PAGE_PERIOD + 1));
    wait_until_cycle(page.t0 + LATENCY + PAGE_ROWS);
    check_registers("page result and framing error on one edge");

    // CLEAR with a page result and a framing error on one edge
    apb_write(CTRL, {27'd0, ENABLE | IRQ_UNCORRECTABLE | IRQ_FRAMING});
    take_cases("tests/cases/uncorrectable.hex", 2, 1);
    origin = page.t0 + 2 * PAGE_PERIOD;
    page = plan.pop_front();
    fork
      send_page_at(page, origin);
      apb_write_at(CLEAR, 32'h1, edge_time(origin) + result_delay_time);
      framing_at(framing_cycle_for(edge_time(origin) + result_delay_time, origin + PAGE_PERIOD + 1));
    join
    wait_until_cycle(page.t0 + LATENCY + PAGE_ROWS);
    check_registers("CLEAR with a page result and a framing error");

    // CTRL write on the result edge: irq follows on the next edge
    apb_write(STATUS, 32'hF);
    apb_write(CTRL, {27'd0, ENABLE});
    page = clean_page();
    origin = page_starts[page_starts.size() - 1] + 2 * PAGE_PERIOD;
    fork
      send_page_at(page, origin);
      apb_write_at(CTRL, {27'd0, ENABLE | IRQ_PAGE}, edge_time(origin) + result_delay_time);
    join
    if (irq !== 1'b0) begin
      fail("irq rose on the edge of the CTRL write");
    end
    @(negedge pclk);
    if (irq !== 1'b1) begin
      fail("irq did not follow the CTRL write and page result on the next edge");
    end
    wait_pages_out();
    check_registers("CTRL write on the result edge");
    refresh_cases(page_starts[page_starts.size() - 1] + 2 * PAGE_PERIOD);

    // Interrupt enables one at a time
    apb_write(CTRL, {27'd0, ENABLE | IRQ_UNCORRECTABLE});
    apb_write(STATUS, {28'd0, UNCORRECTABLE});
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE | IRQ_FRAMING});
    apb_write(STATUS, {28'd0, PAGE_DONE});
    apb_write(CTRL, {27'd0, ENABLE | IRQ_UNCORRECTABLE});
    take_cases("tests/cases/uncorrectable.hex", 4, 1);
    run_plan(0, 1'b0);
    apb_write(STATUS, {28'd0, UNCORRECTABLE});
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE});
    apb_write(STATUS, {28'd0, PAGE_DONE});
    apb_write(CLEAR, 32'h1);
    check_registers("CLEAR");

    // START with ENABLE set is refused in the registers alone, and START reads as 0
    apb_write(CTRL, {26'd0, ENABLE | IRQ_MBIST});
    apb_write(MBIST_CTRL, 32'hFFFF_FFFF);
    expect_register(MBIST_STATUS, TEST_REFUSED, "START with ENABLE set");
    expect_register(MBIST_CTRL, 32'h0, "START with ENABLE set");
    check_registers("START with ENABLE set");
  endtask

  // Scan capture: clk runs the APB registers through the clock mux, and both resets act directly
  task automatic capture_start_up();
    test_mode = 1'b1;
    scan_en = 1'b0;
    apb_on_clk = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    model_clear_counters();
    wait_cycles(2);
    core_checks = 1'b1;
    capture_checks = 1'b1;
    wait_cycles(16);
    rst_n <= 1'b1;
    release_cycle = cycle;
    capture_apb_release();
  endtask

  // Release presetn and start a read at once. The synchronizer is bypassed, so the read must keep the usual
  // wait state.
  task automatic capture_apb_release();
    logic [31:0] data;
    @(posedge drive_strobe);
    presetn <= 1'b1;
    apb_release_cycle = cycle;
    $display("cycle %0d: presetn released, read of CTRL starts at once", cycle);
    apb_start_now = 1'b1;
    apb_read(CTRL, data);
    if (data != {26'd0, model_ctrl}) begin
      fail($sformatf("first read after presetn returned %h", data));
    end
  endtask

  // Hold a read through presetn. It must wait for the release and then complete with the usual wait state.
  task automatic capture_apb_reset(input int length);
    logic [31:0] data;
    @(posedge drive_strobe);
    presetn <= 1'b0;
    apb_reset_model();
    $display("cycle %0d: presetn asserted for %0d clk cycles, with a read of PAGE_COUNT", cycle, length);
    fork
      begin
        repeat (length) begin
          @(posedge drive_strobe);
        end
        presetn <= 1'b1;
        apb_release_cycle = cycle;
      end
      apb_read(PAGE_COUNT, data);
    join
    if (data != '0) begin
      fail($sformatf("read of PAGE_COUNT across presetn returned %h", data));
    end
  endtask

  task automatic test_test_mode();
    logic [31:0] data;
    page_item page;
    capture_start_up();
    check_registers("reset in scan capture");

    // Bad accesses and register writes
    apb_read(12'h044, data);
    apb_read(12'h002, data);
    apb_write(PAGE_COUNT, 32'hFFFF_FFFF);
    apb_write(12'h001, 32'h0000_000F);
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(REFRESH_THRESHOLD, 32'hFFFF_F801);
    apb_write(CTRL, 32'hFFFF_FFFA);
    expect_register(CTRL, 32'h3A, "CTRL write in scan capture");
    apb_write(CTRL, 32'h0000_0005);
    expect_register(CTRL, 32'h5, "CTRL write in scan capture");
    check_registers("bad accesses in scan capture");

    // Two pages, one of them uncorrectable, with every interrupt enabled
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE | IRQ_UNCORRECTABLE | IRQ_FRAMING | IRQ_REFRESH});
    plan.push_back(peak_page());
    take_cases("tests/cases/uncorrectable.hex", 0, 1);
    run_plan(0, 1'b1);

    // Framing error, then CLEAR
    page = clean_page();
    @(negedge clk);
    send_rows(page, 0, 0);
    idle_source();
    wait_cycles(SETTLE_CYCLES + 8);
    check_registers("framing error in scan capture");
    apb_write(STATUS, {28'd0, FRAMING_ERROR});
    apb_write(CLEAR, 32'h1);
    check_registers("CLEAR in scan capture");

    // APB reset, which clears ENABLE and the counters at once
    apb_write(STATUS, 32'hF);
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE});
    capture_apb_reset(4);
    check_registers("APB reset in scan capture");
    apb_write(CTRL, {27'd0, ENABLE | IRQ_PAGE});
    plan.push_back(random_page());
    run_plan(0, 1'b0);
  endtask

  // Memory test

  // Cycles for the core's answer to cross into the APB domain
  function automatic int mbist_answer_cycles();
    return int'(5.0 * PCLK_PERIOD / clk_period) + 1;
  endfunction

  // Wait for the answer to a taken START. With IRQ_MBIST set and irq low, the rise of irq gives the edge that
  // loaded it. Otherwise BUSY is read until it falls, and the edge is the earliest one it may have come on.
  task automatic mbist_wait_answer(input int limit, output real answer_edge);
    logic [31:0] data;
    int rises;
    int start;
    real busy_seen;
    start = cycle;
    answer_edge = $realtime;
    if (model_ctrl[5] && (model_status & model_ctrl[5:1]) == '0 && irq === 1'b0) begin
      rises = irq_rises;
      while (irq_rises == rises && cycle < start + limit) begin
        @(negedge clk);
      end
      if (irq_rises == rises) begin
        fail($sformatf("memory test: irq did not rise within %0d cycles", limit));
      end else begin
        answer_edge = irq_rise_time - PCLK_PERIOD;
      end
    end else begin
      busy_seen = mbist_start_time;
      do begin
        apb_read(MBIST_STATUS, data);
        if (data[0] === 1'b1) begin
          busy_seen = last_completion_time;
        end
      end while (data[0] === 1'b1 && cycle < start + limit);
      if (data[0] !== 1'b0) begin
        fail($sformatf("memory test: BUSY did not fall within %0d cycles", limit));
      end
      answer_edge = busy_seen + PCLK_PERIOD;
    end
  endtask

  // Check the answer to a taken START and apply it to the model. A known edge skips the wait, and a STATUS
  // write that cleared MBIST_DONE after the answer leaves it clear.
  task automatic mbist_finish(input string where, input logic [31:0] status, input logic [31:0] failure,
                              input logic [31:0] fail_bits, input int limit, output real answer_edge,
                              input real known_edge = -1.0, input logic done_cleared = 1'b0);
    logic [31:0] seen_status;
    logic [31:0] seen_failure;
    logic [31:0] seen_bits;
    int answer_cycle;
    if (!mbist_in_flight) begin
      fail($sformatf("bench: %s: no memory test in flight", where));
    end
    if (known_edge >= 0.0) begin
      answer_edge = known_edge;
    end else begin
      mbist_wait_answer(limit, answer_edge);
    end
    apb_read(MBIST_STATUS, seen_status);
    apb_read(MBIST_FAILURE, seen_failure);
    apb_read(MBIST_FAIL_BITS, seen_bits);
    if (seen_status !== status || seen_failure !== failure || seen_bits !== fail_bits) begin
      fail($sformatf("%s: MBIST_STATUS, MBIST_FAILURE and MBIST_FAIL_BITS read %h %h %h, expected %h %h %h", where,
        seen_status, seen_failure, seen_bits, status, failure, fail_bits));
    end

    // No row is taken from the core's START to its answer
    answer_cycle = cycle_at(answer_edge);
    if ((status & (TEST_DONE | TEST_ABORTED)) != 0 && mbist_first_ready >= 0
        && mbist_first_ready < answer_cycle - mbist_answer_cycles()) begin
      fail($sformatf("%s: in_ready rose in cycle %0d, %0d cycles after START and %0d before the answer reached the registers",
        where, mbist_first_ready, mbist_first_ready - mbist_start_cycle, answer_cycle - mbist_first_ready));
    end
`ifdef THORNBILL_MBIST_PROBES
    probe_answer(seen_status, where);
`endif
    model_mbist_status = status;
    model_mbist_failure = failure;
    model_mbist_fail_bits = fail_bits;
    if (!done_cleared) begin
      model_status = model_status | MBIST_DONE;
    end
    mbist_in_flight = 1'b0;
    mbist_answer_cycle = cycle;
    $display("cycle %0d: %s: answer on the pclk edge at %0.2f ns, %0d clk cycles after START, MBIST_STATUS %h, MBIST_FAILURE %h, MBIST_FAIL_BITS %h",
      cycle, where, answer_edge, int'((answer_edge - mbist_start_time) / clk_period + 0.5), seen_status, seen_failure,
      seen_bits);
  endtask

  // Start a test and check what the registers show while it runs
  task automatic mbist_start(input string where);
    logic [31:0] data;
    apb_write(MBIST_CTRL, 32'h1);
    if (!mbist_in_flight) begin
      fail($sformatf("bench: %s: START was not taken", where));
    end
    apb_read(MBIST_STATUS, data);
    if ((data & TEST_FLAGS) !== TEST_BUSY) begin
      fail($sformatf("%s: MBIST_STATUS reads %h after START, expected BUSY alone among bits 4 to 0", where, data));
    end
    expect_register(MBIST_CTRL, 32'h0, $sformatf("%s: START reads", where));
  endtask

  // Run a whole test and return its cycles from the START write to BUSY falling
  task automatic mbist_run(input string where, input logic [31:0] status, input logic [31:0] failure,
                           input logic [31:0] fail_bits, output int cycles);
    real answer_edge;
    mbist_start(where);
    mbist_finish(where, status, failure, fail_bits, MBIST_CYCLES + 4 * MBIST_CYCLES_MARGIN, answer_edge);
    cycles = int'((answer_edge - mbist_start_time) / clk_period + 0.5);
    if (cycles < MBIST_CYCLES - MBIST_CYCLES_MARGIN || cycles > MBIST_CYCLES + MBIST_CYCLES_MARGIN) begin
      fail($sformatf("%s: the test took %0d cycles from the START write to BUSY falling, not %0d within %0d",
        where, cycles, MBIST_CYCLES, MBIST_CYCLES_MARGIN));
    end
  endtask

  // Check STATUS.MBIST_DONE alone, since page results may set the other bits
  task automatic expect_mbist_done(input logic expected, input string where);
    logic [31:0] data;
    apb_read(STATUS, data);
    if (data[4] !== expected) begin
      fail($sformatf("%s: STATUS reads %h, MBIST_DONE is not %0d", where, data, expected));
    end
  endtask

  // Clear MBIST_DONE and let irq settle
  task automatic mbist_clear_done();
    apb_write(STATUS, {27'd0, MBIST_DONE});
    repeat (2) begin
      @(negedge pclk);
    end
  endtask

  // A START that the registers take and the core refuses at once
  task automatic mbist_refused_by_core(input string where, input logic busy_core);
    real answer_edge;
    real started;
    apb_write(MBIST_CTRL, 32'h1);
    started = last_completion_time;
    if (!busy_core) begin
      fail($sformatf("bench: %s: the page has left the state planned for the START", where));
    end
    if (!mbist_in_flight) begin
      fail($sformatf("bench: %s: START was not taken by the registers", where));
      return;
    end
    mbist_finish(where, TEST_REFUSED, 32'h0, 32'h0, 200, answer_edge);
    if (answer_edge - started > 8.0 * PCLK_PERIOD + 0.1) begin
      fail($sformatf("%s: the core answered %0.1f pclk cycles after START, not at once", where,
        (answer_edge - started) / PCLK_PERIOD));
    end
    expect_mbist_done(1'b1, where);
    mbist_clear_done();
  endtask

  // A whole test that passes, and two pages after it
  task automatic mbist_body();
    int cycles;
    check_registers("reset");
    apb_write(CTRL, {26'd0, IRQ_MBIST});
    mbist_run("memory test", TEST_DONE, 32'h0, 32'h0, cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
`ifdef THORNBILL_MBIST_PROBES
    $display("FIGURE mbist_core_cycles %0d", probe_last_fall - probe_first_rise);
`else
    $display("memory test: the BIST pins and the arrays are not checked, because the testbench was built without the memory probes");
`endif

    // MBIST_DONE raises irq with IRQ_MBIST, and a write of 1 clears it
    expect_register(STATUS, {27'd0, MBIST_DONE}, "memory test done");
    if (irq !== 1'b1) begin
      fail("irq is not 1 with MBIST_DONE and IRQ_MBIST set");
    end
    check_registers("memory test done");
    apb_write(CTRL, {26'd0, IRQ_PAGE});
    repeat (2) begin
      @(negedge pclk);
    end
    if (irq !== 1'b0) begin
      fail("irq is not 0 with IRQ_MBIST clear");
    end
    apb_write(CTRL, {26'd0, IRQ_MBIST});
    mbist_clear_done();
    if (irq !== 1'b0) begin
      fail("irq is not 0 after MBIST_DONE was cleared");
    end
    check_registers("MBIST_DONE cleared");

    apb_write(CTRL, {26'd0, ENABLE | IRQ_PAGE | IRQ_MBIST});
    plan.push_back(random_page());
    plan.push_back(peak_page());
    run_plan(0, 1'b1);
  endtask

  // START with ENABLE set, while a page is filled, decoded and drained with ENABLE clear, and after it left
  task automatic mbist_start_during_page_body();
    page_item page;
    int cycles;
    apb_write(CTRL, {26'd0, ENABLE | IRQ_MBIST});
    apb_write(MBIST_CTRL, 32'h1);
    expect_register(MBIST_STATUS, TEST_REFUSED, "START with ENABLE set");
    expect_register(STATUS, {27'd0, MBIST_DONE}, "START with ENABLE set");
    check_registers("START with ENABLE set");
    mbist_clear_done();

    page = random_page();
    fork
      send_page(page);
    join_none
    while (!(page_open && page_rows >= 64)) begin
      @(negedge clk);
    end
    apb_write(CTRL, {26'd0, IRQ_MBIST});
    mbist_refused_by_core("START while a page is filled", page_open);
    wait_until_cycle(page.t0 + PAGE_ROWS + DECODE_CYCLES / 2);
    mbist_refused_by_core("START while a page is decoded", cycle < page.t0 + LATENCY - 64);
    wait_until_cycle(page.t0 + LATENCY + 64);
    mbist_refused_by_core("START while a page is drained", cycle < page.t0 + LATENCY + PAGE_ROWS - 16);
    wait_pages_out();
    check_registers("pages after the refused starts");

    // The page has left, so a START runs once the core has seen 64 quiet cycles
    wait_until_cycle(page.t0 + LATENCY + PAGE_ROWS + 128);
    mbist_run("START after the page left", TEST_DONE, 32'h0, 32'h0, cycles);
    mbist_clear_done();
    check_registers("test after the page left");

    // ENABLE set in mid-page: the registers refuse
    apb_write(CTRL, {26'd0, ENABLE | IRQ_MBIST | IRQ_PAGE});
    page = random_page();
    plan.push_back(page);
    fork
      begin
        while (!(page_open && page_rows >= 100)) begin
          @(negedge clk);
        end
        apb_write(MBIST_CTRL, 32'h1);
      end
    join_none
    run_plan(0, 1'b1);
    check_registers("START in mid-page with ENABLE set");
  endtask

  // rst_n alone in mid-test, then a whole test and a page
  task automatic mbist_core_reset_body();
    real answer_edge;
    int cycles;
    apb_write(CTRL, {26'd0, IRQ_MBIST});
    mbist_start("test cut by rst_n");
    wait_cycles(MBIST_CYCLES / 3);
    fork
      core_reset(16);
    join_none
    mbist_finish("rst_n in mid-test", TEST_ABORTED, 32'h0, 32'h0, 64, answer_edge);
    $display("cycle %0d: the abort reached the registers %0.2f ns after rst_n fell", cycle,
      answer_edge - core_reset_time);
    if (answer_edge <= core_reset_time || answer_edge > core_reset_time + 3.0 * PCLK_PERIOD + 0.1) begin
      fail($sformatf("rst_n in mid-test: ABORTED was set %0.2f ns after rst_n fell, not on the edge that its two-flop synchronizer reaches",
        answer_edge - core_reset_time));
    end
    expect_mbist_done(1'b1, "rst_n in mid-test");
    check_registers("rst_n in mid-test");
    mbist_clear_done();
    mbist_run("memory test after the core reset", TEST_DONE, 32'h0, 32'h0, cycles);
    mbist_clear_done();
    apb_write(CTRL, {26'd0, ENABLE | IRQ_PAGE | IRQ_MBIST});
    plan.push_back(random_page());
    run_plan(0, 1'b1);
  endtask

  // presetn alone in mid-test: the core's answer is dropped and START is refused until the core has answered
  task automatic mbist_apb_reset_body();
    int cycles;
    int origin;
    apb_write(CTRL, {26'd0, IRQ_MBIST});
    mbist_start("test cut by presetn");
    origin = mbist_start_cycle;
    wait_cycles(MBIST_CYCLES / 4);
    apb_reset(4);
    check_registers("presetn in mid-test");
    apb_write(CTRL, {26'd0, IRQ_MBIST});
    apb_write(MBIST_CTRL, 32'h1);
    expect_register(MBIST_STATUS, TEST_REFUSED, "START just after presetn");
    expect_mbist_done(1'b1, "START just after presetn");
    mbist_clear_done();
    wait_until_cycle(origin + MBIST_CYCLES - MBIST_CYCLES_MARGIN - 64);
    apb_write(MBIST_CTRL, 32'h1);
    expect_register(MBIST_STATUS, TEST_REFUSED, "START near the end of the test cut off by presetn");
    expect_mbist_done(1'b1, "START near the end of the test cut off by presetn");
    mbist_clear_done();

    // The answer of the test cut off by presetn must not set MBIST_DONE
    wait_until_cycle(origin + MBIST_CYCLES + MBIST_CYCLES_MARGIN + 64);
    check_registers("the end of the test cut off by presetn");
    mbist_run("memory test after presetn", TEST_DONE, 32'h0, 32'h0, cycles);
    mbist_clear_done();
    apb_write(CTRL, {26'd0, ENABLE | IRQ_PAGE | IRQ_MBIST});
    plan.push_back(random_page());
    run_plan(0, 1'b1);
  endtask

  // Start an APB transfer so that it completes on the pclk edge at a given time
  task automatic apb_transfer_at(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 input real target, output logic [31:0] read_data);
    logic error;
    @(negedge pclk);
    while ($realtime + 2.5 * PCLK_PERIOD < target - 0.1) begin
      @(negedge pclk);
    end
    if ($realtime + 2.5 * PCLK_PERIOD > target + 0.1) begin
      fail($sformatf("bench: transfer to %03h cannot complete at %0.2f ns", address, target));
    end
    apb_start_now = 1'b1;
    apb_transfer(write, address, data, read_data, error);
    if (last_completion_time < target - 0.1 || last_completion_time > target + 0.1) begin
      fail($sformatf("bench: transfer to %03h completed at %0.2f ns, not %0.2f ns", address, last_completion_time,
        target));
    end
  endtask

  // The next transfer, starting in the pclk cycle after the last one completed
  task automatic apb_transfer_next(input logic write, input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
    logic error;
    real previous;
    previous = last_completion_time;
    apb_start_now = 1'b1;
    apb_transfer(write, address, data, read_data, error);
    if (last_completion_time > previous + 3.0 * PCLK_PERIOD + 0.1) begin
      fail($sformatf("bench: transfer to %03h did not follow the one before at once", address));
    end
  endtask

  // A pclk edge after earliest at which clk stands in the same phase as at origin
  function automatic real same_phase_edge(real origin, real earliest);
    int periods;
    real common;
    real candidate;
    periods = 1;
    while (periods < 400 && (real'(periods) * PCLK_PERIOD / clk_period
        - real'(int'(real'(periods) * PCLK_PERIOD / clk_period))) ** 2 > 1.0e-12) begin
      periods++;
    end
    if (periods >= 400) begin
      fail("bench: clk and pclk have no common period");
    end
    common = real'(periods) * PCLK_PERIOD;
    candidate = origin;
    while (candidate < earliest) begin
      candidate = candidate + common;
    end
    return candidate;
  endfunction

  // Wait for the rise of irq after a count of rises, and return the edge that set STATUS
  task automatic mbist_irq_edge(input int rises, input int limit, output real status_edge);
    int start;
    start = cycle;
    while (irq_rises == rises && cycle < start + limit) begin
      @(negedge clk);
    end
    status_edge = irq_rise_time - PCLK_PERIOD;
    if (irq_rises == rises) begin
      fail($sformatf("memory test: irq did not rise within %0d cycles", limit));
      status_edge = -1.0;
    end
  endtask

  // START and ENABLE during a test, then APB transfers on the answer's edge and in the pclk cycle after it
  task automatic mbist_apb_after_body();
    page_item page;
    logic [31:0] data;
    real first_start;
    real answer_edge;
    real planned;
    real seen;
    real duration;
    int rises;

    // START and ENABLE written during a test; a page offered meanwhile waits for its end
    apb_write(CTRL, {26'd0, IRQ_MBIST});
    mbist_start("test with START and ENABLE written during it");
    first_start = mbist_start_time;
    wait_cycles(2000);
    apb_write(MBIST_CTRL, 32'h1);
    apb_read(MBIST_STATUS, data);
    if ((data & TEST_FLAGS) !== (TEST_BUSY | TEST_REFUSED)) begin
      fail($sformatf("START during a test: MBIST_STATUS reads %h, expected BUSY and REFUSED among bits 4 to 0", data));
    end
    expect_mbist_done(1'b1, "START during a test");
    mbist_clear_done();
    apb_write(CTRL, {26'd0, ENABLE | IRQ_MBIST});
    page = random_page();
    fork
      send_page(page);
    join_none
    mbist_finish("test with START and ENABLE written during it", TEST_DONE | TEST_REFUSED, 32'h0, 32'h0,
      MBIST_CYCLES + 4 * MBIST_CYCLES_MARGIN, answer_edge);
    duration = answer_edge - first_start;
    wait_pages_out();
    if (page.t0 < cycle_at(answer_edge) - mbist_answer_cycles()) begin
      fail($sformatf("the page offered during the test was taken in cycle %0d, before the test ended", page.t0));
    end
    $display("cycle %0d: in_ready rose for the page offered during the test %0d cycles after START, %0d cycles before BUSY fell",
      cycle, page.t0 - mbist_start_cycle, cycle_at(answer_edge) - page.t0);
    check_registers("page offered during the test");
    apb_write(STATUS, 32'hF);
    mbist_clear_done();
    apb_write(CTRL, {26'd0, IRQ_MBIST});
    wait_cycles(16);

    // A read that completes on the answer's edge, then a STATUS write of MBIST_DONE in the pclk cycle after
    rises = irq_rises;
    planned = same_phase_edge(first_start, $realtime + 4.0 * PCLK_PERIOD);
    apb_transfer_at(1'b1, MBIST_CTRL, 32'h1, planned, data);
    planned = mbist_start_time + duration;
    apb_transfer_at(1'b0, MBIST_STATUS, 32'h0, planned, data);
    if ((data & TEST_FLAGS) !== TEST_BUSY && (data & TEST_FLAGS) !== TEST_DONE) begin
      fail($sformatf("read of MBIST_STATUS on the answer's edge gives %h, neither the running nor the ended test", data));
    end
    $display("cycle %0d: read of MBIST_STATUS on the answer's edge gives %h", cycle, data);
    apb_transfer_next(1'b1, STATUS, {27'd0, MBIST_DONE}, data);
    mbist_irq_edge(rises, 64, seen);
    if (seen < planned - 0.1 || seen > planned + 0.1) begin
      fail($sformatf("bench: the test ended on the edge at %0.2f ns, not at %0.2f ns as the first one", seen, planned));
    end
    mbist_finish("STATUS write in the pclk cycle after the answer", TEST_DONE, 32'h0, 32'h0, 0, answer_edge, seen,
      1'b1);
    @(negedge pclk);
    if (irq !== 1'b0) begin
      fail("irq stays 1 after the STATUS write in the pclk cycle after the answer");
    end
    check_registers("STATUS write in the pclk cycle after the answer");

    // A STATUS write of MBIST_DONE that completes on the answer's edge, then a read of MBIST_STATUS and a CTRL
    // write in the pclk cycles after
    rises = irq_rises;
    planned = same_phase_edge(first_start, $realtime + 4.0 * PCLK_PERIOD);
    apb_transfer_at(1'b1, MBIST_CTRL, 32'h1, planned, data);
    planned = mbist_start_time + duration;
    apb_transfer_at(1'b1, STATUS, {27'd0, MBIST_DONE}, planned, data);
    apb_transfer_next(1'b0, MBIST_STATUS, 32'h0, data);
    if (data !== TEST_DONE) begin
      fail($sformatf("read of MBIST_STATUS in the pclk cycle after the answer gives %h, not %h", data, TEST_DONE));
    end
    apb_transfer_next(1'b1, CTRL, 32'h0, data);
    mbist_irq_edge(rises, 64, seen);
    if (seen < planned - 0.1 || seen > planned + 0.1) begin
      fail($sformatf("bench: the test ended on the edge at %0.2f ns, not at %0.2f ns as the first one", seen, planned));
    end
    mbist_finish("STATUS write on the answer's edge", TEST_DONE, 32'h0, 32'h0, 0, answer_edge, seen);
    expect_mbist_done(1'b1, "STATUS write of MBIST_DONE on the answer's edge");
    if (irq !== 1'b0) begin
      fail("irq is 1 after the CTRL write that cleared IRQ_MBIST");
    end
    check_registers("STATUS write on the answer's edge");
  endtask

  // Fault cases: each puts its faults into the models, and the reference passes give what the test must report
  localparam int FAULT_CASES = 10;

  function automatic memory_fault_t cell_fault(fault_kind_t kind, int macro, int address, int position, logic value);
    memory_fault_t fault;
    fault = '0;
    fault.kind = kind;
    fault.macro = 4'(macro);
    fault.address = 8'(address);
    fault.position = 5'(position);
    fault.value = value;
    return fault;
  endfunction

  function automatic memory_fault_t port_fault(fault_kind_t kind, int macro, int port, int position, logic value);
    memory_fault_t fault;
    fault = cell_fault(kind, macro, 0, position, value);
    fault.port = port[0];
    return fault;
  endfunction

  // A transition of the aggressor from value inverts the victim, or sets it to victim_value
  function automatic memory_fault_t coupling_fault(int macro, int address, int position, logic value,
                                                   int victim_address, int victim_position, logic invert,
                                                   logic victim_value);
    memory_fault_t fault;
    fault = cell_fault(FAULT_COUPLING, macro, address, position, value);
    fault.victim_address = 8'(victim_address);
    fault.victim_position = 5'(victim_position);
    fault.invert = invert;
    fault.victim_value = victim_value;
    return fault;
  endfunction

  task automatic fault_case(input int number, output string name, output memory_fault_t faults [$]);
    faults.delete();
    case (number)
      0: begin
        name = "stuck-at-0 in page buffer 1 hi (macro 3)";
        faults.push_back(cell_fault(FAULT_STUCK, 3, 77, 13, 1'b0));
      end
      1: begin
        name = "stuck-at-1 in the decided-symbol macro (macro 10)";
        faults.push_back(cell_fault(FAULT_STUCK, 10, 200, 31, 1'b1));
      end
      2: begin
        name = "cell that cannot rise in row syndromes Y0 (macro 6)";
        faults.push_back(cell_fault(FAULT_TRANSITION, 6, 5, 0, 1'b0));
      end
      3: begin
        name = "cell that cannot fall in the decided-symbol macro (macro 10)";
        faults.push_back(cell_fault(FAULT_TRANSITION, 10, 128, 7, 1'b1));
      end
      4: begin
        name = "port A address bit 0 stuck at 0 in page buffer 1 lo (macro 2)";
        faults.push_back(port_fault(FAULT_ADDRESS, 2, 0, 0, 1'b0));
      end
      5: begin
        name = "port B address bit 4 stuck at 1 in row syndromes Y1 (macro 7)";
        faults.push_back(port_fault(FAULT_ADDRESS, 7, 1, 4, 1'b1));
      end
      6: begin
        name = "port B data-in bit 2 stuck at 1 in page buffer 0 lo (macro 0)";
        faults.push_back(port_fault(FAULT_DATA, 0, 1, 2, 1'b1));
      end
      7: begin
        name = "rise of address 40 bit 9 inverts address 41 bit 9 in coset leaders hi (macro 9)";
        faults.push_back(coupling_fault(9, 40, 9, 1'b0, 41, 9, 1'b1, 1'b0));
      end
      8: begin
        name = "rise of address 61 bit 20 clears address 60 bit 20 in the decided-symbol macro (macro 10)";
        faults.push_back(coupling_fault(10, 61, 20, 1'b0, 60, 20, 1'b0, 1'b0));
      end
      default: begin
        name = "stuck cells in macros 1, 3, 5 and 8, those of 3 and 5 failing in one cycle";
        faults.push_back(cell_fault(FAULT_STUCK, 1, 200, 3, 1'b0));
        faults.push_back(cell_fault(FAULT_STUCK, 3, 10, 6, 1'b1));
        faults.push_back(cell_fault(FAULT_STUCK, 5, 10, 20, 1'b1));
        faults.push_back(cell_fault(FAULT_STUCK, 8, 0, 0, 1'b1));
      end
    endcase
  endtask

`ifdef THORNBILL_MBIST_PROBES
  // Put one case's faults into the models, run the test and check its report against the reference passes
  task automatic mbist_fault_run(input int number);
    string name;
    memory_fault_t faults [$];
    march_fault_model reference;
    logic [MEMORY_MACROS - 1:0] faulty;
    int cycles;
    fault_case(number, name, faults);
    $display("cycle %0d: fault case %0d: %s", cycle, number, name);
    probe_inject(faults);
    repeat (2) begin
      @(negedge clk);
    end

    // Reference passes from the arrays as they are now
    reference = new();
    reference.faults = faults;
    for (int macro = 0; macro < MEMORY_MACROS; macro++) begin
      for (int address = 0; address < MEMORY_WORDS; address++) begin
        reference.memory[macro][address] = memory_word(macro, address);
      end
    end
    reference.run();
    faulty = '0;
    foreach (faults[k]) begin
      faulty[faults[k].macro] = 1'b1;
    end
    if (reference.fail_map != faulty || !reference.failed) begin
      fail($sformatf("bench: fault case %0d: the reference passes find macros %h failing, not %h", number,
        reference.fail_map, faulty));
    end
    $display("cycle %0d: fault case %0d: first failure expected in pass %0d, access %0d: macro %0d port %s address %0d bits %h, FAIL_MAP %h",
      cycle, number, reference.first_pass + 1, reference.first_step, reference.first_macro,
      reference.first_port == 0 ? "A" : "B", reference.first_address, reference.first_bits, reference.fail_map);

    mbist_run($sformatf("fault case %0d", number), reference.status(), reference.failure(), reference.fail_bits(),
      cycles);
    probe_release();
    expect_mbist_done(1'b1, $sformatf("fault case %0d", number));
    mbist_clear_done();
  endtask
`endif

  // Faults of every class in both macro types and on both ports, one case a test, then a page
  task automatic mbist_faults_body();
    int first;
    int last;
    if (!$value$plusargs("fault_case=%d", first)) begin
      first = 0;
      last = FAULT_CASES - 1;
    end else begin
      last = first;
    end
    apb_write(CTRL, {26'd0, IRQ_MBIST});
`ifdef THORNBILL_MBIST_PROBES
    for (int number = first; number <= last; number++) begin
      mbist_fault_run(number);
    end
    check_registers("fault cases");
    apb_write(CTRL, {26'd0, ENABLE | IRQ_PAGE});
    plan.push_back(random_page());
    run_plan(0, 1'b1);
`else
    fail("mbist_faults needs the memory probes: build the testbench with +define+THORNBILL_MBIST_PROBES");
`endif
  endtask

  // Switch the clock mux while pclk is held low and clk is low, so that the APB clock makes no edge. The mux is a
  // plain cell, and its select is static in every mode.
  task automatic enter_test_mode();
    while (apb_request) begin
      @(negedge pclk);
    end
    @(negedge pclk);
    pclk_stopped = 1'b1;
    apb_checks = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    apb_on_clk = 1'b1;
    apb_release_cycle = cycle - 16;
    capture_checks = 1'b1;
    $display("cycle %0d: test_mode set, pclk held low, APB on clk", cycle);
    wait_cycles(4);
  endtask

  task automatic leave_test_mode();
    while (apb_request) begin
      @(negedge clk);
    end
    @(negedge clk);
    test_mode = 1'b0;
    capture_checks = 1'b0;
    apb_on_clk = 1'b0;
    pclk_stopped = 1'b0;
    apb_checks = 1'b1;
    $display("cycle %0d: test_mode cleared, APB back on pclk", cycle);
    repeat (4) begin
      @(negedge pclk);
    end
  endtask

  // A test started in test mode reaches no macro, since BIST_EN is held low. It must run to its end with every
  // macro failed, and the next test in functional mode must clear those failures and pass.
  task automatic mbist_test_mode_body();
    logic [31:0] status;
    logic [31:0] failure;
    logic [31:0] fail_bits;
    real busy_seen;
    int limit;
    int cycles;
    apb_write(CTRL, {26'd0, IRQ_MBIST});
    check_registers("before test mode");
    enter_test_mode();

    // Start in test mode, with scan_en at 0
    mbist_start("START in test mode");
    wait_until_cycle(mbist_start_cycle + MBIST_CYCLES - MBIST_CYCLES_MARGIN);
    apb_read(MBIST_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("memory test in test mode: BUSY fell within %0d cycles of START, MBIST_STATUS %h",
        MBIST_CYCLES - MBIST_CYCLES_MARGIN, status));
    end

    // Poll BUSY to the end of the test
    busy_seen = last_completion_time;
    limit = mbist_start_cycle + MBIST_CYCLES + 4 * MBIST_CYCLES_MARGIN;
    while (status[0] === 1'b1 && cycle < limit) begin
      apb_read(MBIST_STATUS, status);
      if (status[0] === 1'b1) begin
        busy_seen = last_completion_time;
      end
    end
    if (status[0] !== 1'b0) begin
      fail($sformatf("memory test in test mode: BUSY did not fall within %0d cycles", limit - mbist_start_cycle));
    end
    cycles = int'((busy_seen + clk_period - mbist_start_time) / clk_period + 0.5);
    $display("cycle %0d: memory test in test mode: BUSY fell about %0d clk cycles after START", cycle, cycles);
    if (cycles > MBIST_CYCLES + MBIST_CYCLES_MARGIN) begin
      fail($sformatf("memory test in test mode took %0d cycles, not %0d within %0d", cycles, MBIST_CYCLES,
        MBIST_CYCLES_MARGIN));
    end

    // Every macro fails. The first failure depends on the stale read data, so only its bits are checked for
    // a difference.
    apb_read(MBIST_FAILURE, failure);
    apb_read(MBIST_FAIL_BITS, fail_bits);
    if (status !== (32'h07FF_0000 | TEST_DONE | TEST_FAIL)) begin
      fail($sformatf("memory test in test mode: MBIST_STATUS reads %h, expected %h (DONE, FAIL, FAIL_MAP 7FF)",
        status, 32'h07FF_0000 | TEST_DONE | TEST_FAIL));
    end
    if (fail_bits === 32'h0 || $isunknown(fail_bits)) begin
      fail($sformatf("memory test in test mode: MBIST_FAIL_BITS reads %h for a failed test", fail_bits));
    end
    model_mbist_status = status;
    model_mbist_failure = failure;
    model_mbist_fail_bits = fail_bits;
    model_status = model_status | MBIST_DONE;
    mbist_in_flight = 1'b0;
    mbist_answer_cycle = cycle;
    $display("cycle %0d: memory test in test mode: MBIST_STATUS %h, MBIST_FAILURE %h, MBIST_FAIL_BITS %h", cycle,
      status, failure, fail_bits);
    expect_mbist_done(1'b1, "memory test in test mode");
    wait_cycles(2);
    if (irq !== 1'b1) begin
      fail("memory test in test mode: irq is not 1 with MBIST_DONE and IRQ_MBIST set");
    end
    check_registers("memory test in test mode");
    apb_write(STATUS, {27'd0, MBIST_DONE});
    wait_cycles(2);
    check_registers("MBIST_DONE cleared in test mode");

    // Back to functional mode without a reset; a new start clears the failures
    leave_test_mode();
    mbist_run("memory test after test mode", TEST_DONE, 32'h0, 32'h0, cycles);
    expect_mbist_done(1'b1, "memory test after test mode");
    mbist_clear_done();
    check_registers("memory test after test mode");
    apb_write(CTRL, {26'd0, ENABLE | IRQ_PAGE | IRQ_MBIST});
    plan.push_back(random_page());
    run_plan(0, 1'b1);
  endtask

  // Restart from both resets between the bodies of one run
  task automatic restart();
    wait_pages_out();
    both_resets(1'b1);
    wait_cycles(32);
  endtask

  task automatic test_mbist_all();
    start_up();
    mbist_all_steps();
  endtask

  task automatic mbist_all_steps();
    mbist_body();
    restart();
    mbist_start_during_page_body();
    restart();
    mbist_core_reset_body();
    restart();
    mbist_apb_reset_body();
    restart();
    mbist_apb_after_body();
    restart();
    mbist_test_mode_body();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "uncorrectable": test_uncorrectable();
      "special": test_special();
      "framing": test_framing();
      "enable": test_enable();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "registers": begin
        test_registers();
        restart();
        mbist_all_steps();
      end
      "test_mode": test_test_mode();
      "mbist": begin
        start_up();
        mbist_body();
      end
      "mbist_faults": begin
        start_up();
        mbist_faults_body();
      end
      "mbist_start_during_page": begin
        start_up();
        mbist_start_during_page_body();
      end
      "mbist_core_reset": begin
        start_up();
        mbist_core_reset_body();
      end
      "mbist_apb_reset": begin
        start_up();
        mbist_apb_reset_body();
      end
      "mbist_apb_after": begin
        start_up();
        mbist_apb_after_body();
      end
      "mbist_all": test_mbist_all();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Watchdog
  initial begin
    int limit;
    if (!$value$plusargs("watchdog=%d", limit)) begin
      limit = 60 * (PAGE_PERIOD + LATENCY);
      // The registers run ends with the memory test's port-level steps, seven tests of about 20,600 cycles
      if ($test$plusargs("test=registers")) begin
        limit += 240000;
      end
    end
    wait (cycle >= limit);
    fail($sformatf("watchdog: %0d cycles", limit));
    $display("BENCH FAIL watchdog in %s", test_name);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    source = new(longint'(seed));
    offered = null;
    filling = new("unplanned page");
    $display("test %s, seed %0d, P %0d, page period %0d, clk %0.3f ns", test_name, seed, CHIEN_POSITIONS,
      PAGE_PERIOD, clk_period);
    $display("FIGURE chien_positions %0d", CHIEN_POSITIONS);
    if (!(CHIEN_POSITIONS inside {16, 32, 64})) begin
      fail($sformatf("no built tail for P = %0d", CHIEN_POSITIONS));
    end
    run_test();
    wait_pages_out();
    check_registers("the end of the run");
    if (failures == 0) begin
      $display("%s: %0d pages accepted, %0d left, %0d first rows at the built latency of %0d cycles, %0d framing errors",
        test_name, pages_accepted, pages_out, pages_on_time, LATENCY, framing_seen);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in %s", failures, test_name);
    end
    $finish;
  end

endmodule
