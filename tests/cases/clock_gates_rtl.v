// ============================================================================
// clock_gates_rtl.v : elaborated RTL of a small case, hierarchy kept
// ============================================================================
// Three wrapper instances, and one clock-gate cell outside the wrapper
module qpe_clock_gate(clk, enable, test_enable, gated_clk);
  input clk;
  input enable;
  input test_enable;
  output gated_clk;
  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gated_clk),
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable)
  );
endmodule

module qpe_unit(clk, scan_en, en, gclk);
  input clk;
  input scan_en;
  input [1:0] en;
  output [1:0] gclk;
  qpe_clock_gate \g_word[0].u_gate  (
    .clk(clk),
    .enable(en[0]),
    .test_enable(scan_en),
    .gated_clk(gclk[0])
  );
  qpe_clock_gate \g_word[1].u_gate  (
    .clk(clk),
    .enable(en[1]),
    .test_enable(scan_en),
    .gated_clk(gclk[1])
  );
endmodule

module qpe(clk, scan_en, en, gclk);
  input clk;
  input scan_en;
  input [3:0] en;
  output [3:0] gclk;
  qpe_unit u_unit (
    .clk(clk),
    .scan_en(scan_en),
    .en(en[1:0]),
    .gclk(gclk[1:0])
  );
  ICGx1_ASAP7_75t_R u_loose (
    .GCLK(gclk[2]),
    .CLK(clk),
    .ENA(en[2]),
    .SE(1'b0)
  );
  qpe_clock_gate u_spare (
    .clk(clk),
    .enable(en[3]),
    .test_enable(scan_en),
    .gated_clk(gclk[3])
  );
endmodule
