// Row output stage
module row_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        drain_start,
  output logic        drain_read,
  output logic [7:0]  drain_address,
  input  logic [63:0] drain_data,
  input  logic [15:0] page_status,

  output logic        out_valid,
  output logic        out_first,
  output logic [63:0] out_data,
  output logic [15:0] out_status
);

  logic [1:0] read_valid;
  logic [1:0] read_first;
  logic       row_load;
  logic       row_clk;

  // Read the drain buffer one row a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_read <= 1'b0;
      drain_address <= '0;
    end else if (drain_start) begin
      drain_read <= 1'b1;
      drain_address <= '0;
    end else if (drain_read) begin
      drain_read <= (drain_address != 8'd255);
      drain_address <= drain_address + 8'd1;
    end
  end

  // Follow each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_first <= '0;
    end else begin
      read_valid <= {read_valid[0], drain_read};
      read_first <= {read_first[0], drain_read & (drain_address == '0)};
    end
  end

  // Output registers, zero between rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= read_valid[1];
      out_first <= read_first[1];
    end
  end

  // Clock data and status for a row and once after it to clear them. They
  // are zero whenever out_valid is low, so a skipped edge would store the
  // value held. They are reset too, so that they fall with out_valid.
  assign row_load = read_valid[1] | out_valid;

  clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_status <= '0;
    end else begin
      out_data <= read_valid[1] ? drain_data : '0;
      out_status <= read_valid[1] ? page_status : '0;
    end
  end

endmodule
