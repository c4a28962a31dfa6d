// ----------------------------------------------------------------------
// panel_buffer.sv
// Two panel slots, row-index map and panel loader
// ----------------------------------------------------------------------

module panel_buffer
  import sptrsv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // panel port
  input  logic         pnl_valid,
  output logic         pnl_ready,
  input  logic [127:0] pnl_data,
  input  logic         pnl_last,
  input  logic [1:0]   pnl_kind,

  // loader control
  input  logic         load_valid,
  input  logic         load_slot,
  output logic [1:0]   load_done,

  // solver reads, address in stage M, data in stage D
  input  logic         read_valid,
  input  logic         read_slot,
  input  logic [9:0]   read_value,
  output logic [31:0]  value_first,
  output logic [31:0]  value_second,
  input  logic         map_read,
  input  logic [7:0]   map_word,
  output logic [31:0]  map_data,

  // memory BIST
  input  logic         bist_active,
  input  logic [4:0]   bist_ce,
  input  logic         bist_we,
  input  logic [10:0]  bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [4:0]   bist_mismatch
);

  localparam int INDEX_DEPTH = 8;
  localparam int INDEX_ROWS  = 8;

  // ====================================================================
  // Clock gate
  // ====================================================================

  logic gated_clk;
  logic loader_active;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (loader_active | ~rst_n | bist_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ====================================================================
  // Panel input register
  // ====================================================================

  logic         input_valid;
  logic [127:0] input_data;
  logic         input_last;
  logic [1:0]   input_kind;
  logic         input_take;
  logic         input_used;
  logic         input_valid_next;

  assign input_take       = pnl_valid & pnl_ready;
  assign input_valid_next = input_take | (input_valid & ~input_used);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (input_take) begin
      input_data <= pnl_data;
      input_last <= pnl_last;
      input_kind <= pnl_kind;
    end
  end

  // ====================================================================
  // Loading order
  // ====================================================================

  // Slots are loaded in the order of their LOAD messages, so a second LOAD waits behind the
  // panel in progress.
  logic [1:0] order_count;
  logic [1:0] order_slot;
  logic       loading_slot;
  logic       input_value;
  logic       input_index;
  logic       input_end;
  logic [7:0] value_word;
  logic [4:0] index_beat;

  // A half-beat that arrives ahead of its LOAD waits in the input register.
  assign loading_slot = order_slot[0];
  assign input_used   = input_valid & (order_count != 2'd0);
  assign input_value  = input_used & (input_kind == PNL_VALUE);
  assign input_index  = input_used & (input_kind == PNL_INDEX);
  assign input_end    = input_used & input_last;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      order_count <= '0;
      value_word  <= '0;
      index_beat  <= '0;
    end else begin
      case ({load_valid, input_end})
        2'b10: begin
          order_count                <= order_count + 2'd1;
          order_slot[order_count[0]] <= load_slot;
        end
        2'b01: begin
          order_count   <= order_count - 2'd1;
          order_slot[0] <= order_slot[1];
        end
        2'b11: begin
          order_slot[0] <= (order_count == 2'd1) ? load_slot : order_slot[1];
          order_slot[1] <= load_slot;
        end
        default: begin
        end
      endcase

      if (input_end) begin
        value_word <= '0;
        index_beat <= '0;
      end else begin
        if (input_value) begin
          value_word <= value_word + 8'd1;
        end
        if (input_index) begin
          index_beat <= index_beat + 5'd1;
        end
      end
    end
  end

  // ====================================================================
  // Index queue
  // ====================================================================

  // A half-beat carries eight indices but the map takes two a cycle, so index half-beats
  // queue here while the value half-beats that follow go straight to the panel memories.
  logic [INDEX_ROWS*ROW_W-1:0] index_rows  [INDEX_DEPTH];
  logic                        index_slot  [INDEX_DEPTH];
  logic [4:0]                  index_place [INDEX_DEPTH];
  logic [2:0]                  index_write;
  logic [2:0]                  index_read;
  logic [3:0]                  index_count;
  logic [3:0]                  index_count_next;
  logic [1:0]                  index_part;
  logic [3:0]                  slot_entries [2];
  logic [1:0]                  load_pending;
  logic                        map_write;
  logic                        index_pop;
  logic [INDEX_ROWS*ROW_W-1:0] index_packed;

  for (genvar m = 0; m < INDEX_ROWS; m++) begin : g_index_pack
    assign index_packed[m*ROW_W +: ROW_W] = input_data[16*m +: ROW_W];
  end

  logic                        input_index_next;
  logic [1:0]                  order_count_next;

  assign input_index_next = input_take ? (pnl_kind == PNL_INDEX)
                                       : (input_valid & ~input_used & (input_kind == PNL_INDEX));
  assign order_count_next = order_count + {1'b0, load_valid} - {1'b0, input_end};
  assign map_write        = (index_count != 4'd0) & ~map_read;
  assign index_pop        = map_write & (index_part == 2'd3);
  assign index_count_next = index_count + {3'd0, input_index} - {3'd0, index_pop};

  // Each queue entry has its own clock gate in place of an enable multiplexer per bit.
  for (genvar entry = 0; entry < INDEX_DEPTH; entry++) begin : g_index_entry
    logic                        entry_clk;
    logic [INDEX_ROWS*ROW_W-1:0] entry_rows;
    logic                        entry_slot;
    logic [4:0]                  entry_place;
    logic                        entry_enable;

    assign entry_enable = (input_index & (index_write == entry)) | ~rst_n | bist_active;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_rows  <= index_packed;
      entry_slot  <= loading_slot;
      entry_place <= index_beat;
    end

    assign index_rows[entry]  = entry_rows;
    assign index_slot[entry]  = entry_slot;
    assign index_place[entry] = entry_place;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      index_write  <= '0;
      index_read   <= '0;
      index_count  <= '0;
      index_part   <= '0;
      load_pending <= '0;
      load_done    <= '0;
      pnl_ready    <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        slot_entries[s] <= '0;
      end
    end else begin
      index_count <= index_count_next;
      if (input_index) begin
        index_write <= index_write + 3'd1;
      end
      if (map_write) begin
        index_part <= index_part + 2'd1;
      end
      if (index_pop) begin
        index_read <= index_read + 3'd1;
      end

      for (int s = 0; s < 2; s++) begin
        slot_entries[s] <= slot_entries[s]
                         + {3'd0, input_index & (loading_slot == s[0])}
                         - {3'd0, index_pop & (index_slot[index_read] == s[0])};
      end

      // panel complete once its indices are in the map
      for (int s = 0; s < 2; s++) begin
        load_done[s] <= load_pending[s] & (slot_entries[s] == 4'd0);
        if (input_end && loading_slot == s[0]) begin
          load_pending[s] <= 1'b1;
        end else if (slot_entries[s] == 4'd0) begin
          load_pending[s] <= 1'b0;
        end
      end

      // Ready is registered, so it leaves room for the half-beat that may arrive while it is
      // high, and the input register must be free or about to be used.
      pnl_ready <= (index_count_next + {3'd0, input_index_next} < 4'(INDEX_DEPTH))
                 & (~input_valid_next | (order_count_next != 2'd0));
    end
  end

  assign loader_active = pnl_valid | input_valid | (index_count != 4'd0) | (|load_pending)
                       | (|load_done) | load_valid | read_valid;

  // ====================================================================
  // Panel memories
  // ====================================================================

  // Value v of a slot is in macro 2 * slot + v[1], word v / 4, half v[0]. Each half-beat fills
  // one word of both macros, and any two neighbouring values can be read in one cycle.
  logic [63:0] panel_rdata [4];
  logic [1:0]  read_select;
  logic        read_slot_data;
  logic [7:0]  read_word_high;
  logic [7:0]  read_word_low;

  assign read_word_high = read_value[9:2];
  assign read_word_low  = read_value[9:2] + {7'd0, read_value[1:0] == 2'd3};

  for (genvar m = 0; m < 4; m++) begin : g_panel
    logic        write_here;
    logic        read_here;
    logic        memory_ce;
    logic [7:0]  memory_addr;

    assign write_here  = input_value & (loading_slot == m[1]);
    assign read_here   = read_valid & (read_slot == m[1]);
    assign memory_ce   = write_here | read_here;
    assign memory_addr = write_here ? value_word : (m[0] ? read_word_high : read_word_low);

    sram_256x64 u_memory (
      .clk           (clk),
      .rst_n         (rst_n),
      .ce            (memory_ce),
      .we            (write_here),
      .addr          (memory_addr),
      .wdata         (input_data[64*m[0] +: 64]),
      .rdata         (panel_rdata[m]),
      .bist_active   (bist_active),
      .bist_ce       (bist_ce[m]),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_pattern  (bist_pattern),
      .bist_check    (bist_check),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[m])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      read_select    <= read_value[1:0];
      read_slot_data <= read_slot;
    end
  end

  // lane values
  logic [63:0] low_macro;
  logic [63:0] high_macro;

  assign low_macro  = panel_rdata[{read_slot_data, 1'b0}];
  assign high_macro = panel_rdata[{read_slot_data, 1'b1}];

  always_comb begin
    case (read_select)
      2'd0: begin
        value_first  = low_macro[31:0];
        value_second = low_macro[63:32];
      end
      2'd1: begin
        value_first  = low_macro[63:32];
        value_second = high_macro[31:0];
      end
      2'd2: begin
        value_first  = high_macro[31:0];
        value_second = high_macro[63:32];
      end
      default: begin
        value_first  = high_macro[63:32];
        value_second = low_macro[31:0];
      end
    endcase
  end

  // ====================================================================
  // Row-index map
  // ====================================================================

  // Slot s holds its indices in words 128 s to 128 s + 127, two to a word. Solver reads take
  // the port first because the index queue can wait.
  logic [INDEX_ROWS*ROW_W-1:0] drain_rows;
  logic [ROW_W-1:0]            drain_even;
  logic [ROW_W-1:0]            drain_odd;
  logic [7:0]                  map_addr;
  logic [31:0]                 map_wdata;

  assign drain_rows = index_rows[index_read];
  assign drain_even = drain_rows[(2*index_part)*ROW_W +: ROW_W];
  assign drain_odd  = drain_rows[(2*index_part+1)*ROW_W +: ROW_W];
  assign map_addr   = map_read ? map_word : {index_slot[index_read], index_place[index_read], index_part};
  assign map_wdata  = {{(16-ROW_W){1'b0}}, drain_odd, {(16-ROW_W){1'b0}}, drain_even};

  sram_256x32 u_index_map (
    .clk           (clk),
    .rst_n         (rst_n),
    .ce            (map_read | map_write),
    .we            (map_write),
    .addr          (map_addr),
    .wdata         (map_wdata),
    .rdata         (map_data),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce[4]),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[4])
  );

endmodule
