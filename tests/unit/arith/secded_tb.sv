// ----------------------------------------------------------------------
// secded_tb.sv
// Vector testbench for the SEC-DED encoder and decoder
// ----------------------------------------------------------------------

module secded_tb #(
  parameter int DEPTH = 1
);

  // vector: data, check, stored word, corrected data, flags
  logic [127:0] vectors [DEPTH];

  logic [31:0] encode_data;
  logic [6:0]  check;
  logic [38:0] word;
  logic [31:0] data;
  logic        corrected;
  logic        uncorrectable;

  secded_encode u_encode (
    .data  (encode_data),
    .check (check)
  );

  secded_decode u_decode (
    .word          (word),
    .data          (data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  string path;
  int    failed;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    failed = 0;

    for (int i = 0; i < DEPTH; i++) begin
      encode_data = vectors[i][127:96];
      word        = vectors[i][86:48];
      #1;
      if (check !== vectors[i][94:88] || data !== vectors[i][47:16] ||
          corrected !== vectors[i][4] || uncorrectable !== vectors[i][0]) begin
        failed++;
        if (failed <= 10) begin
          $display("MISMATCH secded %0d data %h check %h want %h word %h got %h %b %b want %h %b %b",
                   i, encode_data, check, vectors[i][94:88], word, data, corrected, uncorrectable,
                   vectors[i][47:16], vectors[i][4], vectors[i][0]);
        end
      end
    end

    $display("RESULT secded %0d %0d", DEPTH - failed, failed);
    $finish;
  end

endmodule
