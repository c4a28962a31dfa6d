// ----------------------------------------------------------------------
// spine_skid.sv
// Pipeline register with optional skid entry
// ----------------------------------------------------------------------

module spine_skid #(
  parameter int WIDTH   = 32,
  parameter int CONTROL = 0,
  parameter int DEPTH   = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // stops new input from the next cycle on
  input  logic             stop,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             take;
  logic             unload;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  assign unload = out_ready || !out_valid;

  // ====================================================================
  // Control
  // ====================================================================

  // With DEPTH 2, ready comes from a register and the skid entry holds the
  // word taken while the output stalls. With DEPTH 1, ready passes straight
  // through from the output side and stop has no effect.
  if (DEPTH == 2) begin : g_skid
    logic ready_q;
    logic skid_valid_next;

    assign in_ready = ready_q;
    assign take     = in_valid && ready_q;

    always_comb begin
      skid_valid_next = skid_valid;
      if (unload) begin
        skid_valid_next = 1'b0;
      end else if (take) begin
        skid_valid_next = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q    <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        ready_q    <= !skid_valid_next && !stop;
        skid_valid <= skid_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!unload && take) begin
        skid_data <= in_data;
      end
    end
  end else begin : g_plain
    assign in_ready   = rst_n && unload;
    assign take       = in_valid && in_ready;
    assign skid_valid = 1'b0;
    assign skid_data  = in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (unload) begin
      out_valid <= skid_valid || take;
    end
  end

  // ====================================================================
  // Data
  // ====================================================================

  // The upper CONTROL bits of the word are flags that leave the block
  // next to a valid, so they are reset to keep them known.
  localparam int PLAIN = WIDTH - CONTROL;

  logic             out_load;
  logic [WIDTH-1:0] out_next;

  assign out_load = unload && (skid_valid || take);
  assign out_next = skid_valid ? skid_data : in_data;

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data[PLAIN-1:0] <= out_next[PLAIN-1:0];
    end
  end

  if (CONTROL > 0) begin : g_control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data[WIDTH-1:PLAIN] <= '0;
      end else if (out_load) begin
        out_data[WIDTH-1:PLAIN] <= out_next[WIDTH-1:PLAIN];
      end
    end
  end

endmodule
