// ============================================================================
// qpe_clock_gate.sv : integrated clock gate wrapper
// ============================================================================
// Every clock gate of the block is an instance of this wrapper. The kit
// cell holds the enable in a latch that is open while clk is low, so the
// gated clock rises only in a cycle whose enable was high before the rising
// edge. test_enable comes from scan_en and opens the gate for shift.

module qpe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK   (clk),
    .ENA   (enable),
    .SE    (test_enable),
    .GCLK  (gated_clk)
  );

endmodule
