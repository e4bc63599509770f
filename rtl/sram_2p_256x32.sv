// Two-port 256x32 SRAM
module sram_2p_256x32
  import thornbill_pkg::*;
#(
  parameter bit GROUP = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,

  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data,

  input  mbist_command_t bist_command,
  output logic        bist_fail
);

  logic        a_clk;
  logic        b_clk;
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_read_pending;
  logic        b_read_pending;
  logic        a_read_load;
  logic        b_read_load;
  logic        a_read_clk;
  logic        b_read_clk;
  logic        a_clock_enable;
  logic        b_clock_enable;
  logic        bist_enable;
  logic        bist_a_access;
  logic        bist_b_access;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic        bist_data;
  logic        bist_enable_seen;
  logic        clock_enable_seen;
  logic        reset_seen;

  mbist_port #(
    .TWO_PORT(1'b1),
    .GROUP(GROUP)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .command(bist_command),
    .fail(bist_fail),
    .bist_enable(bist_enable),
    .a_access(bist_a_access),
    .b_access(bist_b_access),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .read_data(a_read_data)
  );

  // Port clocks run only for an access, functional or BIST
  assign a_clock_enable = a_enable | bist_a_access;
  assign b_clock_enable = b_enable | bist_b_access;

  clock_gate u_a_gate (
    .clk(clk),
    .enable(a_clock_enable),
    .test_enable(scan_en),
    .gated_clk(a_clk)
  );

  clock_gate u_b_gate (
    .clk(clk),
    .enable(b_clock_enable),
    .test_enable(scan_en),
    .gated_clk(b_clk)
  );

  // Each BIST clock pin takes its port's gated clock, so the read that the Liberty times from the
  // functional clock pin is also the BIST read. The delay selects are tied to 1, as the datasheet asks.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(a_clk),
    .A_MEN(a_enable),
    .A_WEN(a_write),
    .A_REN(~a_write),
    .A_ADDR(a_address),
    .A_DIN(a_write_data),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(a_clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_a_access),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN({32{bist_data}}),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(b_clk),
    .B_MEN(b_enable),
    .B_WEN(b_write),
    .B_REN(~b_write),
    .B_ADDR(b_address),
    .B_DIN(b_write_data),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(b_clk),
    .B_BIST_EN(bist_enable),
    .B_BIST_MEN(bist_b_access),
    .B_BIST_WEN(bist_write),
    .B_BIST_REN(bist_read),
    .B_BIST_ADDR(bist_address),
    .B_BIST_DIN({32{bist_data}}),
    .B_BIST_BM({32{1'b1}})
  );

  // Register read data beside the macro
  always_ff @(posedge clk) begin
    a_read_pending <= (a_enable & ~a_write) | (bist_a_access & bist_read);
    b_read_pending <= b_enable & ~b_write;
  end

  // Run the read registers' clocks only on the edge after a read
  assign a_read_load = a_read_pending;
  assign b_read_load = b_read_pending;

  clock_gate u_a_read_gate (
    .clk(clk),
    .enable(a_read_load),
    .test_enable(scan_en),
    .gated_clk(a_read_clk)
  );

  clock_gate u_b_read_gate (
    .clk(clk),
    .enable(b_read_load),
    .test_enable(scan_en),
    .gated_clk(b_read_clk)
  );

  // The gated clock is the load enable. A data multiplexer here would lengthen the access path.
  always_ff @(posedge a_read_clk) begin
    a_read_data <= a_dout;
  end

  always_ff @(posedge b_read_clk) begin
    b_read_data <= b_dout;
  end

  // No port clock edge in the cycle before or after BIST_EN changes, and no functional access in BIST
  // mode, as the datasheet asks. set_max_delay on BIST_EN, which has no timing check, rests on this.
  always_ff @(posedge clk) begin
    reset_seen <= rst_n;
    bist_enable_seen <= bist_enable;
    clock_enable_seen <= a_clock_enable | b_clock_enable;
    if (reset_seen === 1'b1 && rst_n === 1'b1) begin
      assert (!(bist_enable !== bist_enable_seen && (clock_enable_seen || a_clock_enable || b_clock_enable)))
        else $error("sram_2p_256x32: port clock edge next to a BIST_EN change");
      assert (!(bist_enable === 1'b1 && (a_enable === 1'b1 || b_enable === 1'b1)))
        else $error("sram_2p_256x32: functional access in BIST mode");
      assert (!(a_enable === 1'b1 && b_enable === 1'b1 && a_address === b_address))
        else $error("sram_2p_256x32: both ports at one address in one cycle");
    end
  end

endmodule
