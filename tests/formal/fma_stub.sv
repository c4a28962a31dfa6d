// ----------------------------------------------------------------------
// fma_stub.sv
// Data-free FMA datapath for the proofs
// ----------------------------------------------------------------------

// Lane results reach no property, and a multiplier left in the model
// slows every induction step, so the datapath returns zero.
module fp32_fma (
  input  logic        clk,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic [31:0] out_result
);

  assign out_result = '0;

endmodule
