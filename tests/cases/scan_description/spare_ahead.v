// Scan description, the spare flop ahead of the last flop of chain 1
module scan_case (clk, rst_n, scan_en, d, q, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire se;
 wire gclk;
 wire qa;
 wire qb;
 wire qb_delayed;
 wire qc;
 wire qd;
 wire qd_n;
 wire qe;
 wire spare_low;
 wire spare_high;
 wire spare_q;

 sg13g2_buf_2 scan_enable_buffer (.A(scan_en),
    .X(se));
 sg13g2_slgcp_1 \u_gate.u_cell  (.CLK(clk),
    .GATE(d),
    .SCE(se),
    .GCLK(gclk));
 sg13g2_sdfrbpq_1 \u_unit.a$_DFF_PN0_  (.Q(qa),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(d),
    .SCE(se));
 sg13g2_sdfrbpq_1 \u_unit.b$_DFF_PN0_  (.Q(qb),
    .CLK(gclk),
    .RESET_B(rst_n),
    .SCD(qa),
    .D(qa),
    .SCE(se));
 sg13g2_dlygate4sd3_1 hold_buffer (.A(qb),
    .X(qb_delayed));
 sg13g2_sdfrbpq_1 \u_unit.c$_DFF_PN0_  (.Q(qc),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(qb_delayed),
    .D(qb),
    .SCE(se));
 sg13g2_buf_1 output0 (.A(qc),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \u_unit.d$_DFF_PN0_  (.Q(qd),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(qc),
    .SCE(se));
 sg13g2_inv_1 scan_inverter (.A(qd),
    .Y(qd_n));
 sg13g2_sdfrbpq_2 \u_unit.e$_DFF_PN0_  (.Q(qe),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(spare_q),
    .D(qd),
    .SCE(se));
 sg13g2_tielo spare_1_2_lo0 (.L_LO(spare_low));
 sg13g2_tiehi spare_1_2_hi0 (.L_HI(spare_high));
 sg13g2_sdfrbpq_1 spare_1_2_dff0 (.Q(spare_q),
    .CLK(clk),
    .RESET_B(spare_high),
    .SCD(qd_n),
    .D(spare_low),
    .SCE(se));
 sg13g2_buf_1 output1 (.A(qe),
    .X(scan_out[1]));
 sg13g2_and2_1 function_output (.A(qc),
    .B(qe),
    .X(q));
endmodule
