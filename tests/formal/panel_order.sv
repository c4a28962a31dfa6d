// ----------------------------------------------------------------------
// panel_order.sv
// Panel loading order proof: spine feeder and partition
// ----------------------------------------------------------------------

module panel_order
  import sptrsv_pkg::*;
(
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
  // Clock and reset
  // ====================================================================

  (* gclk *) logic global_clock;

  logic clk = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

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

endmodule
