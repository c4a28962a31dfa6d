// ----------------------------------------------------------------------
// partition_wrapper.sv
// Core test wrapper with WIR, WBY and boundary cells
// ----------------------------------------------------------------------

module partition_wrapper #(
  parameter int IN_WIDTH  = 204,
  parameter int OUT_WIDTH = 59
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // functional ports
  input  logic [IN_WIDTH-1:0]  pin_in,
  output logic [IN_WIDTH-1:0]  core_in,
  input  logic [OUT_WIDTH-1:0] core_out,
  output logic [OUT_WIDTH-1:0] pin_out,

  // wrapper serial port
  input  logic                 wrck,
  input  logic                 wrstn,
  input  logic                 wsi,
  output logic                 wso,
  input  logic                 selectwir,
  input  logic                 shiftwr,
  input  logic                 capturewr,
  input  logic                 updatewr
);

  localparam logic [2:0] WS_BYPASS = 3'b000;
  localparam logic [2:0] WS_INTEST = 3'b001;
  localparam logic [2:0] WS_EXTEST = 3'b010;

  // ====================================================================
  // Wrapper instruction register
  // ====================================================================

  logic [2:0] wir_shift;
  logic [2:0] wir;
  logic       intest;
  logic       extest;

  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      wir_shift <= WS_BYPASS;
    end else if (selectwir && capturewr) begin
      wir_shift <= wir;
    end else if (selectwir && shiftwr) begin
      wir_shift <= {wsi, wir_shift[2:1]};
    end
  end

  // decoded modes
  // The modes are decoded into flops so that the clk domain sees clean levels.
  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      wir    <= WS_BYPASS;
      intest <= 1'b0;
      extest <= 1'b0;
    end else if (selectwir && updatewr) begin
      wir    <= wir_shift;
      intest <= (wir_shift == WS_INTEST);
      extest <= (wir_shift == WS_EXTEST);
    end
  end

  // ====================================================================
  // Wrapper bypass register
  // ====================================================================

  logic bypass_bit;

  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      bypass_bit <= 1'b0;
    end else if (!selectwir && capturewr) begin
      bypass_bit <= 1'b0;
    end else if (!selectwir && shiftwr) begin
      bypass_bit <= wsi;
    end
  end

  assign wso = selectwir ? wir_shift[0] : bypass_bit;

  // ====================================================================
  // Boundary cells
  // ====================================================================

  // intest and extest enter the clk domain without a synchronizer. They are quasi-static
  // configuration, loaded only while the core is in a test mode with its clock stopped or
  // its traffic idle, and are timed as such.
  logic                 boundary_enable;
  logic                 boundary_clk;
  logic [IN_WIDTH-1:0]  input_cells;
  logic [OUT_WIDTH-1:0] output_cells;

  assign boundary_enable = intest | extest | !rst_n;

  clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (boundary_enable),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  // Boundary cells have no reset. They are loaded by scan and are clocked during reset, so
  // they hold defined values once the core leaves reset.
  always_ff @(posedge boundary_clk) begin
    input_cells  <= pin_in;
    output_cells <= core_out;
  end

  assign core_in = intest ? input_cells : pin_in;
  assign pin_out = extest ? output_cells : core_out;

endmodule
