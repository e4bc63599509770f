// Single-port 256x32 SRAM
module sram_1p_256x32
  import thornbill_pkg::*;
#(
  parameter bit GROUP = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  input  mbist_command_t bist_command,
  output logic        bist_fail
);

  logic        gated_clk;
  logic        enable;
  logic [7:0]  address;
  logic [31:0] dout;
  logic        read_pending;
  logic        read_load;
  logic        read_clk;
  logic        clock_enable;
  logic        bist_enable;
  logic        bist_access;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic        bist_data;
  logic        bist_enable_seen;
  logic        clock_enable_seen;
  logic        reset_seen;

  assign enable = read | write;
  assign address = write ? write_address : read_address;

  // The requester arbitrates, so one access a cycle at most; unknown requests before reset pass
  always_ff @(posedge clk) begin
    assert (!(read === 1'b1 && write === 1'b1))
      else $error("sram_1p_256x32: read and write in one cycle");
  end

  mbist_port #(
    .TWO_PORT(1'b0),
    .GROUP(GROUP)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .command(bist_command),
    .fail(bist_fail),
    .bist_enable(bist_enable),
    .a_access(bist_access),
    .b_access(),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .read_data(read_data)
  );

  // The port clock runs only for an access, functional or BIST
  assign clock_enable = enable | bist_access;

  clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // The BIST clock pin takes the gated clock, so the read that the Liberty times from A_CLK is also the BIST read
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
    .A_BIST_CLK(gated_clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_access),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN({32{bist_data}}),
    .A_BIST_BM({32{1'b1}})
  );

  // Register read data beside the macro
  always_ff @(posedge clk) begin
    read_pending <= read | (bist_access & bist_read);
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

  // No clock edge in the cycle before or after BIST_EN changes, and no functional access in BIST mode, as
  // the datasheet asks. set_max_delay on BIST_EN, which has no timing check, rests on this.
  always_ff @(posedge clk) begin
    reset_seen <= rst_n;
    bist_enable_seen <= bist_enable;
    clock_enable_seen <= clock_enable;
    if (reset_seen === 1'b1 && rst_n === 1'b1) begin
      assert (!(bist_enable !== bist_enable_seen && (clock_enable_seen || clock_enable)))
        else $error("sram_1p_256x32: clock edge next to a BIST_EN change");
      assert (!(bist_enable === 1'b1 && enable === 1'b1))
        else $error("sram_1p_256x32: functional access in BIST mode");
    end
  end

endmodule
