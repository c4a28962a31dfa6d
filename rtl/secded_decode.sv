// ----------------------------------------------------------------------
// secded_decode.sv
// Hsiao SEC-DED check and correct for a bank word
// ----------------------------------------------------------------------

module secded_decode (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam logic [223:0] COLUMNS = {
    7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4C, 7'h4A,
    7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
    7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C, 7'h1A,
    7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B, 7'h07
  };

  logic [6:0]  recomputed;
  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        check_error;

  secded_encode u_encode (
    .data  (word[31:0]),
    .check (recomputed)
  );

  assign syndrome = word[38:32] ^ recomputed;

  // data bit in error
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = syndrome == COLUMNS[7*i +: 7];
    end
  end

  // check bit in error
  always_comb begin
    check_error = 1'b0;
    for (int j = 0; j < 7; j++) begin
      check_error = check_error | (syndrome == 7'(1 << j));
    end
  end

  assign data          = word[31:0] ^ flip;
  assign corrected     = (|flip) | check_error;
  assign uncorrectable = (syndrome != 7'd0) & ~corrected;

endmodule
