// GF(2^6) inverse by table
module outer_inverse
  import thornbill_pkg::*;
(
  input  gf_t value,
  output gf_t inverse
);

  // Build the table at elaboration, so that each output bit is one function of six inputs
  function automatic logic [63:0][5:0] inverse_table();
    for (int i = 0; i < 64; i++) begin
      inverse_table[i] = gf_inverse(6'(i));
    end
  endfunction

  localparam logic [63:0][5:0] TABLE = inverse_table();

  assign inverse = TABLE[value];

endmodule
