// ----------------------------------------------------------------------
// fp32_add_tb.sv
// Vector testbench for the pipelined FP32 adder
// ----------------------------------------------------------------------

module fp32_add_tb
  import sptrsv_pkg::*;
#(
  parameter int DEPTH = 1
);

  // vector: a, b, a + b
  logic [95:0] vectors [DEPTH];

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic        out_valid;
  logic [31:0] out_sum;

  fp32_add u_add (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_a      (in_a),
    .in_b      (in_b),
    .out_valid (out_valid),
    .out_sum   (out_sum)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // issue history, one entry per cycle
  localparam int HISTORY = 64;
  logic        issued_valid [HISTORY];
  int          issued_index [HISTORY];

  string path;
  int    next;
  int    cycle;
  int    seen;
  int    passed;
  int    failed;

  task automatic fail(input string message);
    failed++;
    if (failed <= 10) begin
      $display("MISMATCH add cycle %0d %s", cycle, message);
    end
  endtask

  task automatic check_output();
    int slot;
    int index;
    slot  = (cycle - ADD_STAGES) % HISTORY;
    index = issued_index[slot];
    if (out_valid !== issued_valid[slot]) begin
      fail($sformatf("valid %b want %b", out_valid, issued_valid[slot]));
    end else if (out_valid) begin
      seen++;
      if (out_sum !== vectors[index][31:0]) begin
        fail($sformatf("vector %0d a %h b %h got %h want %h", index, vectors[index][95:64],
                       vectors[index][63:32], out_sum, vectors[index][31:0]));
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
      issued_valid[i] = 1'b0;
      issued_index[i] = 0;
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
      if (cycle >= ADD_STAGES) begin
        check_output();
      end

      rst_n    = cycle >= 4;
      in_valid = (cycle < 4) || ((next < DEPTH) && ($urandom_range(7) != 0));
      in_a     = $urandom();
      in_b     = $urandom();
      if (rst_n && in_valid) begin
        in_a = vectors[next][95:64];
        in_b = vectors[next][63:32];
      end
      issued_valid[cycle % HISTORY] = rst_n && in_valid;
      issued_index[cycle % HISTORY] = next;
      if (rst_n && in_valid) begin
        next++;
      end
    end

    // drain
    for (int i = 0; i <= ADD_STAGES; i++) begin
      @(negedge clk);
      in_valid = 1'b0;
      check_output();
      issued_valid[cycle % HISTORY] = 1'b0;
      cycle++;
    end

    if (seen != DEPTH) begin
      fail($sformatf("%0d results seen for %0d vectors", seen, DEPTH));
    end
    $display("RESULT add %0d %0d", passed, failed);
    $finish;
  end

endmodule
