// ----------------------------------------------------------------------
// update_unit.sv
// Operand registers, row accumulators and bank requests
// ----------------------------------------------------------------------

module update_unit
  import sptrsv_pkg::*;
#(
  parameter int ACCUM_DEPTH = 16,
  parameter int TAG_WIDTH   = 26
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             bist_active,

  // issue, stage M
  input  logic                             issue_valid,
  input  logic                             issue_diagonal,
  input  logic                             issue_slot,
  input  logic                             issue_second,
  input  logic [4:0]                       issue_column,
  input  logic [7:0]                       issue_row,
  input  logic [2:0]                       issue_pair,
  input  logic                             issue_first,
  input  logic                             issue_final,
  input  logic                             issue_pivot,

  // panel data, stage D
  input  logic [31:0]                      value_first,
  input  logic [31:0]                      value_second,
  input  logic [31:0]                      map_data,

  // FMA lanes
  output logic [LANES-1:0]                 lane_valid,
  output logic [LANES-1:0][31:0]           lane_a,
  output logic [31:0]                      lane_b,
  output logic [LANES-1:0][31:0]           lane_c,
  output logic [LANES-1:0]                 lane_poison,
  output logic [LANES-1:0][TAG_WIDTH-1:0]  lane_tag,
  input  logic [LANES-1:0]                 result_valid,
  input  logic [LANES-1:0][31:0]           result_value,
  input  logic [LANES-1:0]                 result_poison,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]  result_tag,
  output logic                             lanes_busy,

  // new x visible in the broadcast register
  output logic                             x_broadcast,
  output logic                             x_broadcast_slot,

  // bank traffic
  input  logic                             read_valid,
  input  logic                             read_slot,
  input  logic [4:0]                       read_column,
  input  logic [12:0]                      read_row,
  output logic                             read_taken,
  input  logic                             write_valid,
  input  logic                             write_slot,
  input  logic [4:0]                       write_column,
  input  logic [12:0]                      write_row,
  output logic                             write_taken,
  output logic                             response_valid,
  output logic                             response_slot,
  output logic                             accept_valid,
  output logic [1:0]                       accept_op,
  output logic                             accept_slot,
  output logic                             accum_pop,

  // bank port
  output logic                             req_valid,
  input  logic                             req_ready,
  output logic [1:0]                       req_op,
  output logic [ROW_W-1:0]                 req_row,
  output logic [31:0]                      req_data,
  output logic [TAG_W-1:0]                 req_tag,
  output logic                             req_err,
  input  logic                             rsp_valid,
  input  logic [31:0]                      rsp_data,
  input  logic [TAG_W-1:0]                 rsp_tag,
  input  logic                             rsp_err
);

  // ====================================================================
  // Lane tag fields
  // ====================================================================

  localparam int TAG_DIAGONAL = 0;
  localparam int TAG_SLOT     = 1;
  localparam int TAG_PIVOT    = 2;
  localparam int TAG_FINAL    = 3;
  localparam int TAG_PAIR     = 4;
  localparam int TAG_ROW      = 7;
  localparam int TAG_PARITY   = 12;
  localparam int TAG_BANK_ROW = 13;

  // ====================================================================
  // Entry clock gates
  // ====================================================================

  // Register file entries are written through their own clock gates rather than through
  // enable multiplexers, which would cost two cells for every bit.
  logic gate_open;

  assign gate_open = ~rst_n | bist_active;

  // ====================================================================
  // Stage D
  // ====================================================================

  logic       d_valid;
  logic       d_diagonal;
  logic       d_slot;
  logic       d_second;
  logic [4:0] d_column;
  logic [7:0] d_row;
  logic [2:0] d_pair;
  logic       d_first;
  logic       d_final;
  logic       d_pivot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_diagonal <= issue_diagonal;
    d_slot     <= issue_slot;
    d_second   <= issue_second;
    d_column   <= issue_column;
    d_row      <= issue_row;
    d_pair     <= issue_pair;
    d_first    <= issue_first;
    d_final    <= issue_final;
    d_pivot    <= issue_pivot;
  end

  // ====================================================================
  // x and y registers
  // ====================================================================

  // Each slot keeps b, then y and finally x, for its own columns, with the poison bit on top.
  // Even and odd rows are kept apart because the two lanes of a diagonal operation always
  // work on one row of each. Two broadcast registers alternate by column so that the late
  // operations of column k still find x(k) while x(k+1) arrives.
  logic [32:0] even_entry [2][16];
  logic [32:0] odd_entry  [2][16];
  logic [31:0] broadcast_value  [2];
  logic        broadcast_poison [2];

  logic        response_hold;
  logic [31:0] response_data;
  logic [5:0]  response_tag;
  logic        response_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_hold <= 1'b0;
    end else begin
      response_hold <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= rsp_data;
    response_tag  <= rsp_tag;
    response_err  <= rsp_err;
  end

  assign response_valid = response_hold;
  assign response_slot  = response_tag[5];

  logic [4:0]  even_lane;
  logic [4:0]  odd_lane;
  logic        even_write;
  logic        odd_write;
  logic [32:0] even_result;
  logic [32:0] odd_result;
  logic        result_slot;
  logic        lane_swap;

  // lane 0 has the odd row of a pair whose first row is odd
  assign lane_swap   = result_tag[0][TAG_ROW];
  assign result_slot = result_tag[0][TAG_SLOT];
  assign even_lane   = lane_swap ? result_tag[1][TAG_ROW +: 5] : result_tag[0][TAG_ROW +: 5];
  assign odd_lane    = lane_swap ? result_tag[0][TAG_ROW +: 5] : result_tag[1][TAG_ROW +: 5];
  assign even_write  = lane_swap ? result_valid[1] : result_valid[0];
  assign odd_write   = lane_swap ? result_valid[0] : result_valid[1];
  assign even_result = lane_swap ? {result_poison[1], result_value[1]} : {result_poison[0], result_value[0]};
  assign odd_result  = lane_swap ? {result_poison[0], result_value[0]} : {result_poison[1], result_value[1]};

  // One write port per slot and row bank. A slot takes responses only before its diagonal
  // solve begins, so a response and a lane result never meet on one port.
  for (genvar slot = 0; slot < 2; slot++) begin : g_file_write
    logic        even_response;
    logic        odd_response;
    logic        even_enable;
    logic        odd_enable;
    logic [3:0]  even_index;
    logic [3:0]  odd_index;
    logic [32:0] even_data;
    logic [32:0] odd_data;
    logic        lane_here;

    assign lane_here     = result_tag[0][TAG_DIAGONAL] & (result_slot == slot[0]);
    assign even_response = response_hold & (response_tag[5] == slot[0]) & ~response_tag[0];
    assign odd_response  = response_hold & (response_tag[5] == slot[0]) & response_tag[0];
    assign even_enable   = even_response | (even_write & lane_here);
    assign odd_enable    = odd_response | (odd_write & lane_here);
    assign even_index    = even_response ? response_tag[4:1] : even_lane[4:1];
    assign odd_index     = odd_response ? response_tag[4:1] : odd_lane[4:1];
    assign even_data     = even_response ? {response_err, response_data} : even_result;
    assign odd_data      = odd_response ? {response_err, response_data} : odd_result;

    for (genvar index = 0; index < 16; index++) begin : g_entry
      logic        even_clk;
      logic        odd_clk;
      logic [32:0] even_word;
      logic [32:0] odd_word;
      logic        even_open;
      logic        odd_open;

      assign even_open = (even_enable & (even_index == index)) | gate_open;
      assign odd_open  = (odd_enable & (odd_index == index)) | gate_open;

      clock_gate u_even_gate (
        .clk         (clk),
        .enable      (even_open),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
      );

      clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (odd_open),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
      );

      always_ff @(posedge even_clk) begin
        even_word <= even_data;
      end

      always_ff @(posedge odd_clk) begin
        odd_word <= odd_data;
      end

      assign even_entry[slot][index] = even_word;
      assign odd_entry[slot][index]  = odd_word;
    end
  end

  // pivot results
  logic pivot_result;

  assign pivot_result = result_valid[0] & result_tag[0][TAG_DIAGONAL] & result_tag[0][TAG_PIVOT];

  always_ff @(posedge clk) begin
    if (pivot_result) begin
      broadcast_value[result_tag[0][TAG_PARITY]]  <= result_value[0];
      broadcast_poison[result_tag[0][TAG_PARITY]] <= result_poison[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_broadcast <= 1'b0;
    end else begin
      x_broadcast <= pivot_result;
    end
  end

  always_ff @(posedge clk) begin
    x_broadcast_slot <= result_tag[0][TAG_SLOT];
  end

  // ====================================================================
  // Row accumulators
  // ====================================================================

  logic [31:0] accum_value  [LANES][8];
  logic        accum_poison [LANES][8];

  logic [TAG_WIDTH-1:0] result_list [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_result_list
    assign result_list[l] = result_tag[l];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_accumulator
    logic partial;

    assign partial = result_valid[l] & ~result_tag[l][TAG_DIAGONAL] & ~result_tag[l][TAG_FINAL];

    for (genvar pair = 0; pair < 8; pair++) begin : g_pair
      logic        pair_clk;
      logic [32:0] pair_word;
      logic        pair_open;

      assign pair_open = (partial & (result_tag[l][TAG_PAIR +: 3] == pair)) | gate_open;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (pair_open),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        pair_word <= {result_poison[l], result_value[l]};
      end

      assign accum_value[l][pair]  = pair_word[31:0];
      assign accum_poison[l][pair] = pair_word[32];
    end
  end

  // ====================================================================
  // Operand select
  // ====================================================================

  // x(0) and the x(k) of the first pair of each off-diagonal step come from the slot
  // registers, later diagonal columns from the broadcast register and later pairs of a step
  // from the step register. The read port is free in the remaining cycles and serves the
  // x write-back.
  logic        port_needed;
  logic        port_slot;
  logic [4:0]  port_index;
  logic [32:0] port_entry;
  logic [32:0] step_x;
  logic [31:0] x_value;
  logic        x_poison;

  assign port_needed = d_valid & (d_diagonal ? (d_column == 5'd0) : (d_pair == 3'd0));
  assign port_slot   = port_needed ? d_slot : write_slot;
  assign port_index  = port_needed ? (d_diagonal ? 5'd0 : d_column) : write_column;
  assign port_entry  = port_index[0] ? odd_entry[port_slot][port_index[4:1]]
                                     : even_entry[port_slot][port_index[4:1]];

  always_ff @(posedge clk) begin
    if (d_valid && !d_diagonal && d_pair == 3'd0) begin
      step_x <= port_entry;
    end
  end

  always_comb begin
    if (d_diagonal && d_column != 5'd0) begin
      x_value  = broadcast_value[d_column[0]];
      x_poison = broadcast_poison[d_column[0]];
    end else if (port_needed) begin
      x_value  = port_entry[31:0];
      x_poison = port_entry[32];
    end else begin
      x_value  = step_x[31:0];
      x_poison = step_x[32];
    end
  end

  // y reads, one from each row bank
  logic [4:0]  y_first;
  logic [4:0]  y_second;
  logic [32:0] even_read;
  logic [32:0] odd_read;
  logic [32:0] y_entry [LANES];

  assign y_first   = d_row[4:0];
  assign y_second  = d_row[4:0] + 5'd1;
  assign even_read = even_entry[d_slot][y_first[0] ? y_second[4:1] : y_first[4:1]];
  assign odd_read  = odd_entry[d_slot][y_first[0] ? y_first[4:1] : y_second[4:1]];
  assign y_entry[0] = y_first[0] ? odd_read : even_read;
  assign y_entry[1] = y_first[0] ? even_read : odd_read;

  // A y(i) or d(i) that leaves a lane in the operand select cycle is taken from the lane
  // output, because the register is written only at the end of that cycle.
  logic [LANES-1:0][31:0]          c_value;
  logic [LANES-1:0]                c_poison;
  logic [LANES-1:0][TAG_WIDTH-1:0] next_tag;
  logic [LANES-1:0][ROW_W-1:0]     bank_row;

  assign bank_row[0] = map_data[ROW_W-1:0];
  assign bank_row[1] = map_data[16 +: ROW_W];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [4:0]           y_row;
      logic [TAG_WIDTH-1:0] tag;
      y_row = d_row[4:0] + 5'(l);
      if (d_diagonal) begin
        c_value[l]  = y_entry[l][31:0];
        c_poison[l] = y_entry[l][32];
        for (int j = 0; j < LANES; j++) begin
          if (result_valid[j] && result_list[j][TAG_DIAGONAL] && result_list[j][TAG_SLOT] == d_slot
              && result_list[j][TAG_ROW +: 5] == y_row) begin
            c_value[l]  = result_value[j];
            c_poison[l] = result_poison[j];
          end
        end
      end else if (d_first) begin
        c_value[l]  = 32'd0;
        c_poison[l] = 1'b0;
      end else if (result_valid[l] && !result_list[l][TAG_DIAGONAL] && !result_list[l][TAG_FINAL]
                   && result_list[l][TAG_PAIR +: 3] == d_pair) begin
        c_value[l]  = result_value[l];
        c_poison[l] = result_poison[l];
      end else begin
        c_value[l]  = accum_value[l][d_pair];
        c_poison[l] = accum_poison[l][d_pair];
      end

      tag                        = '0;
      tag[TAG_DIAGONAL]          = d_diagonal;
      tag[TAG_SLOT]              = d_slot;
      tag[TAG_PIVOT]             = d_pivot & (l == 0);
      tag[TAG_FINAL]             = d_final;
      tag[TAG_PAIR +: 3]         = d_pair;
      tag[TAG_ROW +: 5]          = y_row;
      tag[TAG_PARITY]            = ~d_column[0];
      tag[TAG_BANK_ROW +: ROW_W] = bank_row[l];
      next_tag[l]                = tag;
    end
  end

  // ====================================================================
  // Stage E, lane inputs
  // ====================================================================

  logic [FMA_STAGES:0] lane_shadow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid  <= '0;
      lane_shadow <= '0;
    end else begin
      lane_valid[0] <= d_valid;
      lane_valid[1] <= d_valid & d_second;
      lane_shadow   <= {lane_shadow[FMA_STAGES-1:0], |lane_valid};
    end
  end

  always_ff @(posedge clk) begin
    lane_a[0] <= value_first;
    lane_a[1] <= value_second;
    lane_b    <= x_value;
    for (int l = 0; l < LANES; l++) begin
      lane_c[l]      <= c_value[l];
      lane_poison[l] <= c_poison[l] | x_poison;
      lane_tag[l]    <= next_tag[l];
    end
  end

  // Lane clocks run while an operation is anywhere in the FMA pipeline.
  assign lanes_busy = (|lane_valid) | (|lane_shadow);

  // ====================================================================
  // Accumulate queue
  // ====================================================================

  // One queue per lane, so that each entry has a single write source. Lane 0 marks the rows
  // that have a partner in lane 1, and the queues are read in turn to keep panel order. A
  // pair releases its credit only when both of its rows are sent, because the lane 1 queue
  // can hold one entry more than the lane 0 queue.
  localparam int ACCUM_W     = ROW_W + 32 + 3;
  localparam int LANE_DEPTH  = ACCUM_DEPTH / LANES;
  localparam int POINTER_W   = $clog2(LANE_DEPTH);

  logic [LANES-1:0]               accum_push;
  logic [LANES-1:0]               accum_take;
  logic [LANES-1:0][ACCUM_W-1:0]  accum_head;
  logic [LANES-1:0][POINTER_W:0]  accum_count;
  logic                           accum_lane;
  logic [ACCUM_W-1:0]             accum_next;
  logic                           accum_ready;
  logic                           accum_send;

  for (genvar l = 0; l < LANES; l++) begin : g_accum
    logic [ACCUM_W-1:0]   entry [LANE_DEPTH];
    logic [POINTER_W-1:0] write_pointer;
    logic [POINTER_W-1:0] read_pointer;

    assign accum_push[l] = result_valid[l] & ~result_tag[l][TAG_DIAGONAL] & result_tag[l][TAG_FINAL];
    assign accum_take[l] = accum_send & (accum_lane == l[0]);
    assign accum_head[l] = entry[read_pointer];

    // {partner, slot, poison, row, d}
    for (genvar place = 0; place < LANE_DEPTH; place++) begin : g_place
      logic               place_clk;
      logic [ACCUM_W-1:0] place_word;
      logic               place_open;

      assign place_open = (accum_push[l] & (write_pointer == place)) | gate_open;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (place_open),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always_ff @(posedge place_clk) begin
        place_word <= {(l == 0) & result_valid[1], result_tag[l][TAG_SLOT], result_poison[l],
                       result_tag[l][TAG_BANK_ROW +: ROW_W], result_value[l]};
      end

      assign entry[place] = place_word;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer  <= '0;
        read_pointer   <= '0;
        accum_count[l] <= '0;
      end else begin
        write_pointer  <= write_pointer + POINTER_W'(accum_push[l]);
        read_pointer   <= read_pointer + POINTER_W'(accum_take[l]);
        accum_count[l] <= accum_count[l] + (POINTER_W+1)'(accum_push[l]) - (POINTER_W+1)'(accum_take[l]);
      end
    end
  end

  assign accum_next  = accum_head[accum_lane];
  assign accum_pop   = (accum_take[0] & ~accum_next[ACCUM_W-1]) | accum_take[1];
  assign accum_ready = accum_count[accum_lane] != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accum_lane <= 1'b0;
    end else if (accum_send) begin
      accum_lane <= ~accum_lane & accum_next[ACCUM_W-1];
    end
  end

  // ====================================================================
  // Request queue
  // ====================================================================

  // Two registered entries drive the port. A new request enters on the registered count
  // alone, so req_ready reaches only the queue shift.
  logic [1:0]       out_count;
  logic [1:0]       out_op     [2];
  logic [ROW_W-1:0] out_row    [2];
  logic [31:0]      out_data   [2];
  logic [TAG_W-1:0] out_tag    [2];
  logic             out_err    [2];
  logic             out_pop;
  logic             out_push;
  logic [1:0]       new_op;
  logic [ROW_W-1:0] new_row;
  logic [31:0]      new_data;
  logic [TAG_W-1:0] new_tag;
  logic             new_err;
  logic [0:0]       out_place;

  assign out_pop  = req_valid & req_ready;
  assign out_push = (out_count != 2'd2) & (read_valid | (write_valid & ~port_needed) | accum_ready);

  // reads first, then write-backs, then accumulates
  always_comb begin
    read_taken  = 1'b0;
    write_taken = 1'b0;
    accum_send  = 1'b0;
    if (read_valid) begin
      new_op     = REQ_READ;
      new_row    = read_row;
      new_data   = 32'd0;
      new_tag    = {read_slot, read_column};
      new_err    = 1'b0;
      read_taken = out_count != 2'd2;
    end else if (write_valid && !port_needed) begin
      new_op      = REQ_WRITE;
      new_row     = write_row;
      new_data    = port_entry[31:0];
      new_tag     = {write_slot, write_column};
      new_err     = port_entry[32];
      write_taken = out_count != 2'd2;
    end else begin
      new_op     = REQ_ACCUM;
      new_row    = accum_next[32 +: ROW_W];
      new_data   = accum_next[31:0];
      new_tag    = {accum_next[ACCUM_W-2], 5'd0};
      new_err    = accum_next[ACCUM_W-3];
      accum_send = (out_count != 2'd2) & accum_ready;
    end
  end

  assign out_place = out_count[0] ^ out_pop;

  always_ff @(posedge clk) begin
    if (out_pop) begin
      out_op[0]   <= out_op[1];
      out_row[0]  <= out_row[1];
      out_data[0] <= out_data[1];
      out_tag[0]  <= out_tag[1];
      out_err[0]  <= out_err[1];
    end
    if (out_push) begin
      out_op[out_place]   <= new_op;
      out_row[out_place]  <= new_row;
      out_data[out_place] <= new_data;
      out_tag[out_place]  <= new_tag;
      out_err[out_place]  <= new_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count    <= '0;
      accept_valid <= 1'b0;
    end else begin
      out_count    <= out_count + {1'b0, out_push} - {1'b0, out_pop};
      accept_valid <= out_pop;
    end
  end

  always_ff @(posedge clk) begin
    accept_op   <= out_op[0];
    accept_slot <= out_tag[0][5];
  end

  assign req_valid = out_count != 2'd0;
  assign req_op    = out_op[0];
  assign req_row   = out_row[0];
  assign req_data  = out_data[0];
  assign req_tag   = out_tag[0];
  assign req_err   = out_err[0];

endmodule
