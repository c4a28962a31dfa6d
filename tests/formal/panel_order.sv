// ----------------------------------------------------------------------
// panel_order.sv
// Panel loading order proof: spine feeder and partition
// ----------------------------------------------------------------------

module panel_order
  import sptrsv_pkg::*;
(
  input logic         clk,

  // host and dispatcher choices
  input logic         host_valid,
  input logic         header_ready,
  input logic         start_request,
  input logic         start_slot,
  input logic [12:0]  pick_first,
  input logic [5:0]   pick_width,
  input logic [8:0]   pick_height,
  input logic [127:0] pick_data,

  // update unit side of the sequencer
  input logic         read_taken,
  input logic         write_taken,
  input logic         response_valid,
  input logic         response_slot,
  input logic         accept_valid,
  input logic [1:0]   accept_op,
  input logic         accept_slot,
  input logic         accum_pop,
  input logic         x_broadcast,
  input logic         x_broadcast_slot
);

  // ====================================================================
  // Reset
  // ====================================================================

  logic [1:0] reset_count = 2'd0;
  logic       spine_rst_n;

  assign spine_rst_n = (reset_count == 2'd3);

  always_ff @(posedge clk) begin
    if (reset_count != 2'd3) begin
      reset_count <= reset_count + 2'd1;
    end
  end

  // ====================================================================
  // Dispatcher side of one partition
  // ====================================================================

  logic        dsp_valid;
  logic        dsp_ready;
  logic [29:0] dsp_desc;
  logic        dsp_done;
  logic        dsp_done_slot;
  logic        load_pending;
  logic        transfer;
  logic        go;
  logic        start_place;

  // cycles since the last LOAD transfer, saturated
  logic [2:0]  load_age;

  // slots that the slot mirror holds, freed three cycles after dsp_done
  logic [1:0]  slots_held;
  logic [2:0]  done_delay;
  logic [1:0]  slots_free_now;

  // half-beats of the panel that the ingress still has to push
  logic [5:0]  index_left;
  logic [8:0]  value_left;
  logic        panel_open;

  // descriptor that the header names
  logic [14:0] pick_area;
  logic [14:0] pick_triangle;
  logic [14:0] pick_values;
  logic        pick_good;
  logic [5:0]  pick_index_beats;
  logic [8:0]  pick_value_beats;

  assign pick_area        = 15'(pick_width) * 15'(pick_height);
  assign pick_triangle    = 15'((15'(pick_width) * 15'(pick_width + 6'd1)) >> 1);
  assign pick_values      = pick_area - pick_triangle;
  assign pick_good        = (pick_width != 6'd0) && (pick_width <= 6'd32)
                         && (pick_height >= 9'(pick_width)) && (pick_height <= 9'd256)
                         && (pick_values <= 15'd1024);
  assign pick_index_beats = 6'((pick_height - 9'(pick_width) + 9'd7) >> 3);
  assign pick_value_beats = 9'((pick_values + 15'd3) >> 2);

  assign transfer       = dsp_valid && dsp_ready;
  assign slots_free_now = slots_held - {1'b0, done_delay[2]};
  assign panel_open     = (index_left != 6'd0) || (value_left != 9'd0);

  // A header is decided only in the ingress's header state, after the last
  // push of the packet before it, and only for a partition that was free
  // of messages and LOAD tracking in the cycle before, with a free slot.
`ifndef EARLY_LOAD
  assign go = spine_rst_n && header_ready && pick_good && !panel_open
           && !dsp_valid && (load_age >= 3'd3) && (slots_free_now != 2'd2);
`else
  // a faulty spine that decides the next header before the packet ahead has been pushed
  assign go = spine_rst_n && header_ready && pick_good
           && !dsp_valid && (load_age >= 3'd3) && (slots_free_now != 2'd2);
`endif

  assign start_place = spine_rst_n && start_request && !go && !dsp_valid && (load_age >= 3'd2);

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      dsp_valid    <= 1'b0;
      load_pending <= 1'b0;
    end else if (go || start_place) begin
      dsp_valid    <= 1'b1;
      load_pending <= go;
    end else if (dsp_ready) begin
      dsp_valid    <= 1'b0;
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      dsp_desc[29:28] <= 2'b00;
    end else if (go) begin
      dsp_desc[29:28] <= DSP_LOAD;
    end else if (start_place) begin
      dsp_desc[29:28] <= DSP_START;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      dsp_desc[27:0] <= {pick_height, pick_width, pick_first};
    end else if (start_place) begin
      dsp_desc[27:0] <= {27'd0, start_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      load_age   <= 3'd7;
      slots_held <= 2'd0;
      done_delay <= 3'd0;
    end else begin
      if (transfer && load_pending) begin
        load_age <= 3'd0;
      end else if (load_age != 3'd7) begin
        load_age <= load_age + 3'd1;
      end
      slots_held <= slots_free_now + {1'b0, transfer && load_pending};
      done_delay <= {done_delay[1:0], dsp_done};
    end
  end

  // ====================================================================
  // Ingress panel buffer of the partition
  // ====================================================================

  logic         push;
  logic         panel_room;
  logic         panel_valid;
  logic         panel_take;
  logic         push_last;
  logic [1:0]   push_kind;
  logic         pnl_valid;
  logic         pnl_ready;
  logic [127:0] pnl_data;
  logic         pnl_last;
  logic [1:0]   pnl_kind;

  assign push      = panel_open && host_valid && panel_room;
  assign push_last = ((index_left == 6'd1) && (value_left == 9'd0))
                  || ((index_left == 6'd0) && (value_left == 9'd1));
  assign push_kind = (index_left != 6'd0) ? PNL_INDEX : PNL_VALUE;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      index_left <= 6'd0;
      value_left <= 9'd0;
    end else if (go) begin
      index_left <= pick_index_beats;
      value_left <= pick_value_beats;
    end else if (push) begin
      if (index_left != 6'd0) begin
        index_left <= index_left - 6'd1;
      end else begin
        value_left <= value_left - 9'd1;
      end
    end
  end

  // half-beats leave only after the partition has taken the LOAD
  assign pnl_valid  = panel_valid && !load_pending;
  assign panel_take = pnl_ready && !load_pending;

  spine_skid #(
    .WIDTH   (131),
    .CONTROL (3)
  ) u_panel (
    .clk       (clk),
    .rst_n     (spine_rst_n),
    .stop      (1'b0),
    .in_valid  (push),
    .in_ready  (panel_room),
    .in_data   ({push_last, push_kind, pick_data}),
    .out_valid (panel_valid),
    .out_ready (panel_take),
    .out_data  ({pnl_last, pnl_kind, pnl_data})
  );

  // ====================================================================
  // Partition: sequencer and panel buffer
  // ====================================================================

  // The update unit is left out, so its side of the sequencer is free and
  // a slot may finish at any time after its work is issued.
  logic        reset_n = 1'b0;
  logic        load_valid;
  logic        load_slot;
  logic [1:0]  load_done;
  logic        issue_valid;
  logic        issue_diagonal;
  logic        issue_slot;
  logic [9:0]  issue_value;
  logic [7:0]  issue_row;
  logic        issue_final;
  logic        map_read;
  logic [31:0] value_first;
  logic [31:0] value_second;
  logic [31:0] map_data;
  logic [4:0]  bist_mismatch;

  always_ff @(posedge clk) begin
    reset_n <= spine_rst_n;
  end

  supernode_sequencer #(
    .ACCUM_DEPTH (16)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (reset_n),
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
    .issue_second     (),
    .issue_column     (),
    .issue_row        (issue_row),
    .issue_pair       (),
    .issue_first      (),
    .issue_final      (issue_final),
    .issue_pivot      (),
    .x_broadcast      (x_broadcast),
    .x_broadcast_slot (x_broadcast_slot),
    .read_valid       (),
    .read_slot        (),
    .read_column      (),
    .read_row         (),
    .read_taken       (read_taken),
    .write_valid      (),
    .write_slot       (),
    .write_column     (),
    .write_row        (),
    .write_taken      (write_taken),
    .response_valid   (response_valid),
    .response_slot    (response_slot),
    .accept_valid     (accept_valid),
    .accept_op        (accept_op),
    .accept_slot      (accept_slot),
    .accum_pop        (accum_pop)
  );

  assign map_read = issue_valid & ~issue_diagonal & issue_final;

  panel_buffer u_panel_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (1'b0),
    .pnl_valid     (pnl_valid),
    .pnl_ready     (pnl_ready),
    .pnl_data      (pnl_data),
    .pnl_last      (pnl_last),
    .pnl_kind      (pnl_kind),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .load_done     (load_done),
    .read_valid    (issue_valid),
    .read_slot     (issue_slot),
    .read_value    (issue_value),
    .value_first   (value_first),
    .value_second  (value_second),
    .map_read      (map_read),
    .map_word      ({issue_slot, issue_row[7:1]}),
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

  // ====================================================================
  // Properties
  // ====================================================================

  always_comb begin
    if (spine_rst_n && reset_n) begin
      // every LOAD finds a free slot in the sequencer
      assert (!(u_sequencer.load_message && (&u_sequencer.busy)));

      // no LOAD while a panel is still arriving
      assert (!(load_valid && (u_panel_buffer.order_count != 2'd0)));

      // no half-beat taken in the cycle of a panel's end
      assert (!(u_panel_buffer.input_end && u_panel_buffer.input_take));

      // no held index half-beat at a nearly full queue
      assert (!(u_panel_buffer.input_valid && !u_panel_buffer.input_used
                && (u_panel_buffer.input_kind == PNL_INDEX)
                && (u_panel_buffer.index_count_next >= 4'd7)));
    end
  end

`ifndef EARLY_LOAD
  // ====================================================================
  // Invariants: names
  // ====================================================================

  // sequencer and panel buffer
  logic [1:0] busy;
  logic [1:0] loaded;
  logic [1:0] waiting;
  logic       load_message;
  logic [3:0] entries;
  logic [1:0] part;
  logic [3:0] slot_entries [2];
  logic [1:0] order_count;
  logic [1:0] order_slot;
  logic       input_valid;
  logic [1:0] input_kind;
  logic       input_last;
  logic       input_used;

  assign busy            = u_sequencer.busy;
  assign loaded          = u_sequencer.loaded;
  assign waiting         = busy & ~loaded;
  assign load_message    = u_sequencer.load_message;
  assign entries         = u_panel_buffer.index_count;
  assign part            = u_panel_buffer.index_part;
  assign slot_entries[0] = u_panel_buffer.slot_entries[0];
  assign slot_entries[1] = u_panel_buffer.slot_entries[1];
  assign order_count     = u_panel_buffer.order_count;
  assign order_slot      = u_panel_buffer.order_slot;
  assign input_valid     = u_panel_buffer.input_valid;
  assign input_kind      = u_panel_buffer.input_kind;
  assign input_last      = u_panel_buffer.input_last;
  assign input_used      = u_panel_buffer.input_used;

  // spine panel buffer
  logic       load_transfer;
  logic       out_valid;
  logic       out_last;
  logic [1:0] out_kind;
  logic       skid_valid;
  logic       skid_last;
  logic [1:0] skid_kind;
  logic [1:0] pipe_count;

  assign load_transfer = dsp_valid && load_pending;
  assign out_valid     = u_panel.out_valid;
  assign out_last      = u_panel.out_data[130];
  assign out_kind      = u_panel.out_data[129:128];
  assign skid_valid    = u_panel.skid_valid;
  assign skid_last     = u_panel.skid_data[130];
  assign skid_kind     = u_panel.skid_data[129:128];
  assign pipe_count    = 2'(input_valid) + 2'(out_valid) + 2'(skid_valid);

  // ====================================================================
  // Invariants: counters
  // ====================================================================

  logic       running;
  logic [4:0] read_age [2];
  logic [2:0] free_age [2];
  logic [1:0] old_count;
  logic [5:0] total_index;
  logic [8:0] total_value;
  logic [5:0] used_index;
  logic [8:0] used_value;
  logic       current_slot;
  logic [6:0] since_push;
  logic [5:0] writes;

  always_ff @(posedge clk) begin
    running <= reset_n;
  end

  // cycles since each slot's map read
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!reset_n) begin
        read_age[s] <= 5'd31;
      end else if (map_read && issue_slot == s[0]) begin
        read_age[s] <= 5'd1;
      end else if (read_age[s] != 5'd31) begin
        read_age[s] <= read_age[s] + 5'd1;
      end
    end
  end

  // cycles since each dsp_done
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!reset_n) begin
        free_age[s] <= 3'd7;
      end else if (dsp_done && dsp_done_slot == s[0]) begin
        free_age[s] <= 3'd1;
      end else if (free_age[s] != 3'd7) begin
        free_age[s] <= free_age[s] + 3'd1;
      end
    end
  end

  // The current panel is the one of the last header decided. Half-beats of the panel ahead
  // that are still in the spine or the input register at the decision are counted in
  // old_count, and they are used first.
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      old_count   <= 2'd0;
      total_index <= 6'd0;
      total_value <= 9'd0;
      used_index  <= 6'd0;
      used_value  <= 9'd0;
    end else if (go) begin
      old_count   <= pipe_count - 2'(input_used);
      total_index <= pick_index_beats;
      total_value <= pick_value_beats;
      used_index  <= 6'd0;
      used_value  <= 9'd0;
    end else if (old_count != 2'd0) begin
      old_count <= old_count - 2'(input_used);
    end else begin
      used_index <= used_index + 6'(u_panel_buffer.input_index);
      used_value <= used_value + 9'(u_panel_buffer.input_value);
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      current_slot <= load_slot;
    end
  end

  // Cycles and map writes are counted from the last queue write or full queue. Value
  // half-beats pass only below eight entries, so the count from a full queue bounds the
  // entries that a panel leaves behind.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      since_push <= 7'd127;
      writes     <= 6'd0;
    end else if (u_panel_buffer.input_index || (entries == 4'd8)) begin
      since_push <= 7'd1;
      writes     <= 6'd0;
    end else begin
      if (since_push != 7'd127) begin
        since_push <= since_push + 7'd1;
      end
      writes <= writes + 6'(u_panel_buffer.map_write);
    end
  end

  // ====================================================================
  // Invariants: derived terms
  // ====================================================================

  logic       input_current;
  logic [5:0] pipe_index;
  logic [8:0] pipe_value;
  logic       no_beats;
  logic       at_buffer;
  logic       ready_rule;
  logic       youngest_slot;
  logic [3:0] slot_live [2];
  logic [6:0] quiet;
  logic [2:0] held_count;

  assign input_current = input_valid && (old_count == 2'd0);
  assign pipe_index    = 6'(input_current && input_kind == PNL_INDEX)
                       + 6'(out_valid && out_kind == PNL_INDEX)
                       + 6'(skid_valid && skid_kind == PNL_INDEX);
  assign pipe_value    = 9'(input_current && input_kind == PNL_VALUE)
                       + 9'(out_valid && out_kind == PNL_VALUE)
                       + 9'(skid_valid && skid_kind == PNL_VALUE);
  assign no_beats      = (total_index == 6'd0) && (total_value == 9'd0);
  assign at_buffer     = (order_count != 2'd0) && (old_count == 2'd0);
  assign ready_rule    = (entries + 4'(input_valid && input_kind == PNL_INDEX) < 4'd8)
                      && (!input_valid || order_count != 2'd0);
  assign youngest_slot = u_panel_buffer.index_slot[u_panel_buffer.index_write - 3'd1];
  assign quiet         = (7'(read_age[0]) < since_push)
                       ? ((read_age[1] < read_age[0]) ? 7'(read_age[1]) : 7'(read_age[0]))
                       : ((7'(read_age[1]) < since_push) ? 7'(read_age[1]) : since_push);
  assign held_count    = 3'(busy[0]) + 3'(busy[1]) + 3'(load_message) + 3'(dsp_done)
                       + 3'(done_delay[0]) + 3'(done_delay[1]) + 3'(done_delay[2]);

  always_comb begin
    slot_live[0] = 4'd0;
    slot_live[1] = 4'd0;
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < entries) begin
        slot_live[u_panel_buffer.index_slot[3'(u_panel_buffer.index_read + 3'(k))]]
          = slot_live[u_panel_buffer.index_slot[3'(u_panel_buffer.index_read + 3'(k))]] + 4'd1;
      end
    end
  end

  // ====================================================================
  // Invariants
  // ====================================================================

  always_comb begin
    // reset values
    assert (!reset_n || spine_rst_n);
    if (spine_rst_n && !reset_n) begin
      assert (!dsp_valid && (load_age == 3'd7) && (slots_held == 2'd0) && (done_delay == 3'd0));
      assert (!panel_open && !out_valid && !skid_valid && !u_panel.g_skid.ready_q);
      assert ((old_count == 2'd0) && no_beats && (used_index == 6'd0) && (used_value == 9'd0));
    end
    if (reset_n && !running) begin
      assert (!out_valid && !skid_valid && (load_age == 3'd7) && (old_count == 2'd0));
      assert ((slots_held == 2'd0) && (done_delay == 3'd0) && (used_index == 6'd0) && (used_value == 9'd0));
      assert ((busy == 2'b00) && !u_sequencer.message_valid && !load_valid && !dsp_done);
      assert (!u_sequencer.diag_active && !u_sequencer.off_active && !issue_valid);
      assert ((entries == 4'd0) && (order_count == 2'd0) && !input_valid && !pnl_ready);
      assert ((u_panel_buffer.load_pending == 2'b00) && (u_panel_buffer.load_done == 2'b00));
      assert ((read_age[0] == 5'd31) && (read_age[1] == 5'd31));
      assert ((free_age[0] == 3'd7) && (free_age[1] == 3'd7));
      assert ((since_push == 7'd127) && (writes == 6'd0));
    end

    if (reset_n) begin
      // dispatch messages
      assert (dsp_ready == running);
      assert (!load_pending || dsp_valid);
      assert (!dsp_valid || (dsp_desc[29:28] == (load_pending ? DSP_LOAD : DSP_START)));
      assert (!u_sequencer.message_valid || !dsp_valid);
      assert (!u_sequencer.message_valid || (u_sequencer.message[29:28] == DSP_LOAD)
              || (u_sequencer.message[29:28] == DSP_START));
      assert (load_message == (load_age == 3'd0));
      assert (!load_message || (u_sequencer.message == dsp_desc));
      assert (!(dsp_valid && !load_pending) || (load_age >= 3'd3));
      assert (!load_transfer || !running || (load_age >= 3'd4));
      assert ((load_age != 3'd1) || !dsp_valid);
      assert (!load_valid || ((load_age == 3'd1) && busy[load_slot]));
      if (load_transfer || load_message) begin
        assert ((dsp_desc[27:19] == 9'd1) == no_beats);
      end
      if (load_age == 3'd1) begin
        assert (load_valid == !no_beats);
      end

      // slots held by the spine
      assert ((held_count <= 3'd2) && (slots_held == held_count[1:0]));
      assert (!load_transfer || (slots_held <= 2'd1));
      assert (!dsp_done || !busy[dsp_done_slot]);
      assert (!done_delay[0] || (free_age[0] == 3'd1) || (free_age[1] == 3'd1));
      assert (!done_delay[1] || (free_age[0] == 3'd2) || (free_age[1] == 3'd2));
      assert (!done_delay[2] || (free_age[0] == 3'd3) || (free_age[1] == 3'd3));
      for (int s = 0; s < 2; s++) begin
        assert (free_age[s] != 3'd0);
        assert ((free_age[s] != 3'd1) || done_delay[0]);
        assert ((free_age[s] != 3'd2) || done_delay[1]);
        assert ((free_age[s] != 3'd3) || done_delay[2]);
        if (!busy[s] && !(dsp_done && dsp_done_slot == s[0])) begin
          assert (6'(read_age[s]) >= 6'(free_age[s]) + 6'd1);
        end
      end

      // sequencer slots
      for (int s = 0; s < 2; s++) begin
        assert (!loaded[s] || busy[s]);
        assert (!u_sequencer.started[s] || busy[s]);
        assert (!u_sequencer.diag_begun[s] || (loaded[s] && u_sequencer.started[s]));
        assert (!u_sequencer.off_begun[s] || u_sequencer.diag_begun[s]);
        assert (!u_sequencer.diag_done[s] || u_sequencer.diag_begun[s]);
        assert (!u_sequencer.off_done[s] || u_sequencer.off_begun[s]);
        assert (!waiting[s] || (7'(read_age[s]) >= 7'(load_age) + 7'd1));
      end
      assert (!u_sequencer.diag_active || (u_sequencer.diag_begun[u_sequencer.diag_slot]
                                           && !u_sequencer.diag_done[u_sequencer.diag_slot]));
      assert (!u_sequencer.off_active || (u_sequencer.off_begun[u_sequencer.off_slot]
                                          && !u_sequencer.off_done[u_sequencer.off_slot]));
      assert (!issue_valid || (busy[issue_slot] && loaded[issue_slot]));

      // LOAD on its way
      assert (!(load_transfer || load_message) || !(waiting[0] && waiting[1]));
      for (int s = 0; s < 2; s++) begin
        if (load_transfer && running && waiting[s]) begin
          assert (!busy[~s[0]]);
          assert (6'(read_age[~s[0]]) >= 6'd5);
          assert (6'(read_age[s]) >= 6'd5);
        end
        if (load_message && waiting[s]) begin
          assert (!busy[~s[0]]);
          assert (6'(read_age[~s[0]]) >= 6'd6);
          assert (6'(read_age[s]) >= 6'd6);
        end
      end
      if (load_valid && waiting[~load_slot]) begin
        assert (6'(read_age[load_slot]) >= 6'd7);
        assert (6'(read_age[~load_slot]) >= 6'd7);
      end

      // panel buffer slots
      for (int s = 0; s < 2; s++) begin
        assert (!loaded[s] || ((slot_entries[s] == 4'd0) && !u_panel_buffer.load_pending[s]
                               && !u_panel_buffer.load_done[s]));
        assert (!u_panel_buffer.load_done[s] || (waiting[s] && (slot_entries[s] == 4'd0)
                                                 && !u_panel_buffer.load_pending[s]));
        assert (!u_panel_buffer.load_pending[s] || waiting[s]);
        assert ((slot_entries[s] == 4'd0) || waiting[s]);
      end
      assert (order_count <= 2'd1);
      if (order_count != 2'd0) begin
        assert (waiting[order_slot[0]] && !u_panel_buffer.load_pending[order_slot[0]]
                && !u_panel_buffer.load_done[order_slot[0]]);
      end

      // index queue
      assert ((entries <= 4'd8) && ((entries != 4'd0) || (part == 2'd0)));
      assert (u_panel_buffer.index_write == 3'(u_panel_buffer.index_read + 3'(entries)));
      assert ((slot_live[0] == slot_entries[0]) && (slot_live[1] == slot_entries[1]));
      assert (8'({entries, 2'd0}) + 8'(writes) <= 8'd32 + 8'(part));
      assert ((entries == 4'd8) || (8'({entries, 2'd0}) + 8'(writes) <= 8'd28 + 8'(part)));
      assert ((entries != 4'd8) || (at_buffer && (used_value == 9'd0)));
      assert ((entries == 4'd0) || (7'(writes) + 7'd1 >= quiet));
      assert (!input_valid || (entries <= 4'd7));
      assert (!pnl_ready || ready_rule);
      assert (pnl_ready || !ready_rule || (!input_valid && (entries == 4'd0) && (order_count == 2'd0)));

      // half-beats in flight
      assert (!skid_valid || out_valid);
      assert (!input_valid || (input_kind == PNL_INDEX) || (input_kind == PNL_VALUE));
      assert (!out_valid || (out_kind == PNL_INDEX) || (out_kind == PNL_VALUE));
      assert (!skid_valid || (skid_kind == PNL_INDEX) || (skid_kind == PNL_VALUE));
      assert (old_count <= 2'd1);
      if (old_count != 2'd0) begin
        assert (load_transfer && running && input_valid && input_last && (input_kind == PNL_VALUE));
        assert ((order_count == 2'd1) && !out_valid && !skid_valid);
      end
      if (input_current) begin
        assert (input_last == (!out_valid && !panel_open));
      end
      if (out_valid) begin
        assert (out_last == (!skid_valid && !panel_open));
      end
      if (skid_valid) begin
        assert (skid_last == !panel_open);
      end

      // current panel counts
      assert ((total_index <= 6'd32) && (total_value <= 9'd256));
      assert ((total_index == 6'd0) || (total_value >= 9'({total_index, 1'b0}) - 9'd1));
      assert (no_beats || (total_value != 9'd0));
      assert ((used_index <= total_index) && (used_value <= total_value));
      assert ((index_left <= total_index) && (value_left <= total_value));
      assert (total_index == used_index + pipe_index + index_left);
      assert (total_value == used_value + pipe_value + value_left);
      if (index_left != 6'd0) begin
        assert ((used_value == 9'd0) && (pipe_value == 9'd0));
      end
      if (used_value != 9'd0) begin
        assert (used_index == total_index);
      end
      if (input_current && input_kind == PNL_VALUE) begin
        assert (!(out_valid && out_kind == PNL_INDEX) && !(skid_valid && skid_kind == PNL_INDEX));
      end
      if (out_valid && out_kind == PNL_VALUE) begin
        assert (!(skid_valid && skid_kind == PNL_INDEX));
      end

      // current panel phases
      if (load_transfer || load_message || (load_age == 3'd1)) begin
        assert ((used_index == 6'd0) && (used_value == 9'd0));
      end
      if (load_transfer && (old_count == 2'd0)) begin
        assert (order_count == 2'd0);
      end
      if (load_message) begin
        assert ((order_count == 2'd0) && !input_valid);
      end
      if (load_age == 3'd1) begin
        assert (order_count == 2'd0);
      end
      if (input_valid && (order_count == 2'd0)) begin
        assert (load_age == 3'd1);
      end
      if (!load_transfer && (load_age >= 3'd2) && (order_count == 2'd0)) begin
        assert ((used_index == total_index) && (used_value == total_value) && (pipe_count == 2'd0));
      end
      if (at_buffer) begin
        assert ((order_slot[0] == current_slot) && (6'(slot_entries[current_slot]) <= used_index));
        assert (!((used_index == total_index) && (used_value == total_value)));
        assert ((used_value == 9'd0) || (entries <= 4'd7));
      end

      // queue age
      if (at_buffer && (used_index != 6'd0)) begin
        assert ((since_push == 7'd127) || (10'(since_push) >= 10'(used_value) + 10'd1));
        assert ((entries == 4'd0) || (youngest_slot == current_slot));
      end else if (entries != 4'd0) begin
        assert (8'(since_push) + 8'(old_count) >= 8'({slot_entries[youngest_slot], 1'b0}));
      end

      // tail at a header decision
      if (!panel_open && (load_age >= 3'd3) && !dsp_valid && (slots_free_now != 2'd2)) begin
        assert (!skid_valid && (!out_valid || pnl_ready));
        assert (!(waiting[0] && waiting[1]));
      end
    end
  end
`endif

endmodule
