// ----------------------------------------------------------------------
// secded_encode.sv
// Hsiao SEC-DED check bits for a bank word
// ----------------------------------------------------------------------

module secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // columns of weight three, in increasing order
  localparam logic [223:0] COLUMNS = {
    7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4C, 7'h4A,
    7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
    7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C, 7'h1A,
    7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B, 7'h07
  };

  always_comb begin
    check = '0;
    for (int i = 0; i < 32; i++) begin
      check = check ^ ({7{data[i]}} & COLUMNS[7*i +: 7]);
    end
  end

endmodule
