// ----------------------------------------------------------------------
// fma_lane.sv
// FMA lane with valid, poison and tag
// ----------------------------------------------------------------------

module fma_lane
  import sptrsv_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [31:0]          in_c,
  input  logic                 in_poison,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_result,
  output logic                 out_poison,
  output logic [TAG_WIDTH-1:0] out_tag
);

  fp32_fma u_fma (
    .clk        (clk),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_c       (in_c),
    .out_result (out_result)
  );

  // side band, aligned to the datapath
  logic [FMA_STAGES-1:0]                valid_pipe;
  logic [FMA_STAGES-1:0]                poison_pipe;
  logic [FMA_STAGES-1:0][TAG_WIDTH-1:0] tag_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[FMA_STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    poison_pipe <= {poison_pipe[FMA_STAGES-2:0], in_poison};
    tag_pipe    <= {tag_pipe[FMA_STAGES-2:0], in_tag};
  end

  assign out_valid  = valid_pipe[FMA_STAGES-1];
  assign out_poison = poison_pipe[FMA_STAGES-1];
  assign out_tag    = tag_pipe[FMA_STAGES-1];

endmodule
