// ----------------------------------------------------------------------
// bank_response_queue.sv
// Read response queue with one write port per bank
// ----------------------------------------------------------------------

module bank_response_queue #(
  parameter int WIDTH  = 39,
  parameter int DEPTH  = 8,
  parameter int INPUTS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [INPUTS-1:0]            push,
  input  logic [INPUTS-1:0][WIDTH-1:0] push_data,
  input  logic                         pop,
  output logic                         empty,
  output logic [WIDTH-1:0]             head
);

  localparam int COUNT_W = $clog2(DEPTH + INPUTS + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][WIDTH-1:0] entry_next;
  logic [COUNT_W-1:0]          count;
  logic [COUNT_W-1:0]          count_next;

  assign empty = count == '0;
  assign head  = entry[0];

  // Pushes land in bank order behind the survivors. The crossbar's read
  // credits keep the total within DEPTH, so no push is ever dropped.
  always_comb begin
    logic [COUNT_W-1:0] slot;
    entry_next = pop ? entry >> WIDTH : entry;
    slot       = count - COUNT_W'(pop);
    for (int source = 0; source < INPUTS; source++) begin
      if (push[source]) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (slot == COUNT_W'(i)) begin
            entry_next[i] = push_data[source];
          end
        end
        slot = slot + 1'b1;
      end
    end
    count_next = slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
  end

endmodule
