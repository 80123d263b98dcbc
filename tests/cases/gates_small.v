// ============================================================================
// gates_small.v : clock gates behind buffers and inverters, known counts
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
    .ENA(en),
    .SE(1'b0),
    .GCLK(g4_clk));
 ICGx1_ASAP7_75t_R gate_none (.CLK(clk),
    .ENA(en),
    .SE(1'b0),
    .GCLK(g5_clk));
 BUFx4_ASAP7_75t_R clkbuf_g2 (.A(g2_clk),
    .Y(g2_buf));
 CKINVDCx5p33_ASAP7_75t_R clkinv_g3 (.A(g3_clk),
    .Y(g3_inv));
 BUFx4_ASAP7_75t_R clkbuf_g3 (.A(g3_clk),
    .Y(g3_buf));
 SDFHx1_ASAP7_75t_R \r[0]$_DFFE_PP_  (.CLK(g1_clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[0]));
 SDFHx1_ASAP7_75t_R \r[1]$_DFFE_PP_  (.CLK(g2_buf),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[1]));
 SDFHx1_ASAP7_75t_R \r[2]$_DFFE_PP_  (.CLK(g2_buf),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[2]));
 SDFHx1_ASAP7_75t_R \r[3]$_DFFE_PP_  (.CLK(g2_buf),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[3]));
 SDFHx1_ASAP7_75t_R \r[4]$_DFFE_PP_  (.CLK(g3_inv),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[4]));
 SDFHx1_ASAP7_75t_R \r[5]$_DFFE_PP_  (.CLK(g3_inv),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[5]));
 SDFHx1_ASAP7_75t_R \r[6]$_DFFE_PP_  (.CLK(g3_buf),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[6]));
 SDFHx1_ASAP7_75t_R \r[7]$_DFFE_PP_  (.CLK(g3_buf),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[7]));
 SDFHx1_ASAP7_75t_R \r[8]$_DFFE_PP_  (.CLK(g3_buf),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[8]));
 SDFHx1_ASAP7_75t_R \r[9]$_DFFE_PP_  (.CLK(g4_clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[9]));
 SDFHx1_ASAP7_75t_R \r[10]$_DFFE_PP_  (.CLK(g4_clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[10]));
 SDFHx1_ASAP7_75t_R \r[11]$_DFFE_PP_  (.CLK(g4_clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[11]));
 SDFHx1_ASAP7_75t_R \r[12]$_DFFE_PP_  (.CLK(g4_clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[12]));
 SDFHx1_ASAP7_75t_R \r[13]$_DFFE_PP_  (.CLK(g4_clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[13]));
 SDFHx1_ASAP7_75t_R \r[14]$_DFFE_PP_  (.CLK(g4_clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[14]));
 SDFHx1_ASAP7_75t_R \r[15]$_DFFE_PP_  (.CLK(g4_clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[15]));
 SDFHx1_ASAP7_75t_R \r[16]$_DFFE_PP_  (.CLK(g4_clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[16]));
 SDFHx1_ASAP7_75t_R \r[17]$_DFFE_PP_  (.CLK(clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[17]));
 SDFHx1_ASAP7_75t_R \r[18]$_DFFE_PP_  (.CLK(clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[18]));
 SDFHx1_ASAP7_75t_R \r[19]$_DFFE_PP_  (.CLK(clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[19]));
endmodule
