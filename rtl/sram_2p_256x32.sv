// Two-port 256x32 SRAM
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,

  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data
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

  // Port clocks run only for an access
  clock_gate u_a_gate (
    .clk(clk),
    .enable(a_enable),
    .test_enable(scan_en),
    .gated_clk(a_clk)
  );

  clock_gate u_b_gate (
    .clk(clk),
    .enable(b_enable),
    .test_enable(scan_en),
    .gated_clk(b_clk)
  );

  // BIST inputs are tied off and the delay selects tied to 1, as the datasheet asks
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
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(b_clk),
    .B_MEN(b_enable),
    .B_WEN(b_write),
    .B_REN(~b_write),
    .B_ADDR(b_address),
    .B_DIN(b_write_data),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // Register read data beside the macro
  always_ff @(posedge clk) begin
    a_read_pending <= a_enable & ~a_write;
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

endmodule
