// ============================================================================
// qpe_reset_sync.sv : two-flop reset synchronizer with scan bypass
// ============================================================================

module qpe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic sync_stage1_n;
  logic sync_stage2_n;

  // Synchronizer chain
  always_ff @(posedge clk) begin
    sync_stage1_n <= rst_in_n;
    sync_stage2_n <= sync_stage1_n;
  end

  // In scan mode the tester drives the reset directly
  assign rst_out_n = scan_mode ? rst_in_n : sync_stage2_n;

endmodule
