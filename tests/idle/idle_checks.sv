// ----------------------------------------------------------------------
// idle_checks.sv
// Clock gate and SRAM macro checkers for idle windows
// ----------------------------------------------------------------------

package idle_check;

  int gates = 0;
  int macros = 0;
  int windows = 0;
  int events = 0;

  // %m of a checker ends in its own instance name, which is cut off so
  // that the cell is named. The first event ends the run, and the others
  // of the same edge are still listed.
  function automatic string event_text(input string what, input string path);
    int cut;
    cut = path.len();
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        cut = index;
        break;
      end
    end
    events++;
    $display("IDLE EVENT %s at %s in window %0d", what, path.substr(0, cut - 1), windows);
    return $sformatf("idle check: %s at %s in window %0d", what, path.substr(0, cut - 1), windows);
  endfunction

endpackage

// ======================================================================
// Checkers
// ======================================================================

module idle_gate_check (
  input logic GCLK
);

  initial idle_check::gates++;

  always @(posedge GCLK) begin
    if (sptrsv_tb.idle_window) begin
      sptrsv_tb.fail(idle_check::event_text("gated clock edge", $sformatf("%m")));
    end
  end

endmodule

module idle_macro_check (
  input logic clk,
  input logic ce_in
);

  initial idle_check::macros++;

  always @(posedge clk) begin
    if (sptrsv_tb.idle_window && ce_in !== 1'b0) begin
      sptrsv_tb.fail(idle_check::event_text("macro enable", $sformatf("%m")));
    end
  end

endmodule

// ======================================================================
// Windows and report
// ======================================================================

module idle_report;

  always @(posedge sptrsv_tb.idle_window) begin
    idle_check::windows++;
  end

  final begin
    $display("IDLE CHECK %0d clock gates, %0d macros, %0d windows, %0d gated clock edges or macro enables",
             idle_check::gates, idle_check::macros, idle_check::windows, idle_check::events);
  end

endmodule

// ======================================================================
// Binds
// ======================================================================

bind ICGx1_ASAP7_75t_L idle_gate_check u_idle_check (.GCLK(GCLK));
bind fakeram_256x64 idle_macro_check u_idle_check (.clk(clk), .ce_in(ce_in));
bind fakeram7_256x32 idle_macro_check u_idle_check (.clk(clk), .ce_in(ce_in));
bind fakeram7_2048x39 idle_macro_check u_idle_check (.clk(clk), .ce_in(ce_in));
bind sptrsv_tb idle_report u_idle_report ();
