// ============================================================================
// gates_truncated.v : a netlist cut off inside an instance
// ============================================================================
module qpe (clk, en, d, q);
 input clk;
 input en;
 input d;
 output [19:0] q;
 wire g1_clk;
 wire g2_clk;
 wire g2_buf;
 wire g3_clk;
 wire g3_inv;
 wire g3_buf;
 wire g4_clk;
 wire g5_clk;
 ICGx1_ASAP7_75t_R gate_one (.CLK(clk),
    .ENA(en),
    .SE(1'b0),
    .GCLK(g1_clk));
 ICGx1_ASAP7_75t_R gate_three (.CLK(clk),
    .ENA(en),
    .SE(1'b0),
    .GCLK(g2_clk));
 ICGx1_ASAP7_75t_R gate_five (.CLK(clk),
    .ENA(en),
    .SE(1'b0),
    .GCLK(g3_clk));
 ICGx1_ASAP7_75t_R gate_eight (.CLK(clk),
