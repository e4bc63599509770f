// APB registers testbench
module apb_registers_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PAGE_STATUS = 12'h008;
  localparam logic [11:0] PAGE_COUNT = 12'h00C;
  localparam logic [11:0] UNCORR_COUNT = 12'h010;
  localparam logic [11:0] FRAMING_COUNT = 12'h014;
  localparam logic [11:0] LEVEL1_COUNT = 12'h018;
  localparam logic [11:0] LEVEL4_COUNT = 12'h024;
  localparam logic [11:0] CLEAR = 12'h028;
  localparam logic [11:0] FAILED_ROWS = 12'h02C;
  localparam logic [11:0] REFRESH_THRESHOLD = 12'h030;
  localparam logic [11:0] MBIST_CTRL = 12'h034;
  localparam logic [11:0] MBIST_STATUS = 12'h038;
  localparam logic [11:0] MBIST_FAILURE = 12'h03C;
  localparam logic [11:0] MBIST_FAIL_BITS = 12'h040;

  // Counter index from offset 0x00C: page, uncorrectable, framing, levels 1 to 4
  localparam int COUNTERS = 7;

  logic        pclk = 1'b0;
  logic        clk = 1'b0;
  logic        presetn;
  logic        test_mode;
  logic        core_rst_n;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        enable;
  logic        result_toggle;
  logic [35:0] result_data;
  logic        framing_toggle;
  logic        mbist_request;
  logic        mbist_busy;
  logic        mbist_answer;
  logic        mbist_ran;
  logic [10:0] mbist_fail_map;
  logic [3:0]  mbist_first_macro;
  logic        mbist_first_port;
  logic [7:0]  mbist_first_address;
  logic [31:0] mbist_first_record;

  logic        page_flip;
  logic        framing_flip;
  logic        checking;
  int          failures;

  apb_registers dut (
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .core_rst_n(core_rst_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .enable(enable),
    .result_toggle(result_toggle),
    .result_data(result_data),
    .framing_toggle(framing_toggle),
    .mbist_request(mbist_request),
    .mbist_busy(mbist_busy),
    .mbist_answer(mbist_answer),
    .mbist_ran(mbist_ran),
    .mbist_fail_map(mbist_fail_map),
    .mbist_first_macro(mbist_first_macro),
    .mbist_first_port(mbist_first_port),
    .mbist_first_address(mbist_first_address),
    .mbist_first_record(mbist_first_record)
  );

  // Clocks
  always #10 pclk = !pclk;

  // Offset clk so that its edges never meet those of pclk
  initial begin
    #1.3;
    forever #3.75 clk = !clk;
  end

  task automatic fail(input string message);
    $display("ERROR at %t: %s", $realtime, message);
    failures++;
  endtask

  // Core side: a core reset returns both toggles to zero at once
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_toggle <= 1'b0;
      framing_toggle <= 1'b0;
    end else begin
      if (page_flip) begin
        result_toggle <= !result_toggle;
      end
      if (framing_flip) begin
        framing_toggle <= !framing_toggle;
      end
    end
  end

  // Load the held result, flip the toggle on the next clk edge
  task automatic send_page(input logic [35:0] data);
    @(posedge clk);
    #1;
    result_data = data;
    page_flip = 1'b1;
    @(posedge clk);
    #1;
    page_flip = 1'b0;
  endtask

  task automatic send_framing();
    @(posedge clk);
    #1;
    framing_flip = 1'b1;
    @(posedge clk);
    #1;
    framing_flip = 1'b0;
  endtask

  // Corrections of a page: the four figures that the level counters add
  function automatic int corrections(input logic [35:0] data);
    return int'(data[5:0]) + int'(data[10:6]) + int'(data[14:11]) + int'(data[26:16]);
  endfunction

  function automatic logic asks_refresh(input logic [35:0] data, input logic [10:0] threshold);
    return threshold != '0 && !data[15] && (corrections(data) >= int'(threshold) || data[35:27] != '0);
  endfunction

  // A correctable page with a given number of corrections (0 to 1,080), spread over the levels in random order,
  // and a given number of failed rows
  function automatic logic [35:0] result_with(input int total, input int failed = 0);
    logic [35:0] data;
    int left;
    int take;
    int limit [4] = '{32, 16, 8, 1024};
    int first;
    data = 36'(9'(failed)) << 27;
    left = total;
    first = $urandom_range(3);
    for (int k = 0; k < 4; k++) begin
      int field;
      field = (first + k) % 4;
      take = (left < limit[field]) ? left : limit[field];
      left -= take;
      case (field)
        0: data[5:0] = 6'(take);
        1: data[10:6] = 5'(take);
        2: data[14:11] = 4'(take);
        default: data[26:16] = 11'(take);
      endcase
    end
    return data;
  endfunction

  // Random page figures within their ranges
  function automatic logic [35:0] random_result();
    logic [35:0] data;
    data[5:0] = 6'($urandom_range(32));
    data[10:6] = 5'($urandom_range(16));
    data[14:11] = 4'($urandom_range(8));
    data[15] = 1'($urandom_range(1));
    data[26:16] = 11'($urandom_range(1024));
    data[35:27] = 9'($urandom_range(256));
    return data;
  endfunction

  // Reference model, stepped by the DUT's own event detection
  logic [31:0] model_prdata;
  logic        model_pready;
  logic        model_pslverr;
  logic        model_irq;
  logic        model_enable;
  logic [4:0]  model_irq_enables;
  logic [4:0]  model_status;
  logic [10:0] model_threshold;
  logic        model_refresh_due;
  logic [26:0] model_page_status;
  logic [8:0]  model_failed_rows;
  logic [31:0] model_count [COUNTERS];
  logic        model_request;
  logic [4:0]  model_mbist;
  logic [2:0]  model_busy_sync;
  logic        model_core_unknown;

  // MBIST_STATUS bits
  localparam int BUSY = 0;
  localparam int ABORTED = 3;
  localparam int REFUSED = 4;
  localparam int MBIST_DONE = 4;

  function automatic logic model_known(input logic [11:0] address);
    return address[1:0] == 2'b00 && address <= MBIST_FAIL_BITS;
  endfunction

  function automatic logic model_writable(input logic [11:0] address);
    return address == CTRL || address == STATUS || address == CLEAR || address == REFRESH_THRESHOLD
        || address == MBIST_CTRL;
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    if (!model_known(address)) begin
      return 32'd0;
    end
    if (address == CTRL) begin
      return {26'd0, model_irq_enables, model_enable};
    end
    if (address == STATUS) begin
      return {27'd0, model_status};
    end
    if (address == MBIST_STATUS) begin
      return {27'd0, model_mbist};
    end

    // Read MBIST_CTRL and the result fields as 0, since the core never answers here
    if (address >= MBIST_CTRL) begin
      return 32'd0;
    end
    if (address == REFRESH_THRESHOLD) begin
      return {21'd0, model_threshold};
    end
    if (address == PAGE_STATUS) begin
      return {5'd0, model_page_status};
    end
    if (address == FAILED_ROWS) begin
      return {23'd0, model_failed_rows};
    end
    if (address == CLEAR) begin
      return 32'd0;
    end
    return model_count[3'((address - PAGE_COUNT) >> 2)];
  endfunction

  always @(posedge pclk or negedge dut.apb_rst_n) begin : model_step
    logic start;
    logic done;
    logic clear;
    logic start_write;
    logic take;
    logic abort;
    logic [4:0] set_bits;
    logic [4:0] clear_bits;
    logic [31:0] addend [COUNTERS];
    if (!dut.apb_rst_n) begin
      model_prdata <= '0;
      model_pready <= 1'b0;
      model_pslverr <= 1'b0;
      model_irq <= 1'b0;
      model_enable <= 1'b0;
      model_irq_enables <= '0;
      model_status <= '0;
      model_threshold <= '0;
      model_refresh_due <= 1'b0;
      model_page_status <= '0;
      model_failed_rows <= '0;
      for (int i = 0; i < COUNTERS; i++) begin
        model_count[i] <= '0;
      end
      model_request <= 1'b0;
      model_mbist <= '0;
      model_busy_sync <= 3'b111;
      model_core_unknown <= 1'b1;
    end else begin
      start = psel && penable && !model_pready;
      done = psel && penable && model_pready;
      model_pready <= start;
      model_pslverr <= start && (!model_known(paddr) || (pwrite && !model_writable(paddr)));
      model_prdata <= (start && !pwrite) ? model_read(paddr) : 32'd0;

      if (done && pwrite && paddr == CTRL) begin
        model_enable <= pwdata[0];
        model_irq_enables <= pwdata[5:1];
      end
      if (done && pwrite && paddr == REFRESH_THRESHOLD) begin
        model_threshold <= pwdata[10:0];
      end

      // Judge the page on the edge that loads it, against the threshold held before the edge
      if (dut.result_event) begin
        model_page_status <= result_data[26:0];
        model_failed_rows <= result_data[35:27];
        model_refresh_due <= asks_refresh(result_data, model_threshold);
      end

      // Take a START only with the decoder disabled, no test busy, the core seen idle and the core reset not seen
      start_write = done && pwrite && paddr == MBIST_CTRL && pwdata[0];
      take = start_write && !model_enable && !model_mbist[BUSY] && !model_core_unknown && !model_busy_sync[2]
          && !dut.blank;
      abort = model_mbist[BUSY] && dut.blank;
      model_busy_sync <= {model_busy_sync[1:0], mbist_busy};
      if (!model_busy_sync[2]) begin
        model_core_unknown <= 1'b0;
      end
      if (take) begin
        model_request <= 1'b1;
        model_mbist <= 5'b00001;
      end else if (abort) begin
        model_request <= 1'b0;
        model_mbist <= {model_mbist[REFUSED] || start_write, 4'b1000};
      end else if (start_write) begin
        model_mbist[REFUSED] <= 1'b1;
      end

      set_bits = {(start_write && !take) || abort, dut.result_apply && model_refresh_due, dut.framing_event,
        dut.result_apply && model_page_status[15], dut.result_apply};
      clear_bits = (done && pwrite && paddr == STATUS) ? pwdata[4:0] : 5'b00000;
      clear_bits[4] = clear_bits[4] || take;
      model_status <= (model_status & ~clear_bits) | set_bits;
      model_irq <= |(model_status & model_irq_enables);

      clear = done && pwrite && paddr == CLEAR && pwdata[0];
      for (int i = 0; i < COUNTERS; i++) begin
        addend[i] = 32'd0;
      end
      if (dut.result_apply) begin
        addend[0] = 32'd1;
        addend[1] = 32'(model_page_status[15]);
        addend[3] = 32'(model_page_status[5:0]);
        addend[4] = 32'(model_page_status[10:6]);
        addend[5] = 32'(model_page_status[14:11]);
        addend[6] = 32'(model_page_status[26:16]);
      end
      if (dut.framing_event) begin
        addend[2] = 32'd1;
      end
      for (int i = 0; i < COUNTERS; i++) begin
        model_count[i] <= (clear ? 32'd0 : model_count[i]) + addend[i];
      end
    end
  end

  // Compare every output with the model on every edge
  always @(posedge pclk) begin
    if (checking) begin
      if (pready !== model_pready) begin
        fail($sformatf("pready %b, model %b", pready, model_pready));
      end
      if (pslverr !== model_pslverr) begin
        fail($sformatf("pslverr %b, model %b", pslverr, model_pslverr));
      end
      if (prdata !== model_prdata) begin
        fail($sformatf("prdata %h, model %h", prdata, model_prdata));
      end
      if (irq !== model_irq) begin
        fail($sformatf("irq %b, model %b", irq, model_irq));
      end
      if (enable !== model_enable) begin
        fail($sformatf("enable %b, model %b", enable, model_enable));
      end
      if (mbist_request !== model_request) begin
        fail($sformatf("mbist_request %b, model %b", mbist_request, model_request));
      end
    end
  end

  // Pready never rises while presetn is low
  always @(posedge pclk) begin
    if (checking && !presetn && pready) begin
      fail("pready with presetn asserted");
    end
  end

  // Edge numbers of the DUT's events and writes, for the same-edge cases
  int edge_number;
  int apply_edge;
  int result_event_edge;
  int framing_edge;
  int status_write_edge;
  int clear_edge;
  int ctrl_edge;
  int threshold_edge;
  int irq_rise_edge;
  logic irq_before;

  always @(posedge pclk) begin
    edge_number++;
    if (dut.result_apply) begin
      apply_edge = edge_number;
    end
    if (dut.result_event) begin
      result_event_edge = edge_number;
    end
    if (dut.framing_event) begin
      framing_edge = edge_number;
    end
    if (dut.status_write) begin
      status_write_edge = edge_number;
    end
    if (dut.clear_write) begin
      clear_edge = edge_number;
    end
    if (dut.ctrl_write) begin
      ctrl_edge = edge_number;
    end
    if (dut.threshold_write) begin
      threshold_edge = edge_number;
    end
    if (irq && !irq_before) begin
      irq_rise_edge = edge_number - 1;
    end
    irq_before = irq;
  end

  // APB master, called just after a pclk edge
  int max_waits;

  task automatic apb_access(
    input  logic        write,
    input  logic [11:0] address,
    input  logic [31:0] data,
    output logic [31:0] read_value,
    output logic        error
  );
    int waits;
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    if (pready !== 1'b0) begin
      fail($sformatf("pready in the first access cycle at %h", address));
    end
    waits = 0;
    while (pready !== 1'b1 && waits < 64) begin
      @(posedge pclk);
      waits++;
    end
    if (waits > max_waits) begin
      fail($sformatf("%0d wait states at %h", waits, address));
    end
    read_value = prdata;
    error = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = $urandom();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] read_value;
    logic error;
    apb_access(1'b1, address, data, read_value, error);
    if (error !== expect_error) begin
      fail($sformatf("write %h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input logic expect_error = 1'b0);
    logic error;
    apb_access(1'b0, address, $urandom(), value, error);
    if (error !== expect_error) begin
      fail($sformatf("read %h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic check_read(
    input  logic [11:0] address,
    input  logic [31:0] expected,
    input  string       label,
    output logic [31:0] value
  );
    apb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: %h reads %h, expected %h", label, address, value, expected));
    end
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // Software view, kept from the pages and errors sent
  logic [31:0] expected_count [COUNTERS];
  logic [5:0]  expected_ctrl;
  logic [4:0]  expected_status;
  logic [4:0]  expected_mbist;
  logic [10:0] expected_threshold;
  logic [26:0] expected_page_status;
  logic [8:0]  expected_failed_rows;

  task automatic expect_reset();
    for (int i = 0; i < COUNTERS; i++) begin
      expected_count[i] = '0;
    end
    expected_ctrl = '0;
    expected_status = '0;
    expected_mbist = '0;
    expected_threshold = '0;
    expected_page_status = '0;
    expected_failed_rows = '0;
  endtask

  task automatic expect_page(input logic [35:0] data);
    expected_count[0] += 32'd1;
    expected_count[1] += 32'(data[15]);
    expected_count[3] += 32'(data[5:0]);
    expected_count[4] += 32'(data[10:6]);
    expected_count[5] += 32'(data[14:11]);
    expected_count[6] += 32'(data[26:16]);
    expected_page_status = data[26:0];
    expected_failed_rows = data[35:27];
    expected_status[0] = 1'b1;
    expected_status[1] = expected_status[1] | data[15];
    expected_status[3] = expected_status[3] | asks_refresh(data, expected_threshold);
  endtask

  task automatic expect_framing();
    expected_count[2] += 32'd1;
    expected_status[2] = 1'b1;
  endtask

  task automatic expect_clear();
    for (int i = 0; i < COUNTERS; i++) begin
      expected_count[i] = '0;
    end
  endtask

  // Read every register against the software view, then take the values read
  // so that one fault is reported once and later cases start from the DUT's state
  task automatic check_all(input string label);
    logic [31:0] value;
    check_read(CTRL, {26'd0, expected_ctrl}, label, value);
    expected_ctrl = value[5:0];
    check_read(STATUS, {27'd0, expected_status}, label, value);
    expected_status = value[4:0];
    check_read(REFRESH_THRESHOLD, {21'd0, expected_threshold}, label, value);
    expected_threshold = value[10:0];
    check_read(PAGE_STATUS, {5'd0, expected_page_status}, label, value);
    expected_page_status = value[26:0];
    for (int i = 0; i < COUNTERS; i++) begin
      check_read(PAGE_COUNT + 12'(4 * i), expected_count[i], label, value);
      expected_count[i] = value;
    end
    check_read(CLEAR, 32'd0, label, value);
    check_read(FAILED_ROWS, {23'd0, expected_failed_rows}, label, value);
    expected_failed_rows = value[8:0];
    check_read(MBIST_CTRL, 32'd0, label, value);
    check_read(MBIST_STATUS, {27'd0, expected_mbist}, label, value);
    expected_mbist = value[4:0];
    check_read(MBIST_FAILURE, 32'd0, label, value);
    check_read(MBIST_FAIL_BITS, 32'd0, label, value);
    if (enable !== expected_ctrl[0]) begin
      fail($sformatf("%s: enable %b", label, enable));
    end
    if (irq !== |(expected_status & expected_ctrl[5:1])) begin
      fail($sformatf("%s: irq %b", label, irq));
    end
    if (mbist_request !== expected_mbist[BUSY]) begin
      fail($sformatf("%s: mbist_request %b", label, mbist_request));
    end
  endtask

  // Send a page and wait until the APB domain has counted it
  task automatic page(input logic [35:0] data);
    send_page(data);
    expect_page(data);
    wait_pclk(12);
  endtask

  task automatic framing();
    send_framing();
    expect_framing();
    wait_pclk(12);
  endtask

  // Resets at their minimum lengths
  task automatic pulse_presetn();
    presetn = 1'b0;
    #80;
    presetn = 1'b1;
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #120;
    core_rst_n = 1'b1;
  endtask

  // Counters and status away from zero
  task automatic load_traffic(input int pages);
    for (int i = 0; i < pages; i++) begin
      page(random_result());
    end
    framing();
  endtask

  // One page against a threshold, with STATUS cleared before it; counts the outcomes
  int on_failed_rows;

  task automatic refresh_case(input logic [35:0] data, input logic [10:0] threshold, inout int asked,
                              inout int declined);
    apb_write(REFRESH_THRESHOLD, {21'h1F_FFFF, threshold});
    apb_write(STATUS, 32'hF);
    expected_threshold = threshold;
    expected_status = '0;
    page(data);
    if (asks_refresh(data, threshold)) begin
      asked++;
      on_failed_rows += int'(corrections(data) < int'(threshold));
    end else begin
      declined++;
    end
    check_all($sformatf("threshold %0d, %0d corrections, %0d failed rows%s", threshold, corrections(data),
      data[35:27], data[15] ? ", uncorrectable" : ""));
  endtask

  logic [31:0] value;
  logic [31:0] count_before;
  logic [35:0] data;
  int hits;
  int counted;
  int dropped;
  int asked;
  int declined;
  int threshold;
  int total;
  logic [1:0] directions;
  int first_taken;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    failures = 0;
    checking = 1'b0;
    edge_number = 0;
    irq_before = 1'b0;
    max_waits = 1;
    test_mode = 1'b0;
    presetn = 1'b0;
    core_rst_n = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    result_data = '0;
    page_flip = 1'b0;
    framing_flip = 1'b0;
    mbist_busy = 1'b0;
    mbist_answer = 1'b0;
    mbist_ran = 1'b0;
    mbist_fail_map = '0;
    mbist_first_macro = '0;
    mbist_first_port = 1'b0;
    mbist_first_address = '0;
    mbist_first_record = '0;
    expect_reset();

    // Both resets from the start state
    $display("apb_registers_tb: both resets at power-up");
    wait_pclk(3);
    checking = 1'b1;
    if (pready !== 1'b0 || irq !== 1'b0 || enable !== 1'b0) begin
      fail("outputs not at reset values");
    end
    #7;
    core_rst_n = 1'b1;
    #33;
    presetn = 1'b1;
    @(posedge pclk);
    max_waits = 3;
    check_read(PAGE_COUNT, 32'd0, "first cycle after power-up", value);
    max_waits = 1;
    check_all("power-up");

    // Wait state and every register
    $display("apb_registers_tb: register access and wait state");
    apb_write(CTRL, 32'hFFFF_FFF5);
    expected_ctrl = 6'h35;
    check_all("CTRL write");
    apb_write(CTRL, 32'h0000_000A);
    expected_ctrl = 5'h0A;
    check_all("CTRL write");
    apb_write(REFRESH_THRESHOLD, 32'hFFFF_FAAA);
    expected_threshold = 11'h2AA;
    check_all("REFRESH_THRESHOLD write");
    apb_write(REFRESH_THRESHOLD, 32'h0000_0555);
    expected_threshold = 11'h555;
    check_all("REFRESH_THRESHOLD write");
    apb_write(REFRESH_THRESHOLD, 32'h0);
    expected_threshold = 11'h0;
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(CLEAR, 32'hFFFF_FFFF);
    apb_write(CTRL, 32'h0);
    expected_ctrl = 5'h0;
    check_all("writes with nothing to clear");

    // Pages and framing errors
    $display("apb_registers_tb: pages and framing errors");
    page(36'h0_0000_0000);
    check_all("empty page");
    page({9'd256, 11'd1024, 1'b1, 4'd8, 5'd16, 6'd32});
    check_all("largest figures");
    for (int i = 0; i < 20; i++) begin
      page(random_result());
    end
    check_all("random pages");
    framing();
    check_all("framing error");

    // Framing errors eight clk cycles apart count twice
    send_framing();
    repeat (6) @(posedge clk);
    send_framing();
    expect_framing();
    expect_framing();
    wait_pclk(12);
    check_all("framing errors eight clk cycles apart");

    // Status clears bit by bit
    $display("apb_registers_tb: STATUS and CLEAR");
    apb_write(REFRESH_THRESHOLD, 32'd1);
    expected_threshold = 11'd1;
    page(result_with(1));
    page({27'd0, 1'b1, 8'd0});
    check_all("uncorrectable page");
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      apb_write(STATUS, 32'hFFFF_FFF0 | (32'd1 << bit_index));
      expected_status[bit_index] = 1'b0;
      check_all("STATUS write one");
    end
    apb_write(CLEAR, 32'hFFFF_FFFE);
    check_all("CLEAR with bit 0 low");
    apb_write(CLEAR, 32'h0000_0001);
    expect_clear();
    check_all("CLEAR");

    // Error responses
    $display("apb_registers_tb: pslverr cases");
    load_traffic(2);
    apb_write(CTRL, 32'h3);
    expected_ctrl = 5'h03;
    for (int i = 0; i < COUNTERS; i++) begin
      apb_write(PAGE_COUNT + 12'(4 * i), 32'hFFFF_FFFF, 1'b1);
    end
    apb_write(PAGE_STATUS, 32'h0, 1'b1);
    apb_write(FAILED_ROWS, 32'h0, 1'b1);
    apb_write(MBIST_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(MBIST_FAILURE, 32'hFFFF_FFFF, 1'b1);
    apb_write(MBIST_FAIL_BITS, 32'hFFFF_FFFF, 1'b1);
    apb_write(MBIST_CTRL, 32'hFFFF_FFFE);
    for (int offset = 1; offset < 4; offset++) begin
      apb_write(CTRL + 12'(offset), 32'h0, 1'b1);
      apb_write(MBIST_CTRL + 12'(offset), 32'hFFFF_FFFF, 1'b1);
      apb_read(MBIST_FAIL_BITS + 12'(offset), value, 1'b1);
      apb_write(STATUS + 12'(offset), 32'hF, 1'b1);
      apb_write(CLEAR + 12'(offset), 32'h1, 1'b1);
      apb_write(REFRESH_THRESHOLD + 12'(offset), 32'h7FF, 1'b1);
      apb_read(REFRESH_THRESHOLD + 12'(offset), value, 1'b1);
      apb_read(PAGE_COUNT + 12'(offset), value, 1'b1);
      if (value !== 32'd0) begin
        fail("misaligned read returned data");
      end
    end
    check_all("after error writes");
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h044 : (i == 1) ? 12'h048 : (i == 2) ? 12'h0FC : (i == 3) ? 12'h100 : (i == 4) ? 12'h800 : 12'hFFC;
      apb_write(address, 32'hFFFF_FFFF, 1'b1);
      apb_read(address, value, 1'b1);
      if (value !== 32'd0) begin
        fail($sformatf("unknown address %h returned data", address));
      end
    end
    check_all("after unknown addresses");

    // Interrupt enables one by one
    $display("apb_registers_tb: irq");
    apb_write(STATUS, 32'hF);
    expected_status = '0;
    apb_write(CTRL, 32'h1);
    expected_ctrl = 5'h01;
    page(result_with(1));
    page({27'd0, 1'b1, 8'd0});
    framing();
    check_all("all status bits, no enables");
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      apb_write(CTRL, 32'h1 | (32'd2 << bit_index));
      expected_ctrl = 5'h01 | (5'd2 << bit_index);
      wait_pclk(1);
      check_all("one interrupt enable");
      apb_write(STATUS, 32'd1 << bit_index);
      expected_status[bit_index] = 1'b0;
      check_all("status bit cleared under its enable");
      apb_write(STATUS, 32'hF);
      expected_status = '0;
      page(result_with(1));
      page({27'd0, 1'b1, 8'd0});
      framing();
      check_all("status set again");
    end
    apb_write(CTRL, 32'h1F);
    expected_ctrl = 5'h1F;
    apb_write(STATUS, 32'hF);
    expected_status = '0;
    check_all("irq falls");

    // Counters wrap
    $display("apb_registers_tb: counter wrap");
    for (int i = 0; i < COUNTERS; i++) begin
      expected_count[i] = 32'hFFFF_FFFF - 32'(i);
    end
    @(negedge pclk);
    force dut.page_count = expected_count[0];
    force dut.uncorrectable_count = expected_count[1];
    force dut.framing_count = expected_count[2];
    force dut.level1_count = expected_count[3];
    force dut.level2_count = expected_count[4];
    force dut.level3_count = expected_count[5];
    force dut.level4_count = expected_count[6];
    for (int i = 0; i < COUNTERS; i++) begin
      model_count[i] = expected_count[i];
    end
    @(negedge pclk);
    release dut.page_count;
    release dut.uncorrectable_count;
    release dut.framing_count;
    release dut.level1_count;
    release dut.level2_count;
    release dut.level3_count;
    release dut.level4_count;
    page({9'd1, 11'd1024, 1'b1, 4'd8, 5'd16, 6'd32});
    page({9'd1, 11'd1024, 1'b1, 4'd8, 5'd16, 6'd32});
    framing();
    framing();
    check_all("wrapped counters");

    // A STATUS write of one and the event that sets the bit on one edge
    $display("apb_registers_tb: same-edge cases");
    hits = 0;
    for (int delay = 0; delay < 24; delay++) begin
      apb_write(STATUS, 32'hF);
      expected_status = '0;
      data = random_result();
      data[15] = data[15] && delay % 2 == 1;
      fork
        begin
          wait_pclk(4);
          apb_write(STATUS, 32'hF);
        end
        begin
          repeat (delay) @(posedge clk);
          send_page(data);
        end
      join
      wait_pclk(12);
      expect_page(data);
      if (apply_edge < status_write_edge) begin
        expected_status = '0;
      end
      if (apply_edge == status_write_edge) begin
        hits++;
      end
      check_all("STATUS write and page result");
    end
    if (hits == 0) begin
      fail("STATUS write never met a page result");
    end
    $display("apb_registers_tb: STATUS write met a page result %0d times", hits);

    hits = 0;
    for (int delay = 0; delay < 24; delay++) begin
      apb_write(STATUS, 32'hF);
      expected_status = '0;
      fork
        begin
          wait_pclk(4);
          apb_write(STATUS, 32'h4);
        end
        begin
          repeat (delay) @(posedge clk);
          send_framing();
        end
      join
      wait_pclk(12);
      expect_framing();
      if (framing_edge < status_write_edge) begin
        expected_status[2] = 1'b0;
      end
      if (framing_edge == status_write_edge) begin
        hits++;
      end
      check_all("STATUS write and framing error");
    end
    if (hits == 0) begin
      fail("STATUS write never met a framing error");
    end
    $display("apb_registers_tb: STATUS write met a framing error %0d times", hits);

    // A CLEAR write and a page result or framing error on one edge
    hits = 0;
    for (int delay = 0; delay < 24; delay++) begin
      load_traffic(1);
      data = random_result();
      fork
        begin
          wait_pclk(4);
          apb_write(CLEAR, 32'h1);
        end
        begin
          repeat (delay) @(posedge clk);
          send_page(data);
        end
      join
      wait_pclk(12);
      if (apply_edge < clear_edge) begin
        expect_page(data);
        expect_clear();
      end else begin
        expect_clear();
        expect_page(data);
      end
      if (apply_edge == clear_edge) begin
        hits++;
      end
      check_all("CLEAR and page result");
    end
    if (hits == 0) begin
      fail("CLEAR never met a page result");
    end
    $display("apb_registers_tb: CLEAR met a page result %0d times", hits);

    hits = 0;
    for (int delay = 0; delay < 24; delay++) begin
      load_traffic(1);
      fork
        begin
          wait_pclk(4);
          apb_write(CLEAR, 32'h1);
        end
        begin
          repeat (delay) @(posedge clk);
          send_framing();
        end
      join
      wait_pclk(12);
      if (framing_edge < clear_edge) begin
        expect_framing();
        expect_clear();
      end else begin
        expect_clear();
        expect_framing();
      end
      if (framing_edge == clear_edge) begin
        hits++;
      end
      check_all("CLEAR and framing error");
    end
    if (hits == 0) begin
      fail("CLEAR never met a framing error");
    end
    $display("apb_registers_tb: CLEAR met a framing error %0d times", hits);

    // A CTRL write and a page result on one edge
    hits = 0;
    for (int delay = 0; delay < 24; delay++) begin
      apb_write(CTRL, 32'h0);
      apb_write(STATUS, 32'hF);
      expected_ctrl = 5'h0;
      expected_status = '0;
      data = random_result();
      fork
        begin
          wait_pclk(4);
          apb_write(CTRL, 32'h3);
        end
        begin
          repeat (delay) @(posedge clk);
          send_page(data);
        end
      join
      wait_pclk(12);
      expected_ctrl = 5'h03;
      expect_page(data);
      if (apply_edge == ctrl_edge) begin
        hits++;
        if (irq_rise_edge != ctrl_edge + 1) begin
          fail("irq did not follow a CTRL write and a page result on the next edge");
        end
      end
      check_all("CTRL write and page result");
    end
    if (hits == 0) begin
      fail("CTRL write never met a page result");
    end
    $display("apb_registers_tb: CTRL write met a page result %0d times", hits);

    // Refresh threshold below, at and above each page's corrections, with each threshold bit alone
    $display("apb_registers_tb: refresh threshold");
    apb_write(CTRL, 32'h11);
    expected_ctrl = 5'h11;
    asked = 0;
    declined = 0;
    on_failed_rows = 0;
    for (int k = 0; k <= 11; k++) begin
      for (int step = -1; step <= 1; step++) begin
        threshold = (k == 11) ? 1080 : 1 << k;
        total = threshold - step;
        if (total > 1080) begin
          continue;
        end
        refresh_case(result_with(total), 11'(threshold), asked, declined);
      end
    end

    // One level alone at its largest figure, every threshold from 0, and uncorrectable pages
    for (int field = 0; field < 4; field++) begin
      data = {9'd3, 11'd0, 1'b0, 4'd0, 5'd0, 6'd0};
      case (field)
        0: data[5:0] = 6'd32;
        1: data[10:6] = 5'd16;
        2: data[14:11] = 4'd8;
        default: data[26:16] = 11'd1024;
      endcase
      refresh_case(data, 11'(corrections(data)), asked, declined);
      refresh_case(data, 11'(corrections(data) + 1), asked, declined);
    end
    for (int k = 0; k < 24; k++) begin
      data = random_result();
      if ((k / 4) % 2 == 0) begin
        data[35:27] = '0;
      end
      threshold = (k % 4 == 0) ? 0 : (k % 4 == 1) ? $urandom_range(2047) : corrections(data) + k % 4 - 2;
      refresh_case(data, 11'(threshold), asked, declined);
      data[15] = 1'b1;
      refresh_case(data, 11'd1, asked, declined);
    end

    // Failed rows ask below any non-zero threshold, each FAILED_ROWS bit alone, but not at 0 or when uncorrectable
    for (int k = 0; k <= 9; k++) begin
      data = result_with($urandom_range(1079), (k == 9) ? 256 : 1 << k);
      refresh_case(data, 11'(corrections(data) + 1), asked, declined);
      refresh_case(data, 11'h7FF, asked, declined);
      refresh_case(data, 11'd0, asked, declined);
      data[15] = 1'b1;
      refresh_case(data, 11'd1, asked, declined);
    end

    // The page's own failed rows decide, not those of the page before, which FAILED_ROWS still holds
    for (int k = 0; k < 4; k++) begin
      data = result_with(100, (k % 2 == 1) ? $urandom_range(1, 256) : 0);
      refresh_case(data, 11'd101, asked, declined);
    end

    // Failed rows and corrections at or above the threshold, both on one page
    for (int k = 0; k < 8; k++) begin
      threshold = (k == 0) ? 1 : (k == 1) ? 1080 : $urandom_range(1, 1080);
      total = (k % 2 == 0) ? threshold : $urandom_range(threshold, 1080);
      data = result_with(total, (k < 2) ? 1 << (8 * k) : $urandom_range(1, 256));
      refresh_case(data, 11'(threshold), asked, declined);
      apb_read(STATUS, value);
      if (value[3] !== 1'b1) begin
        fail($sformatf("a page with %0d failed rows and %0d corrections did not ask for a refresh at threshold %0d",
          data[35:27], total, threshold));
      end
    end
    $display("apb_registers_tb: %0d pages asked for a refresh, %0d of them on their failed rows alone, %0d did not",
      asked, on_failed_rows, declined);
    if (asked < 10 || declined < 10 || on_failed_rows < 10) begin
      fail("the refresh cases did not give every outcome");
    end

    // A REFRESH_THRESHOLD write and the edge that loads PAGE_STATUS: the page is judged against the old value.
    // Even delays lower the threshold onto the page's corrections, odd ones raise it above them.
    hits = 0;
    directions = 2'b00;
    for (int delay = 0; delay < 24; delay++) begin
      logic [10:0] old_threshold;
      logic [10:0] new_threshold;
      data = result_with(300);
      old_threshold = (delay % 2 == 0) ? 11'd301 : 11'd300;
      new_threshold = (delay % 2 == 0) ? 11'd300 : 11'd301;
      apb_write(REFRESH_THRESHOLD, 32'(old_threshold));
      apb_write(STATUS, 32'hF);
      expected_threshold = old_threshold;
      expected_status = '0;
      fork
        begin
          wait_pclk(4);
          apb_write(REFRESH_THRESHOLD, 32'(new_threshold));
        end
        begin
          repeat (delay) @(posedge clk);
          send_page(data);
        end
      join
      wait_pclk(12);
      if (apply_edge - 1 > threshold_edge) begin
        expected_threshold = new_threshold;
      end
      expect_page(data);
      expected_threshold = new_threshold;
      if (apply_edge - 1 == threshold_edge) begin
        hits++;
        directions[delay % 2] = 1'b1;
      end
      check_all("REFRESH_THRESHOLD write and page result");
    end
    if (directions != 2'b11) begin
      fail("REFRESH_THRESHOLD write did not meet the load of PAGE_STATUS both lowering and raising the threshold");
    end
    $display("apb_registers_tb: REFRESH_THRESHOLD write met the load of PAGE_STATUS %0d times", hits);

    // A REFRESH_THRESHOLD write of 0 and the load of a page with failed rows, over a threshold above its
    // corrections: the page asks when the write lands on its load edge or later, and the next page does not
    hits = 0;
    for (int delay = 0; delay < 24; delay++) begin
      data = result_with(300, $urandom_range(1, 256));
      apb_write(REFRESH_THRESHOLD, 32'd301);
      apb_write(STATUS, 32'hF);
      expected_threshold = 11'd301;
      expected_status = '0;
      fork
        begin
          wait_pclk(4);
          apb_write(REFRESH_THRESHOLD, 32'd0);
        end
        begin
          repeat (delay) @(posedge clk);
          send_page(data);
        end
      join
      wait_pclk(12);
      if (apply_edge - 1 > threshold_edge) begin
        expected_threshold = 11'd0;
      end
      expect_page(data);
      expected_threshold = 11'd0;
      if (apply_edge - 1 == threshold_edge) begin
        hits++;
        if (!expected_status[3]) begin
          fail("a page with failed rows did not ask for a refresh over the threshold held before its load edge");
        end
      end
      check_all("REFRESH_THRESHOLD write of 0 and page result with failed rows");
      apb_write(STATUS, 32'hF);
      expected_status = '0;
      page(data);
      check_all("page with failed rows after a REFRESH_THRESHOLD write of 0");
    end
    if (hits == 0) begin
      fail("REFRESH_THRESHOLD write of 0 never met the load of a page with failed rows");
    end
    $display("apb_registers_tb: REFRESH_THRESHOLD write of 0 met the load of a page with failed rows %0d times", hits);

    // A REFRESH_THRESHOLD write from 0 and the load of a page with failed rows and corrections below the new value:
    // the page asks only when the write lands before its load edge, and the next such page asks
    hits = 0;
    for (int delay = 0; delay < 24; delay++) begin
      logic [10:0] new_threshold;
      logic written_before;
      new_threshold = 11'($urandom_range(1, 1080));
      data = result_with($urandom_range(new_threshold - 1), $urandom_range(1, 256));
      apb_write(REFRESH_THRESHOLD, 32'd0);
      apb_write(STATUS, 32'hF);
      expected_threshold = 11'd0;
      expected_status = '0;
      fork
        begin
          wait_pclk(4);
          apb_write(REFRESH_THRESHOLD, 32'(new_threshold));
        end
        begin
          repeat (delay) @(posedge clk);
          send_page(data);
        end
      join
      wait_pclk(12);
      written_before = apply_edge - 1 > threshold_edge;
      if (written_before) begin
        expected_threshold = new_threshold;
      end
      expect_page(data);
      expected_threshold = new_threshold;
      if (apply_edge - 1 == threshold_edge) begin
        hits++;
      end
      apb_read(STATUS, value);
      if (value[3] !== written_before) begin
        fail($sformatf("REFRESH %b for a page with failed rows loaded on edge %0d, threshold 0 to %0d on edge %0d",
          value[3], apply_edge - 1, new_threshold, threshold_edge));
      end
      check_all("REFRESH_THRESHOLD write from 0 and page result with failed rows");

      // Judge the next page against the new threshold
      apb_write(STATUS, 32'hF);
      expected_status = '0;
      page(result_with($urandom_range(new_threshold - 1), $urandom_range(1, 256)));
      apb_read(STATUS, value);
      if (value[3] !== 1'b1) begin
        fail($sformatf("a page with failed rows did not ask for a refresh after the threshold went from 0 to %0d",
          new_threshold));
      end
      check_all("page with failed rows after a REFRESH_THRESHOLD write from 0");
    end
    if (hits == 0) begin
      fail("REFRESH_THRESHOLD write from 0 never met the load of a page with failed rows");
    end
    $display("apb_registers_tb: REFRESH_THRESHOLD write from 0 met the load of a page with failed rows %0d times",
      hits);

    // A CTRL write of IRQ_REFRESH and a page that asks for a refresh on one edge
    apb_write(REFRESH_THRESHOLD, 32'd1);
    expected_threshold = 11'd1;
    hits = 0;
    for (int delay = 0; delay < 24; delay++) begin
      apb_write(CTRL, 32'h1);
      apb_write(STATUS, 32'hF);
      expected_ctrl = 5'h01;
      expected_status = '0;
      data = result_with($urandom_range(1, 1080));
      fork
        begin
          wait_pclk(4);
          apb_write(CTRL, 32'h11);
        end
        begin
          repeat (delay) @(posedge clk);
          send_page(data);
        end
      join
      wait_pclk(12);
      expected_ctrl = 5'h11;
      expect_page(data);
      if (apply_edge == ctrl_edge) begin
        hits++;
        if (irq_rise_edge != ctrl_edge + 1) begin
          fail("irq did not follow a CTRL write of IRQ_REFRESH and REFRESH on the next edge");
        end
      end
      check_all("CTRL write of IRQ_REFRESH and page result");
    end
    if (hits == 0) begin
      fail("CTRL write of IRQ_REFRESH never met a page that asks for a refresh");
    end
    $display("apb_registers_tb: CTRL write of IRQ_REFRESH met REFRESH %0d times", hits);

    // A STATUS write of 1 to REFRESH on the edge that sets it, from a page that asks on its failed rows alone,
    // with IRQ_REFRESH set and then clear
    apb_write(REFRESH_THRESHOLD, 32'd501);
    expected_threshold = 11'd501;
    for (int irq_refresh = 1; irq_refresh >= 0; irq_refresh--) begin
      logic [4:0] ctrl_value;
      ctrl_value = (irq_refresh == 1) ? 5'h11 : 5'h01;
      hits = 0;
      for (int delay = 0; delay < 24; delay++) begin
        logic refresh_kept;
        apb_write(CTRL, 32'(ctrl_value));
        apb_write(STATUS, 32'hF);
        expected_ctrl = ctrl_value;
        expected_status = '0;
        irq_rise_edge = 0;
        data = result_with($urandom_range(500), $urandom_range(1, 256));
        fork
          begin
            wait_pclk(4);
            apb_write(STATUS, 32'h8);
          end
          begin
            repeat (delay) @(posedge clk);
            send_page(data);
          end
        join
        wait_pclk(12);
        expect_page(data);
        refresh_kept = apply_edge >= status_write_edge;
        expected_status[3] = refresh_kept;
        apb_read(STATUS, value);
        if (value[3] !== refresh_kept) begin
          fail($sformatf("REFRESH %b after a page with failed rows set it on edge %0d, STATUS write of 1 on edge %0d",
            value[3], apply_edge, status_write_edge));
        end
        if (irq !== (ctrl_value[4] && refresh_kept)) begin
          fail($sformatf("irq %b with IRQ_REFRESH %b, REFRESH set on edge %0d, STATUS write of 1 on edge %0d",
            irq, ctrl_value[4], apply_edge, status_write_edge));
        end
        if (apply_edge == status_write_edge) begin
          hits++;
          if (irq_refresh == 1 && irq_rise_edge != apply_edge + 1) begin
            fail("irq did not follow REFRESH on the next edge when a STATUS write of 1 met it");
          end
        end
        if (irq_refresh == 0 && irq_rise_edge != 0) begin
          fail($sformatf("irq rose on edge %0d with IRQ_REFRESH clear", irq_rise_edge));
        end
        check_all($sformatf("STATUS write of 1 to REFRESH and a page with failed rows, IRQ_REFRESH %0d", irq_refresh));
      end
      if (hits == 0) begin
        fail($sformatf("STATUS write of 1 to REFRESH never met a page with failed rows, IRQ_REFRESH %0d", irq_refresh));
      end
      $display("apb_registers_tb: STATUS write of 1 to REFRESH met a page with failed rows %0d times, IRQ_REFRESH %0d",
        hits, irq_refresh);
    end

    // A page result and a framing error on one edge
    hits = 0;
    for (int delay = 0; delay < 16; delay++) begin
      data = random_result();
      fork
        begin
          send_page(data);
        end
        begin
          repeat (delay) @(posedge clk);
          send_framing();
        end
      join
      wait_pclk(12);
      expect_page(data);
      expect_framing();
      if (framing_edge == apply_edge || framing_edge == result_event_edge) begin
        hits++;
      end
      check_all("page result and framing error");
    end
    if (hits == 0) begin
      fail("a page result never met a framing error");
    end
    $display("apb_registers_tb: page result met a framing error %0d times", hits);

    // APB reset alone, toggles at one and at zero
    $display("apb_registers_tb: presetn alone");
    for (int odd = 0; odd < 2; odd++) begin
      while (result_toggle != 1'(odd)) begin
        page(random_result());
      end
      while (framing_toggle != 1'(odd)) begin
        framing();
      end
      apb_write(CTRL, 32'h1F);
      expected_ctrl = 5'h1F;
      check_all("before presetn");
      repeat ($urandom_range(190)) #0.1;
      pulse_presetn();
      expect_reset();
      @(posedge pclk);
      max_waits = 3;
      check_read(PAGE_COUNT, 32'd0, "first cycle after presetn", value);
      max_waits = 1;
      wait_pclk(12);
      check_all($sformatf("presetn alone, toggles at %0d", odd));
      data = random_result();
      page(data);
      check_all("first page after presetn");
    end

    // APB reset in the middle of a transfer
    fork
      begin
        max_waits = 10;
        check_read(PAGE_COUNT, 32'd0, "transfer across presetn", value);
        max_waits = 1;
      end
      begin
        wait_pclk(2);
        #3;
        pulse_presetn();
      end
    join
    expect_reset();
    check_all("after a transfer across presetn");

    // APB reset in each cycle of a result crossing
    for (int delay = 0; delay < 16; delay++) begin
      send_page(random_result());
      repeat (delay) @(posedge clk);
      pulse_presetn();
      expect_reset();
      wait_pclk(12);
      check_all("presetn during a result crossing");
    end

    // Results that finish around the release of presetn
    counted = 0;
    dropped = 0;
    for (int delay = 0; delay < 16; delay++) begin
      data = random_result();
      fork
        pulse_presetn();
        begin
          #80;
          repeat (delay) @(posedge clk);
          send_page(data);
        end
      join
      expect_reset();
      wait_pclk(12);
      apb_read(PAGE_COUNT, value);
      if (value == 32'd1) begin
        counted++;
        expect_page(data);
      end else if (value == 32'd0) begin
        dropped++;
        if (delay >= 10) begin
          fail("a page finished after the blanking was dropped");
        end
      end else begin
        fail($sformatf("PAGE_COUNT %0d after one page", value));
      end
      check_all("page around presetn release");
    end
    $display("apb_registers_tb: pages around presetn release: %0d counted, %0d dropped", counted, dropped);

    // Core reset alone, toggles at one and at zero
    $display("apb_registers_tb: core reset alone");
    for (int odd = 1; odd >= 0; odd--) begin
      load_traffic(3);
      while (result_toggle != 1'(odd)) begin
        page(random_result());
      end
      while (framing_toggle != 1'(odd)) begin
        framing();
      end
      apb_write(CTRL, 32'h1B);
      expected_ctrl = 5'h1B;
      check_all("before core reset");
      repeat ($urandom_range(70)) #0.1;
      pulse_core_reset();
      @(posedge pclk);
      check_read(PAGE_COUNT, expected_count[0], "first cycle after core reset", value);
      wait_pclk(12);
      check_all($sformatf("core reset alone, toggles at %0d", odd));
      page(random_result());
      framing();
      check_all("first page after core reset");
    end

    // Core reset in each cycle of a result crossing
    counted = 0;
    dropped = 0;
    for (int delay = 0; delay < 20; delay++) begin
      if (result_toggle) begin
        page(random_result());
      end
      count_before = expected_count[0];
      data = random_result();
      send_page(data);
      repeat (delay) @(posedge clk);
      pulse_core_reset();
      wait_pclk(12);
      apb_read(PAGE_COUNT, value);
      if (value == count_before + 1) begin
        counted++;
        expect_page(data);
      end else if (value == count_before) begin
        dropped++;
        if (delay >= 14) begin
          fail("a page counted before the core reset was dropped");
        end
      end else begin
        fail($sformatf("PAGE_COUNT moved by %0d", value - count_before));
      end
      check_all("core reset during a result crossing");
    end
    $display("apb_registers_tb: pages in flight at a core reset: %0d counted, %0d dropped", counted, dropped);

    // Both resets, each released last
    $display("apb_registers_tb: both resets");
    for (int order = 0; order < 2; order++) begin
      load_traffic(1);
      while (!result_toggle) begin
        page(random_result());
      end
      while (!framing_toggle) begin
        framing();
      end
      apb_write(CTRL, 32'h1F);
      expected_ctrl = 5'h1F;
      repeat ($urandom_range(190)) #0.1;
      fork
        begin
          core_rst_n = 1'b0;
          #120;
          if (order == 1) begin
            #80;
          end
          core_rst_n = 1'b1;
        end
        begin
          repeat ($urandom_range(50)) #0.1;
          presetn = 1'b0;
          #80;
          if (order == 0) begin
            #100;
          end
          presetn = 1'b1;
        end
      join
      expect_reset();
      @(posedge pclk);
      max_waits = 3;
      check_read(PAGE_COUNT, 32'd0, "first cycle after both resets", value);
      max_waits = 1;
      wait_pclk(12);
      check_all($sformatf("both resets, %s released last", order == 0 ? "presetn" : "core reset"));
      page(random_result());
      framing();
      check_all("first page after both resets");
    end

    // Memory test start, with the core side idle
    $display("apb_registers_tb: memory test start");
    first_taken = -1;
    for (int delay = 0; delay < 10; delay++) begin
      pulse_presetn();
      expect_reset();
      @(posedge pclk);
      wait_pclk(delay);
      max_waits = 3;
      apb_write(MBIST_CTRL, 32'h1);
      max_waits = 1;
      apb_read(MBIST_STATUS, value);
      if (value[BUSY] === 1'b1) begin
        first_taken = (first_taken < 0) ? delay : first_taken;
        expected_mbist = 5'b00001;
      end else begin
        if (first_taken >= 0) begin
          fail($sformatf("START refused %0d cycles after presetn but taken after %0d", delay, first_taken));
        end
        expected_mbist = 5'b10000;
        expected_status[MBIST_DONE] = 1'b1;
      end
      if (value !== {27'd0, expected_mbist}) begin
        fail($sformatf("MBIST_STATUS %h after a START %0d cycles after presetn", value, delay));
      end
      check_all($sformatf("START %0d cycles after presetn", delay));
    end
    if (first_taken <= 0) begin
      fail($sformatf("START after presetn was not refused at first and then taken (first taken %0d)", first_taken));
    end
    $display("apb_registers_tb: START after presetn first taken %0d cycles after the release", first_taken);

    // Keep the core busy across presetn, so that START is refused until the core shows idle
    mbist_busy = 1'b1;
    pulse_presetn();
    expect_reset();
    wait_pclk(12);
    apb_write(MBIST_CTRL, 32'h1);
    expected_mbist = 5'b10000;
    expected_status[MBIST_DONE] = 1'b1;
    check_all("START with the core busy after presetn");
    mbist_busy = 1'b0;
    wait_pclk(6);
    apb_write(STATUS, 32'h10);
    apb_write(MBIST_CTRL, 32'h1);
    expected_mbist = 5'b00001;
    expected_status[MBIST_DONE] = 1'b0;
    check_all("START once the core shows idle after presetn");

    // Refuse a START with ENABLE set
    pulse_presetn();
    expect_reset();
    wait_pclk(12);
    apb_write(CTRL, 32'h1);
    expected_ctrl = 6'h01;
    apb_write(MBIST_CTRL, 32'hFFFF_FFFF);
    expected_mbist = 5'b10000;
    expected_status[MBIST_DONE] = 1'b1;
    check_all("START with ENABLE set");

    // Raise irq from MBIST_DONE under IRQ_MBIST alone
    apb_write(CTRL, 32'h21);
    expected_ctrl = 6'h21;
    wait_pclk(1);
    #1;
    if (irq !== 1'b1) begin
      fail("irq low with MBIST_DONE and IRQ_MBIST set");
    end
    check_all("IRQ_MBIST");

    // Clear the other STATUS bits, keeping MBIST_DONE
    apb_write(STATUS, 32'hF);
    expected_status[3:0] = 4'b0000;
    check_all("STATUS write of 1 to bits 3 to 0 with MBIST_DONE set");

    // Take a START with ENABLE clear, which clears REFUSED and MBIST_DONE
    apb_write(CTRL, 32'h20);
    expected_ctrl = 6'h20;
    apb_write(MBIST_CTRL, 32'h1);
    expected_mbist = 5'b00001;
    expected_status[MBIST_DONE] = 1'b0;
    wait_pclk(1);
    #1;
    if (mbist_request !== 1'b1 || irq !== 1'b0) begin
      fail($sformatf("taken START: mbist_request %b, irq %b", mbist_request, irq));
    end
    check_all("START with ENABLE clear");

    // Write START with bit 0 low during the test
    apb_write(MBIST_CTRL, 32'hFFFF_FFFE);
    check_all("MBIST_CTRL write of 0 to START during a test");

    // Refuse a START during the test, which goes on
    apb_write(MBIST_CTRL, 32'h1);
    expected_mbist = 5'b10001;
    expected_status[MBIST_DONE] = 1'b1;
    check_all("START during a test");
    apb_write(STATUS, 32'h10);
    expected_status[MBIST_DONE] = 1'b0;
    check_all("STATUS write of 1 to MBIST_DONE");

    // Abort the test with a core reset, keeping REFUSED
    pulse_core_reset();
    wait_pclk(12);
    expected_mbist = 5'b11000;
    expected_status[MBIST_DONE] = 1'b1;
    check_all("core reset during a test");

    // Take a START again, which clears ABORTED and REFUSED
    apb_write(STATUS, 32'h10);
    apb_write(MBIST_CTRL, 32'h1);
    expected_mbist = 5'b00001;
    expected_status[MBIST_DONE] = 1'b0;
    check_all("START after an aborted test");

    // Abort again and refuse a START at the release of the core reset, while the reset is still seen
    pulse_core_reset();
    if (dut.blank !== 1'b1) begin
      fail("core reset not seen in the APB domain at its release");
    end
    apb_write(MBIST_CTRL, 32'h1);
    wait_pclk(12);
    expected_mbist = 5'b11000;
    expected_status[MBIST_DONE] = 1'b1;
    check_all("START at the release of a core reset that aborted a test");

    // Take a START once the core reset is no longer seen
    apb_write(MBIST_CTRL, 32'h1);
    expected_mbist = 5'b00001;
    expected_status[MBIST_DONE] = 1'b0;
    check_all("START after the core reset");

    // Return to reset with presetn during the test
    pulse_presetn();
    expect_reset();
    wait_pclk(12);
    check_all("presetn during a test");

    wait_pclk(4);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("ERROR: time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
