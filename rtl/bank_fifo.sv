// ----------------------------------------------------------------------
// bank_fifo.sv
// Shift-register FIFO with the head in a register
// ----------------------------------------------------------------------

module bank_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic             full,
  output logic [WIDTH-1:0] head
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][WIDTH-1:0] shifted;
  logic [COUNT_W-1:0]          count;
  logic [COUNT_W-1:0]          fill;

  assign empty = count == '0;
  assign full  = count == COUNT_W'(DEPTH);
  assign head  = entry[0];

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // storage, head at entry 0
  assign shifted = entry >> WIDTH;
  assign fill    = count - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && fill == COUNT_W'(i)) begin
        entry[i] <= push_data;
      end else if (pop) begin
        entry[i] <= shifted[i];
      end
    end
  end

endmodule
