// ----------------------------------------------------------------------
// mbist_controller.sv
// March C- memory BIST engine
// ----------------------------------------------------------------------

module mbist_controller #(
  parameter int                  MACROS     = 5,
  parameter int                  ADDR_WIDTH = 11,
  parameter logic [4*MACROS-1:0] DEPTH_LOG2 = {MACROS{4'(ADDR_WIDTH)}}
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // run control
  input  logic                  start,
  output logic                  done,
  output logic [MACROS-1:0]     fail,
  output logic                  bist_active,

  // macro wrapper port
  output logic [MACROS-1:0]     bist_ce,
  output logic                  bist_we,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic                  bist_pattern,
  output logic                  bist_check,
  output logic                  bist_expect,
  input  logic [MACROS-1:0]     bist_mismatch
);

  // ====================================================================
  // Run state
  // ====================================================================

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FLUSH,
    FINISHED
  } state_t;

  state_t                  state;
  logic                    start_seen;
  logic [2:0]              element;
  logic                    phase;
  logic [ADDR_WIDTH-1:0]   address;
  logic [1:0]              flush_count;

  // Tracks start also during reset, so that a request held high through a core reset does
  // not restart the run. The request has to be cleared and set again.
  always_ff @(posedge clk) begin
    start_seen <= start;
  end

  // ====================================================================
  // March C- sequence
  // ====================================================================

  // element 0: up w0
  // element 1: up r0 w1
  // element 2: up r1 w0
  // element 3: down r0 w1
  // element 4: down r1 w0
  // element 5: up r0
  logic                    op_read;
  logic                    op_value;
  logic                    two_ops;
  logic                    descending;
  logic                    last_address;
  logic                    turn;

  assign two_ops      = (element != 3'd0) && (element != 3'd5);
  assign op_read      = (element != 3'd0) && !phase;
  assign op_value     = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == '0) : (&address);

  // The address stays put where the direction turns (after elements 2 and 4), and wraps
  // around elsewhere.
  assign turn         = (element == 3'd2) || (element == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      state       <= IDLE;
      element     <= 3'd0;
      phase       <= 1'b0;
      address     <= '0;
      flush_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (!start_seen) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == 3'd5) begin
              state <= FLUSH;
            end else begin
              element <= element + 3'd1;
              if (!turn) begin
                address <= descending ? address - 1'b1 : address + 1'b1;
              end
            end
          end
        end

        FLUSH: begin
          flush_count <= flush_count + 2'd1;
          if (flush_count == 2'd2) begin
            state <= FINISHED;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // ====================================================================
  // Macro port registers
  // ====================================================================

  logic [MACROS-1:0]       in_range;
  logic                    read_issued;
  logic [MACROS-1:0]       read_mask;
  logic [MACROS-1:0]       check_mask;

  // macros shallower than the sweep
  // DEPTH_LOG2 is a flat vector of 4-bit fields, macro 0 in the lowest field, because Icarus
  // does not take packed array parameters.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      in_range[m] = ((address >> DEPTH_LOG2[4*m +: 4]) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !start || state != RUN) begin
      bist_ce      <= '0;
      bist_we      <= 1'b0;
      bist_addr    <= '0;
      bist_pattern <= 1'b0;
      read_issued  <= 1'b0;
    end else begin
      bist_ce      <= in_range;
      bist_we      <= !op_read;
      bist_addr    <= address;
      bist_pattern <= op_value;
      read_issued  <= op_read;
    end
  end

  // ====================================================================
  // Compare and fail flags
  // ====================================================================

  // The wrapper's mismatch is registered, so the per-macro mask trails the check strobe by
  // one cycle. The mask also keeps a macro disabled above its depth from failing.
  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      bist_check  <= 1'b0;
      bist_expect <= 1'b0;
      read_mask   <= '0;
      check_mask  <= '0;
      fail        <= '0;
    end else begin
      bist_check  <= read_issued;
      bist_expect <= bist_pattern;
      read_mask   <= bist_ce & {MACROS{read_issued}};
      check_mask  <= read_mask;
      fail        <= fail | (bist_mismatch & check_mask);
    end
  end

  // bist_active drops in the cycle in which start falls, so that the macros return to
  // functional use one cycle ahead of the registered sequencer.
  logic running;

  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      done    <= 1'b0;
      running <= 1'b0;
    end else begin
      done    <= (state == FLUSH && flush_count == 2'd2) || done;
      running <= running || (state == IDLE && !start_seen);
    end
  end

  assign bist_active = running & start;

endmodule
