// ----------------------------------------------------------------------
// sequencer_invariants.sv
// Slot invariants and input rules of the sequencer
// ----------------------------------------------------------------------

module sequencer_invariants
  import sptrsv_pkg::*;
#(
  parameter bit RULES_PROVED = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        checks_armed,

  // inputs under rules
  input logic        dsp_valid,
  input logic [29:0] dsp_desc,
  input logic        x_broadcast,
  input logic        x_broadcast_slot,
  input logic        accept_valid,
  input logic [1:0]  accept_op,
  input logic        accept_slot,

  // slot state
  input logic        message_valid,
  input logic [29:0] message,
  input logic [1:0]  busy,
  input logic [1:0]  diag_begun,
  input logic [1:0]  diag_done,
  input logic [1:0]  off_begun,
  input logic [1:0]  off_done,
  input logic [5:0]  slot_width     [2],
  input logic [8:0]  slot_height    [2],
  input logic [7:0]  slot_rows      [2],
  input logic [5:0]  x_final        [2],
  input logic [5:0]  write_count    [2],
  input logic [5:0]  write_accepted [2],
  input logic [8:0]  accum_accepted [2],
  input logic        finish,
  input logic        finish_slot,

  // diagonal context and pivot issue
  input logic        diag_active,
  input logic        diag_slot,
  input logic [4:0]  diag_column,
  input logic [4:0]  diag_row,
  input logic [5:0]  diag_width,
  input logic        diag_pivot,
  input logic        issue_valid,
  input logic        issue_diagonal,
  input logic        issue_slot,
  input logic        issue_pivot,
  input logic [8:1]  pivot_pipe,
  input logic [8:1]  pivot_pipe_slot,

  // off-diagonal context
  input logic        off_active,
  input logic        off_slot,
  input logic [7:0]  off_rows,
  input logic [3:0]  off_pairs,
  input logic [2:0]  off_pair,
  input logic [7:0]  off_group_row,
  input logic        off_final,
  input logic        off_second,
  input logic        off_issue
);

  // ====================================================================
  // Counts
  // ====================================================================

  // x values of a slot, known or with their pivot on its way
  logic [6:0] x_total [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      x_total[s] = 7'(x_final[s]) + 7'(issue_valid && issue_pivot && issue_slot == s[0]);
      for (int i = 1; i <= 8; i++) begin
        x_total[s] = x_total[s] + 7'(pivot_pipe[i] && pivot_pipe_slot[i] == s[0]);
      end
    end
  end

  // rows of a slot issued in final steps, each owing one accumulate
  logic [8:0] issued [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '{9'd0, 9'd0};
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (finish && finish_slot == s[0]) begin
          issued[s] <= 9'd0;
        end else if (off_issue && off_final && off_slot == s[0]) begin
          issued[s] <= issued[s] + 9'd1 + 9'(off_second);
        end
      end
    end
  end

  logic [9:0] group_end;
  logic [8:0] context_issued;

  assign group_end      = 10'(off_group_row) + 10'({off_pairs, 1'b0});
  assign context_issued = 9'(off_group_row) + (off_final ? 9'({off_pair, 1'b0}) : 9'd0);

  // ====================================================================
  // Rules
  // ====================================================================

  // The dispatcher drops every descriptor outside these sizes and sends only those of its
  // table, so the rule is taken as given.
  logic [5:0] desc_width;
  logic [8:0] desc_height;

  assign desc_width  = dsp_desc[DESC_WIDTH_LSB +: 6];
  assign desc_height = dsp_desc[DESC_HEIGHT_LSB +: 9];

  always_comb begin
    if (dsp_valid && dsp_desc[29:28] == DSP_LOAD) begin
      assume ((desc_width >= 6'd1) && (desc_width <= 6'd32));
      assume ((9'(desc_width) <= desc_height) && (desc_height <= 9'd256));
    end
  end

  // x broadcasts and accepts as the update unit and the lanes make them
  logic rule_broadcast;
  logic rule_broadcast_slot;
  logic rule_write_accept;
  logic rule_accum_accept;

`ifdef BROADCAST_EARLY
  // one cycle earlier than the lanes give it, for the failing check
  assign rule_broadcast      = (x_broadcast == pivot_pipe[7]);
`else
  assign rule_broadcast      = (x_broadcast == pivot_pipe[8]);
`endif
  assign rule_broadcast_slot = !x_broadcast || (x_broadcast_slot == pivot_pipe_slot[8]);
  assign rule_write_accept   = !(accept_valid && accept_op == REQ_WRITE)
                             || (write_accepted[accept_slot] < write_count[accept_slot]);
  assign rule_accum_accept   = !(accept_valid && accept_op == REQ_ACCUM)
                             || (accum_accepted[accept_slot] < issued[accept_slot]);

  // The accumulate rule is proved in the finish gap model, with its own count of rows
  // issued, so the rules proof leaves it out together with the row invariants.
  if (!RULES_PROVED) begin : g_assumed
    always_comb begin
      if (rst_n && checks_armed) begin
        assume (rule_broadcast);
        assume (rule_broadcast_slot);
        assume (rule_write_accept);
        assume (rule_accum_accept);
      end
    end
  end else begin : g_proved
    always_comb begin
      if (rst_n && checks_armed) begin
        broadcast_time: assert (rule_broadcast);
        broadcast_slot: assert (rule_broadcast_slot);
        write_accept: assert (rule_write_accept);
      end
    end
  end

  // ====================================================================
  // Invariants
  // ====================================================================

  always_comb begin
    if (checks_armed) begin
      // LOAD message sizes
      if (message_valid && message[29:28] == DSP_LOAD) begin
        assert ((message[DESC_WIDTH_LSB +: 6] >= 6'd1) && (message[DESC_WIDTH_LSB +: 6] <= 6'd32));
        assert ((9'(message[DESC_WIDTH_LSB +: 6]) <= message[DESC_HEIGHT_LSB +: 9])
                && (message[DESC_HEIGHT_LSB +: 9] <= 9'd256));
      end

      // pivots are diagonal operations
      assert (!issue_pivot || issue_diagonal);

      for (int s = 0; s < 2; s++) begin
        // slot flags
        assert (!diag_begun[s] || busy[s]);
        assert (!diag_done[s] || diag_begun[s]);
        assert (!off_begun[s] || diag_begun[s]);
        assert (!off_done[s] || off_begun[s]);
        assert ((diag_begun[s] && !diag_done[s]) == (diag_active && diag_slot == s[0]));
        assert ((off_begun[s] && !off_done[s]) == (off_active && off_slot == s[0]));

        // panel sizes
        if (busy[s]) begin
          assert ((slot_width[s] >= 6'd1) && (slot_width[s] <= 6'd32));
          assert ((9'(slot_width[s]) <= slot_height[s]) && (slot_height[s] <= 9'd256));
          assert (slot_rows[s] == 8'(slot_height[s] - 9'(slot_width[s])));
        end

        // x values and write-backs
        assert (busy[s] || (x_final[s] == 6'd0 && write_count[s] == 6'd0));
        assert (diag_begun[s] || (x_total[s] == 7'd0 && write_count[s] == 6'd0));
        assert (write_count[s] <= x_final[s]);
        assert (write_accepted[s] <= write_count[s]);
        assert (!diag_done[s] || (x_total[s] == 7'(slot_width[s])));
        if (diag_active && diag_slot == s[0]) begin
          assert (x_total[s] == 7'd1 + 7'(diag_column) + 7'(!diag_pivot));
        end

        // rows issued and accepted
        if (!RULES_PROVED) begin
          assert (off_begun[s] || issued[s] == 9'd0);
          assert (busy[s] || accum_accepted[s] == 9'd0);
          assert (issued[s] <= 9'(slot_rows[s]));
          assert (accum_accepted[s] <= issued[s]);
        end
      end

      // diagonal context
      if (diag_active) begin
        assert (diag_width == slot_width[diag_slot]);
        assert (diag_width >= 6'd2);
        assert ({1'b0, diag_column} + 6'd2 <= diag_width);
        assert (diag_row >= diag_column + 5'd1);
        assert ({1'b0, diag_row} < diag_width);
      end

      // off-diagonal context
      if (off_active && !RULES_PROVED) begin
        assert (off_rows == slot_rows[off_slot]);
        assert ((off_pairs != 4'd0) && (off_pairs <= 4'd8));
        assert ({1'b0, off_pair} < off_pairs);
        assert (group_end <= 10'(off_rows) + 10'd1);
        assert (issued[off_slot] == context_issued);
      end
    end
  end

endmodule

`ifdef SEQUENCER_RULES
bind supernode_sequencer sequencer_invariants #(.RULES_PROVED(1'b1)) u_invariants (.*);
`else
bind supernode_sequencer sequencer_invariants #(.RULES_PROVED(1'b0)) u_invariants (.*);
`endif
