// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int EXTRA_CYCLES = 256;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        in_ready;
  logic        out_valid;
  logic        out_first;
  logic [63:0] out_data;
  logic [15:0] out_status;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  int          length [CHAINS];
  bit          sent [CHAINS][MAX_CYCLES];
  bit          seen [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int          errors [CHAINS];
  int          longest;
  int          cycles;
  int          failed;

  // Shift mode: every other input is held at 0 and both resets are released
  thornbill_ecc dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_first(1'b0),
    .in_data(64'd0),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_data(out_data),
    .out_status(out_status),
    .pclk(1'b0),
    .presetn(1'b1),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(12'd0),
    .pwdata(32'd0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 25 MHz shift clock
  always #20 clk = !clk;

  // Measure where a chain's pattern comes out, for the failure message
  function automatic int delay_of(int chain);
    for (int delay = 0; delay < cycles; delay++) begin
      int agreed = 0;
      int compared = 0;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        compared++;
        if (seen[chain][cycle] == sent[chain][cycle - delay]) begin
          agreed++;
        end
      end
      if (compared >= EXTRA_CYCLES && agreed == compared) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    // Read the chain lengths of the stitched layout
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan_shift_tb: FAIL, no length for chain %0d (+chain%0d_length=N)", chain, chain);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 32'hACE1_0000 + 32'(chain) * 32'h9E37 + 32'h1;
      errors[chain] = 0;
      $display("scan_shift_tb: chain %0d, %0d flops", chain, length[chain]);
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: FAIL, chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end

    // Shift a different pseudo-random pattern into each chain, sampling before each new bit
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = (scan_out[chain] === 1'b1);
        if (cycle >= length[chain] && scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
          errors[chain]++;
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      if (cycle % 128 == 127) begin
        $display("scan_shift_tb: %0d of %0d shift cycles", cycle + 1, cycles);
      end
    end

    // Judge each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("scan_shift_tb: chain %0d passes, %0d bits out after exactly %0d cycles", chain,
                 cycles - length[chain], length[chain]);
      end else begin
        int delay = delay_of(chain);
        failed++;
        if (delay < 0) begin
          $display("scan_shift_tb: chain %0d FAILS, %0d of %0d bits wrong, the pattern never comes out", chain,
                   errors[chain], cycles - length[chain]);
        end else begin
          $display("scan_shift_tb: chain %0d FAILS, %0d of %0d bits wrong, the pattern comes out after %0d cycles, not %0d",
                   chain, errors[chain], cycles - length[chain], delay, length[chain]);
        end
      end
    end
    if (failed == 0) begin
      $display("scan_shift_tb: PASS, %0d chains", CHAINS);
      $finish;
    end else begin
      $display("scan_shift_tb: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
  end

endmodule
