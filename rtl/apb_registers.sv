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
  input  logic        framing_toggle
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

  // STATUS bits, also the order of the interrupt enables
  localparam int PAGE_DONE = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int FRAMING_ERROR = 2;
  localparam int REFRESH = 3;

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

  logic [3:0]  irq_enables;
  logic [3:0]  status;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;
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

  // Clear, then add this cycle's contribution
  function automatic logic [31:0] count_next(
    input logic [31:0] count,
    input logic        clear,
    input logic [31:0] addend
  );
    return (clear ? 32'd0 : count) + addend;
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
      CTRL_ADDRESS: read_data = {27'd0, irq_enables, enable};
      STATUS_ADDRESS: read_data = {28'd0, status};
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
      default: address_known = 1'b0;
    endcase
  end

  assign address_writable = (paddr == CTRL_ADDRESS) || (paddr == STATUS_ADDRESS) || (paddr == CLEAR_ADDRESS)
                          || (paddr == REFRESH_THRESHOLD_ADDRESS);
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
    end else begin
      ctrl_write <= access_start && pwrite && (paddr == CTRL_ADDRESS);
      status_write <= access_start && pwrite && (paddr == STATUS_ADDRESS);
      clear_write <= access_start && pwrite && (paddr == CLEAR_ADDRESS) && pwdata[0];
      threshold_write <= access_start && pwrite && (paddr == REFRESH_THRESHOLD_ADDRESS);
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
      irq_enables <= pwdata[4:1];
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
  assign status_clear = status_write ? pwdata[3:0] : 4'b0000;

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
      page_count <= count_next(page_count, clear_write, 32'(result_apply));
      uncorrectable_count <= count_next(uncorrectable_count, clear_write, 32'(result_apply && page_status[15]));
      level1_count <= count_next(level1_count, clear_write, result_apply ? 32'(page_status[5:0]) : 32'd0);
      level2_count <= count_next(level2_count, clear_write, result_apply ? 32'(page_status[10:6]) : 32'd0);
      level3_count <= count_next(level3_count, clear_write, result_apply ? 32'(page_status[14:11]) : 32'd0);
      level4_count <= count_next(level4_count, clear_write, result_apply ? 32'(page_status[26:16]) : 32'd0);
    end
  end

  always_ff @(posedge framing_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      framing_count <= '0;
    end else if (framing_load) begin
      framing_count <= count_next(framing_count, clear_write, 32'(framing_event));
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
