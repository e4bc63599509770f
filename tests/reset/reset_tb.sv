// Four-state reset testbench
`timescale 1ns / 1ps

module reset_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        in_ready;
  logic        out_valid;
  logic        out_first;
  logic [63:0] out_data;
  logic [15:0] out_status;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [7:0]  scan_out;

  int          checks;
  int          unknown;

  // Functional mode, idle inputs
  thornbill_ecc dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_first(1'b0),
    .in_data(64'd0),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_data(out_data),
    .out_status(out_status),
    .pclk(pclk),
    .presetn(presetn),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(12'd0),
    .pwdata(32'd0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks, offset so that their edges never meet
  always #10 pclk = !pclk;

  initial begin
    #1.3;
    forever #3.75 clk = !clk;
  end

  // Report each control output that is X or Z
  task automatic check_outputs(input string edge_name);
    logic [5:0] values;
    string names [6];
    string phase;
    phase = rst_n === 1'b1 && presetn === 1'b1 ? "both resets released"
          : presetn === 1'b1 ? "presetn released" : "both resets asserted";
    names = '{"in_ready", "out_valid", "out_first", "pready", "pslverr", "irq"};
    values = {in_ready, out_valid, out_first, pready, pslverr, irq};
    checks++;
    for (int index = 0; index < 6; index++) begin
      if ($isunknown(values[5 - index])) begin
        unknown++;
        if (unknown <= 20) begin
          $display("reset_tb: %s is %b at %0t (%s), %s", names[index], values[5 - index], $realtime, edge_name,
                   phase);
        end
      end
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    checks = 0;
    unknown = 0;

    // Assert both resets from power-up, before the first clock edge, and hold them for their minimum lengths
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("reset_tb: both resets asserted at %0t", $realtime);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #1;
    check_outputs("after the minimum lengths");

    // Release the APB reset, then the core reset, checking on every clock
    fork
      begin
        @(negedge pclk);
        presetn = 1'b1;
        $display("reset_tb: presetn released at %0t", $realtime);
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        $display("reset_tb: rst_n released at %0t", $realtime);
      end
      begin
        repeat (CHECK_CYCLES) begin
          @(negedge clk);
          check_outputs("clk");
        end
      end
      begin
        repeat (CHECK_CYCLES / 2) begin
          @(negedge pclk);
          check_outputs("pclk");
        end
      end
    join

    if (unknown == 0) begin
      $display("reset_tb: PASS, six control outputs known at %0d checks", checks);
      $finish;
    end else begin
      $display("reset_tb: FAIL, %0d unknown values in %0d checks", unknown, checks);
      $fatal(1);
    end
  end

  // Stop a hung run
  initial begin
    #100us;
    $display("reset_tb: FAIL, time-out");
    $fatal(1);
  end

endmodule
