// ----------------------------------------------------------------------
// finish_gap.sv
// Last map read to dsp_done gap of a slot
// ----------------------------------------------------------------------

module finish_gap
  import sptrsv_pkg::*;
#(
  parameter int FINISH_GAP    = 12,
  parameter int ACCEPT_MARGIN = 0
) (
  input logic        clk,

  // dispatcher and panel buffer
  input logic        dsp_valid,
  input logic [29:0] dsp_desc,
  input logic [1:0]  load_done,
  input logic [31:0] value_first,
  input logic [31:0] value_second,
  input logic [31:0] map_data,

  // bank port
  input logic        req_ready,
  input logic        rsp_valid,
  input logic [31:0] rsp_data,
  input logic [5:0]  rsp_tag,
  input logic        rsp_err
);

  localparam int ACCUM_DEPTH = 16;
  localparam int TAG_WIDTH   = 26;

  // lane tag fields
  localparam int TAG_DIAGONAL = 0;
  localparam int TAG_SLOT     = 1;
  localparam int TAG_PIVOT    = 2;
  localparam int TAG_FINAL    = 3;

  // ====================================================================
  // Reset
  // ====================================================================

  logic [2:0] reset_count = 3'd0;
  logic       rst_n;

  assign rst_n = (reset_count >= 3'd3);

  always_ff @(posedge clk) begin
    if (reset_count != 3'd7) begin
      reset_count <= reset_count + 3'd1;
    end
  end

  // ====================================================================
  // Sequencer
  // ====================================================================

  logic        dsp_ready;
  logic        dsp_done;
  logic        dsp_done_slot;
  logic        load_valid;
  logic        load_slot;
  logic        issue_valid;
  logic        issue_diagonal;
  logic        issue_slot;
  logic [9:0]  issue_value;
  logic        issue_second;
  logic [4:0]  issue_column;
  logic [7:0]  issue_row;
  logic [2:0]  issue_pair;
  logic        issue_first;
  logic        issue_final;
  logic        issue_pivot;
  logic        x_broadcast;
  logic        x_broadcast_slot;
  logic        read_valid;
  logic        read_slot;
  logic [4:0]  read_column;
  logic [12:0] read_row;
  logic        read_taken;
  logic        write_valid;
  logic        write_slot;
  logic [4:0]  write_column;
  logic [12:0] write_row;
  logic        write_taken;
  logic        response_valid;
  logic        response_slot;
  logic        accept_valid;
  logic [1:0]  accept_op;
  logic        accept_slot;
  logic        accum_pop;

  supernode_sequencer #(
    .ACCUM_DEPTH (ACCUM_DEPTH)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .dsp_valid        (dsp_valid),
    .dsp_ready        (dsp_ready),
    .dsp_desc         (dsp_desc),
    .dsp_done         (dsp_done),
    .dsp_done_slot    (dsp_done_slot),
    .load_valid       (load_valid),
    .load_slot        (load_slot),
    .load_done        (load_done),
    .issue_valid      (issue_valid),
    .issue_diagonal   (issue_diagonal),
    .issue_slot       (issue_slot),
    .issue_value      (issue_value),
    .issue_second     (issue_second),
    .issue_column     (issue_column),
    .issue_row        (issue_row),
    .issue_pair       (issue_pair),
    .issue_first      (issue_first),
    .issue_final      (issue_final),
    .issue_pivot      (issue_pivot),
    .x_broadcast      (x_broadcast),
    .x_broadcast_slot (x_broadcast_slot),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_column      (read_column),
    .read_row         (read_row),
    .read_taken       (read_taken),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_column     (write_column),
    .write_row        (write_row),
    .write_taken      (write_taken),
    .response_valid   (response_valid),
    .response_slot    (response_slot),
    .accept_valid     (accept_valid),
    .accept_op        (accept_op),
    .accept_slot      (accept_slot),
    .accum_pop        (accum_pop)
  );

  // ====================================================================
  // Update unit and FMA lanes
  // ====================================================================

  // Functional mode: scan off and the BIST idle. Responses come straight from the free
  // inputs, without the partition's response stage, which only delays them.

  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0][31:0]          lane_a;
  logic [31:0]                     lane_b;
  logic [LANES-1:0][31:0]          lane_c;
  logic [LANES-1:0]                lane_poison;
  logic [LANES-1:0][TAG_WIDTH-1:0] lane_tag;
  logic [LANES-1:0]                result_valid;
  logic [LANES-1:0][31:0]          result_value;
  logic [LANES-1:0]                result_poison;
  logic [LANES-1:0][TAG_WIDTH-1:0] result_tag;
  logic                            lanes_busy;
  logic                            req_valid;
  logic [1:0]                      req_op;
  logic [12:0]                     req_row;
  logic [31:0]                     req_data;
  logic [5:0]                      req_tag;
  logic                            req_err;

  update_unit #(
    .ACCUM_DEPTH (ACCUM_DEPTH),
    .TAG_WIDTH   (TAG_WIDTH)
  ) u_update (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .bist_active      (1'b0),
    .issue_valid      (issue_valid),
    .issue_diagonal   (issue_diagonal),
    .issue_slot       (issue_slot),
    .issue_second     (issue_second),
    .issue_column     (issue_column),
    .issue_row        (issue_row),
    .issue_pair       (issue_pair),
    .issue_first      (issue_first),
    .issue_final      (issue_final),
    .issue_pivot      (issue_pivot),
    .value_first      (value_first),
    .value_second     (value_second),
    .map_data         (map_data),
    .lane_valid       (lane_valid),
    .lane_a           (lane_a),
    .lane_b           (lane_b),
    .lane_c           (lane_c),
    .lane_poison      (lane_poison),
    .lane_tag         (lane_tag),
    .result_valid     (result_valid),
    .result_value     (result_value),
    .result_poison    (result_poison),
    .result_tag       (result_tag),
    .lanes_busy       (lanes_busy),
    .x_broadcast      (x_broadcast),
    .x_broadcast_slot (x_broadcast_slot),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_column      (read_column),
    .read_row         (read_row),
    .read_taken       (read_taken),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_column     (write_column),
    .write_row        (write_row),
    .write_taken      (write_taken),
    .response_valid   (response_valid),
    .response_slot    (response_slot),
    .accept_valid     (accept_valid),
    .accept_op        (accept_op),
    .accept_slot      (accept_slot),
    .accum_pop        (accum_pop),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_op           (req_op),
    .req_row          (req_row),
    .req_data         (req_data),
    .req_tag          (req_tag),
    .req_err          (req_err),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_tag          (rsp_tag),
    .rsp_err          (rsp_err)
  );

  // lane clock as in the partition, with the BIST idle
  logic lane_clk;

  clock_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (lanes_busy | ~rst_n),
    .test_enable (1'b0),
    .gated_clk   (lane_clk)
  );

  fma_lane #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_lane0 (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .in_valid   (lane_valid[0]),
    .in_a       (lane_a[0]),
    .in_b       (lane_b),
    .in_c       (lane_c[0]),
    .in_poison  (lane_poison[0]),
    .in_tag     (lane_tag[0]),
    .out_valid  (result_valid[0]),
    .out_result (result_value[0]),
    .out_poison (result_poison[0]),
    .out_tag    (result_tag[0])
  );

  fma_lane #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_lane1 (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .in_valid   (lane_valid[1]),
    .in_a       (lane_a[1]),
    .in_b       (lane_b),
    .in_c       (lane_c[1]),
    .in_poison  (lane_poison[1]),
    .in_tag     (lane_tag[1]),
    .out_valid  (result_valid[1]),
    .out_result (result_value[1]),
    .out_poison (result_poison[1]),
    .out_tag    (result_tag[1])
  );

  // ====================================================================
  // Map reads and finish gap
  // ====================================================================

  // The panel buffer reads the row-index map for every off-diagonal final step in the issue
  // register. read_age is 1 in the cycle after a read of the slot and saturates at 31.
  logic       map_read;
  logic       map_slot;
  logic [4:0] read_age [2];

  assign map_read = issue_valid & ~issue_diagonal & issue_final;
  assign map_slot = issue_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_age[0] <= 5'd31;
      read_age[1] <= 5'd31;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (map_read && map_slot == s[0]) begin
          read_age[s] <= 5'd1;
        end else if (read_age[s] != 5'd31) begin
          read_age[s] <= read_age[s] + 5'd1;
        end
      end
    end
  end

  logic [4:0] done_age;

  assign done_age = read_age[dsp_done_slot];

`ifndef NO_GAP
  always_comb begin
    if (rst_n && dsp_done) begin
      gap: assert (done_age >= 5'(FINISH_GAP));
      same_cycle: assert (!(map_read && map_slot == dsp_done_slot));
    end
  end
`endif

`ifdef LEGAL_DESCRIPTORS
  // descriptors as the dispatcher's table holds them, for a counterexample of real panels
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
`endif

`ifdef INVARIANTS
  // ====================================================================
  // Invariants for induction
  // ====================================================================

  localparam int ACCUM_W      = ROW_W + 32 + 3;

  // lane stages and accumulate queue places
  logic [LANES-1:0][FMA_STAGES-1:0] stage_valid;
  logic [LANES-1:0][FMA_STAGES-1:0] stage_final;
  logic [LANES-1:0][FMA_STAGES-1:0] stage_slot;
  logic [LANES-1:0][ACCUM_W-1:0]    queue_entry [8];
  logic [LANES-1:0][2:0]            queue_read;
  logic [LANES-1:0][2:0]            queue_write;
  logic [LANES-1:0][3:0]            queue_count;
  logic [LANES-1:0][7:0]            live;

  for (genvar j = 0; j < FMA_STAGES; j++) begin : g_stage
    assign stage_valid[0][j] = u_lane0.valid_pipe[j];
    assign stage_valid[1][j] = u_lane1.valid_pipe[j];
    assign stage_final[0][j] = u_lane0.tag_pipe[j][TAG_FINAL] & ~u_lane0.tag_pipe[j][TAG_DIAGONAL];
    assign stage_final[1][j] = u_lane1.tag_pipe[j][TAG_FINAL] & ~u_lane1.tag_pipe[j][TAG_DIAGONAL];
    assign stage_slot[0][j]  = u_lane0.tag_pipe[j][TAG_SLOT];
    assign stage_slot[1][j]  = u_lane1.tag_pipe[j][TAG_SLOT];
  end

  for (genvar k = 0; k < 8; k++) begin : g_queue
    assign queue_entry[k][0] = u_update.g_accum[0].entry[k];
    assign queue_entry[k][1] = u_update.g_accum[1].entry[k];
  end

  assign queue_read[0]  = u_update.g_accum[0].read_pointer;
  assign queue_read[1]  = u_update.g_accum[1].read_pointer;
  assign queue_write[0] = u_update.g_accum[0].write_pointer;
  assign queue_write[1] = u_update.g_accum[1].write_pointer;
  assign queue_count    = u_update.accum_count;

  // a place is live when it lies within count places of the read pointer
  for (genvar l = 0; l < LANES; l++) begin : g_live
    for (genvar p = 0; p < 8; p++) begin : g_place
      assign live[l][p] = 4'(3'(p - queue_read[l])) < queue_count[l];
    end
  end

  // accumulates entering and leaving each part of the path
  logic             issue_accum;
  logic             d_accum;
  logic [1:0]       e_accum;
  logic [1:0]       push;
  logic [1:0]       take;
  logic [1:0]       head_slot;
  logic             head_partner;
  logic             out_accum;
  logic             accept_accum;

  assign issue_accum  = issue_valid & ~issue_diagonal & issue_final;
  assign d_accum      = u_update.d_valid & ~u_update.d_diagonal & u_update.d_final;
  assign e_accum[0]   = lane_valid[0] & lane_tag[0][TAG_FINAL] & ~lane_tag[0][TAG_DIAGONAL];
  assign e_accum[1]   = lane_valid[1] & lane_tag[1][TAG_FINAL] & ~lane_tag[1][TAG_DIAGONAL];
  assign push         = u_update.accum_push;
  assign take         = u_update.accum_take;
  assign head_slot[0] = u_update.accum_head[0][ACCUM_W-2];
  assign head_slot[1] = u_update.accum_head[1][ACCUM_W-2];
  assign head_partner = u_update.accum_head[0][ACCUM_W-1];
  assign accept_accum = accept_valid & (accept_op == REQ_ACCUM);

  // Counters of each slot in the lanes and queues. Each changes only by the moves into and
  // out of its own part, which keeps every step of the count local.
  logic [8:0] issued     [2];
  logic [4:0] in_lanes   [2];
  logic [3:0] in_queue   [2][LANES];
  logic [3:0] partnered;
  logic [3:0] lane_pairs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued     <= '{9'd0, 9'd0};
      in_lanes   <= '{5'd0, 5'd0};
      in_queue   <= '{'{4'd0, 4'd0}, '{4'd0, 4'd0}};
      partnered  <= 4'd0;
      lane_pairs <= 4'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (u_sequencer.finish && u_sequencer.finish_slot == s[0]) begin
          issued[s] <= 9'd0;
        end else if (u_sequencer.off_issue && u_sequencer.off_final && u_sequencer.off_slot == s[0]) begin
          issued[s] <= issued[s] + 9'd1 + 9'(u_sequencer.off_second);
        end
        in_lanes[s] <= in_lanes[s]
                     + 5'(e_accum[0] && lane_tag[0][TAG_SLOT] == s[0])
                     + 5'(e_accum[1] && lane_tag[1][TAG_SLOT] == s[0])
                     - 5'(push[0] && result_tag[0][TAG_SLOT] == s[0])
                     - 5'(push[1] && result_tag[1][TAG_SLOT] == s[0]);
        for (int l = 0; l < LANES; l++) begin
          in_queue[s][l] <= in_queue[s][l]
                          + 4'(push[l] && result_tag[l][TAG_SLOT] == s[0])
                          - 4'(take[l] && head_slot[l] == s[0]);
        end
      end
      partnered  <= partnered + 4'(push[0] && result_valid[1]) - 4'(take[0] && head_partner);
      lane_pairs <= lane_pairs + 4'(e_accum[0]) - 4'(push[0]);
    end
  end

  // the same counts from the registers
  logic [4:0] lanes_held  [2];
  logic [3:0] queue_held  [2][LANES];
  logic [3:0] partner_held;
  logic [3:0] pairs_held;
  logic [5:0] front       [2];
  logic [1:0] late        [2];
  logic [8:0] path        [2];
  logic [4:0] queued      [2];

  always_comb begin
    partner_held = 4'd0;
    pairs_held   = 4'd0;
    for (int p = 0; p < 8; p++) begin
      partner_held = partner_held + 4'(live[0][p] && queue_entry[p][0][ACCUM_W-1]);
    end
    for (int j = 0; j < FMA_STAGES; j++) begin
      pairs_held = pairs_held + 4'(stage_valid[0][j] && stage_final[0][j]);
    end

    for (int s = 0; s < 2; s++) begin
      lanes_held[s] = 5'd0;
      for (int l = 0; l < LANES; l++) begin
        for (int j = 0; j < FMA_STAGES; j++) begin
          lanes_held[s] = lanes_held[s]
                        + 5'(stage_valid[l][j] && stage_final[l][j] && stage_slot[l][j] == s[0]);
        end
        queue_held[s][l] = 4'd0;
        for (int p = 0; p < 8; p++) begin
          queue_held[s][l] = queue_held[s][l]
                           + 4'(live[l][p] && queue_entry[p][l][ACCUM_W-2] == s[0]);
        end
      end

      front[s] = 6'd0;
      if (issue_accum && issue_slot == s[0]) begin
        front[s] = front[s] + 6'd1 + 6'(issue_second);
      end
      if (d_accum && u_update.d_slot == s[0]) begin
        front[s] = front[s] + 6'd1 + 6'(u_update.d_second);
      end
      front[s] = front[s] + 6'(e_accum[0] && lane_tag[0][TAG_SLOT] == s[0])
               + 6'(e_accum[1] && lane_tag[1][TAG_SLOT] == s[0]);

      late[s] = 2'd0;
      for (int k = 0; k < 2; k++) begin
        late[s] = late[s] + 2'(2'(k) < u_update.out_count && u_update.out_op[k] == REQ_ACCUM
                               && u_update.out_tag[k][5] == s[0]);
      end

      queued[s] = 5'(in_queue[s][0]) + 5'(in_queue[s][1]);
      path[s] = 9'(front[s]) + 9'(in_lanes[s]) + 9'(in_queue[s][0]) + 9'(in_queue[s][1])
              + 9'(late[s]) + 9'(accept_accum && accept_slot == s[0]);
    end
  end

  // off-diagonal context
  logic [9:0] group_end;
  logic [8:0] context_issued;

  assign group_end      = 10'(u_sequencer.off_group_row) + 10'({u_sequencer.off_pairs, 1'b0});
  assign context_issued = 9'(u_sequencer.off_group_row)
                        + (u_sequencer.off_final ? 9'({u_sequencer.off_pair, 1'b0}) : 9'd0);

  always_comb begin
    if (rst_n) begin
      // lanes run while they hold an operation, and lane 1 follows lane 0
      assert (!lane_valid[1] || (lane_valid[0] && lane_tag[1][TAG_SLOT] == lane_tag[0][TAG_SLOT]
                                 && lane_tag[1][TAG_FINAL] == lane_tag[0][TAG_FINAL]
                                 && lane_tag[1][TAG_DIAGONAL] == lane_tag[0][TAG_DIAGONAL]));
      for (int j = 0; j < FMA_STAGES; j++) begin
        assert (!(stage_valid[0][j] || stage_valid[1][j]) || u_update.lane_shadow[j]);
        assert (!stage_valid[1][j] || (stage_valid[0][j] && stage_slot[1][j] == stage_slot[0][j]
                                       && stage_final[1][j] == stage_final[0][j]));
      end

      // counters against the registers
      assert (lane_pairs == pairs_held);
      assert (partnered == partner_held);
      for (int s = 0; s < 2; s++) begin
        assert (in_lanes[s] == lanes_held[s]);
        for (int l = 0; l < LANES; l++) begin
          assert (in_queue[s][l] == queue_held[s][l]);
        end
      end

      // accumulate queues and credits
      for (int l = 0; l < LANES; l++) begin
        assert (queue_count[l] <= 4'd8);
        assert (queue_write[l] == 3'(queue_read[l] + 3'(queue_count[l])));
        assert (in_queue[0][l] + in_queue[1][l] == queue_count[l]);
      end
      assert (u_sequencer.accum_used == 5'(issue_accum) + 5'(d_accum) + 5'(e_accum[0])
                                        + 5'(lane_pairs) + 5'(queue_count[0])
                                        + 5'(u_update.accum_lane));
      assert (u_sequencer.accum_used <= 5'd8);
      assert (queue_count[1] == partnered + 4'(u_update.accum_lane));
      assert (u_update.out_count <= 2'd2);

      // off-diagonal context
      if (u_sequencer.off_active) begin
        assert (u_sequencer.off_rows == u_sequencer.slot_rows[u_sequencer.off_slot]);
        assert ((u_sequencer.off_pairs != 4'd0) && (u_sequencer.off_pairs <= 4'd8));
        assert ({1'b0, u_sequencer.off_pair} < u_sequencer.off_pairs);
        assert (group_end <= 10'(u_sequencer.off_rows) + 10'd1);
        assert (issued[u_sequencer.off_slot] == context_issued);
      end

      for (int s = 0; s < 2; s++) begin
        // slot flags
        assert ((u_sequencer.off_begun[s] && !u_sequencer.off_done[s])
                == (u_sequencer.off_active && u_sequencer.off_slot == s[0]));
        assert (!u_sequencer.off_done[s] || u_sequencer.off_begun[s]);
        assert (!u_sequencer.off_begun[s] || u_sequencer.diag_begun[s]);
        assert (!u_sequencer.diag_begun[s] || u_sequencer.busy[s]);

        // rows issued, on their way and accepted
        assert (u_sequencer.off_begun[s] || issued[s] == 9'd0);
        assert (u_sequencer.busy[s] || u_sequencer.accum_accepted[s] == 9'd0);
        assert (issued[s] <= 9'(u_sequencer.slot_rows[s]));
        assert (path[s] + u_sequencer.accum_accepted[s] == issued[s]);
`ifdef ACCUM_RULE
        assert (u_sequencer.accum_accepted[s] <= issued[s]);
`endif

`ifndef NO_GAP
        // the accumulate of the last map read on its way
        case (read_age[s])
          5'd1:    assert (d_accum && u_update.d_slot == s[0]);
          5'd2:    assert (e_accum[0] && lane_tag[0][TAG_SLOT] == s[0]);
          5'd3, 5'd4, 5'd5, 5'd6, 5'd7:
                   assert (stage_valid[0][read_age[s] - 5'd3] && stage_final[0][read_age[s] - 5'd3]
                           && stage_slot[0][read_age[s] - 5'd3] == s[0]);
          5'd8:    assert (queued[s] != 5'd0);
          5'd9:    assert (queued[s] + 5'(late[s]) != 5'd0);
          5'd10:   assert (queued[s] + 5'(late[s]) + 5'(accept_accum && accept_slot == s[0]) != 5'd0);
          default: ;
        endcase
`endif
      end

`ifdef ACCUM_RULE
      // the accumulate rule of the sequencer mutant miters
      accum_accept: assert (!accept_accum
                            || (u_sequencer.accum_accepted[accept_slot] + 9'(ACCEPT_MARGIN)
                                < issued[accept_slot]));
`endif
    end
  end
`endif

`ifdef SEQUENCER_RULES
  // ====================================================================
  // Sequencer rules of the mutant miters
  // ====================================================================

  // The rules themselves are asserted by the sequencer's bound invariants. The pipeline
  // and write counts below carry them through the update unit and the lanes.

  logic [1:0] pivot_stage  [FMA_STAGES];
  logic [2:0] writes_going [2];

  for (genvar j = 0; j < FMA_STAGES; j++) begin : g_pivot_stage
    assign pivot_stage[j][0] = u_lane0.valid_pipe[j] & u_lane0.tag_pipe[j][TAG_PIVOT];
    assign pivot_stage[j][1] = u_lane0.tag_pipe[j][TAG_SLOT];
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      writes_going[s] = 3'(accept_valid && accept_op == REQ_WRITE && accept_slot == s[0]);
      for (int k = 0; k < 2; k++) begin
        writes_going[s] = writes_going[s]
                        + 3'(2'(k) < u_update.out_count && u_update.out_op[k] == REQ_WRITE
                             && u_update.out_tag[k][5] == s[0]);
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      assert (u_sequencer.checks_armed);

      // lanes run while they hold an operation
      for (int j = 0; j < FMA_STAGES; j++) begin
        assert (!(u_lane0.valid_pipe[j] || u_lane1.valid_pipe[j]) || u_update.lane_shadow[j]);
      end

      // pivot in stage D, stage E and the lane 0 stages
      assert (u_sequencer.pivot_pipe[1] == (u_update.d_valid && u_update.d_pivot));
      assert (!(u_update.d_valid && u_update.d_pivot)
              || (u_update.d_diagonal && u_sequencer.pivot_pipe_slot[1] == u_update.d_slot));
      assert (u_sequencer.pivot_pipe[2] == (lane_valid[0] && lane_tag[0][TAG_PIVOT]));
      assert (!(lane_valid[0] && lane_tag[0][TAG_PIVOT])
              || (lane_tag[0][TAG_DIAGONAL] && u_sequencer.pivot_pipe_slot[2] == lane_tag[0][TAG_SLOT]));
      for (int j = 0; j < FMA_STAGES; j++) begin
        assert (u_sequencer.pivot_pipe[j + 3] == pivot_stage[j][0]);
        assert (!pivot_stage[j][0]
                || (u_lane0.tag_pipe[j][TAG_DIAGONAL] && u_sequencer.pivot_pipe_slot[j + 3] == pivot_stage[j][1]));
      end

      // write-backs taken and not yet accepted
      assert (u_update.out_count <= 2'd2);
      for (int s = 0; s < 2; s++) begin
        assert (6'(u_sequencer.write_accepted[s]) + 6'(writes_going[s]) == u_sequencer.write_count[s]);
      end
    end
  end
`endif

endmodule
