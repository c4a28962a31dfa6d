// ----------------------------------------------------------------------
// reset_pipeline.sv
// Pipelined synchronous reset distribution
// ----------------------------------------------------------------------

module reset_pipeline #(
  parameter int STAGES  = 3,
  parameter int OUTPUTS = 7
) (
  input  logic               clk,
  input  logic               rst_n_sync,
  output logic [OUTPUTS-1:0] rst_n_out
);

  // The stages carry the reset itself, so they have none. Every output
  // has its own last flop, placed near the logic that it resets.
  logic [STAGES-2:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= rst_n_sync;
    for (int i = 1; i < STAGES - 1; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      rst_n_out[i] <= stage[STAGES-2];
    end
  end

endmodule
