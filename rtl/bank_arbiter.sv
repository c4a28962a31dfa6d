// ----------------------------------------------------------------------
// bank_arbiter.sv
// Round-robin arbiter for one bank input
// ----------------------------------------------------------------------

module bank_arbiter #(
  parameter int REQUESTERS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  localparam int INDEX_W = $clog2(REQUESTERS);

  logic [INDEX_W-1:0] pointer;
  logic [INDEX_W-1:0] winner;
  logic               found;

  // first request at or after the pointer
  always_comb begin
    grant  = '0;
    winner = pointer;
    found  = 1'b0;
    for (int offset = 0; offset < REQUESTERS; offset++) begin
      int index;
      index = (int'(pointer) + offset) % REQUESTERS;
      if (!found && request[index]) begin
        found        = 1'b1;
        winner       = INDEX_W'(index);
        grant[index] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (found) begin
      pointer <= (winner == INDEX_W'(REQUESTERS - 1)) ? '0 : winner + 1'b1;
    end
  end

endmodule
