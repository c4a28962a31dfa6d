// ----------------------------------------------------------------------
// fma_tb.sv
// Vector testbench for the FMA lane
// ----------------------------------------------------------------------

module fma_tb
  import sptrsv_pkg::*;
#(
  parameter int DEPTH = 1
);

  // vector: a, b, c, c - a*b
  logic [127:0] vectors [DEPTH];

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic        in_poison;
  logic [7:0]  in_tag;
  logic        out_valid;
  logic [31:0] out_result;
  logic        out_poison;
  logic [7:0]  out_tag;

  fma_lane #(
    .TAG_WIDTH (8)
  ) u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_c       (in_c),
    .in_poison  (in_poison),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_result (out_result),
    .out_poison (out_poison),
    .out_tag    (out_tag)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // issue history, one entry per cycle
  localparam int HISTORY = 64;
  logic        issued_valid  [HISTORY];
  logic        issued_poison [HISTORY];
  int          issued_index  [HISTORY];

  string path;
  int    next;
  int    cycle;
  int    seen;
  int    passed;
  int    failed;

  task automatic fail(input string message);
    failed++;
    if (failed <= 10) begin
      $display("MISMATCH fma cycle %0d %s", cycle, message);
    end
  endtask

  task automatic check_output();
    int slot;
    int index;
    slot  = (cycle - FMA_STAGES) % HISTORY;
    index = issued_index[slot];
    if (out_valid !== issued_valid[slot]) begin
      fail($sformatf("valid %b want %b", out_valid, issued_valid[slot]));
    end else if (out_valid) begin
      seen++;
      if (out_result !== vectors[index][31:0]) begin
        fail($sformatf("vector %0d a %h b %h c %h got %h want %h", index, vectors[index][127:96],
                       vectors[index][95:64], vectors[index][63:32], out_result, vectors[index][31:0]));
      end else if (out_tag !== 8'(index) || out_poison !== issued_poison[slot]) begin
        fail($sformatf("vector %0d tag %h poison %b want %h %b", index, out_tag, out_poison,
                       8'(index), issued_poison[slot]));
      end else begin
        passed++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    for (int i = 0; i < HISTORY; i++) begin
      issued_valid[i]  = 1'b0;
      issued_poison[i] = 1'b0;
      issued_index[i]  = 0;
    end
    next   = 0;
    seen   = 0;
    passed = 0;
    failed = 0;
    rst_n  = 1'b0;

    // Inputs are driven and outputs checked on the falling edge. Valid is
    // held high through reset to show that nothing leaks out of it.
    for (cycle = 0; next < DEPTH || cycle < 8; cycle++) begin
      @(negedge clk);
      if (cycle >= FMA_STAGES) begin
        check_output();
      end

      rst_n     = cycle >= 6;
      in_valid  = (cycle < 6) || ((next < DEPTH) && ($urandom_range(7) != 0));
      in_a      = $urandom();
      in_b      = $urandom();
      in_c      = $urandom();
      in_poison = 1'($urandom());
      in_tag    = 8'(next);
      if (rst_n && in_valid) begin
        in_a = vectors[next][127:96];
        in_b = vectors[next][95:64];
        in_c = vectors[next][63:32];
      end
      issued_valid[cycle % HISTORY]  = rst_n && in_valid;
      issued_poison[cycle % HISTORY] = in_poison;
      issued_index[cycle % HISTORY]  = next;
      if (rst_n && in_valid) begin
        next++;
      end
    end

    // drain
    for (int i = 0; i <= FMA_STAGES; i++) begin
      @(negedge clk);
      in_valid = 1'b0;
      check_output();
      issued_valid[cycle % HISTORY] = 1'b0;
      cycle++;
    end

    if (seen != DEPTH) begin
      fail($sformatf("%0d results seen for %0d vectors", seen, DEPTH));
    end
    $display("RESULT fma %0d %0d", passed, failed);
    $finish;
  end

endmodule
