// ============================================================================
// clock_gates_bad.v : netlist of the small case, one fault of each kind
// ============================================================================
// g_word[0]'s gate is right. g_word[1]'s gate is another cell with its SE
// tied low, a gate of synthesis' own stands beside them, and u_spare's
// gate is missing.
module qpe (clk, scan_en, en, d, q);
 input clk;
 input scan_en;
 input [2:0] en;
 input d;
 output [2:0] q;
 wire g0_clk;
 wire g1_clk;
 wire g2_clk;
 wire tie_low;
 ICGx1_ASAP7_75t_R \u_unit.g_word[0].u_gate.u_icg  (.CLK(clk),
    .ENA(en[0]),
    .SE(scan_en),
    .GCLK(g0_clk));
 ICGx2_ASAP7_75t_R \u_unit.g_word[1].u_gate.u_icg  (.CLK(clk),
    .ENA(en[1]),
    .SE(1'b0),
    .GCLK(g1_clk));
 ICGx1_ASAP7_75t_R clockgate$_1 (.CLK(clk),
    .ENA(en[2]),
    .SE(tie_low),
    .GCLK(g2_clk));
 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 DFFHQNx1_ASAP7_75t_R r0 (.CLK(g0_clk),
    .D(d),
    .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(g1_clk),
    .D(d),
    .QN(q[1]));
 DFFHQNx1_ASAP7_75t_R r2 (.CLK(g2_clk),
    .D(d),
    .QN(q[2]));
endmodule
