// APB registers
module apb_registers (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        enable,
  input  logic        result_toggle,
  input  logic [35:0] result_data,
  input  logic        framing_toggle,
  output logic        mbist_request,
  input  logic        mbist_busy,
  input  logic        mbist_answer,
  input  logic        mbist_ran,
  input  logic [10:0] mbist_fail_map,
  input  logic [3:0]  mbist_first_macro,
  input  logic        mbist_first_port,
  input  logic [7:0]  mbist_first_address,
  input  logic [31:0] mbist_first_record
);

  // Register offsets
  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] PAGE_STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] PAGE_COUNT_ADDRESS = 12'h00C;
  localparam logic [11:0] UNCORR_COUNT_ADDRESS = 12'h010;
  localparam logic [11:0] FRAMING_COUNT_ADDRESS = 12'h014;
  localparam logic [11:0] LEVEL1_COUNT_ADDRESS = 12'h018;
  localparam logic [11:0] LEVEL2_COUNT_ADDRESS = 12'h01C;
  localparam logic [11:0] LEVEL3_COUNT_ADDRESS = 12'h020;
  localparam logic [11:0] LEVEL4_COUNT_ADDRESS = 12'h024;
  localparam logic [11:0] CLEAR_ADDRESS = 12'h028;
  localparam logic [11:0] FAILED_ROWS_ADDRESS = 12'h02C;
  localparam logic [11:0] REFRESH_THRESHOLD_ADDRESS = 12'h030;
  localparam logic [11:0] MBIST_CTRL_ADDRESS = 12'h034;
  localparam logic [11:0] MBIST_STATUS_ADDRESS = 12'h038;
  localparam logic [11:0] MBIST_FAILURE_ADDRESS = 12'h03C;
  localparam logic [11:0] MBIST_FAIL_BITS_ADDRESS = 12'h040;

  // STATUS bits, also the order of the interrupt enables
  localparam int PAGE_DONE = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int FRAMING_ERROR = 2;
  localparam int REFRESH = 3;
  localparam int MBIST_DONE = 4;

  logic        apb_rst_n;
  logic        core_reset_sync;
  logic [1:0]  release_delay;
  logic        blank;

  logic        result_sync;
  logic        result_seen;
  logic        result_event;
  logic        result_apply;
  logic        framing_sync;
  logic        framing_seen;
  logic        framing_event;

  logic        access_start;
  logic        ctrl_write;
  logic        status_write;
  logic        clear_write;
  logic        threshold_write;
  logic        address_known;
  logic        address_writable;
  logic        access_error;
  logic [31:0] read_data;

  logic [4:0]  irq_enables;
  logic [4:0]  status;
  logic [4:0]  status_set;
  logic [4:0]  status_clear;
  logic [10:0] refresh_threshold;
  logic [11:0] page_corrections;
  logic        refresh_due;
  logic [26:0] page_status;
  logic [8:0]  failed_rows;

  logic [31:0] page_count;
  logic [31:0] uncorrectable_count;
  logic [31:0] framing_count;
  logic [31:0] level1_count;
  logic [31:0] level2_count;
  logic [31:0] level3_count;
  logic [31:0] level4_count;

  logic        result_load;
  logic        config_load;
  logic        counter_load;
  logic        framing_load;
  logic        result_clk;
  logic        config_clk;
  logic        counter_clk;
  logic        framing_clk;

  logic        mbist_start_write;
  logic        mbist_take;
  logic        mbist_answer_sync;
  logic        mbist_answer_seen;
  logic        mbist_answer_event;
  logic        mbist_busy_sync;
  logic        mbist_core_unknown;
  logic        mbist_running;
  logic        mbist_done;
  logic        mbist_failed;
  logic        mbist_aborted;
  logic        mbist_refused;
  logic        mbist_end;
  logic        mbist_abort;
  logic        mbist_result_load;
  logic        mbist_result_clk;
  logic [10:0] mbist_map;
  logic [3:0]  mbist_macro;
  logic        mbist_port;
  logic [7:0]  mbist_address;
  logic [31:0] mbist_bits;

  // Clear, then add this cycle's contribution. The low 12 bits add and their carry selects the high bits or
  // their increment, so that in at-speed capture, where these registers run on clk, no carry ripples 32 bits.
  function automatic logic [31:0] count_next(
    input logic [31:0] count,
    input logic        clear,
    input logic [10:0] addend
  );
    logic [12:0] low;
    logic [19:0] high;
    low = {1'b0, clear ? 12'd0 : count[11:0]} + {2'b00, addend};
    high = clear ? 20'd0 : count[31:12];
    return {low[12] ? high + 20'd1 : high, low[11:0]};
  endfunction

  // Resets
  reset_synchronizer u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  synchronizer #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(core_rst_n),
    .q(core_reset_sync)
  );

  // Hold the blanking two cycles past the later release
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      release_delay <= 2'b00;
    end else if (!core_reset_sync) begin
      release_delay <= 2'b00;
    end else begin
      release_delay <= {release_delay[0], 1'b1};
    end
  end

  // The rst_n copy takes one flop fewer than the toggles, so blanking never
  // comes later than a toggle that the core reset has returned to zero.
  assign blank = !core_reset_sync || !release_delay[1];

  // Toggle synchronizers
  synchronizer #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_result_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(result_toggle),
    .q(result_sync)
  );

  synchronizer #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_framing_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(framing_toggle),
    .q(framing_sync)
  );

  // Edge detectors
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      result_seen <= 1'b0;
      framing_seen <= 1'b0;
    end else begin
      result_seen <= result_sync;
      framing_seen <= framing_sync;
    end
  end

  assign result_event = (result_sync != result_seen) && !blank;
  assign framing_event = (framing_sync != framing_seen) && !blank;

  // Take the held result straight into PAGE_STATUS and FAILED_ROWS. The
  // counters add from PAGE_STATUS one cycle later, so no crossing path passes
  // through an adder.
  assign result_load = result_event;

  clock_gate u_result_gate (
    .clk(pclk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      page_status <= '0;
      failed_rows <= '0;
    end else if (result_load) begin
      page_status <= result_data[26:0];
      failed_rows <= result_data[35:27];
    end
  end

  // Judge the refresh on the edge that loads PAGE_STATUS: a correctable page asks when its corrections reach
  // the threshold or when any of its rows failed row decoding, while the threshold is not 0
  assign page_corrections = 12'(result_data[5:0]) + 12'(result_data[10:6]) + 12'(result_data[14:11])
                          + 12'(result_data[26:16]);

  always_ff @(posedge result_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      refresh_due <= 1'b0;
    end else if (result_load) begin
      refresh_due <= (refresh_threshold != '0) && !result_data[15]
                   && ((page_corrections >= 12'(refresh_threshold)) || (result_data[35:27] != '0));
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      result_apply <= 1'b0;
    end else begin
      result_apply <= result_event;
    end
  end

  // APB transfer
  assign access_start = psel && penable && !pready;

  always_comb begin
    address_known = 1'b1;
    read_data = '0;
    case (paddr)
      CTRL_ADDRESS: read_data = {26'd0, irq_enables, enable};
      STATUS_ADDRESS: read_data = {27'd0, status};
      PAGE_STATUS_ADDRESS: read_data = {5'd0, page_status};
      PAGE_COUNT_ADDRESS: read_data = page_count;
      UNCORR_COUNT_ADDRESS: read_data = uncorrectable_count;
      FRAMING_COUNT_ADDRESS: read_data = framing_count;
      LEVEL1_COUNT_ADDRESS: read_data = level1_count;
      LEVEL2_COUNT_ADDRESS: read_data = level2_count;
      LEVEL3_COUNT_ADDRESS: read_data = level3_count;
      LEVEL4_COUNT_ADDRESS: read_data = level4_count;
      CLEAR_ADDRESS: read_data = '0;
      FAILED_ROWS_ADDRESS: read_data = {23'd0, failed_rows};
      REFRESH_THRESHOLD_ADDRESS: read_data = {21'd0, refresh_threshold};
      MBIST_CTRL_ADDRESS: read_data = '0;
      MBIST_STATUS_ADDRESS: read_data = {5'd0, mbist_map, 11'd0, mbist_refused, mbist_aborted, mbist_failed,
                                         mbist_done, mbist_running};
      MBIST_FAILURE_ADDRESS: read_data = {16'd0, mbist_macro, 3'd0, mbist_port, mbist_address};
      MBIST_FAIL_BITS_ADDRESS: read_data = mbist_bits;
      default: address_known = 1'b0;
    endcase
  end

  assign address_writable = (paddr == CTRL_ADDRESS) || (paddr == STATUS_ADDRESS) || (paddr == CLEAR_ADDRESS)
                          || (paddr == REFRESH_THRESHOLD_ADDRESS) || (paddr == MBIST_CTRL_ADDRESS);
  assign access_error = !address_known || (pwrite && !address_writable);

  // Answer in the second access cycle
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= access_start;
      pslverr <= access_start && access_error;
      prdata <= (access_start && !pwrite) ? read_data : '0;
    end
  end

  // Decode writes in the first access cycle, so that in the completing cycle
  // only pwdata comes from the bus and the counters see no APB input.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_write <= 1'b0;
      status_write <= 1'b0;
      clear_write <= 1'b0;
      threshold_write <= 1'b0;
      mbist_start_write <= 1'b0;
    end else begin
      ctrl_write <= access_start && pwrite && (paddr == CTRL_ADDRESS);
      status_write <= access_start && pwrite && (paddr == STATUS_ADDRESS);
      clear_write <= access_start && pwrite && (paddr == CLEAR_ADDRESS) && pwdata[0];
      threshold_write <= access_start && pwrite && (paddr == REFRESH_THRESHOLD_ADDRESS);
      mbist_start_write <= access_start && pwrite && (paddr == MBIST_CTRL_ADDRESS) && pwdata[0];
    end
  end

  // Share one gate between CTRL and REFRESH_THRESHOLD
  assign config_load = ctrl_write | threshold_write;

  clock_gate u_config_gate (
    .clk(pclk),
    .enable(config_load),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  // CTRL
  always_ff @(posedge config_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      enable <= 1'b0;
      irq_enables <= '0;
    end else if (ctrl_write) begin
      enable <= pwdata[0];
      irq_enables <= pwdata[5:1];
    end
  end

  // REFRESH_THRESHOLD
  always_ff @(posedge config_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      refresh_threshold <= '0;
    end else if (threshold_write) begin
      refresh_threshold <= pwdata[10:0];
    end
  end

  // STATUS, where a setting event wins over a clearing write
  assign status_set[PAGE_DONE] = result_apply;
  assign status_set[UNCORRECTABLE] = result_apply && page_status[15];
  assign status_set[FRAMING_ERROR] = framing_event;
  assign status_set[REFRESH] = result_apply && refresh_due;
  // Every start write ends in one MBIST_DONE: refused at once, or when the core answers or the core reset aborts
  assign status_set[MBIST_DONE] = mbist_end || (mbist_start_write && !mbist_take);
  assign status_clear = (status_write ? pwdata[4:0] : 5'b00000) | {mbist_take, 4'b0000};

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Counters
  assign counter_load = clear_write | result_apply;
  assign framing_load = clear_write | framing_event;

  clock_gate u_counter_gate (
    .clk(pclk),
    .enable(counter_load),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  clock_gate u_framing_gate (
    .clk(pclk),
    .enable(framing_load),
    .test_enable(scan_en),
    .gated_clk(framing_clk)
  );

  always_ff @(posedge counter_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      page_count <= '0;
      uncorrectable_count <= '0;
      level1_count <= '0;
      level2_count <= '0;
      level3_count <= '0;
      level4_count <= '0;
    end else if (counter_load) begin
      page_count <= count_next(page_count, clear_write, 11'(result_apply));
      uncorrectable_count <= count_next(uncorrectable_count, clear_write, 11'(result_apply && page_status[15]));
      level1_count <= count_next(level1_count, clear_write, result_apply ? 11'(page_status[5:0]) : 11'd0);
      level2_count <= count_next(level2_count, clear_write, result_apply ? 11'(page_status[10:6]) : 11'd0);
      level3_count <= count_next(level3_count, clear_write, result_apply ? 11'(page_status[14:11]) : 11'd0);
      level4_count <= count_next(level4_count, clear_write, result_apply ? 11'(page_status[26:16]) : 11'd0);
    end
  end

  always_ff @(posedge framing_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      framing_count <= '0;
    end else if (framing_load) begin
      framing_count <= count_next(framing_count, clear_write, 11'(framing_event));
    end
  end

  // Memory test answer and core state, from the core domain
  synchronizer #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_mbist_answer_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(mbist_answer),
    .q(mbist_answer_sync)
  );

  // The core's state is taken as busy from reset until its synchronizer shows otherwise, so that a start
  // after presetn waits for a test that the reset left running in the core
  synchronizer #(
    .STAGES(3),
    .RESET_VALUE(1'b1)
  ) u_mbist_busy_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(mbist_busy),
    .q(mbist_busy_sync)
  );

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      mbist_answer_seen <= 1'b0;
      mbist_core_unknown <= 1'b1;
    end else begin
      mbist_answer_seen <= mbist_answer_sync;
      if (!mbist_busy_sync) begin
        mbist_core_unknown <= 1'b0;
      end
    end
  end

  assign mbist_answer_event = mbist_answer_sync && !mbist_answer_seen && !blank;

  // Take a start only with the decoder disabled and no test in the core
  assign mbist_take = mbist_start_write && !enable && !mbist_running && !mbist_core_unknown && !blank;
  assign mbist_abort = mbist_running && blank;
  assign mbist_end = (mbist_running && mbist_answer_event) || mbist_abort;
  assign mbist_result_load = mbist_running && mbist_answer_event;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      mbist_request <= 1'b0;
      mbist_running <= 1'b0;
      mbist_done <= 1'b0;
      mbist_failed <= 1'b0;
      mbist_aborted <= 1'b0;
      mbist_refused <= 1'b0;
    end else if (mbist_take) begin
      mbist_request <= 1'b1;
      mbist_running <= 1'b1;
      mbist_done <= 1'b0;
      mbist_failed <= 1'b0;
      mbist_aborted <= 1'b0;
      mbist_refused <= 1'b0;
    end else if (mbist_end) begin
      mbist_request <= 1'b0;
      mbist_running <= 1'b0;
      mbist_done <= mbist_result_load && mbist_ran;
      mbist_failed <= mbist_result_load && mbist_ran && (mbist_fail_map != '0);
      mbist_aborted <= mbist_abort;
      mbist_refused <= mbist_refused || (mbist_result_load && !mbist_ran);
    end else if (mbist_start_write) begin
      mbist_refused <= 1'b1;
    end
  end

  // Take the held result on the answer's edge
  clock_gate u_mbist_result_gate (
    .clk(pclk),
    .enable(mbist_result_load),
    .test_enable(scan_en),
    .gated_clk(mbist_result_clk)
  );

  always_ff @(posedge mbist_result_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      mbist_map <= '0;
      mbist_macro <= '0;
      mbist_port <= 1'b0;
      mbist_address <= '0;
      mbist_bits <= '0;
    end else if (mbist_result_load) begin
      mbist_map <= mbist_fail_map;
      mbist_macro <= mbist_first_macro;
      mbist_port <= mbist_first_port;
      mbist_address <= mbist_first_address;
      mbist_bits <= mbist_first_record;
    end
  end

  // Interrupt
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_enables);
    end
  end

endmodule
