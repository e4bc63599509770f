// Row input stage
module row_input
  import thornbill_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [63:0] in_data,
  output logic        in_ready,

  output logic        row_valid,
  output logic [7:0]  row_index,
  output logic [63:0] row_data,
  output logic        page_complete,

  output logic        framing_toggle
);

  // Cycles from a complete page's row 255 to the earliest next row 0
  localparam int PERIOD_WAIT = PAGE_PERIOD - PAGE_ROWS;

  logic        in_page;
  logic [7:0]  row_count;
  logic [12:0] period_wait;
  logic [2:0]  framing_holdoff;

  logic        transfer;
  logic        gap;
  logic        restart;
  logic        start;
  logic        next_row;
  logic        last_row;
  logic        in_page_next;
  logic [12:0] period_wait_next;
  logic        framing_error;
  logic        row_load;
  logic        row_clk;

  // Classify the cycle. An in_first that transfers always starts a page:
  // between pages in_ready already holds the enable, and inside a page the
  // early in_first ends the page in progress and starts the new one, whose
  // row 0 in_ready has taken whatever the enable holds now.
  assign transfer = in_valid & in_ready;
  assign gap = in_page & ~in_valid;
  assign restart = in_page & transfer & in_first;
  assign start = transfer & in_first;
  assign next_row = in_page & transfer & ~in_first;
  assign last_row = next_row & (row_count == 8'd255);
  assign framing_error = gap | restart;

  assign in_page_next = start | (next_row & ~last_row);

  // Count the page period from row 0 of the last complete page
  always_comb begin
    if (last_row) begin
      period_wait_next = 13'(PERIOD_WAIT);
    end else if (period_wait != '0) begin
      period_wait_next = period_wait - 13'd1;
    end else begin
      period_wait_next = '0;
    end
  end

  // Track the page and the ready rule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_page <= 1'b0;
      row_count <= '0;
      period_wait <= '0;
      in_ready <= 1'b0;
    end else begin
      in_page <= in_page_next;
      if (start) begin
        row_count <= 8'd1;
      end else if (next_row) begin
        row_count <= row_count + 8'd1;
      end
      period_wait <= period_wait_next;
      in_ready <= in_page_next | (enable & (period_wait_next == '0));
    end
  end

  // Hand accepted rows to the fill buffer and the syndrome unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      page_complete <= 1'b0;
    end else begin
      row_valid <= start | next_row;
      page_complete <= last_row;
    end
  end

  // Clock the input registers in every ready cycle, so that in_valid drives
  // no data enable. Rows are taken only while in_ready is set, and the
  // registers are read only under row_valid, so they may hold otherwise. The
  // gate alone holds them, as they load on every edge that reaches them.
  assign row_load = in_ready;

  clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_index <= start ? 8'd0 : row_count;
    row_data <= in_data;
  end

  // Flip the framing toggle at most once every eight cycles.
  // An error within seven cycles of a counted one is absorbed, so that the
  // three-flop synchronizer on pclk always sees each flip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_toggle <= 1'b0;
      framing_holdoff <= '0;
    end else if (framing_error && framing_holdoff == '0) begin
      framing_toggle <= ~framing_toggle;
      framing_holdoff <= 3'd7;
    end else if (framing_holdoff != '0) begin
      framing_holdoff <= framing_holdoff - 3'd1;
    end
  end

endmodule
