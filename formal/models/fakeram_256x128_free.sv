// ============================================================================
// fakeram_256x128_free.sv : 256x128 macro model with free read data
// ============================================================================

// The pool's pointers never depend on WQE data, so this model stores
// nothing and every read returns any value
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  always_ff @(posedge clk) begin
    rd_out <= 'x;
  end

endmodule
