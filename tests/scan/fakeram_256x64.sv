// =============================================================================
// fakeram_256x64.sv : port-only SRAM model for scan shift
// =============================================================================

// No chain passes through the SRAM, so its read data stays unknown. Logic
// that takes it can then only reach a chain as X.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  assign rd_out = 'x;

endmodule
