// Launch-on-capture testbench
`timescale 1ns / 1ps

module loc_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 1024;
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam realtime CORE_PERIOD = 6.25;
  // Capture mode gives every port path six core periods, so no input may move closer to a capture pulse
  localparam realtime HOLD_WINDOW = 6 * CORE_PERIOD;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [63:0] in_data = '0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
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

  `include "loc_state.svh"

  // The trace harness opens a window under the given name, and closes it on an empty one
  import "DPI-C" function void loc_trace(string name);

  string       pattern_file;
  string       unload_file;
  string       state_file;
  int          pattern_handle;
  int          unload_handle;
  int          state_handle;
  int          patterns;
  int          chains;
  int          shifts;
  int          seed;
  string       shifted [CHAINS];
  bit          unloaded [CHAINS][MAX_SHIFTS];
  logic [63:0] held [8];
  int          traced_load;
  realtime     late_input_ns;
  realtime     late_scan_en_ns;
  realtime     last_change;
  string       last_changed = "none";
  int          checked_pulses;

  // Note the last move of every input but clk. Each watch is a process that waits on its inputs, because the
  // simulator takes an always block without an edge for combinational logic and need not run it on every change.
  task automatic note_change(string name);
    last_change = $realtime;
    last_changed = name;
  endtask

  initial forever begin
    @(in_valid, in_first, in_data, psel, penable, pwrite, paddr, pwdata);
    note_change("a held input");
  end
  initial forever begin
    @(scan_in);
    note_change("scan_in");
  end
  initial forever begin
    @(scan_en);
    note_change("scan_en");
  end
  initial forever begin
    @(test_mode, rst_n, presetn, pclk);
    note_change("a mode, reset or APB clock input");
  end

  // Hold every input for six core periods ahead of each launch and capture pulse
  always @(posedge clk) begin
    if (test_mode && !scan_en) begin
      checked_pulses++;
      assert ($realtime - last_change >= HOLD_WINDOW)
      else $error("loc_tb: %s moved %.3f ns before the capture pulse at %.3f ns, inside the %.1f ns hold window",
                  last_changed, $realtime - last_change, $realtime, HOLD_WINDOW);
    end
  end

  task automatic wait_until(realtime time_ns);
    if (time_ns < $realtime) begin
      $display("loc_tb: FAIL, the sequence asks for %.3f ns at %.3f ns", time_ns, $realtime);
      $fatal(1);
    end
    #(time_ns - $realtime);
  endtask

  task automatic fail(string text);
    $display("loc_tb: FAIL, %s", text);
    $fatal(1);
  endtask

  // Read one pattern: its held inputs and the bits of each chain in shift order
  task automatic read_pattern(int pattern);
    int number;
    int chain;
    if ($fscanf(pattern_handle, " pattern %d", number) != 1 || number != pattern) begin
      fail($sformatf("pattern %0d not found in %s", pattern, pattern_file));
    end
    if ($fscanf(pattern_handle, " inputs %h %h %h %h %h %h %h %h", held[0], held[1], held[2], held[3], held[4],
                held[5], held[6], held[7]) != 8) begin
      fail($sformatf("no inputs line for pattern %0d in %s", pattern, pattern_file));
    end
    for (int expected = 0; expected < CHAINS; expected++) begin
      if ($fscanf(pattern_handle, " chain %d %s", chain, shifted[expected]) != 2 || chain != expected
          || shifted[expected].len() != shifts) begin
        fail($sformatf("chain %0d of pattern %0d in %s is not %0d bits", expected, pattern, pattern_file, shifts));
      end
    end
  endtask

  task automatic apply_inputs();
    in_valid = held[0][0];
    in_first = held[1][0];
    in_data = held[2];
    psel = held[3][0];
    penable = held[4][0];
    pwrite = held[5][0];
    paddr = held[6][11:0];
    pwdata = held[7][31:0];
  endtask

  function automatic logic [7:0] shift_bits(int cycle);
    logic [7:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = shifted[chain][cycle] == "1";
    end
    return bits;
  endfunction

  // Shift every chain, strobing scan_out 10 ns ahead of each rising edge and moving scan_in 5 ns after it
  task automatic shift_chains(bit traced);
    if (traced) loc_trace("shift");
    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        unloaded[chain][cycle] = scan_out[chain];
      end
      #10 clk = 1'b1;
      #5 if (cycle + 1 < shifts) scan_in = shift_bits(cycle + 1);
      #15 clk = 1'b0;
      #10;
    end
    if (traced) loc_trace("");
  endtask

  // Drop scan_en 5 ns after the last shift cycle and one shift period ahead of the launch pulse, then launch and
  // capture at the core period
  task automatic launch_and_capture(int pattern);
    realtime launch = $realtime + 5.0 + SHIFT_PERIOD;
    realtime capture = launch + CORE_PERIOD;
    wait_until(launch - (late_scan_en_ns > 0 ? late_scan_en_ns : SHIFT_PERIOD));
    scan_en = 1'b0;
    if (late_input_ns > 0) begin
      wait_until(launch - late_input_ns);
      in_valid = !in_valid;
    end
    wait_until(launch - 1.0);
    $fdisplay(state_handle, "pattern %0d", pattern);
    write_state(state_handle);
    loc_trace($sformatf("capture_%0d", pattern));
    wait_until(launch);
    clk = 1'b1;
    #(CORE_PERIOD / 2) clk = 1'b0;
    wait_until(capture - 1.0);
    loc_trace("");
    wait_until(capture);
    clk = 1'b1;
    #(CORE_PERIOD / 2) clk = 1'b0;
    $display("loc_tb: pattern %0d launched at %.3f ns and captured at %.3f ns", pattern, launch, capture);
    wait_until(capture + 5.0);
    scan_en = 1'b1;
  endtask

  task automatic write_unload(int pattern);
    $fdisplay(unload_handle, "pattern %0d", pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string bits = "";
      for (int cycle = 0; cycle < shifts; cycle++) begin
        bits = {bits, unloaded[chain][cycle] ? "1" : "0"};
      end
      $fdisplay(unload_handle, "chain %0d %s", chain, bits);
    end
  endtask

  initial begin
    // Open the patterns and the outputs
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("unload=%s", unload_file)
        || !$value$plusargs("state=%s", state_file)) begin
      fail("give +patterns=FILE, +unload=FILE and +state=FILE");
    end
    if (!$value$plusargs("traced_load=%d", traced_load)) traced_load = 1;
    if (!$value$plusargs("late_input_ns=%f", late_input_ns)) late_input_ns = 0;
    if (!$value$plusargs("late_scan_en_ns=%f", late_scan_en_ns)) late_scan_en_ns = 0;
    pattern_handle = $fopen(pattern_file, "r");
    if (pattern_handle == 0) fail($sformatf("cannot read %s", pattern_file));
    if ($fscanf(pattern_handle, "patterns %d chains %d shifts %d seed %d", patterns, chains, shifts, seed) != 4
        || patterns < 1 || chains != CHAINS || shifts < 1 || shifts > MAX_SHIFTS) begin
      fail($sformatf("%s has no header of %0d chains of at most %0d shifts", pattern_file, CHAINS, MAX_SHIFTS));
    end
    unload_handle = $fopen(unload_file, "w");
    state_handle = $fopen(state_file, "w");
    if (unload_handle == 0 || state_handle == 0) fail("cannot write the unload or the state file");
    $fdisplay(unload_handle, "patterns %0d chains %0d shifts %0d seed %0d", patterns, chains, shifts, seed);
    $display("loc_tb: seed %0d, %0d patterns, %0d shift cycles a load", seed, patterns, shifts);
    if (late_input_ns > 0) $display("loc_tb: in_valid moves %.3f ns before each launch pulse", late_input_ns);
    if (late_scan_en_ns > 0) $display("loc_tb: scan_en falls %.3f ns before each launch pulse", late_scan_en_ns);

    // Load each pattern while the previous capture is unloaded, then the last capture alone
    #15;
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      if (pattern < patterns) begin
        read_pattern(pattern);
        apply_inputs();
      end else begin
        foreach (shifted[chain]) begin
          shifted[chain] = "";
          for (int cycle = 0; cycle < shifts; cycle++) shifted[chain] = {shifted[chain], "0"};
        end
      end
      scan_in = shift_bits(0);
      #25;
      if (pattern == traced_load) begin
        $display("loc_tb: load %0d shifts from %.3f ns to %.3f ns", pattern, $realtime,
                 $realtime + shifts * SHIFT_PERIOD);
      end
      shift_chains(pattern == traced_load);
      if (pattern > 0) write_unload(pattern - 1);
      if (pattern < patterns) launch_and_capture(pattern);
    end

    $fclose(unload_handle);
    $fclose(state_handle);
    if (checked_pulses != 2 * patterns) begin
      fail($sformatf("%0d capture pulses reached the hold check, expected %0d", checked_pulses, 2 * patterns));
    end
    $display("loc_tb: done, %0d patterns unloaded, %0d capture pulses held inputs for %.1f ns", patterns,
             checked_pulses, HOLD_WINDOW);
    $finish;
  end

endmodule
