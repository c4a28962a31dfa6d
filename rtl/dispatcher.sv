// ----------------------------------------------------------------------
// dispatcher.sv
// Descriptor table, slot assignment and level barrier
// ----------------------------------------------------------------------

module dispatcher
  import sptrsv_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // solve control
  input  logic                         config_valid,
  input  logic [13:0]                  config_unknowns,
  input  logic [15:0]                  config_supernodes,
  input  logic                         ingress_error,
  input  logic                         packet_done,
  input  logic                         host_write_busy,
  output logic                         solve_idle,
  output logic                         hold_next,
  output logic                         near_end,

  // descriptors, one a cycle
  input  logic                         desc_valid,
  input  logic [63:0]                  desc_data,

  // panel header
  input  logic                         header_valid,
  input  logic [15:0]                  header_id0,
  input  logic [15:0]                  header_id1,
  input  logic                         header_pair,
  output logic                         header_go,
  output logic [1:0]                   plan_forward,
  output logic [1:0][1:0]              plan_partition,
  output logic [1:0][5:0]              plan_index_beats,
  output logic [1:0][8:0]              plan_value_beats,
  output logic [8:0]                   plan_payload_beats,
  output logic                         plan_unknown,
  output logic [PARTITIONS-1:0]        load_pending,

  // dispatch ports
  output logic [PARTITIONS-1:0]        dsp_valid,
  input  logic [PARTITIONS-1:0]        dsp_ready,
  output logic [PARTITIONS-1:0][29:0]  dsp_desc,
  input  logic [PARTITIONS-1:0]        dsp_done,
  input  logic [PARTITIONS-1:0]        dsp_done_slot,

  input  logic                         crossbar_idle,

  // egress
  output logic                         egress_start,
  output logic [13:0]                  unknowns,
  output logic                         stream_error,
  input  logic                         egress_finish,

  // descriptor table BIST
  input  logic                         bist_active,
  input  logic                         bist_ce,
  input  logic                         bist_we,
  input  logic [10:0]                  bist_addr,
  input  logic                         bist_pattern,
  input  logic                         bist_check,
  input  logic                         bist_expect,
  output logic                         bist_mismatch
);

  // ====================================================================
  // Solve state
  // ====================================================================

  typedef enum logic [1:0] {
    SOLVE_IDLE,
    SOLVE_ACTIVE,
    SOLVE_DRAIN,
    SOLVE_EGRESS
  } solve_state_t;

  solve_state_t solve_state;
  solve_state_t solve_state_next;

  logic [16:0] supernodes;
  logic [16:0] panels_received;
  logic [16:0] panels_received_next;
  logic [16:0] finished;
  logic [16:0] finished_next;
  logic        error_q;
  logic        error_event;
  logic [2:0]  quiet_count;
  logic        quiet;
  logic        any_loaded;

  assign solve_idle   = (solve_state == SOLVE_IDLE);
  assign stream_error = error_q;
  assign quiet        = (quiet_count == 3'd4);

  always_comb begin
    solve_state_next = solve_state;
    egress_start     = 1'b0;
    case (solve_state)
      SOLVE_IDLE: begin
        if (config_valid) begin
          solve_state_next = solve_state_t'((packet_done && config_supernodes == 16'd0) ? SOLVE_DRAIN : SOLVE_ACTIVE);
        end
      end
      SOLVE_ACTIVE: begin
        if (packet_done && panels_received_next >= supernodes) begin
          solve_state_next = SOLVE_DRAIN;
        end
      end
      SOLVE_DRAIN: begin
        if (finished >= supernodes && quiet && !any_loaded) begin
          solve_state_next = SOLVE_EGRESS;
          egress_start     = 1'b1;
        end
      end
      default: begin
        if (egress_finish) begin
          solve_state_next = SOLVE_IDLE;
        end
      end
    endcase
  end

  assign hold_next = (solve_state_next == SOLVE_DRAIN) || (solve_state_next == SOLVE_EGRESS);
  assign near_end  = (solve_state == SOLVE_ACTIVE) && ((panels_received + 17'd4) >= supernodes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_state <= SOLVE_IDLE;
      supernodes  <= 17'd0;
      unknowns    <= 14'd0;
      error_q     <= 1'b0;
    end else begin
      solve_state <= solve_state_next;
      if (solve_idle && config_valid) begin
        supernodes <= {1'b0, config_supernodes};
        unknowns   <= (config_unknowns > 14'd8192) ? 14'd8192 : config_unknowns;
        error_q    <= 1'b0;
      end else begin
        if (error_event) begin
          error_q <= 1'b1;
        end
        if (solve_state == SOLVE_EGRESS && egress_finish) begin
          supernodes <= 17'd0;
        end
      end
    end
  end

  // The crossbar and the host write path must both be empty for four
  // cycles in a row, to cover the registered idle flags on the way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 3'd0;
    end else if (!crossbar_idle || host_write_busy) begin
      quiet_count <= 3'd0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  // A host write leaves the write path dirty until the crossbar has been
  // quiet. No panel header is accepted meanwhile, so that a partition never
  // reads b ahead of an RHS or raw write that came before its panel.
  logic dirty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= 1'b0;
    end else if (host_write_busy) begin
      dirty <= 1'b1;
    end else if (quiet) begin
      dirty <= 1'b0;
    end
  end

  // ====================================================================
  // Descriptor check pipeline
  // ====================================================================

  logic [16:0] desc_count;
  logic [16:0] written_count;
  logic [16:0] next_panel;

  // first stage: products and range checks
  logic        check_valid;
  logic [16:0] check_id;
  logic [43:0] check_desc;
  logic [14:0] check_area;
  logic [10:0] check_triangle;
  logic        check_bad;
  logic        check_overflow;

  logic [12:0] in_first;
  logic [5:0]  in_width;
  logic [8:0]  in_height;

  assign in_first  = desc_data[DESC_FIRST_LSB  +: 13];
  assign in_width  = desc_data[DESC_WIDTH_LSB  +: 6];
  assign in_height = desc_data[DESC_HEIGHT_LSB +: 9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      desc_count  <= 17'd0;
    end else if (solve_idle && config_valid) begin
      check_valid <= 1'b0;
      desc_count  <= 17'd0;
    end else begin
      check_valid <= desc_valid;
      if (desc_valid) begin
        desc_count <= desc_count + 17'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      check_id       <= desc_count;
      check_desc     <= desc_data[43:0];
      check_area     <= 15'(in_width) * 15'(in_height);
      check_triangle <= 11'((12'(in_width) * 12'(in_width + 6'd1)) >> 1);
      check_bad      <= (in_width == 6'd0)
                     || (in_width > 6'd32)
                     || (in_height < 9'(in_width))
                     || (in_height > 9'd256)
                     || ((14'(in_first) + 14'(in_width)) > unknowns)
                     || (desc_count >= supernodes);
      check_overflow <= (desc_count >= next_panel + 17'd256);
    end
  end

  // second stage: panel size, table write
  logic [14:0] check_values;
  logic        check_large;

  assign check_values = check_area - 15'(check_triangle);
  assign check_large  = (check_values > 15'd1024);

  logic        store_valid;
  logic        store_write;
  logic        store_good;
  logic [16:0] store_id;
  logic [63:0] store_entry;
  logic [5:0]  store_index_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid   <= 1'b0;
      store_write   <= 1'b0;
      written_count <= 17'd0;
    end else if (solve_idle && config_valid) begin
      store_valid   <= 1'b0;
      store_write   <= 1'b0;
      written_count <= 17'd0;
    end else begin
      store_valid <= check_valid;
      store_write <= check_valid && !check_overflow;
      if (store_valid) begin
        written_count <= written_count + 17'd1;
      end
    end
  end

  // Table entry: descriptor in [43:0], value half-beats in [52:44], the
  // upper byte of the ID in [60:53] and a good flag in [61]. Invalid
  // descriptors are written too, with the flag clear. An overflow is not
  // written, so its look-up finds the tag of the older, live descriptor
  // and drops the panel. Every entry is written in a solve before its
  // first look-up, because IDs 0 to 255 never overflow, so entries of an
  // earlier solve are never read.
  always_ff @(posedge clk) begin
    if (check_valid) begin
      store_id          <= check_id;
      store_good        <= !check_bad && !check_large && !check_overflow;
      store_entry       <= {2'd0, !check_bad && !check_large, check_id[15:8], 9'((check_values + 15'd3) >> 2), check_desc};
      store_index_beats <= 6'((check_desc[DESC_HEIGHT_LSB +: 9] - 9'(check_desc[DESC_WIDTH_LSB +: 6]) + 9'd7) >> 3);
    end
  end

  // ====================================================================
  // Look-ahead IDs
  // ====================================================================

  logic             go;
  logic [1:0][16:0] look_id;
  logic [16:0]      look_id0;
  logic [16:0]      look_id1;
  logic [7:0]       look_index0;
  logic [7:0]       look_index1;

  assign look_id0    = look_id[0];
  assign look_id1    = look_id[1];
  assign look_index0 = look_id0[7:0];
  assign look_index1 = look_id1[7:0];

  // ====================================================================
  // Descriptor table
  // ====================================================================

  logic        table_read;
  logic [7:0]  table_read_addr;
  logic [63:0] table_rdata;

  sram_256x64 u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .ce            (store_write || table_read),
    .we            (store_write),
    .addr          (store_write ? store_id[7:0] : table_read_addr),
    .wdata         (store_entry),
    .rdata         (table_rdata),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  // ====================================================================
  // Look-ahead registers
  // ====================================================================

  // Two registers hold the descriptors of the next panel IDs expected in
  // the stream, so that a panel header is decided in its own cycle.
  typedef enum logic [1:0] {
    LOOK_PENDING,
    LOOK_READING,
    LOOK_FILLED
  } look_state_t;

  look_state_t [1:0] look_state;
  logic [1:0][43:0]  look_desc;
  logic [1:0]        look_good;
  logic [1:0][5:0]   look_index_beats;
  logic [1:0][8:0]   look_value_beats;

  logic        read_busy;
  logic        read_look;
  logic [16:0] read_id;
  logic [1:0]  read_wanted;
  logic        retarget;
  logic        look_change;

  for (genvar k = 0; k < 2; k++) begin : g_read_wanted
    assign read_wanted[k] = (look_state[k] == LOOK_PENDING) && (look_id[k] < written_count);
  end

  assign table_read      = !store_write && !read_busy && (|read_wanted) && !retarget && !go;
  assign read_look       = !read_wanted[0];
  assign table_read_addr = read_look ? look_index1 : look_index0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
    end else begin
      read_busy <= table_read;
    end
  end

  logic read_target;

  always_ff @(posedge clk) begin
    if (table_read) begin
      read_target      <= read_look;
      read_id          <= look_id[read_look];
    end
  end

  // filled entry fields
  logic        fill_good;
  logic [5:0]  fill_index_beats;

  assign fill_good        = table_rdata[61] && (table_rdata[60:53] == read_id[15:8]);
  assign fill_index_beats = 6'((table_rdata[DESC_HEIGHT_LSB +: 9] - 9'(table_rdata[DESC_WIDTH_LSB +: 6]) + 9'd7) >> 3);

  logic [1:0] snoop_hit;

  for (genvar k = 0; k < 2; k++) begin : g_snoop
    assign snoop_hit[k] = store_valid && (look_state[k] == LOOK_PENDING) && (look_id[k] == store_id);
  end

  assign look_change = read_busy || (|snoop_hit) || retarget || go || (solve_idle && config_valid);

  logic [16:0] last_id;

  assign last_id = header_pair ? {1'b0, header_id1} : {1'b0, header_id0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_state <= {LOOK_PENDING, LOOK_PENDING};
      look_id    <= {17'd1, 17'd0};
    end else if (solve_idle && config_valid) begin
      look_state <= {LOOK_PENDING, LOOK_PENDING};
      look_id    <= {17'd1, 17'd0};
    end else if (go) begin
      if (header_pair) begin
        look_state[0] <= LOOK_PENDING;
        look_id[0]    <= last_id + 17'd1;
      end else begin
        look_state[0] <= look_state_t'((look_state[1] == LOOK_READING) ? LOOK_PENDING : look_state[1]);
        look_id[0]    <= look_id[1];
      end
      look_state[1] <= LOOK_PENDING;
      look_id[1]    <= header_pair ? last_id + 17'd2 : look_id[1] + 17'd1;
    end else if (retarget) begin
      look_state[0] <= LOOK_PENDING;
      look_id[0]    <= {1'b0, header_id0};
      look_state[1] <= LOOK_PENDING;
      look_id[1]    <= header_pair ? {1'b0, header_id1} : {1'b0, header_id0} + 17'd1;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (table_read && read_look == k[0]) begin
          look_state[k] <= LOOK_READING;
        end else if (read_busy && read_target == k[0]) begin
          look_state[k] <= LOOK_FILLED;
        end else if (snoop_hit[k]) begin
          look_state[k] <= LOOK_FILLED;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go && !header_pair) begin
      look_desc[0]        <= look_desc[1];
      look_good[0]        <= look_good[1];
      look_index_beats[0] <= look_index_beats[1];
      look_value_beats[0] <= look_value_beats[1];
    end else if (!go && !retarget) begin
      for (int k = 0; k < 2; k++) begin
        if (read_busy && read_target == k[0]) begin
          look_desc[k]        <= table_rdata[43:0];
          look_good[k]        <= fill_good;
          look_index_beats[k] <= fill_index_beats;
          look_value_beats[k] <= table_rdata[52:44];
        end else if (snoop_hit[k]) begin
          look_desc[k]        <= store_entry[43:0];
          look_good[k]        <= store_good;
          look_index_beats[k] <= store_index_beats;
          look_value_beats[k] <= store_entry[52:44];
        end
      end
    end
  end

  // ====================================================================
  // Header flags
  // ====================================================================

  // Registered from the look-ahead state, and trusted only when nothing
  // that they depend on changed in the cycle before.
  logic        flags_valid;
  logic [1:0]  flag_resolved;
  logic [1:0]  flag_counted;
  logic        flag_accept0;
  logic        flag_accept1_after0;
  logic        flag_accept1_alone;
  logic [8:0]  flag_payload_pair;
  logic [8:0]  flag_payload_single;
  logic [15:0] last_level;
  logic        level_seen;
  logic        slot_change;

  logic [1:0][15:0] look_level;
  logic [1:0][8:0]  look_total;
  logic [1:0]       look_usable;
  logic [1:0][8:0]  look_known;

  for (genvar k = 0; k < 2; k++) begin : g_look_fields
    assign look_level[k]  = look_desc[k][DESC_LEVEL_LSB +: 16];
    assign look_total[k]  = look_good[k] ? (9'(look_index_beats[k]) + look_value_beats[k]) : 9'd0;
    assign look_known[k]  = (look_state[k] == LOOK_FILLED) ? look_total[k] : 9'd0;
    assign look_usable[k] = (look_state[k] == LOOK_FILLED) && look_good[k] && (look_id[k] < supernodes);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_valid <= 1'b0;
    end else begin
      flags_valid <= !look_change && !desc_valid && !check_valid && !slot_change;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      // a header that names a descriptor not yet sent finds it dropped
      flag_resolved[k] <= (look_state[k] == LOOK_FILLED)
                       || ((look_state[k] == LOOK_PENDING) && (look_id[k] >= desc_count));
      flag_counted[k]  <= (look_id[k] < supernodes);
    end
    flag_accept0        <= look_usable[0] && (!level_seen || look_level[0] >= last_level);
    flag_accept1_after0 <= look_usable[1] && (look_level[1] >= look_level[0]) && (look_id[1] != look_id[0]);
    flag_accept1_alone  <= look_usable[1] && (!level_seen || look_level[1] >= last_level) && (look_id[1] != look_id[0]);
    flag_payload_single <= look_known[0];
    flag_payload_pair   <= (look_known[0] > look_known[1]) ? look_known[0] : look_known[1];
  end

  // ====================================================================
  // Partition choice
  // ====================================================================

  logic [PARTITIONS-1:0][1:0] slot_loaded;
  logic [PARTITIONS-1:0][1:0] slot_started;
  logic [PARTITIONS-1:0][1:0] slot_fresh;
  logic [PARTITIONS-1:0][1:0][15:0] slot_level;
  logic [PARTITIONS-1:0][1:0]       load_track;

  // Partitions with both slots free come first, so that a new panel
  // goes where no solve is waiting ahead of it.
  logic [1:0] choice_first;
  logic [1:0] choice_second;
  logic [1:0] choice_count;

  always_ff @(posedge clk) begin
    logic [2*PARTITIONS-1:0] rank;
    logic [1:0]              picked;
    logic [1:0]              first;
    logic [1:0]              second;
    for (int p = 0; p < PARTITIONS; p++) begin
      rank[p]              = !dsp_valid[p] && !(|load_track[p]) && (slot_loaded[p] == 2'b00);
      rank[PARTITIONS + p] = !dsp_valid[p] && !(|load_track[p]) && (^slot_loaded[p]);
    end
    picked = 2'd0;
    first  = 2'd0;
    second = 2'd0;
    for (int r = 0; r < 2 * PARTITIONS; r++) begin
      if (rank[r] && picked == 2'd1) begin
        second = 2'(r % PARTITIONS);
        picked = 2'd2;
      end
      if (rank[r] && picked == 2'd0) begin
        first  = 2'(r % PARTITIONS);
        picked = 2'd1;
      end
    end
    choice_first  <= first;
    choice_second <= second;
    choice_count  <= picked;
  end

  // ====================================================================
  // Header decision
  // ====================================================================

  logic       match;
  logic       accept0;
  logic       accept1;
  logic [1:0] needed;
  logic       partitions_ok;
  logic [1:0] dropped;

  assign match   = (look_id[0] == {1'b0, header_id0})
                && (!header_pair || look_id[1] == {1'b0, header_id1});
  assign accept0 = flag_accept0;
  assign accept1 = header_pair && (flag_accept0 ? flag_accept1_after0 : flag_accept1_alone);
  assign needed  = 2'(accept0) + 2'(accept1);

  always_comb begin
    case (needed)
      2'd0:    partitions_ok = 1'b1;
      2'd1:    partitions_ok = (choice_count != 2'd0) && !dsp_valid[choice_first];
      default: partitions_ok = (choice_count == 2'd2) && !dsp_valid[choice_first] && !dsp_valid[choice_second];
    endcase
  end

  assign retarget = header_valid && !match && !read_busy;

  assign go = header_valid
           && !dirty
           && !host_write_busy
           && match
           && flags_valid
           && flag_resolved[0]
           && (!header_pair || flag_resolved[1])
           && partitions_ok;

  assign header_go  = go;
  assign dropped[0] = !accept0;
  assign dropped[1] = header_pair && !accept1;

  assign plan_forward          = {accept1, accept0};
  assign plan_partition[0]     = choice_first;
  assign plan_partition[1]     = accept0 ? choice_second : choice_first;
  assign plan_index_beats      = look_index_beats;
  assign plan_value_beats      = look_value_beats;
  assign plan_payload_beats    = header_pair ? flag_payload_pair : flag_payload_single;
  assign plan_unknown          = !(look_state[0] == LOOK_FILLED && look_good[0])
                              || (header_pair && !(look_state[1] == LOOK_FILLED && look_good[1]));

  logic [1:0] counted_drop;
  logic [1:0] counted_header;

  assign counted_header = {header_pair && flag_counted[1], flag_counted[0]};
  assign counted_drop   = dropped & counted_header;

  assign panels_received_next = panels_received
                              + (go ? 17'(counted_header[0]) + 17'(counted_header[1]) : 17'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      panels_received <= 17'd0;
      next_panel      <= 17'd0;
      last_level      <= 16'd0;
      level_seen      <= 1'b0;
    end else if (solve_idle && config_valid) begin
      panels_received <= 17'd0;
      next_panel      <= 17'd0;
      last_level      <= 16'd0;
      level_seen      <= 1'b0;
    end else begin
      panels_received <= panels_received_next;
      if (go) begin
        if (last_id >= next_panel) begin
          next_panel <= last_id + 17'd1;
        end
        if (accept1) begin
          last_level <= look_level[1];
        end else if (accept0) begin
          last_level <= look_level[0];
        end
        if (accept0 || accept1) begin
          level_seen <= 1'b1;
        end
      end
    end
  end

  // ====================================================================
  // Dispatch messages
  // ====================================================================

  logic [PARTITIONS-1:0]      done_q;
  logic [PARTITIONS-1:0]      done_slot_q;
  logic [PARTITIONS-1:0]      load_go;
  logic [PARTITIONS-1:0][43:0] load_desc;
  logic [PARTITIONS-1:0][15:0] load_level;
  logic [PARTITIONS-1:0]      load_taken;
  logic [PARTITIONS-1:0]      start_place;
  logic [PARTITIONS-1:0]      start_slot;
  logic [PARTITIONS-1:0][1:0] level_equal;
  logic                       level_valid;
  logic [15:0]                current_level;
  logic [15:0]                current_level_next;
  logic                       level_opening;

  // partition results are registered first, the partitions are far away
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= dsp_done;
    end
  end

  always_ff @(posedge clk) begin
    done_slot_q <= dsp_done_slot;
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      load_go[p]   = 1'b0;
      load_desc[p] = look_desc[0];
      if (go && accept0 && choice_first == 2'(p)) begin
        load_go[p]   = 1'b1;
        load_desc[p] = look_desc[0];
      end
      if (go && accept1 && plan_partition[1] == 2'(p)) begin
        load_go[p]   = 1'b1;
        load_desc[p] = look_desc[1];
      end
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_message
    logic [1:0] waiting;

    assign load_taken[p]   = dsp_valid[p] && dsp_ready[p] && (dsp_desc[p][29:28] == DSP_LOAD);

    assign waiting[0]     = slot_loaded[p][0] && !slot_started[p][0] && !slot_fresh[p][0] && level_equal[p][0];
    assign waiting[1]     = slot_loaded[p][1] && !slot_started[p][1] && !slot_fresh[p][1] && level_equal[p][1];
    assign start_place[p] = level_valid && (|waiting) && !dsp_valid[p] && !(|load_track[p]) && !load_go[p];
    assign start_slot[p]  = !waiting[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dsp_valid[p]    <= 1'b0;
        load_pending[p] <= 1'b0;
      end else if (load_go[p] || start_place[p]) begin
        dsp_valid[p]    <= 1'b1;
        load_pending[p] <= load_go[p];
      end else if (dsp_ready[p]) begin
        dsp_valid[p]    <= 1'b0;
        load_pending[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dsp_desc[p][29:28] <= 2'b00;
      end else if (load_go[p]) begin
        dsp_desc[p][29:28] <= DSP_LOAD;
      end else if (start_place[p]) begin
        dsp_desc[p][29:28] <= DSP_START;
      end
    end

    // The partition reads no level, so the level of a LOAD stays here
    // for the slot mirror.
    always_ff @(posedge clk) begin
      if (load_go[p]) begin
        dsp_desc[p][27:0] <= load_desc[p][27:0];
        load_level[p]     <= load_desc[p][DESC_LEVEL_LSB +: 16];
      end else if (start_place[p]) begin
        dsp_desc[p][27:0] <= {27'd0, start_slot[p]};
      end
    end
  end

  // ====================================================================
  // Slot mirror
  // ====================================================================

  // The partition registers a dispatch message and picks the slot of a LOAD
  // from its own state in the cycle after the transfer, where a slot is
  // already free in the cycle of its dsp_done pulse. A LOAD is therefore
  // resolved two cycles after its transfer, when done_q holds that cycle's
  // pulse, and the partition gets no other message until then.
  logic [PARTITIONS-1:0][1:0] done_now;
  logic [PARTITIONS-1:0]      load_resolve;
  logic [PARTITIONS-1:0]      load_slot;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_mirror
    assign done_now[p][0]  = done_q[p] && !done_slot_q[p];
    assign done_now[p][1]  = done_q[p] && done_slot_q[p];
    assign load_resolve[p] = load_track[p][1];
    assign load_slot[p]    = slot_loaded[p][0] && !done_now[p][0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_track[p] <= 2'b00;
      end else begin
        load_track[p] <= {load_track[p][0], load_taken[p]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_loaded[p]  <= 2'b00;
        slot_started[p] <= 2'b00;
        slot_fresh[p]   <= 2'b00;
      end else begin
        slot_fresh[p] <= 2'b00;
        for (int s = 0; s < 2; s++) begin
          if (done_now[p][s]) begin
            slot_loaded[p][s]  <= 1'b0;
            slot_started[p][s] <= 1'b0;
          end
          if (start_place[p] && start_slot[p] == s[0]) begin
            slot_started[p][s] <= 1'b1;
          end
          if (load_resolve[p] && load_slot[p] == s[0]) begin
            slot_loaded[p][s]  <= 1'b1;
            slot_started[p][s] <= 1'b0;
            slot_fresh[p][s]   <= 1'b1;
          end
        end
      end
    end

    // level_equal is registered from the values that the slot's level and
    // the current level take at the same edge, so that it never lags an
    // opening of the barrier or a LOAD.
    always_ff @(posedge clk) begin
      for (int s = 0; s < 2; s++) begin
        if (load_resolve[p] && load_slot[p] == s[0]) begin
          slot_level[p][s]  <= load_level[p];
          level_equal[p][s] <= (load_level[p] == current_level_next);
        end else begin
          level_equal[p][s] <= (slot_level[p][s] == current_level_next);
        end
      end
    end
  end

  assign slot_change = |load_taken;
  assign any_loaded  = (|slot_loaded) || (|load_track);

  // ====================================================================
  // Level barrier
  // ====================================================================

  logic        any_current;
  logic        any_waiting;
  logic [15:0] lowest_level;
  logic        barrier_open;
  logic [1:0]  barrier_count;

  // The lowest waiting level is found in two register stages. The barrier
  // only opens after four steady cycles, so the stage delay is harmless.
  logic [PARTITIONS-1:0][1:0]  slot_waiting;
  logic [PARTITIONS-1:0][15:0] partition_lowest;
  logic [15:0]                 pair_lowest0;
  logic [15:0]                 pair_lowest1;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_waiting
    assign slot_waiting[p] = slot_loaded[p] & ~slot_started[p];

    always_ff @(posedge clk) begin
      if (slot_waiting[p][0] && (!slot_waiting[p][1] || slot_level[p][0] < slot_level[p][1])) begin
        partition_lowest[p] <= slot_level[p][0];
      end else if (slot_waiting[p][1]) begin
        partition_lowest[p] <= slot_level[p][1];
      end else begin
        partition_lowest[p] <= 16'hFFFF;
      end
    end
  end

  assign pair_lowest0 = (partition_lowest[0] < partition_lowest[1]) ? partition_lowest[0] : partition_lowest[1];
  assign pair_lowest1 = (partition_lowest[2] < partition_lowest[3]) ? partition_lowest[2] : partition_lowest[3];

  always_ff @(posedge clk) begin
    lowest_level <= (pair_lowest0 < pair_lowest1) ? pair_lowest0 : pair_lowest1;
    any_waiting  <= |slot_waiting;
    any_current  <= level_valid && (|(slot_waiting & level_equal));
  end

  assign barrier_open = any_waiting
                     && !any_current
                     && !(|slot_started)
                     && !(|load_pending)
                     && !(|load_track)
                     && !(|slot_fresh)
                     && quiet;

  assign level_opening      = !(solve_idle && config_valid) && barrier_open && barrier_count == 2'd3;
  assign current_level_next = !rst_n ? 16'd0 : level_opening ? lowest_level : current_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid   <= 1'b0;
      barrier_count <= 2'd0;
    end else if (solve_idle && config_valid) begin
      level_valid   <= 1'b0;
      barrier_count <= 2'd0;
    end else if (!barrier_open) begin
      barrier_count <= 2'd0;
    end else if (barrier_count != 2'd3) begin
      barrier_count <= barrier_count + 2'd1;
    end else begin
      level_valid   <= 1'b1;
      barrier_count <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    current_level <= current_level_next;
  end

  // ====================================================================
  // Finished supernodes
  // ====================================================================

  logic [2:0] done_total;

  always_comb begin
    done_total = 3'd0;
    for (int p = 0; p < PARTITIONS; p++) begin
      done_total = done_total + 3'(done_q[p]);
    end
  end

  assign finished_next = finished
                       + 17'(done_total)
                       + (go ? 17'(counted_drop[0]) + 17'(counted_drop[1]) : 17'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 17'd0;
    end else if (solve_idle && config_valid) begin
      finished <= 17'd0;
    end else begin
      finished <= finished_next;
    end
  end

  // ====================================================================
  // Stream errors
  // ====================================================================

  assign error_event = ingress_error
                    || (store_valid && !store_good)
                    || (go && (|dropped));

endmodule
