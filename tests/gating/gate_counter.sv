// Clock gate edge counter

module gate_counter (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  longint input_edges = 0;
  longint passed_edges = 0;
  longint enable_cycles = 0;
  longint test_cycles = 0;
  longint unasked_edges = 0;
  longint shut_edges = 0;

  logic asked_enable = 1'b0;
  logic asked_test = 1'b0;
  logic passed = 1'b0;
  logic pending = 1'b0;

  // Sample the enables as the cell's latch closes, before this edge's loads
  always @(posedge clk) begin
    if (clk === 1'b1) begin
      input_edges++;
      asked_enable = enable === 1'b1;
      asked_test = test_enable === 1'b1;
      if (asked_enable) enable_cycles++;
      if (asked_test && !asked_enable) test_cycles++;
      pending = 1'b1;
    end
  end

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      passed_edges++;
      passed = 1'b1;
    end
  end

  // Judge each edge once the clock has fallen
  function automatic void judge_edge();
    if (pending) begin
      if (passed && !asked_enable && !asked_test) unasked_edges++;
      if (!passed && asked_enable) shut_edges++;
    end
    pending = 1'b0;
    passed = 1'b0;
  endfunction

  always @(negedge clk) judge_edge();

  // Judge the last edge, which the run may end on before the clock falls
  final begin
    judge_edge();
    $display("GATING gate %m %0d %0d %0d %0d %0d %0d", input_edges, passed_edges, enable_cycles, test_cycles,
      unasked_edges, shut_edges);
  end

endmodule
