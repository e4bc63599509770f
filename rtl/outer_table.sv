// Outer correction tables
module outer_table (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      write_frame,
  input  logic            clear,
  input  logic [7:0]      write_enable,
  input  logic [7:0][5:0] write_row,
  input  logic [7:0][5:0] write_value,
  input  logic [1:0]      lookup_frame,
  input  logic [5:0]      lookup_row,
  output logic [5:0]      lookup_value
);

  logic [7:0]      used [4];
  logic [7:0][5:0] entry_row [4];
  logic [7:0][5:0] entry_value [4];

  logic            used_load;
  logic            used_clk;
  logic            entry_load;
  logic            entry_clk;

  logic [7:0]      frame_used;
  logic [7:0][5:0] frame_row;
  logic [7:0][5:0] frame_value;

  // One gate serves the four frames' tables, so that each table keeps a
  // single clock. Clock the marks only on a clear or a write, because an
  // empty write leaves them as they are.
  assign used_load = clear || write_enable != '0;

  clock_gate u_used_gate (
    .clk(clk),
    .enable(used_load),
    .test_enable(scan_en),
    .gated_clk(used_clk)
  );

  // Mark entries, clearing a frame's table as a whole
  always_ff @(posedge used_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int frame = 0; frame < 4; frame++) begin
        used[frame] <= '0;
      end
    end else if (used_load) begin
      for (int frame = 0; frame < 4; frame++) begin
        if (write_frame == frame[1:0]) begin
          if (clear) begin
            used[frame] <= '0;
          end else begin
            used[frame] <= used[frame] | write_enable;
          end
        end
      end
    end
  end

  // Store row and value of each new entry
  assign entry_load = write_enable != '0;

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_load),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int frame = 0; frame < 4; frame++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (write_frame == frame[1:0] && write_enable[slot]) begin
          entry_row[frame][slot] <= write_row[slot];
          entry_value[frame][slot] <= write_value[slot];
        end
      end
    end
  end

  // Look up one frame's entries by row
  always_comb begin
    frame_used = used[lookup_frame];
    frame_row = entry_row[lookup_frame];
    frame_value = entry_value[lookup_frame];
    lookup_value = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (frame_used[slot] && frame_row[slot] == lookup_row) begin
        lookup_value = lookup_value | frame_value[slot];
      end
    end
  end

endmodule
