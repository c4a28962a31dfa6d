// ----------------------------------------------------------------------
// sram_256x32.sv
// Row-index map SRAM with BIST access
// ----------------------------------------------------------------------

module sram_256x32 (
  input  logic         clk,
  input  logic         rst_n,

  // functional port
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata,

  // memory BIST port
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [10:0]  bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [31:0]  macro_wdata;
  logic [31:0]  macro_rdata;

  // BIST multiplexer
  // A functional access during reset is dropped, so that the contents survive a core reset.
  assign macro_ce    = bist_active ? bist_ce : (ce & rst_n);
  assign macro_we    = bist_active ? bist_we : we;
  assign macro_addr  = bist_active ? bist_addr[7:0] : addr;
  assign macro_wdata = bist_active ? {32{bist_pattern}} : wdata;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  assign rdata = macro_rdata;

  // read data compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= bist_check & (macro_rdata != {32{bist_expect}});
    end
  end

endmodule
