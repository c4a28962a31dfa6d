// ----------------------------------------------------------------------
// fakeram_256x64.sv
// Behavioural model of the fakeram_256x64 macro
// ----------------------------------------------------------------------

module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] memory [255:0];

  // stuck-at cell
  // A fault is injected by plusargs when this instance's path ends with +fault_macro, so that
  // one named macro can fail while the others stay good.
  bit          fault_enable;
  int unsigned fault_word;
  int unsigned fault_bit;
  int unsigned fault_value;
  string       path;
  string       suffix;

  // The path is taken outside any named or unnamed block, so that it is the instance path.
  initial begin
    path         = $sformatf("%m");
    fault_enable = 1'b0;
    fault_word   = 0;
    fault_bit    = 0;
    fault_value  = 0;
    if ($value$plusargs("fault_macro=%s", suffix)) begin
      if (suffix.len() > 0 && suffix.len() <= path.len()) begin
        fault_enable = (path.substr(path.len() - suffix.len(), path.len() - 1) == suffix);
      end
    end
    if (fault_enable) begin
      void'($value$plusargs("fault_word=%d", fault_word));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      $display("%m: cell %0d bit %0d stuck at %0d", fault_word, fault_bit, fault_value);
    end
  end

  // coupling cell
  // A write that takes the aggressor cell from 0 to 1 also sets the victim cell of the same bit.
  // With the aggressor below the victim, only the ascending r0 of March C- finds it.
  bit          coupling_enable;
  int unsigned coupling_aggressor;
  int unsigned coupling_word;
  int unsigned coupling_bit;
  string       coupling_suffix;

  initial begin
    coupling_enable    = 1'b0;
    coupling_aggressor = 0;
    coupling_word      = 0;
    coupling_bit       = 0;
    if ($value$plusargs("coupling_macro=%s", coupling_suffix)) begin
      if (coupling_suffix.len() > 0 && coupling_suffix.len() <= path.len()) begin
        coupling_enable = (path.substr(path.len() - coupling_suffix.len(), path.len() - 1) == coupling_suffix);
      end
    end
    if (coupling_enable) begin
      void'($value$plusargs("coupling_aggressor=%d", coupling_aggressor));
      void'($value$plusargs("coupling_word=%d", coupling_word));
      void'($value$plusargs("coupling_bit=%d", coupling_bit));
      $display("%m: cell %0d bit %0d set by a rising write of cell %0d", coupling_word, coupling_bit,
               coupling_aggressor);
    end
  end

  function automatic logic [63:0] faulty(input logic [7:0] address, input logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (fault_enable && address == fault_word[7:0]) begin
      result[fault_bit] = fault_value[0];
    end
    return result;
  endfunction

  // single-port access
  // Read data is defined only after a read. After a write or a cycle with ce_in low it is
  // unknown, so that a user relying on it shows up in four-state simulation.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= 'x;
        if (coupling_enable && addr_in == coupling_aggressor[7:0]
            && !memory[addr_in][coupling_bit[5:0]] && wd_in[coupling_bit[5:0]]) begin
          memory[coupling_word[7:0]][coupling_bit[5:0]] <= 1'b1;
        end
      end else begin
        rd_out          <= faulty(addr_in, memory[addr_in]);
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
