// ============================================================================
// case_block.v    netlist of the hand-off read-back's bad case
// ============================================================================

module case_block (clk,
    a,
    b,
    y,
    z);
 input clk;
 input a;
 input b;
 output y;
 output z;

 wire n1;

 DFFHQNx1_ASAP7_75t_L capture (.CLK(clk),
    .D(a),
    .QN(n1));
 INVx1_ASAP7_75t_L drive (.A(n1),
    .Y(y));
 AND2x2_ASAP7_75t_L gate (.A(a),
    .B(b),
    .Y(z));
endmodule
