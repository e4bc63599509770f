// Memory test interface beside one SRAM macro
module mbist_port
  import thornbill_pkg::*;
#(
  parameter bit TWO_PORT = 1'b1,
  parameter bit GROUP = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,

  input  mbist_command_t       command,
  output logic                 fail,

  output logic                 bist_enable,
  output logic                 a_access,
  output logic                 b_access,
  output logic                 bist_write,
  output logic                 bist_read,
  output logic [7:0]           bist_address,
  output logic                 bist_data,

  input  logic [31:0]          read_data
);

  typedef struct packed {
    logic       compare;
    logic       expected;
  } descriptor_t;

  logic           mode_q;
  logic           unit_load;
  logic           unit_clk;
  logic           acts;
  logic           stepped;
  logic [7:0]     address_now;
  logic           access_clk;
  descriptor_t    pins_stage;
  descriptor_t    access_stage;
  descriptor_t    compare_stage;
  logic [31:0]    mismatch;
  logic           failing;
  logic           starting;
  logic           failed;
  logic [31:0]    record;
  logic           record_load;
  logic           record_clk;

  // Every bit of a word takes the same value in both backgrounds
  function automatic logic background(input logic [7:0] word_address, input logic checkerboard);
    return checkerboard && (word_address[0] ^ word_address[2]);
  endfunction

  // Run the interface only while a test holds the mode, and two cycles after
  assign unit_load = command.mode | mode_q;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_load),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // The broadcast command comes from a register, and its wire and this decode share one cycle
  // Decide whether this macro acts
  assign acts = command.access && (command.group == GROUP) && (TWO_PORT || !command.port);
  always_comb begin
    if (command.first) begin
      address_now = {8{command.down}};
    end else if (stepped) begin
      address_now = command.down ? bist_address - 8'd1 : bist_address + 8'd1;
    end else begin
      address_now = bist_address;
    end
  end

  assign starting = command.mode && !mode_q;

  // Drive the BIST pins from registers
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
      a_access <= 1'b0;
      b_access <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end else begin
      mode_q <= command.mode;
      a_access <= acts && !(command.port && command.write);
      b_access <= acts && command.port && command.write;
      bist_write <= acts && command.write;
      bist_read <= acts && !command.write;
    end
  end

  // Test mode holds the macro in functional mode, so shifting never switches it
  assign bist_enable = mode_q & ~test_mode;

  // Address and data load only on an access. Port B's passes write through port B and read through port A,
  // as the decoder uses the two-port macros.
  clock_gate u_access_gate (
    .clk(clk),
    .enable(acts),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      stepped <= 1'b0;
      bist_address <= '0;
      bist_data <= 1'b0;
    end else begin
      stepped <= command.step;
      bist_address <= address_now;
      bist_data <= background(address_now, command.checkerboard) ^ command.invert;
    end
  end

  // Follow each read to the read register beside the macro
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pins_stage <= '0;
      access_stage <= '0;
      compare_stage <= '0;
    end else begin
      pins_stage.compare <= acts && !command.write;
      pins_stage.expected <= background(address_now, command.checkerboard) ^ command.invert;
      access_stage <= pins_stage;
      compare_stage <= access_stage;
    end
  end

  // Compare the registered read data, never DOUT. The read data enters through AND gates, so that the
  // compare stays still while the decoder reads.
  assign mismatch = (read_data & {32{compare_stage.compare}}) ^ {32{compare_stage.expected & compare_stage.compare}};
  assign failing = compare_stage.compare && (mismatch != '0);

  // Hold the first failure, and shift it out on unload
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= 1'b0;
      fail <= 1'b0;
    end else begin
      failed <= !starting && (failed || failing);
      fail <= command.unload ? record[31] : (!starting && failed);
    end
  end

  assign record_load = starting || command.unload || (failing && !failed);

  clock_gate u_record_gate (
    .clk(clk),
    .enable(record_load),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else if (starting) begin
      record <= '0;
    end else if (command.unload) begin
      record <= {record[30:0], 1'b0};
    end else begin
      record <= mismatch;
    end
  end

endmodule
