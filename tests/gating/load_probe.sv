// Bank load probe beside a clock gate

module load_probe #(
  parameter string GATE = "",
  parameter string LOAD = ""
) (
  input logic clk,
  input logic test_enable,
  input logic gated_clk,
  input logic load
);

  longint enable_cycles = 0;
  longint loads = 0;
  longint unasked_edges = 0;
  longint shut_edges = 0;

  logic asked_load = 1'b0;
  logic asked_test = 1'b0;
  logic passed = 1'b0;
  logic pending = 1'b0;

  always @(posedge clk) begin
    if (clk === 1'b1) begin
      asked_load = load === 1'b1;
      asked_test = test_enable === 1'b1;
      if (asked_load) enable_cycles++;
      pending = 1'b1;
    end
  end

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      passed = 1'b1;
    end
  end

  function automatic void judge_edge();
    if (pending) begin
      if (passed && asked_load) loads++;
      if (passed && !asked_load && !asked_test) unasked_edges++;
      if (!passed && asked_load) shut_edges++;
    end
    pending = 1'b0;
    passed = 1'b0;
  endfunction

  always @(negedge clk) judge_edge();

  // Judge the last edge, which the run may end on before the clock falls, and name the gate from the probe's
  // own scope, which is the gate's parent
  final begin
    string scope;
    judge_edge();
    scope = $sformatf("%m");
    for (int i = scope.len() - 1; i >= 0; i--) begin
      if (scope[i] == ".") begin
        scope = scope.substr(0, i - 1);
        break;
      end
    end
    $display("GATING load %s.%s %s %0d %0d %0d %0d", scope, GATE, LOAD, enable_cycles, loads, unasked_edges, shut_edges);
  end

endmodule
