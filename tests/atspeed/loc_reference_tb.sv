// Launch-on-capture reference on the synthesized netlist
`timescale 1ns / 1ps

module loc_reference_tb;

  localparam realtime CORE_PERIOD = 6.25;

  logic        clk = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [63:0] in_data = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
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

  // Capture mode: test mode, resets released, pclk stopped and scan_en low
  thornbill_ecc dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_data(out_data),
    .out_status(out_status),
    .pclk(1'b0),
    .presetn(1'b1),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .test_mode(1'b1),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  `include "loc_state.svh"
  `include "loc_flops.svh"

  string       load_file;
  string       state_file;
  string       capture_file;
  int          load_handle;
  int          state_handle;
  int          capture_handle;
  int          patterns;
  int          flops;
  int          seed;
  logic [63:0] held [8];
  string       loaded;
  string       gates;
  string       settled;
  string       launched;
  string       captured;
  int          number;
  int          faults;
  int          gate_faults;
  int          total_gate_faults;

  task automatic fail(string text);
    $display("loc_reference_tb: FAIL, %s", text);
    $fatal(1);
  endtask

  function automatic int differences(string first, string second);
    int count = 0;
    for (int index = 0; index < first.len(); index++) begin
      if (first[index] != second[index]) count++;
    end
    return count;
  endfunction

  initial begin
    // Open the loads, the final netlist's state dump and the output
    if (!$value$plusargs("loads=%s", load_file) || !$value$plusargs("state=%s", state_file)
        || !$value$plusargs("capture=%s", capture_file)) begin
      fail("give +loads=FILE, +state=FILE and +capture=FILE");
    end
    load_handle = $fopen(load_file, "r");
    state_handle = $fopen(state_file, "r");
    capture_handle = $fopen(capture_file, "w");
    if (load_handle == 0 || state_handle == 0 || capture_handle == 0) fail("cannot open the files");
    if ($fscanf(load_handle, "patterns %d flops %d seed %d", patterns, flops, seed) != 3 || flops != FLOPS) begin
      fail($sformatf("%s has no header for %0d flops", load_file, FLOPS));
    end
    $fdisplay(capture_handle, "patterns %0d flops %0d seed %0d", patterns, flops, seed);
    $display("loc_reference_tb: seed %0d, %0d patterns, %0d flops set by name", seed, patterns, flops);
    total_gate_faults = 0;
    #10;

    for (int pattern = 0; pattern < patterns; pattern++) begin
      // Read the pattern's loaded state and the state that the final netlist held at its launch pulse
      if ($fscanf(load_handle, " pattern %d", number) != 1 || number != pattern
          || $fscanf(load_handle, " inputs %h %h %h %h %h %h %h %h", held[0], held[1], held[2], held[3], held[4],
                     held[5], held[6], held[7]) != 8
          || $fscanf(load_handle, " load %s", loaded) != 1 || loaded.len() != FLOPS) begin
        fail($sformatf("pattern %0d of %s cannot be read", pattern, load_file));
      end
      if ($fscanf(state_handle, " pattern %d", number) != 1 || number != pattern
          || $fscanf(state_handle, " gates %s", gates) != 1 || gates.len() != GATES) begin
        fail($sformatf("pattern %0d of %s has no clock gate states", pattern, state_file));
      end

      // Set the held inputs, every flop and every macro, with clk low
      in_valid = held[0][0];
      in_first = held[1][0];
      in_data = held[2];
      psel = held[3][0];
      penable = held[4][0];
      pwrite = held[5][0];
      paddr = held[6][11:0];
      pwdata = held[7][31:0];
      load_flops(loaded);
      load_macros(state_handle, faults);
      if (faults != 0) fail($sformatf("the macro states of pattern %0d in %s cannot be read", pattern, state_file));
      #10;

      // The clock gate latches are open while clk is low, so they must now hold what the final netlist's held
      settled = read_flops();
      if (settled != loaded) fail($sformatf("%0d flops did not take their state", differences(settled, loaded)));
      gate_faults = differences(read_gates(), gates);
      total_gate_faults += gate_faults;

      // Launch and capture at the core period
      clk = 1'b1;
      #(CORE_PERIOD / 2) clk = 1'b0;
      #(CORE_PERIOD / 2 - 1.0);
      launched = read_flops();
      #1.0 clk = 1'b1;
      #(CORE_PERIOD / 2) clk = 1'b0;
      #1.0;
      captured = read_flops();
      $fdisplay(capture_handle, "pattern %0d gate_faults %0d", pattern, gate_faults);
      $fdisplay(capture_handle, "launch %s", launched);
      $fdisplay(capture_handle, "capture %s", captured);
      $display("loc_reference_tb: pattern %0d, %0d flops change at launch, %0d at capture, %0d clock gate latches differ",
               pattern, differences(loaded, launched), differences(launched, captured), gate_faults);
      #10;
    end

    $fclose(capture_handle);
    $display("loc_reference_tb: done, %0d patterns, %0d clock gate latch differences", patterns, total_gate_faults);
    $finish;
  end

endmodule
