// ----------------------------------------------------------------------
// sync_cell.sv
// Two-flop synchronizer
// ----------------------------------------------------------------------

module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // Bits are synchronized one by one, so a bus must be quasi-static or Gray coded.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
