// ----------------------------------------------------------------------
// supernode_sequencer.sv
// Slot control and FMA issue for two supernodes
// ----------------------------------------------------------------------

module supernode_sequencer
  import sptrsv_pkg::*;
#(
  parameter int ACCUM_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // dispatch
  input  logic        dsp_valid,
  output logic        dsp_ready,
  input  logic [29:0] dsp_desc,
  output logic        dsp_done,
  output logic        dsp_done_slot,

  // loader
  output logic        load_valid,
  output logic        load_slot,
  input  logic [1:0]  load_done,

  // issue, stage M
  output logic        issue_valid,
  output logic        issue_diagonal,
  output logic        issue_slot,
  output logic [9:0]  issue_value,
  output logic        issue_second,
  output logic [4:0]  issue_column,
  output logic [7:0]  issue_row,
  output logic [2:0]  issue_pair,
  output logic        issue_first,
  output logic        issue_final,
  output logic        issue_pivot,

  // new x visible in the broadcast register
  input  logic        x_broadcast,
  input  logic        x_broadcast_slot,

  // bank traffic
  output logic        read_valid,
  output logic        read_slot,
  output logic [4:0]  read_column,
  output logic [12:0] read_row,
  input  logic        read_taken,
  output logic        write_valid,
  output logic        write_slot,
  output logic [4:0]  write_column,
  output logic [12:0] write_row,
  input  logic        write_taken,
  input  logic        response_valid,
  input  logic        response_slot,
  input  logic        accept_valid,
  input  logic [1:0]  accept_op,
  input  logic        accept_slot,
  input  logic        accum_pop
);

  // ====================================================================
  // Timing constants
  // ====================================================================

  // issue to lane input: issue register, operand register
  localparam int FRONT_STAGES    = 2;
  localparam int BROADCAST_DELAY = FRONT_STAGES + FMA_STAGES + 1;
  localparam int X_READY_AGE     = FMA_STAGES + 2;
  localparam int PAIR_SPACING    = FMA_STAGES + 1;
  localparam int GROUP_PAIRS     = 8;

  // ====================================================================
  // Dispatch messages
  // ====================================================================

  logic        message_valid;
  logic [29:0] message;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_ready     <= 1'b0;
      message_valid <= 1'b0;
    end else begin
      dsp_ready     <= 1'b1;
      message_valid <= dsp_valid & dsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (dsp_valid & dsp_ready) begin
      message <= dsp_desc;
    end
  end

  logic        load_message;
  logic        start_message;
  logic        start_target;
  logic [12:0] message_first;
  logic [5:0]  message_width;
  logic [8:0]  message_height;

  assign load_message   = message_valid & (message[29:28] == DSP_LOAD);
  assign start_message  = message_valid & (message[29:28] == DSP_START);
  assign start_target   = message[0];
  assign message_first  = message[DESC_FIRST_LSB +: 13];
  assign message_width  = message[DESC_WIDTH_LSB +: 6];
  assign message_height = message[DESC_HEIGHT_LSB +: 9];

  // ====================================================================
  // Slot state
  // ====================================================================

  logic [1:0]  busy;
  logic [1:0]  loaded;
  logic [1:0]  started;
  logic [1:0]  diag_begun;
  logic [1:0]  diag_done;
  logic [1:0]  off_begun;
  logic [1:0]  off_done;
  logic        older;
  logic [12:0] slot_first          [2];
  logic [5:0]  slot_width          [2];
  logic [8:0]  slot_height         [2];
  logic [7:0]  slot_rows           [2];
  logic [5:0]  read_count          [2];
  logic [5:0]  response_count      [2];
  logic [5:0]  x_final             [2];
  logic [5:0]  write_count         [2];
  logic [5:0]  write_accepted      [2];
  logic [8:0]  accum_accepted      [2];

  logic        load_target;
  logic [1:0]  read_pending;
  logic [1:0]  write_pending;
  logic [1:0]  diag_ready;
  logic [1:0]  slot_finished;
  logic        diag_begin;
  logic        diag_begin_slot;
  logic        off_begin;
  logic        off_begin_slot;
  logic        finish;
  logic        finish_slot;

  assign load_target = busy[0];

  for (genvar s = 0; s < 2; s++) begin : g_slot_status
    assign read_pending[s]  = busy[s] & started[s] & (read_count[s] != slot_width[s]);
    assign write_pending[s] = busy[s] & (write_count[s] != x_final[s]);
    assign diag_ready[s]    = busy[s] & loaded[s] & started[s] & ~diag_begun[s]
                            & (response_count[s] == slot_width[s]);
    assign slot_finished[s] = busy[s] & diag_done[s] & off_done[s]
                            & (write_accepted[s] == slot_width[s])
                            & (accum_accepted[s] == {1'b0, slot_rows[s]});
  end

  // bank read and write-back selection
  assign read_valid   = |read_pending;
  assign read_slot    = (&read_pending) ? older : read_pending[1];
  assign read_column  = read_count[read_slot][4:0];
  assign read_row     = slot_first[read_slot] + {8'd0, read_count[read_slot][4:0]};
  assign write_valid  = |write_pending;
  assign write_slot   = ~write_pending[0];
  assign write_column = write_count[write_slot][4:0];
  assign write_row    = slot_first[write_slot] + {8'd0, write_count[write_slot][4:0]};

  // ====================================================================
  // Diagonal context
  // ====================================================================

  logic        diag_active;
  logic        diag_slot;
  logic [4:0]  diag_column;
  logic [4:0]  diag_row;
  logic [10:0] diag_value;
  logic [10:0] diag_column_start;
  logic [5:0]  diag_width;
  logic [8:0]  diag_height;
  logic [3:0]  pivot_age;

  logic        diag_pivot;
  logic        diag_x_wait;
  logic        diag_can_issue;
  logic        diag_second;
  logic        diag_column_end;
  logic        diag_last;
  logic [10:0] diag_next_start;

  assign diag_pivot      = (diag_row == diag_column + 5'd1);
  assign diag_x_wait     = diag_pivot & (diag_column != 5'd0);
  assign diag_can_issue  = diag_active & (~diag_x_wait | (pivot_age >= 4'(X_READY_AGE)));
  assign diag_second     = ({1'b0, diag_row} + 6'd1) < diag_width;
  assign diag_column_end = ({1'b0, diag_row} + 6'd2) >= diag_width;
  assign diag_last       = diag_column_end & (({1'b0, diag_column} + 6'd2) >= diag_width);
  assign diag_next_start = diag_column_start + {2'd0, diag_height} - 11'd1 - {6'd0, diag_column};

  always_comb begin
    diag_begin      = 1'b0;
    diag_begin_slot = older;
    if (!diag_active) begin
      if (diag_ready[older]) begin
        diag_begin      = 1'b1;
        diag_begin_slot = older;
      end else if (diag_ready[~older]) begin
        diag_begin      = 1'b1;
        diag_begin_slot = ~older;
      end
    end
  end

  // ====================================================================
  // Off-diagonal context
  // ====================================================================

  logic        off_active;
  logic        off_slot;
  logic [4:0]  off_column;
  logic [2:0]  off_pair;
  logic [3:0]  off_pairs;
  logic [7:0]  off_group_row;
  logic [10:0] off_step_base;
  logic [10:0] off_value;
  logic [5:0]  off_width;
  logic [8:0]  off_height;
  logic [7:0]  off_rows;
  logic [4:0]  accum_used;

  logic [PAIR_SPACING-2:0] history_valid;
  logic [2:0]              history_pair [PAIR_SPACING-1];

  logic [7:0]  off_row;
  logic        off_second;
  logic        off_first;
  logic        off_final;
  logic        off_hazard;
  logic        off_x_ready;
  logic        off_credit;
  logic        off_can_issue;
  logic        off_step_end;
  logic [8:0]  off_next_group_row;
  logic [7:0]  off_pairs_left;
  logic [3:0]  off_next_pairs;

  assign off_row      = off_group_row + {4'd0, off_pair, 1'b0};
  assign off_second   = ({1'b0, off_row} + 9'd1) < {1'b0, off_rows};
  assign off_first    = (off_column == 5'd0);
  assign off_final    = ({1'b0, off_column} == off_width - 6'd1);
  assign off_x_ready  = x_final[off_slot] > {1'b0, off_column};
  assign off_credit   = accum_used < 5'(ACCUM_DEPTH / LANES);
  assign off_step_end = ({1'b0, off_pair} + 4'd1) == off_pairs;

  // accumulator still in the FMA pipeline
  always_comb begin
    off_hazard = 1'b0;
    for (int i = 0; i < PAIR_SPACING - 1; i++) begin
      if (history_valid[i] && history_pair[i] == off_pair) begin
        off_hazard = ~off_first;
      end
    end
  end

  assign off_can_issue = off_active & off_x_ready & ~off_hazard & (~off_final | off_credit);

  // Groups hold at most eight row pairs. A short tail is split with the group before it, so
  // that each accumulator is reused no sooner than the FMA latency allows.
  function automatic logic [3:0] group_size(input logic [7:0] pairs_left);
    if (pairs_left <= 8'd8) begin
      return pairs_left[3:0];
    end else if (pairs_left < 8'd14) begin
      return 4'((pairs_left + 8'd1) >> 1);
    end else begin
      return 4'(GROUP_PAIRS);
    end
  endfunction

  assign off_next_group_row = {1'b0, off_group_row} + {4'd0, off_pairs, 1'b0};
  assign off_pairs_left     = 8'(({1'b0, off_rows} - off_next_group_row + 9'd1) >> 1);
  assign off_next_pairs     = group_size(off_pairs_left);

  always_comb begin
    off_begin      = 1'b0;
    off_begin_slot = 1'b0;
    if (!off_active) begin
      if (diag_begun[0] && !off_begun[0]) begin
        off_begin      = 1'b1;
        off_begin_slot = 1'b0;
      end else if (diag_begun[1] && !off_begun[1]) begin
        off_begin      = 1'b1;
        off_begin_slot = 1'b1;
      end
    end
  end

  // ====================================================================
  // Issue
  // ====================================================================

  logic diag_issue;
  logic off_issue;

  assign diag_issue = diag_can_issue;
  assign off_issue  = off_can_issue & ~diag_can_issue;

  // A final step reserves one entry in each lane of the accumulate queue.
  logic [4:0] accum_reserve;

  assign accum_reserve = {4'd0, off_issue & off_final};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= diag_issue | off_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (diag_issue) begin
      issue_diagonal <= 1'b1;
      issue_slot     <= diag_slot;
      issue_value    <= diag_value[9:0];
      issue_second   <= diag_second;
      issue_column   <= diag_column;
      issue_row      <= {3'd0, diag_row};
      issue_pair     <= 3'd0;
      issue_first    <= 1'b0;
      issue_final    <= 1'b0;
      issue_pivot    <= diag_pivot;
    end else begin
      issue_diagonal <= 1'b0;
      issue_slot     <= off_slot;
      issue_value    <= off_value[9:0];
      issue_second   <= off_second;
      issue_column   <= off_column;
      issue_row      <= off_row;
      issue_pair     <= off_pair;
      issue_first    <= off_first;
      issue_final    <= off_final;
      issue_pivot    <= 1'b0;
    end
  end

  // ====================================================================
  // Context and slot registers
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= '0;
      loaded        <= '0;
      started       <= '0;
      diag_begun    <= '0;
      diag_done     <= '0;
      off_begun     <= '0;
      off_done      <= '0;
      older         <= 1'b0;
      diag_active   <= 1'b0;
      off_active    <= 1'b0;
      pivot_age     <= 4'd15;
      accum_used    <= '0;
      history_valid <= '0;
      load_valid    <= 1'b0;
      dsp_done      <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        read_count[s]     <= '0;
        response_count[s] <= '0;
        x_final[s]        <= '0;
        write_count[s]    <= '0;
        write_accepted[s] <= '0;
        accum_accepted[s] <= '0;
      end
    end else begin

      // load and start
      load_valid <= 1'b0;
      if (load_message && !(&busy)) begin
        busy[load_target]        <= 1'b1;
        slot_first[load_target]  <= message_first;
        slot_width[load_target]  <= message_width;
        slot_height[load_target] <= message_height;
        slot_rows[load_target]   <= 8'(message_height - {3'd0, message_width});
        load_slot                <= load_target;

        // A panel of one value-free row (w = h = 1) has no half-beats.
        if (message_height == 9'd1) begin
          loaded[load_target] <= 1'b1;
        end else begin
          load_valid <= 1'b1;
        end
      end
      if (start_message && busy[start_target]) begin
        started[start_target] <= 1'b1;
        older                 <= started[~start_target] ? ~start_target : start_target;
      end
      for (int s = 0; s < 2; s++) begin
        if (load_done[s]) begin
          loaded[s] <= 1'b1;
        end
      end

      // bank traffic counters
      if (read_valid && read_taken) begin
        read_count[read_slot] <= read_count[read_slot] + 6'd1;
      end
      if (response_valid) begin
        response_count[response_slot] <= response_count[response_slot] + 6'd1;
      end
      if (write_valid && write_taken) begin
        write_count[write_slot] <= write_count[write_slot] + 6'd1;
      end
      if (accept_valid && accept_op == REQ_WRITE) begin
        write_accepted[accept_slot] <= write_accepted[accept_slot] + 6'd1;
      end
      if (accept_valid && accept_op == REQ_ACCUM) begin
        accum_accepted[accept_slot] <= accum_accepted[accept_slot] + 9'd1;
      end
      if (x_broadcast) begin
        x_final[x_broadcast_slot] <= x_final[x_broadcast_slot] + 6'd1;
      end

      // diagonal context
      if (diag_begin) begin
        diag_begun[diag_begin_slot] <= 1'b1;
        x_final[diag_begin_slot]    <= 6'd1;
        diag_slot                   <= diag_begin_slot;
        diag_column                 <= 5'd0;
        diag_row                    <= 5'd1;
        diag_value                  <= 11'd0;
        diag_column_start           <= 11'd0;
        diag_width                  <= slot_width[diag_begin_slot];
        diag_height                 <= slot_height[diag_begin_slot];
        if (slot_width[diag_begin_slot] == 6'd1) begin
          diag_done[diag_begin_slot] <= 1'b1;
        end else begin
          diag_active <= 1'b1;
        end
      end else if (diag_issue) begin
        if (!diag_column_end) begin
          diag_row   <= diag_row + 5'd2;
          diag_value <= diag_value + 11'd2;
        end else if (!diag_last) begin
          diag_column       <= diag_column + 5'd1;
          diag_row          <= diag_column + 5'd2;
          diag_column_start <= diag_next_start;
          diag_value        <= diag_next_start;
        end else begin
          diag_active          <= 1'b0;
          diag_done[diag_slot] <= 1'b1;
        end
      end

      if (diag_issue && diag_pivot) begin
        pivot_age <= 4'd1;
      end else if (pivot_age != 4'd15) begin
        pivot_age <= pivot_age + 4'd1;
      end

      // off-diagonal context
      if (off_begin) begin
        off_begun[off_begin_slot] <= 1'b1;
        off_slot                  <= off_begin_slot;
        off_width                 <= slot_width[off_begin_slot];
        off_height                <= slot_height[off_begin_slot];
        off_rows                  <= slot_rows[off_begin_slot];
        off_group_row             <= 8'd0;
        off_pairs                 <= group_size(8'(({1'b0, slot_rows[off_begin_slot]} + 9'd1) >> 1));
        off_column                <= 5'd0;
        off_pair                  <= 3'd0;
        off_step_base             <= {5'd0, slot_width[off_begin_slot]} - 11'd1;
        off_value                 <= {5'd0, slot_width[off_begin_slot]} - 11'd1;
        if (slot_rows[off_begin_slot] == 8'd0) begin
          off_done[off_begin_slot] <= 1'b1;
        end else begin
          off_active <= 1'b1;
        end
      end else if (off_issue) begin
        if (!off_step_end) begin
          off_pair  <= off_pair + 3'd1;
          off_value <= off_value + 11'd2;
        end else if (!off_final) begin
          off_pair      <= 3'd0;
          off_column    <= off_column + 5'd1;
          off_step_base <= off_step_base + {2'd0, off_height} - 11'd2 - {6'd0, off_column};
          off_value     <= off_step_base + {2'd0, off_height} - 11'd2 - {6'd0, off_column};
        end else if (off_next_group_row < {1'b0, off_rows}) begin
          off_pair      <= 3'd0;
          off_column    <= 5'd0;
          off_group_row <= off_next_group_row[7:0];
          off_pairs     <= off_next_pairs;
          off_step_base <= {5'd0, off_width} + {2'd0, off_next_group_row} - 11'd1;
          off_value     <= {5'd0, off_width} + {2'd0, off_next_group_row} - 11'd1;
        end else begin
          off_active         <= 1'b0;
          off_done[off_slot] <= 1'b1;
        end
      end

      // accumulate credits
      accum_used <= accum_used + accum_reserve - {4'd0, accum_pop};

      // accumulator reuse history
      history_valid[0] <= off_issue & ~off_final;
      history_pair[0]  <= off_pair;
      for (int i = 1; i < PAIR_SPACING - 1; i++) begin
        history_valid[i] <= history_valid[i-1];
        history_pair[i]  <= history_pair[i-1];
      end

      // finished slot
      dsp_done <= 1'b0;
      if (finish) begin
        dsp_done                    <= 1'b1;
        dsp_done_slot               <= finish_slot;
        busy[finish_slot]           <= 1'b0;
        loaded[finish_slot]         <= 1'b0;
        started[finish_slot]        <= 1'b0;
        diag_begun[finish_slot]     <= 1'b0;
        diag_done[finish_slot]      <= 1'b0;
        off_begun[finish_slot]      <= 1'b0;
        off_done[finish_slot]       <= 1'b0;
        read_count[finish_slot]     <= '0;
        response_count[finish_slot] <= '0;
        x_final[finish_slot]        <= '0;
        write_count[finish_slot]    <= '0;
        write_accepted[finish_slot] <= '0;
        accum_accepted[finish_slot] <= '0;
      end
    end
  end

  assign finish      = |slot_finished;
  assign finish_slot = ~slot_finished[0];

  // ====================================================================
  // Column recurrence checks
  // ====================================================================

  // The loop from the FMA issue of y(k+1) to the first FMA that uses x(k+1) is five FMA
  // stages, the broadcast register and the operand register, one cycle under its limit of
  // eight. These checks fail when any stage is added to that loop.
  logic [BROADCAST_DELAY:1] pivot_pipe;
  logic [BROADCAST_DELAY:1] pivot_pipe_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_pipe <= '0;
    end else begin
      pivot_pipe[1] <= issue_valid & issue_pivot;
      for (int i = 2; i <= BROADCAST_DELAY; i++) begin
        pivot_pipe[i] <= pivot_pipe[i-1];
      end
    end
    pivot_pipe_slot[1] <= issue_slot;
    for (int i = 2; i <= BROADCAST_DELAY; i++) begin
      pivot_pipe_slot[i] <= pivot_pipe_slot[i-1];
    end
  end

  // Checks start only after a reset has been seen, because every register
  // of a random start state is arbitrary until the reset pipeline acts.
  // The flag feeds nothing but the assertions.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (x_broadcast == pivot_pipe[FRONT_STAGES + FMA_STAGES + 1])
        else $error("x broadcast not exactly FMA_STAGES + 1 cycles after the FMA issue of its pivot");
      assert (!x_broadcast || x_broadcast_slot == pivot_pipe_slot[FRONT_STAGES + FMA_STAGES + 1])
        else $error("x broadcast for the wrong slot");
      assert (!(diag_active && diag_x_wait && pivot_age >= 4'(FMA_STAGES + 2) && !diag_issue))
        else $error("next column waits longer than FMA_STAGES + 2 cycles for x");
      assert (!(diag_issue && diag_x_wait && pivot_age < 4'(FMA_STAGES + 2)))
        else $error("next column issued before x is broadcast");
      assert (pivot_age <= 4'd8 || !(diag_active && diag_x_wait) || diag_issue)
        else $error("column recurrence above eight cycles");
    end
  end

endmodule
