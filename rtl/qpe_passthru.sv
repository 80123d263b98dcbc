// ============================================================================
// qpe_passthru.sv : two-stage register path for the receive payload bus
// ============================================================================

module qpe_passthru (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_ctrl,
  output logic [511:0] out_data,
  output logic [63:0]  out_ctrl
);

  // Stage 1 is placed at the north edge, stage 2 at the south edge, so the
  // wire across the block is a whole register-to-register period
  logic [511:0] stage1_data;
  logic [63:0]  stage1_ctrl;
  logic [511:0] stage2_data;
  logic [63:0]  stage2_ctrl;

  // Data stages, no reset
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage2_data <= stage1_data;
  end

  // Control stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_ctrl <= '0;
      stage2_ctrl <= '0;
    end else begin
      stage1_ctrl <= in_ctrl;
      stage2_ctrl <= stage1_ctrl;
    end
  end

  assign out_data = stage2_data;
  assign out_ctrl = stage2_ctrl;

endmodule
