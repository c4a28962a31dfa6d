// ----------------------------------------------------------------------
// held_index_miter.sv
// Panel buffer against its held index half-beat mutant
// ----------------------------------------------------------------------

module held_index_miter
  import sptrsv_pkg::*;
#(
  parameter int FINISH_GAP = 12
) (
  input logic        clk,

  // panel port
  input logic        pnl_valid,
  input logic        pnl_last,
  input logic [1:0]  pnl_kind,
  input logic [5:0]  pick_index,

  // sequencer side
  input logic        load_valid,
  input logic        load_slot,
  input logic        map_read,
  input logic        map_slot,
  input logic        read_valid,
  input logic        read_slot,
  input logic        finish,
  input logic        finish_slot
);

  // ====================================================================
  // Reset
  // ====================================================================

  logic [2:0] reset_count = 3'd0;
  logic       rst_n;
  logic       checking;

  assign rst_n    = (reset_count >= 3'd3);
  assign checking = (reset_count == 3'd7);

  always_ff @(posedge clk) begin
    if (reset_count != 3'd7) begin
      reset_count <= reset_count + 3'd1;
    end
  end

  // ====================================================================
  // Original and mutant
  // ====================================================================

  logic        pnl_ready;
  logic [1:0]  load_done;
  logic [31:0] value_first;
  logic [31:0] value_second;
  logic [31:0] map_data;
  logic [4:0]  bist_mismatch;

  logic        mutant_ready;
  logic [1:0]  mutant_load_done;
  logic [31:0] mutant_value_first;
  logic [31:0] mutant_value_second;
  logic [31:0] mutant_map_data;
  logic [4:0]  mutant_bist_mismatch;

  panel_buffer u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pnl_valid     (pnl_valid),
    .pnl_ready     (pnl_ready),
    .pnl_data      (128'd0),
    .pnl_last      (pnl_last),
    .pnl_kind      (pnl_kind),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .load_done     (load_done),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_value    (10'd0),
    .value_first   (value_first),
    .value_second  (value_second),
    .map_read      (map_read),
    .map_word      ({map_slot, 7'd0}),
    .map_data      (map_data),
    .bist_active   (1'b0),
    .bist_ce       (5'd0),
    .bist_we       (1'b0),
    .bist_addr     (11'd0),
    .bist_pattern  (1'b0),
    .bist_check    (1'b0),
    .bist_expect   (1'b0),
    .bist_mismatch (bist_mismatch)
  );

`ifndef CONDITION_ONLY
  panel_buffer_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pnl_valid     (pnl_valid),
    .pnl_ready     (mutant_ready),
    .pnl_data      (128'd0),
    .pnl_last      (pnl_last),
    .pnl_kind      (pnl_kind),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .load_done     (mutant_load_done),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_value    (10'd0),
    .value_first   (mutant_value_first),
    .value_second  (mutant_value_second),
    .map_read      (map_read),
    .map_word      ({map_slot, 7'd0}),
    .map_data      (mutant_map_data),
    .bist_active   (1'b0),
    .bist_ce       (5'd0),
    .bist_we       (1'b0),
    .bist_addr     (11'd0),
    .bist_pattern  (1'b0),
    .bist_check    (1'b0),
    .bist_expect   (1'b0),
    .bist_mismatch (mutant_bist_mismatch)
  );
`endif

  // ====================================================================
  // Panel port
  // ====================================================================

  // A panel of n index half-beats has at least 2n - 1 value half-beats, because each
  // off-diagonal row carries a value, and every panel has at least one. A value half-beat
  // other than the last changes only the panel memories, so it acts as a gap in the stream
  // with the loader clock running, which a free read_valid allows. Each panel here carries
  // the fewest value half-beats.
  logic [5:0] index_left;
  logic [6:0] value_left;
  logic       beat_first;
  logic [5:0] beat_index;
  logic [6:0] beat_value;
  logic [6:0] pick_value;
  logic       held_panel;

  assign pick_value = (pick_index == 6'd0) ? 7'd1 : {pick_index, 1'b0} - 7'd1;
  assign beat_first = (index_left == 6'd0) && (value_left == 7'd0);
  assign beat_index = beat_first ? pick_index : index_left;
  assign beat_value = beat_first ? pick_value : value_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_left <= 6'd0;
      value_left <= 7'd0;
    end else if (pnl_valid && pnl_ready) begin
      if (beat_index != 6'd0) begin
        index_left <= beat_index - 6'd1;
        value_left <= beat_value;
      end else begin
        index_left <= 6'd0;
        value_left <= beat_value - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    held_panel <= rst_n && pnl_valid && !pnl_ready;
  end

  // ====================================================================
  // Slots
  // ====================================================================

  // finish is the dsp_done pulse. The slot is free from that cycle, and a LOAD sent in it or
  // in the cycle before reaches the panel buffer one cycle later. Every map read issues an
  // accumulate, which passes stages D and E, five FMA stages, the accumulate queue, the
  // request register and acceptance before the finish register, so dsp_done comes at least
  // FINISH_GAP = 12 cycles after the slot's last map read.
  logic [1:0] busy;
  logic [1:0] loaded;
  logic [4:0] read_age [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 2'b00;
      loaded      <= 2'b00;
      read_age[0] <= 5'd31;
      read_age[1] <= 5'd31;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (finish && finish_slot == s[0]) begin
          busy[s]   <= 1'b0;
          loaded[s] <= 1'b0;
        end else begin
          if (load_valid && load_slot == s[0]) begin
            busy[s] <= 1'b1;
          end
          if (load_done[s]) begin
            loaded[s] <= 1'b1;
          end
        end
        if (map_read && map_slot == s[0]) begin
          read_age[s] <= 5'd1;
        end else if (read_age[s] != 5'd31) begin
          read_age[s] <= read_age[s] + 5'd1;
        end
      end
    end
  end

  // ====================================================================
  // Rules
  // ====================================================================

  always_comb begin
    if (!rst_n) begin
      assume (!pnl_valid && !load_valid && !map_read && !read_valid && !finish);
    end else begin
      // half-beats held until taken, index half-beats first, last on the final one
      if (held_panel) begin
        assume (pnl_valid);
      end
      if (pnl_valid) begin
        assume (pnl_kind == ((beat_index != 6'd0) ? PNL_INDEX : PNL_VALUE));
        assume (pnl_last == ({1'b0, beat_index} + beat_value == 7'd1));
      end
      if (pnl_valid && beat_first) begin
        assume (pick_index <= 6'd32);
      end

      // a LOAD only into a free slot
      if (load_valid) begin
        assume (!busy[load_slot]);
      end

      // map reads only for a loaded slot, and a slot finishes only once its panel is in
      if (map_read) begin
        assume (busy[map_slot] && loaded[map_slot]);
      end
      if (finish) begin
        assume (busy[finish_slot] && loaded[finish_slot]);
        assume (read_age[finish_slot] >= 5'(FINISH_GAP));
        assume (!(map_read && map_slot == finish_slot));
      end
    end
  end

  // ====================================================================
  // Miter
  // ====================================================================

  // Line 181 reaches only the ready register, so the copies first differ exactly when the
  // condition below holds in the original. The reduced check proves that condition alone.
  logic condition;

  assign condition = !u_original.input_take && u_original.input_valid && !u_original.input_used
                  && (u_original.input_kind[1] == 1'b0) && load_valid
                  && (u_original.index_count_next == 4'd7);

  always_comb begin
    if (checking) begin
`ifndef CONDITION_ONLY
      assert (mutant_ready == pnl_ready);
      assert (mutant_load_done == load_done);
      assert (mutant_map_data == map_data);
      assert (mutant_value_first == value_first);
      assert (mutant_value_second == value_second);
      assert (mutant_bist_mismatch == bist_mismatch);
`else
      assert (!condition);
`endif
    end
  end

`ifdef CONDITION_ONLY
  // ====================================================================
  // Invariants of the reduced check
  // ====================================================================

  // The condition needs seven queue entries at a LOAD. A LOAD needs a free slot, so every
  // entry belongs to the one panel ahead, which had at least 2n - 1 value half-beats after
  // its last index half-beat, and no slot has read the row-index map for FINISH_GAP + 1
  // cycles. The map has then written often enough to leave five entries or fewer. The
  // assertions below state this as an induction, with a few registers that count since the
  // last queue write.
  logic       push;
  logic [6:0] since_push;
  logic [5:0] writes;
  logic [5:0] head_pushes;
  logic [6:0] head_values;

  assign push = u_original.input_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_push  <= 7'd127;
      writes      <= 6'd0;
      head_pushes <= 6'd0;
      head_values <= 7'd0;
    end else begin
      if (push) begin
        since_push <= 7'd1;
        writes     <= 6'd0;
      end else begin
        if (since_push != 7'd127) begin
          since_push <= since_push + 7'd1;
        end
        writes <= writes + 6'(u_original.map_write);
      end
      if (u_original.input_end) begin
        head_pushes <= 6'd0;
        head_values <= 7'd0;
      end else begin
        head_pushes <= head_pushes + 6'(push);
        head_values <= head_values + 7'(u_original.input_value);
      end
    end
  end

  // queue contents
  logic [3:0] entries;
  logic [1:0] part;
  logic [2:0] youngest;
  logic       youngest_slot;
  logic [3:0] slot_live [2];
  logic [6:0] quiet;

  assign entries       = u_original.index_count;
  assign part          = u_original.index_part;
  assign youngest      = u_original.index_write - 3'd1;
  assign youngest_slot = u_original.index_slot[youngest];
  assign quiet         = (7'(read_age[0]) < since_push)
                       ? ((read_age[1] < read_age[0]) ? 7'(read_age[1]) : 7'(read_age[0]))
                       : ((7'(read_age[1]) < since_push) ? 7'(read_age[1]) : since_push);

  always_comb begin
    slot_live[0] = 4'd0;
    slot_live[1] = 4'd0;
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < entries) begin
        slot_live[u_original.index_slot[3'(u_original.index_read + 3'(k))]]
          = slot_live[u_original.index_slot[3'(u_original.index_read + 3'(k))]] + 4'd1;
      end
    end
  end

  // panel in progress
  logic       input_valid;
  logic [1:0] input_kind;
  logic [1:0] order_count;
  logic       started;
  logic [7:0] total_index;
  logic [7:0] total_value;
  logic       panel_open;

  assign input_valid = u_original.input_valid;
  assign input_kind  = u_original.input_kind;
  assign order_count = u_original.order_count;
  assign panel_open  = (index_left != 6'd0) || (value_left != 7'd0);
  assign started     = (head_pushes != 6'd0) || (head_values != 7'd0) || input_valid;
  assign total_index = 8'(head_pushes) + 8'(input_valid && input_kind == PNL_INDEX)
                     + 8'(index_left);
  assign total_value = 8'(head_values) + 8'(input_valid && input_kind == PNL_VALUE)
                     + 8'(value_left);

  always_comb begin
    if (reset_count >= 3'd3) begin
      // input register and ready
      assert (!input_valid || input_kind == PNL_INDEX || input_kind == PNL_VALUE);
      assert (!input_valid || (u_original.input_last == !panel_open));
      assert (!u_original.pnl_ready
              || (entries + 4'(input_valid && input_kind == PNL_INDEX) <= 4'd7));
      assert (!(input_valid && input_kind == PNL_INDEX) || (entries <= 4'd7));

      // queue
      assert (entries <= 4'd8);
      assert ((entries != 4'd0) || (part == 2'd0));
      assert (u_original.index_write == 3'(u_original.index_read + 3'(entries)));
      assert (slot_live[0] == u_original.slot_entries[0]);
      assert (slot_live[1] == u_original.slot_entries[1]);

      // map writes since the last queue write
      assert (8'({entries, 2'd0}) + 8'(writes) <= 8'd32 + 8'(part));
      assert ((entries == 4'd0) || (7'(writes) + 7'd1 >= quiet));

      // slots
      for (int s = 0; s < 2; s++) begin
        assert (loaded[s] || (read_age[s] >= 5'(FINISH_GAP + 1)));
        assert (!loaded[s] || (busy[s] && u_original.slot_entries[s] == 4'd0
                               && !u_original.load_pending[s] && !u_original.load_done[s]));
        assert (!u_original.load_done[s] || (busy[s] && u_original.slot_entries[s] == 4'd0
                                             && !u_original.load_pending[s]));
        assert (!u_original.load_pending[s] || busy[s]);
        assert ((u_original.slot_entries[s] == 4'd0) || busy[s]);
        if (order_count != 2'd0 && u_original.order_slot[0] == s[0]) begin
          assert (busy[s] && !loaded[s] && !u_original.load_pending[s]
                  && !u_original.load_done[s]);
        end
        if (order_count == 2'd2 && u_original.order_slot[1] == s[0]) begin
          assert (busy[s] && !loaded[s] && !u_original.load_pending[s]
                  && !u_original.load_done[s]);
        end
      end
      assert (order_count <= 2'd2);
      assert ((order_count != 2'd2) || (u_original.order_slot[0] != u_original.order_slot[1]));
      assert ((order_count != 2'd2) || (u_original.slot_entries[u_original.order_slot[1]] == 4'd0));
      assert ((order_count == 2'd0)
              || (6'(u_original.slot_entries[u_original.order_slot[0]]) <= head_pushes));

      // panel counts
      assert ((order_count != 2'd0) || (head_pushes == 6'd0 && head_values == 7'd0));
      assert ((index_left <= 6'd32) && (value_left <= 7'd63));
      assert ((head_pushes <= 6'd32) && (head_values <= 7'd63));
      if (started) begin
        assert (total_index <= 8'd32);
        assert (total_value == ((total_index == 8'd0) ? 8'd1 : {total_index[6:0], 1'b0} - 8'd1));
        assert (input_valid || panel_open);
        assert ((head_values == 7'd0 && !(input_valid && input_kind == PNL_VALUE))
                || (index_left == 6'd0));
      end else begin
        assert (!panel_open);
      end
      assert ((head_pushes == 6'd0) || (since_push >= head_values + 7'd1));
      assert ((head_pushes == 6'd0) || (entries == 4'd0)
              || (order_count != 2'd0 && youngest_slot == u_original.order_slot[0]));
      assert ((head_pushes != 6'd0) || (entries == 4'd0)
              || (since_push >= {u_original.slot_entries[youngest_slot], 1'b0}));
    end
  end
`endif

endmodule
