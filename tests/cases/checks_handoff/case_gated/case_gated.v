// ============================================================================
// case_gated.v    netlist with a register behind a held clock gate
// ============================================================================

module case_gated (clk,
    scan_en,
    a,
    y,
    z);
 input clk;
 input scan_en;
 input a;
 output y;
 output z;

 wire gated_clk;
 wire n1;
 wire n2;
 wire n3;

 ICGx1_ASAP7_75t_L gate (.CLK(clk),
    .ENA(a),
    .SE(scan_en),
    .GCLK(gated_clk));
 DFFHQNx1_ASAP7_75t_L launch (.CLK(gated_clk),
    .D(n1),
    .QN(n1));
 DFFHQNx1_ASAP7_75t_L capture (.CLK(clk),
    .D(n1),
    .QN(n2));
 INVx1_ASAP7_75t_L drive (.A(n2),
    .Y(y));
 DFFHQNx1_ASAP7_75t_L free (.CLK(clk),
    .D(a),
    .QN(n3));
 INVx1_ASAP7_75t_L invert (.A(n3),
    .Y(z));
endmodule
