// ----------------------------------------------------------------------
// ingress_decoder.sv
// Ingress packet parser and panel router
// ----------------------------------------------------------------------

module ingress_decoder
  import sptrsv_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            bist_running,

  // ingress stream
  input  logic [255:0]                    s_axis_tdata,
  input  logic                            s_axis_tvalid,
  output logic                            s_axis_tready,
  input  logic                            s_axis_tlast,

  // solve control
  output logic                            config_valid,
  output logic [13:0]                     config_unknowns,
  output logic [15:0]                     config_supernodes,
  output logic                            ingress_error,
  output logic                            packet_done,
  output logic                            host_write_busy,
  input  logic                            solve_idle,
  input  logic                            hold_next,
  input  logic                            near_end,

  // descriptors
  output logic                            desc_valid,
  output logic [63:0]                     desc_data,

  // panel header
  output logic                            header_valid,
  output logic [15:0]                     header_id0,
  output logic [15:0]                     header_id1,
  output logic                            header_pair,
  input  logic                            header_go,
  input  logic [1:0]                      plan_forward,
  input  logic [1:0][1:0]                 plan_partition,
  input  logic [1:0][5:0]                 plan_index_beats,
  input  logic [1:0][8:0]                 plan_value_beats,
  input  logic [8:0]                      plan_payload_beats,
  input  logic                            plan_unknown,
  input  logic [PARTITIONS-1:0]           load_pending,

  // panel ports
  output logic [PARTITIONS-1:0]           pnl_valid,
  input  logic [PARTITIONS-1:0]           pnl_ready,
  output logic [PARTITIONS-1:0][127:0]    pnl_data,
  output logic [PARTITIONS-1:0]           pnl_last,
  output logic [PARTITIONS-1:0][1:0]      pnl_kind,

  // bank writes
  output logic [BANKS-1:0]                host_wr_valid,
  input  logic [BANKS-1:0]                host_wr_ready,
  output logic [BANKS-1:0][10:0]          host_wr_word,
  output logic [BANKS-1:0][38:0]          host_wr_data,
  output logic [BANKS-1:0]                host_wr_raw
);

  // ====================================================================
  // Input buffer
  // ====================================================================

  logic         head_valid;
  logic         head_pop;
  logic [255:0] head_data;
  logic         head_last;
  logic         stop;
  logic [1:0]   packets_open;
  logic [1:0]   packets_open_next;
  logic         tlast_taken;

  spine_skid #(
    .WIDTH (257)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .stop      (stop),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tlast, s_axis_tdata}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  ({head_last, head_data})
  );

  // Packets whose last beat has been taken at the pins but not finished.
  // Near the end of a solve only one packet is let in at a time, so that
  // nothing past the last panel packet is taken before egress is over.
  assign tlast_taken       = s_axis_tvalid && s_axis_tready && s_axis_tlast;
  assign packets_open_next = packets_open + 2'(tlast_taken) - 2'(packet_done);
  assign stop              = bist_running || hold_next || (near_end && packets_open_next != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packets_open <= 2'd0;
    end else begin
      packets_open <= packets_open_next;
    end
  end

  logic hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // ====================================================================
  // Bank writes
  // ====================================================================

  // Words go from the head register straight to the crossbar's host write
  // ports, which sit next to the decoder. Valid never waits for ready, and
  // the words of an RHS half-beat that were taken are marked until the
  // other banks have taken theirs.
  logic [BANKS-1:0]       write_push;
  logic [BANKS-1:0]       write_room;
  logic [BANKS-1:0][10:0] write_word;
  logic [BANKS-1:0][38:0] write_data;
  logic [BANKS-1:0]       write_raw;

  assign write_room    = host_wr_ready;
  assign host_wr_valid = write_push;
  assign host_wr_word  = write_word;
  assign host_wr_data  = write_data;
  assign host_wr_raw   = write_raw;

  assign host_write_busy = |write_push;

  // ====================================================================
  // Panel buffers
  // ====================================================================

  logic [PARTITIONS-1:0]         panel_push;
  logic [PARTITIONS-1:0]         panel_room;
  logic [PARTITIONS-1:0][127:0]  panel_data;
  logic [PARTITIONS-1:0]         panel_last;
  logic [PARTITIONS-1:0][1:0]    panel_kind;

  // A half-beat may be buffered as soon as its header is decided, but it
  // leaves for the partition only after the partition has taken the LOAD.
  // These buffers keep their skid entry so that pnl_ready ends at a
  // register, because the partition's output budget leaves too little time
  // to reach the head register's enables.
  logic [PARTITIONS-1:0] panel_valid;
  logic [PARTITIONS-1:0] panel_take;

  assign pnl_valid  = panel_valid & ~load_pending;
  assign panel_take = pnl_ready & ~load_pending;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_panel
    spine_skid #(
      .WIDTH   (131),
      .CONTROL (3)
    ) u_panel (
      .clk       (clk),
      .rst_n     (rst_n),
      .stop      (1'b0),
      .in_valid  (panel_push[p]),
      .in_ready  (panel_room[p]),
      .in_data   ({panel_last[p], panel_kind[p], panel_data[p]}),
      .out_valid (panel_valid[p]),
      .out_ready (panel_take[p]),
      .out_data  ({pnl_last[p], pnl_kind[p], pnl_data[p]})
    );
  end

  // ====================================================================
  // Packet state
  // ====================================================================

  typedef enum logic [2:0] {
    ST_HEADER,
    ST_DISCARD,
    ST_DESC,
    ST_RHS,
    ST_PANEL,
    ST_FILL
  } state_t;

  state_t      state;
  state_t      state_next;

  logic [3:0]  head_type;
  logic        header_open;

  // descriptor packet
  logic [8:0]  desc_left;
  logic [1:0]  desc_index;

  // right-hand side, in units of eight rows
  logic [10:0] rhs_row;
  logic        rhs_phase;

  // panel halves
  logic [1:0]       half_forward;
  logic [1:0][1:0]  half_partition;
  logic [1:0][5:0]  half_index;
  logic [1:0][8:0]  half_value;
  logic [8:0]       beats_left;
  logic             half_unknown;

  assign head_type   = head_data[3:0];
  assign header_open = (state == ST_HEADER) && head_valid && !hold && !bist_running;

  assign header_valid = header_open && (head_type == PKT_PANELS);
  assign header_id0   = head_data[19:4];
  assign header_id1   = head_data[35:20];
  assign header_pair  = head_data[36];

  assign config_unknowns   = head_data[17:4];
  assign config_supernodes = head_data[33:18];

  assign desc_data = head_data[64*desc_index +: 64];

  // ====================================================================
  // Panel half-beats
  // ====================================================================

  logic [1:0]   half_need;
  logic [1:0]   half_room;
  logic [1:0]   half_last;
  logic [1:0]   half_more;
  logic [1:0]   half_push;
  logic [1:0]   half_zero;
  logic         panel_move;
  logic         fill_move;

  for (genvar k = 0; k < 2; k++) begin : g_half
    assign half_need[k] = half_forward[k] && (half_index[k] != 6'd0 || half_value[k] != 9'd0);
    assign half_room[k] = panel_room[half_partition[k]];
    assign half_last[k] = (half_index[k] == 6'd1 && half_value[k] == 9'd0)
                       || (half_index[k] == 6'd0 && half_value[k] == 9'd1);
    assign half_more[k] = half_need[k] && !half_last[k];
    assign half_push[k] = half_need[k] && (panel_move || fill_move);
  end

  assign panel_move = (state == ST_PANEL) && head_valid
                   && (!half_need[0] || half_room[0])
                   && (!half_need[1] || half_room[1]);
  assign fill_move  = (state == ST_FILL)
                   && (!half_need[0] || half_room[0])
                   && (!half_need[1] || half_room[1]);
  assign half_zero  = {2{state == ST_FILL}};

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      panel_push[p] = 1'b0;
      panel_data[p] = head_data[127:0];
      panel_last[p] = half_last[0];
      panel_kind[p] = (half_index[0] != 6'd0) ? PNL_INDEX : PNL_VALUE;
      for (int k = 0; k < 2; k++) begin
        if (half_push[k] && half_partition[k] == 2'(p)) begin
          panel_push[p] = 1'b1;
          panel_data[p] = half_zero[k] ? 128'd0 : head_data[128*k +: 128];
          panel_last[p] = half_last[k];
          panel_kind[p] = (half_index[k] != 6'd0) ? PNL_INDEX : PNL_VALUE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_forward <= 2'b00;
    end else if (header_go) begin
      half_forward <= plan_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (header_go) begin
      half_partition <= plan_partition;
      half_index     <= plan_index_beats;
      half_value     <= plan_value_beats;
      beats_left     <= plan_payload_beats;
      half_unknown   <= plan_unknown;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (half_push[k]) begin
          if (half_index[k] != 6'd0) begin
            half_index[k] <= half_index[k] - 6'd1;
          end else begin
            half_value[k] <= half_value[k] - 9'd1;
          end
        end
      end
      if (panel_move && beats_left != 9'd0) begin
        beats_left <= beats_left - 9'd1;
      end
    end
  end

  // plan seen at the header, for the header's own tlast
  logic [1:0] plan_need;

  for (genvar k = 0; k < 2; k++) begin : g_plan_need
    assign plan_need[k] = plan_forward[k] && (plan_index_beats[k] != 6'd0 || plan_value_beats[k] != 9'd0);
  end

  // ====================================================================
  // Packet parse
  // ====================================================================

  logic [BANKS-1:0] write_take;
  logic [BANKS-1:0] rhs_sent;
  logic             rhs_step;

  assign write_take = write_push & write_room;
  assign rhs_step   = (state == ST_RHS) && head_valid && (rhs_row[10] || (&(rhs_sent | write_take)));

  always_comb begin
    state_next    = state;
    head_pop      = 1'b0;
    packet_done   = 1'b0;
    config_valid  = 1'b0;
    ingress_error = 1'b0;
    desc_valid    = 1'b0;
    write_push    = '0;
    write_raw     = '0;
    write_word    = '0;
    write_data    = '0;

    case (state)
      ST_HEADER: begin
        if (header_open) begin
          case (head_type)
            PKT_CONFIG: begin
              head_pop      = 1'b1;
              config_valid  = solve_idle;
              ingress_error = !solve_idle;
              packet_done   = head_last;
              state_next    = state_t'(head_last ? ST_HEADER : ST_DISCARD);
            end

            PKT_RAW: begin
              write_push[head_data[5:4]] = 1'b1;
              if (write_room[head_data[5:4]]) begin
                head_pop                   = 1'b1;
                packet_done                = head_last;
                state_next                 = state_t'(head_last ? ST_HEADER : ST_DISCARD);
              end
              for (int b = 0; b < BANKS; b++) begin
                write_raw[b]  = 1'b1;
                write_word[b] = head_data[16:6];
                write_data[b] = head_data[55:17];
              end
            end

            PKT_DESC: begin
              head_pop    = 1'b1;
              packet_done = head_last;
              if (head_last) begin
                state_next = ST_HEADER;
              end else if (head_data[12:4] == 9'd0) begin
                state_next = ST_DISCARD;
              end else begin
                state_next = ST_DESC;
              end
            end

            PKT_RHS: begin
              head_pop    = 1'b1;
              packet_done = head_last;
              state_next  = state_t'(head_last ? ST_HEADER : ST_RHS);
            end

            PKT_PANELS: begin
              if (header_go) begin
                head_pop = 1'b1;
                if (head_last) begin
                  // a header alone: every expected half-beat is missing
                  ingress_error = (plan_payload_beats != 9'd0) || (|plan_need);
                  packet_done   = !(|plan_need);
                  state_next    = state_t'((|plan_need) ? ST_FILL : ST_HEADER);
                end else if (plan_payload_beats == 9'd0) begin
                  ingress_error = !plan_unknown;
                  state_next    = ST_DISCARD;
                end else begin
                  state_next = ST_PANEL;
                end
              end
            end

            default: begin
              head_pop      = 1'b1;
              ingress_error = 1'b1;
              packet_done   = head_last;
              state_next    = state_t'(head_last ? ST_HEADER : ST_DISCARD);
            end
          endcase
        end
      end

      ST_DISCARD: begin
        if (head_valid) begin
          head_pop    = 1'b1;
          packet_done = head_last;
          state_next  = state_t'(head_last ? ST_HEADER : ST_DISCARD);
        end
      end

      ST_DESC: begin
        if (head_valid) begin
          desc_valid = 1'b1;
          if (desc_index == 2'd3 || desc_left == 9'd1) begin
            head_pop    = 1'b1;
            packet_done = head_last;
            if (head_last) begin
              state_next = ST_HEADER;
            end else if (desc_left == 9'd1) begin
              state_next = ST_DISCARD;
            end
          end
        end
      end

      ST_RHS: begin
        // rows past 8191 are dropped whole beats at a time
        for (int b = 0; b < BANKS; b++) begin
          write_push[b] = head_valid && !rhs_row[10] && !rhs_sent[b];
          write_word[b] = {rhs_row[9:0], rhs_phase};
          write_data[b] = {7'd0, head_data[32*(b + 4*int'(rhs_phase)) +: 32]};
        end
        if (rhs_step) begin
          if (rhs_phase || rhs_row[10]) begin
            head_pop    = 1'b1;
            packet_done = head_last;
            state_next  = state_t'(head_last ? ST_HEADER : ST_RHS);
          end
        end
      end

      ST_PANEL: begin
        if (panel_move) begin
          head_pop = 1'b1;
          if (head_last) begin
            ingress_error = (|half_more) || (beats_left > 9'd1);
            packet_done   = !(|half_more);
            state_next    = state_t'((|half_more) ? ST_FILL : ST_HEADER);
          end else if (beats_left <= 9'd1) begin
            ingress_error = !half_unknown;
            state_next    = ST_DISCARD;
          end
        end
      end

      default: begin
        if (fill_move && !(|half_more)) begin
          packet_done = 1'b1;
          state_next  = ST_HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_HEADER;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (header_open && head_type == PKT_DESC) begin
      desc_left  <= head_data[12:4];
      desc_index <= 2'd0;
    end else if (desc_valid) begin
      desc_left  <= desc_left - 9'd1;
      desc_index <= desc_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_open && head_type == PKT_RHS) begin
      rhs_row   <= {1'b0, head_data[16:7]};
      rhs_phase <= 1'b0;
    end else if (rhs_step) begin
      rhs_phase <= !rhs_phase && !rhs_row[10];
      if (rhs_phase) begin
        rhs_row <= rhs_row + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rhs_step) begin
      rhs_sent <= '0;
    end else if (state == ST_RHS) begin
      rhs_sent <= rhs_sent | write_take;
    end
  end

endmodule
