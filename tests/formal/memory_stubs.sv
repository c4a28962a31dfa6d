// ----------------------------------------------------------------------
// memory_stubs.sv
// Data-free SRAM macros for the proofs
// ----------------------------------------------------------------------

// Read data reaches no property, so the macros hold no words.
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  assign rd_out = '0;

endmodule

module fakeram7_256x32 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [31:0]  wd_in,
  output logic [31:0]  rd_out
);

  assign rd_out = '0;

endmodule
