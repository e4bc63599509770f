// Page buffers
module page_buffers
  import thornbill_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        fill_write,
  input  logic [7:0]  fill_address,
  input  logic [63:0] fill_data,
  input  logic        page_complete,

  input  logic        decode_take,
  input  logic        decode_read,
  input  logic [7:0]  decode_address,
  output logic [63:0] decode_data,
  input  logic        writeback,
  input  logic [7:0]  writeback_address,
  input  logic [63:0] writeback_data,

  input  logic        drain_take,
  input  logic        drain_read,
  input  logic [7:0]  drain_address,
  output logic [63:0] drain_data,

  input  mbist_command_t bist_command,
  output logic [5:0]  bist_fail
);

  logic [1:0]  fill_buffer;
  logic [1:0]  decode_buffer;
  logic [1:0]  drain_buffer;
  logic [1:0]  complete_buffer;
  logic [1:0]  decode_pending;
  logic        decode_data_load;
  logic        decode_data_clk;

  logic [2:0]  a_enable;
  logic [7:0]  a_address [3];
  logic [63:0] a_read_data [3];
  logic [2:0]  b_enable;
  logic [7:0]  b_address [3];
  logic [63:0] b_write_data [3];

  // Rotate the roles; the page just completed sits one behind the fill buffer
  assign complete_buffer = (fill_buffer == 2'd0) ? 2'd2 : fill_buffer - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer <= 2'd0;
      decode_buffer <= 2'd2;
      drain_buffer <= 2'd1;
    end else begin
      if (page_complete) begin
        fill_buffer <= (fill_buffer == 2'd2) ? 2'd0 : fill_buffer + 2'd1;
      end
      if (decode_take) begin
        decode_buffer <= complete_buffer;
      end
      if (drain_take) begin
        drain_buffer <= decode_buffer;
      end
    end
  end

  // Steer requests to the buffer in each role. No buffer holds the fill
  // and the decode role at once, and the drain and decode roles share a
  // buffer only while no decode read is due, so the data and address
  // selects follow the role registers alone.
  always_comb begin
    for (int buffer = 0; buffer < 3; buffer++) begin
      a_enable[buffer] = (drain_read && drain_buffer == 2'(buffer)) || (decode_read && decode_buffer == 2'(buffer));
      a_address[buffer] = (drain_buffer == 2'(buffer)) ? drain_address : decode_address;

      b_enable[buffer] = (fill_write && fill_buffer == 2'(buffer)) || (writeback && decode_buffer == 2'(buffer));
      b_address[buffer] = (fill_buffer == 2'(buffer)) ? fill_address : writeback_address;
      b_write_data[buffer] = (fill_buffer == 2'(buffer)) ? fill_data : writeback_data;
    end
  end

  // Buffer pairs: bits 31:0 in lo, 63:32 in hi
  sram_2p_256x32 #(
    .GROUP(1'b0)
  ) u_buffer0_lo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .a_enable(a_enable[0]),
    .a_write(1'b0),
    .a_address(a_address[0]),
    .a_write_data(32'd0),
    .a_read_data(a_read_data[0][31:0]),
    .b_enable(b_enable[0]),
    .b_write(1'b1),
    .b_address(b_address[0]),
    .b_write_data(b_write_data[0][31:0]),
    .b_read_data(),
    .bist_command(bist_command),
    .bist_fail(bist_fail[0])
  );

  sram_2p_256x32 #(
    .GROUP(1'b0)
  ) u_buffer0_hi (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .a_enable(a_enable[0]),
    .a_write(1'b0),
    .a_address(a_address[0]),
    .a_write_data(32'd0),
    .a_read_data(a_read_data[0][63:32]),
    .b_enable(b_enable[0]),
    .b_write(1'b1),
    .b_address(b_address[0]),
    .b_write_data(b_write_data[0][63:32]),
    .b_read_data(),
    .bist_command(bist_command),
    .bist_fail(bist_fail[1])
  );

  sram_2p_256x32 #(
    .GROUP(1'b0)
  ) u_buffer1_lo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .a_enable(a_enable[1]),
    .a_write(1'b0),
    .a_address(a_address[1]),
    .a_write_data(32'd0),
    .a_read_data(a_read_data[1][31:0]),
    .b_enable(b_enable[1]),
    .b_write(1'b1),
    .b_address(b_address[1]),
    .b_write_data(b_write_data[1][31:0]),
    .b_read_data(),
    .bist_command(bist_command),
    .bist_fail(bist_fail[2])
  );

  sram_2p_256x32 #(
    .GROUP(1'b0)
  ) u_buffer1_hi (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .a_enable(a_enable[1]),
    .a_write(1'b0),
    .a_address(a_address[1]),
    .a_write_data(32'd0),
    .a_read_data(a_read_data[1][63:32]),
    .b_enable(b_enable[1]),
    .b_write(1'b1),
    .b_address(b_address[1]),
    .b_write_data(b_write_data[1][63:32]),
    .b_read_data(),
    .bist_command(bist_command),
    .bist_fail(bist_fail[3])
  );

  sram_2p_256x32 #(
    .GROUP(1'b0)
  ) u_buffer2_lo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .a_enable(a_enable[2]),
    .a_write(1'b0),
    .a_address(a_address[2]),
    .a_write_data(32'd0),
    .a_read_data(a_read_data[2][31:0]),
    .b_enable(b_enable[2]),
    .b_write(1'b1),
    .b_address(b_address[2]),
    .b_write_data(b_write_data[2][31:0]),
    .b_read_data(),
    .bist_command(bist_command),
    .bist_fail(bist_fail[4])
  );

  sram_2p_256x32 #(
    .GROUP(1'b0)
  ) u_buffer2_hi (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .a_enable(a_enable[2]),
    .a_write(1'b0),
    .a_address(a_address[2]),
    .a_write_data(32'd0),
    .a_read_data(a_read_data[2][63:32]),
    .b_enable(b_enable[2]),
    .b_write(1'b1),
    .b_address(b_address[2]),
    .b_write_data(b_write_data[2][63:32]),
    .b_read_data(),
    .bist_command(bist_command),
    .bist_fail(bist_fail[5])
  );

  // Register the decode read once more to bring it out of the buffer's band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_pending <= '0;
    end else begin
      decode_pending <= {decode_pending[0], decode_read};
    end
  end

  assign decode_data_load = decode_pending[1];

  clock_gate u_decode_data_gate (
    .clk(clk),
    .enable(decode_data_load),
    .test_enable(scan_en),
    .gated_clk(decode_data_clk)
  );

  always_ff @(posedge decode_data_clk) begin
    if (decode_data_load) begin
      decode_data <= a_read_data[decode_buffer];
    end
  end

  // The output stage registers the drain read
  assign drain_data = a_read_data[drain_buffer];

endmodule
