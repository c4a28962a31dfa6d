// ----------------------------------------------------------------------
// sequencer_miter.sv
// Supernode sequencer against one of its mutants
// ----------------------------------------------------------------------

module sequencer_miter
  import sptrsv_pkg::*;
(
  input logic        clk,
  input logic        rst_n,

  // dispatch and loader
  input logic        dsp_valid,
  input logic [29:0] dsp_desc,
  input logic [1:0]  load_done,

  // update unit
  input logic        x_broadcast,
  input logic        x_broadcast_slot,
  input logic        read_taken,
  input logic        write_taken,
  input logic        response_valid,
  input logic        response_slot,
  input logic        accept_valid,
  input logic [1:0]  accept_op,
  input logic        accept_slot,
  input logic        accum_pop
);

  // ====================================================================
  // Start
  // ====================================================================

  // Both copies start in one arbitrary state, with the reset asserted. The reset is free
  // in every later cycle.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // ====================================================================
  // Original and mutant
  // ====================================================================

  logic        original_dsp_ready;
  logic        original_dsp_done;
  logic        original_dsp_done_slot;
  logic        original_load_valid;
  logic        original_load_slot;
  logic        original_issue_valid;
  logic        original_issue_diagonal;
  logic        original_issue_slot;
  logic [9:0]  original_issue_value;
  logic        original_issue_second;
  logic [4:0]  original_issue_column;
  logic [7:0]  original_issue_row;
  logic [2:0]  original_issue_pair;
  logic        original_issue_first;
  logic        original_issue_final;
  logic        original_issue_pivot;
  logic        original_read_valid;
  logic        original_read_slot;
  logic [4:0]  original_read_column;
  logic [12:0] original_read_row;
  logic        original_write_valid;
  logic        original_write_slot;
  logic [4:0]  original_write_column;
  logic [12:0] original_write_row;

  logic        mutant_dsp_ready;
  logic        mutant_dsp_done;
  logic        mutant_dsp_done_slot;
  logic        mutant_load_valid;
  logic        mutant_load_slot;
  logic        mutant_issue_valid;
  logic        mutant_issue_diagonal;
  logic        mutant_issue_slot;
  logic [9:0]  mutant_issue_value;
  logic        mutant_issue_second;
  logic [4:0]  mutant_issue_column;
  logic [7:0]  mutant_issue_row;
  logic [2:0]  mutant_issue_pair;
  logic        mutant_issue_first;
  logic        mutant_issue_final;
  logic        mutant_issue_pivot;
  logic        mutant_read_valid;
  logic        mutant_read_slot;
  logic [4:0]  mutant_read_column;
  logic [12:0] mutant_read_row;
  logic        mutant_write_valid;
  logic        mutant_write_slot;
  logic [4:0]  mutant_write_column;
  logic [12:0] mutant_write_row;

  supernode_sequencer u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .dsp_valid        (dsp_valid),
    .dsp_ready        (original_dsp_ready),
    .dsp_desc         (dsp_desc),
    .dsp_done         (original_dsp_done),
    .dsp_done_slot    (original_dsp_done_slot),
    .load_valid       (original_load_valid),
    .load_slot        (original_load_slot),
    .load_done        (load_done),
    .issue_valid      (original_issue_valid),
    .issue_diagonal   (original_issue_diagonal),
    .issue_slot       (original_issue_slot),
    .issue_value      (original_issue_value),
    .issue_second     (original_issue_second),
    .issue_column     (original_issue_column),
    .issue_row        (original_issue_row),
    .issue_pair       (original_issue_pair),
    .issue_first      (original_issue_first),
    .issue_final      (original_issue_final),
    .issue_pivot      (original_issue_pivot),
    .x_broadcast      (x_broadcast),
    .x_broadcast_slot (x_broadcast_slot),
    .read_valid       (original_read_valid),
    .read_slot        (original_read_slot),
    .read_column      (original_read_column),
    .read_row         (original_read_row),
    .read_taken       (read_taken),
    .write_valid      (original_write_valid),
    .write_slot       (original_write_slot),
    .write_column     (original_write_column),
    .write_row        (original_write_row),
    .write_taken      (write_taken),
    .response_valid   (response_valid),
    .response_slot    (response_slot),
    .accept_valid     (accept_valid),
    .accept_op        (accept_op),
    .accept_slot      (accept_slot),
    .accum_pop        (accum_pop)
  );

  supernode_sequencer_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .dsp_valid        (dsp_valid),
    .dsp_ready        (mutant_dsp_ready),
    .dsp_desc         (dsp_desc),
    .dsp_done         (mutant_dsp_done),
    .dsp_done_slot    (mutant_dsp_done_slot),
    .load_valid       (mutant_load_valid),
    .load_slot        (mutant_load_slot),
    .load_done        (load_done),
    .issue_valid      (mutant_issue_valid),
    .issue_diagonal   (mutant_issue_diagonal),
    .issue_slot       (mutant_issue_slot),
    .issue_value      (mutant_issue_value),
    .issue_second     (mutant_issue_second),
    .issue_column     (mutant_issue_column),
    .issue_row        (mutant_issue_row),
    .issue_pair       (mutant_issue_pair),
    .issue_first      (mutant_issue_first),
    .issue_final      (mutant_issue_final),
    .issue_pivot      (mutant_issue_pivot),
    .x_broadcast      (x_broadcast),
    .x_broadcast_slot (x_broadcast_slot),
    .read_valid       (mutant_read_valid),
    .read_slot        (mutant_read_slot),
    .read_column      (mutant_read_column),
    .read_row         (mutant_read_row),
    .read_taken       (read_taken),
    .write_valid      (mutant_write_valid),
    .write_slot       (mutant_write_slot),
    .write_column     (mutant_write_column),
    .write_row        (mutant_write_row),
    .write_taken      (write_taken),
    .response_valid   (response_valid),
    .response_slot    (response_slot),
    .accept_valid     (accept_valid),
    .accept_op        (accept_op),
    .accept_slot      (accept_slot),
    .accum_pop        (accum_pop)
  );

  // ====================================================================
  // Outputs
  // ====================================================================

  always_comb begin
    if (!first_cycle) begin
      output_dsp_ready: assert (mutant_dsp_ready == original_dsp_ready);
      output_dsp_done: assert (mutant_dsp_done == original_dsp_done);
      output_dsp_done_slot: assert (mutant_dsp_done_slot == original_dsp_done_slot);
      output_load_valid: assert (mutant_load_valid == original_load_valid);
      output_load_slot: assert (mutant_load_slot == original_load_slot);
      output_issue_valid: assert (mutant_issue_valid == original_issue_valid);
      output_issue_diagonal: assert (mutant_issue_diagonal == original_issue_diagonal);
      output_issue_slot: assert (mutant_issue_slot == original_issue_slot);
      output_issue_value: assert (mutant_issue_value == original_issue_value);
      output_issue_second: assert (mutant_issue_second == original_issue_second);
      output_issue_column: assert (mutant_issue_column == original_issue_column);
      output_issue_row: assert (mutant_issue_row == original_issue_row);
      output_issue_pair: assert (mutant_issue_pair == original_issue_pair);
      output_issue_first: assert (mutant_issue_first == original_issue_first);
      output_issue_final: assert (mutant_issue_final == original_issue_final);
      output_issue_pivot: assert (mutant_issue_pivot == original_issue_pivot);
      output_read_valid: assert (mutant_read_valid == original_read_valid);
      output_read_slot: assert (mutant_read_slot == original_read_slot);
      output_read_column: assert (mutant_read_column == original_read_column);
      output_read_row: assert (mutant_read_row == original_read_row);
      output_write_valid: assert (mutant_write_valid == original_write_valid);
      output_write_slot: assert (mutant_write_slot == original_write_slot);
      output_write_column: assert (mutant_write_column == original_write_column);
      output_write_row: assert (mutant_write_row == original_write_row);
    end
  end

  // ====================================================================
  // Registers
  // ====================================================================

  // Every register of the mutant equals its register in the original, so the induction
  // needs no more of the mutant than the original's invariants.
`ifdef OUTPUTS_ONLY
`define SAME_REGISTER(name) \
    if (first_cycle) begin \
      assume (u_mutant.name == u_original.name); \
    end
`else
`define SAME_REGISTER(name) \
    if (first_cycle) begin \
      assume (u_mutant.name == u_original.name); \
    end else begin \
      assert (u_mutant.name == u_original.name); \
    end
`endif

  // The off-diagonal mutant also sets the done flag of the slot whose context is active.
  logic [1:0] off_done_active;

  assign off_done_active = {u_original.off_active & u_original.off_slot,
                            u_original.off_active & ~u_original.off_slot};

  always_comb begin
    `SAME_REGISTER(dsp_ready)
    `SAME_REGISTER(message_valid)
    `SAME_REGISTER(message)
    `SAME_REGISTER(busy)
    `SAME_REGISTER(loaded)
    `SAME_REGISTER(started)
    `SAME_REGISTER(diag_begun)
    `SAME_REGISTER(diag_done)
    `SAME_REGISTER(off_begun)
    `SAME_REGISTER(older)
    `SAME_REGISTER(slot_first[0])
    `SAME_REGISTER(slot_first[1])
    `SAME_REGISTER(slot_width[0])
    `SAME_REGISTER(slot_width[1])
    `SAME_REGISTER(slot_height[0])
    `SAME_REGISTER(slot_height[1])
    `SAME_REGISTER(slot_rows[0])
    `SAME_REGISTER(slot_rows[1])
    `SAME_REGISTER(read_count[0])
    `SAME_REGISTER(read_count[1])
    `SAME_REGISTER(response_count[0])
    `SAME_REGISTER(response_count[1])
    `SAME_REGISTER(x_final[0])
    `SAME_REGISTER(x_final[1])
    `SAME_REGISTER(write_count[0])
    `SAME_REGISTER(write_count[1])
    `SAME_REGISTER(write_accepted[0])
    `SAME_REGISTER(write_accepted[1])
    `SAME_REGISTER(accum_accepted[0])
    `SAME_REGISTER(accum_accepted[1])
    `SAME_REGISTER(diag_active)
    `SAME_REGISTER(diag_slot)
    `SAME_REGISTER(diag_column)
    `SAME_REGISTER(diag_row)
    `SAME_REGISTER(diag_value)
    `SAME_REGISTER(diag_column_start)
    `SAME_REGISTER(diag_width)
    `SAME_REGISTER(diag_height)
    `SAME_REGISTER(pivot_age)
    `SAME_REGISTER(off_active)
    `SAME_REGISTER(off_slot)
    `SAME_REGISTER(off_column)
    `SAME_REGISTER(off_pair)
    `SAME_REGISTER(off_pairs)
    `SAME_REGISTER(off_group_row)
    `SAME_REGISTER(off_step_base)
    `SAME_REGISTER(off_value)
    `SAME_REGISTER(off_width)
    `SAME_REGISTER(off_height)
    `SAME_REGISTER(off_rows)
    `SAME_REGISTER(accum_used)
    `SAME_REGISTER(history_valid)
    `SAME_REGISTER(history_pair[0])
    `SAME_REGISTER(history_pair[1])
    `SAME_REGISTER(history_pair[2])
    `SAME_REGISTER(history_pair[3])
    `SAME_REGISTER(history_pair[4])
    `SAME_REGISTER(load_valid)
    `SAME_REGISTER(load_slot)
    `SAME_REGISTER(dsp_done)
    `SAME_REGISTER(dsp_done_slot)
    `SAME_REGISTER(issue_diagonal)
    `SAME_REGISTER(issue_slot)
    `SAME_REGISTER(issue_value)
    `SAME_REGISTER(issue_second)
    `SAME_REGISTER(issue_column)
    `SAME_REGISTER(issue_row)
    `SAME_REGISTER(issue_pair)
    `SAME_REGISTER(issue_first)
    `SAME_REGISTER(issue_final)
    `SAME_REGISTER(issue_pivot)
    `SAME_REGISTER(issue_valid)

    if (first_cycle) begin
      assume (u_mutant.off_done == u_original.off_done);
    end
`ifndef OUTPUTS_ONLY
    if (!first_cycle) begin
      assert (u_original.checks_armed);
`ifdef OFF_DONE_MUTANT
      assert (u_mutant.off_done == (u_original.off_done | off_done_active));
`else
      assert (u_mutant.off_done == u_original.off_done);
`endif
    end
`endif
  end

endmodule
