// ============================================================================
// fakeram_256x64_low.sv : 256x64 macro model holding words 0 to 15
// ============================================================================

// With two QPs only slots 0 and 1 are taken, so the tracker uses words 0
// to 15; an access above them fails the proof instead of reading nothing
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  localparam int WORDS = 16;

  logic [63:0] memory [WORDS];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in[3:0]] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in[3:0]];
    end else begin
      rd_out <= 'x;
    end
  end

  // The first cycle is the reset cycle, in which the port is driven from
  // state that is not yet reset; its write only changes the start contents
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (ce_in && !first_cycle) begin
      assert (addr_in < 8'(WORDS));
    end
  end

endmodule
