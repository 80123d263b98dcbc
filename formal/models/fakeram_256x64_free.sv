// ============================================================================
// fakeram_256x64_free.sv : 256x64 macro model with free read data
// ============================================================================

// The lane arbitration never depends on context data, so this model stores
// nothing and every read returns any value
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  always_ff @(posedge clk) begin
    rd_out <= 'x;
  end

endmodule
