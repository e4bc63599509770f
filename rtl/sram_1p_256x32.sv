// Single-port 256x32 SRAM
module sram_1p_256x32 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  logic        gated_clk;
  logic        enable;
  logic [7:0]  address;
  logic [31:0] dout;
  logic        read_pending;
  logic        read_load;
  logic        read_clk;

  assign enable = read | write;
  assign address = write ? write_address : read_address;

  // The requester arbitrates, so one access a cycle at most; unknown requests before reset pass
  always_ff @(posedge clk) begin
    assert (!(read === 1'b1 && write === 1'b1))
      else $error("sram_1p_256x32: read and write in one cycle");
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(gated_clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

  // Register read data beside the macro
  always_ff @(posedge clk) begin
    read_pending <= read;
  end

  // Run the read register's clock only on the edge after a read
  assign read_load = read_pending;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  // The gated clock is the load enable. A data multiplexer here would lengthen the access path.
  always_ff @(posedge read_clk) begin
    read_data <= dout;
  end

endmodule
