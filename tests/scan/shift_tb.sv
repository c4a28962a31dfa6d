// ----------------------------------------------------------------------
// shift_tb.sv
// Scan shift through every chain of a netlist
// ----------------------------------------------------------------------

// SCAN_DUT names the level's module, solve_partition or sptrsv_engine.
// Both have the same core clock and scan ports, and every other input is
// left at zero.
module shift_tb #(
  parameter int CHAINS  = 8,
  parameter int PATTERN = 64,
  parameter int PERIOD  = 10
);

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk       (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (1'b1)
  );

  // ====================================================================
  // Chain table
  // ====================================================================

  // One line a chain: block chain number, flops, 1 if a lockup latch
  // stands before scan_out. A chain that is not listed is not checked.
  int    length  [CHAINS];
  bit    latched [CHAINS];
  bit    listed  [CHAINS];
  int    longest;

  initial begin
    string path;
    int    file;
    int    chain;
    int    flops;
    int    latch;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("shift_tb: no +chains file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("shift_tb: cannot open %s", path);
      $finish;
    end
    longest = 0;
    while ($fscanf(file, "%d %d %d", chain, flops, latch) == 3) begin
      length[chain]  = flops;
      latched[chain] = latch != 0;
      listed[chain]  = 1'b1;
      if (flops > longest) begin
        longest = flops;
      end
    end
    $fclose(file);
  end

  // ====================================================================
  // Pattern
  // ====================================================================

  // Bits 0 to 31 repeat 0011, bits 32 to 63 hold a single one whose
  // place depends on the chain, so a chain one flop short or long, or
  // two chains crossed, shows as a mismatch.
  function automatic bit pattern_bit(int chain, int index);
    if (index < 0 || index >= PATTERN) begin
      return 1'b0;
    end
    if (index < 32) begin
      return index[1];
    end
    return (index - 32) == (chain % 32);
  endfunction

  // A flop passes on the inverse of its scan input through QN
  function automatic bit expected_bit(int chain, int index);
    return pattern_bit(chain, index) ^ length[chain][0];
  endfunction

  // ====================================================================
  // Shift
  // ====================================================================

  // Bit j is applied before rising edge j and shows at scan_out before
  // rising edge j + length. A lockup latch holds it through the high
  // phase after that edge too, which a chain without one does not.
  int errors [CHAINS];

  initial begin
    int cycles;
    int passed;
    int failed;
    clk     = 1'b0;
    scan_in = '0;
    #1;
    cycles = longest + PATTERN + 2;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(PERIOD / 2 - 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (listed[chain] && index >= 0 && index < PATTERN && scan_out[chain] !== expected_bit(chain, index)) begin
          if (errors[chain] < 4) begin
            $display("chain %0d cycle %0d before the edge: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     expected_bit(chain, index));
          end
          errors[chain]++;
        end
      end
      #2;
      clk = 1'b1;
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain] + (latched[chain] ? 0 : 1);
        if (listed[chain] && index >= 0 && index < PATTERN && scan_out[chain] !== expected_bit(chain, index)) begin
          if (errors[chain] < 4) begin
            $display("chain %0d cycle %0d after the edge: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     expected_bit(chain, index));
          end
          errors[chain]++;
        end
      end
      #(PERIOD / 2 - 2);
      clk = 1'b0;
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (listed[chain]) begin
        $display("chain %0d: %0d flops, %s, %0d mismatches", chain, length[chain],
                 latched[chain] ? "lockup latch" : "no latch", errors[chain]);
        if (errors[chain] == 0) begin
          passed++;
        end else begin
          failed++;
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
