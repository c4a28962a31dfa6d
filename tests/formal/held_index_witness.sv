// ----------------------------------------------------------------------
// held_index_witness.sv
// Directed sequence that reaches line 181 with a fast finish
// ----------------------------------------------------------------------

module held_index_witness;
  import sptrsv_pkg::*;

  // ====================================================================
  // Clock and the miter
  // ====================================================================

  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic       pnl_valid   = 1'b0;
  logic       pnl_last;
  logic [1:0] pnl_kind;
  logic [5:0] pick_index;
  logic       load_valid  = 1'b0;
  logic       load_slot   = 1'b0;
  logic       map_read    = 1'b0;
  logic       finish      = 1'b0;

  held_index_miter #(
    .FINISH_GAP (2)
  ) u_miter (
    .clk         (clk),
    .pnl_valid   (pnl_valid),
    .pnl_last    (pnl_last),
    .pnl_kind    (pnl_kind),
    .pick_index  (pick_index),
    .load_valid  (load_valid),
    .load_slot   (load_slot),
    .map_read    (map_read),
    .map_slot    (1'b0),
    .read_valid  (1'b0),
    .read_slot   (1'b0),
    .finish      (finish),
    .finish_slot (1'b0)
  );

  // ====================================================================
  // Sequence
  // ====================================================================

  // Panel A (slot 0) has one value half-beat and is in at once. Its map reads then hold
  // back the queue while panel B (slot 1) writes seven entries and passes its 13 value
  // half-beats, and the first index half-beat of panel C waits for its LOAD. The reads
  // stop, slot 0 finishes two cycles later, and C's LOAD reaches the buffer in the next
  // cycle, with seven entries and two map writes done since the last read.
  int cycle       = 0;
  int beats_taken = 0;
  int last_read   = -1;

  assign pnl_kind   = (u_miter.beat_index != 6'd0) ? PNL_INDEX : PNL_VALUE;
  assign pnl_last   = ({1'b0, u_miter.beat_index} + u_miter.beat_value == 7'd1);
  assign pick_index = (beats_taken == 0) ? 6'd0 : ((beats_taken == 1) ? 6'd7 : 6'd1);

  // Each edge ends one cycle and sets the inputs of the next, from the values of the cycle
  // that ended, so the miter's rules see inputs and registers of the same cycle.
  always @(posedge clk) begin
    if (pnl_valid && u_miter.pnl_ready) begin
      beats_taken = beats_taken + 1;
    end
    cycle = cycle + 1;

    map_read   <= u_miter.loaded[0] && (beats_taken < 22);
    finish     <= (beats_taken == 22) && (cycle == last_read + 2);
    load_valid <= (cycle == 5) || (cycle == 6)
               || ((beats_taken == 22) && (cycle == last_read + 3));
    load_slot  <= (cycle == 6);
    pnl_valid  <= (cycle >= 5)
               && ((beats_taken == 0) || ((beats_taken < 22) && u_miter.loaded[0]));
    if (u_miter.loaded[0] && (beats_taken < 22)) begin
      last_read = cycle;
    end

    if (cycle == 80) begin
      $display("held index witness: no difference by cycle %0d", cycle);
      $finish;
    end
  end

  // the miter's own assertion then reports the difference
  always @(negedge clk) begin
    if (u_miter.condition) begin
      $display("held index witness: LOAD at a waiting index half-beat, %0d entries, part %0d, cycle %0d",
               u_miter.u_original.index_count, u_miter.u_original.index_part, cycle);
    end
  end

endmodule
