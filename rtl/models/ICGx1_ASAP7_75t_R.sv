// ============================================================================
// ICGx1_ASAP7_75t_R.sv : simulation model of the kit clock gate
// ============================================================================
// The kit cell's function: an enable latch, open while CLK is low, that
// takes ENA or SE, and an AND of CLK with the latched enable.

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
