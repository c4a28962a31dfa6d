// ----------------------------------------------------------------------
// tap_controller.sv
// IEEE 1149.1 TAP with wrapper and BIST registers
// ----------------------------------------------------------------------

module tap_controller (
  // TAP pins
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // wrapper serial port, partition 0 first
  output logic        wrstn,
  output logic        selectwir,
  output logic        shiftwr,
  output logic        capturewr,
  output logic        updatewr,
  output logic        wsi,
  input  logic        wso,

  // memory BIST
  output logic        mbist_run,
  input  logic        mbist_done,
  input  logic [24:0] mbist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h0570_1001;

  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] WIR_SCAN     = 4'b0010;
  localparam logic [3:0] WBY_SCAN     = 4'b0011;
  localparam logic [3:0] MBIST_CTRL   = 4'b0100;
  localparam logic [3:0] MBIST_STATUS = 4'b0101;

  // ====================================================================
  // TAP state machine
  // ====================================================================

  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // wrapper reset
  // Driven from its own flop, so that the wrappers' asynchronous reset never sees a
  // decoding glitch of the state register.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      wrstn <= 1'b0;
    end else begin
      wrstn <= (next_state != TEST_LOGIC_RESET);
    end
  end

  // ====================================================================
  // Instruction register
  // ====================================================================

  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IDCODE;
    end else if (next_state == TEST_LOGIC_RESET) begin
      ir <= IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // ====================================================================
  // Data registers
  // ====================================================================

  // BYPASS, IDCODE, MBIST_CTRL and MBIST_STATUS share one shift register. Its length
  // follows the instruction, and bit 0 is always next on TDO.
  logic [31:0] dr_shift;
  logic        done_sync;

  sync_cell #(
    .WIDTH (1)
  ) u_done_sync (
    .clk (tck),
    .d   (mbist_done),
    .q   (done_sync)
  );

  // The fail bits are stable once done is set, so they are taken straight from the clk
  // domain and qualified by the synchronized done.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IDCODE:       dr_shift <= IDCODE_VALUE;
        MBIST_CTRL:   dr_shift <= {31'd0, mbist_run};
        MBIST_STATUS: dr_shift <= {6'd0, mbist_fail & {25{done_sync}}, done_sync};
        default:      dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IDCODE:       dr_shift        <= {tdi, dr_shift[31:1]};
        MBIST_STATUS: dr_shift[25:0]  <= {tdi, dr_shift[25:1]};
        default:      dr_shift[0]     <= tdi;
      endcase
    end
  end

  // BIST run request
  // Cleared at the edge that enters Test-Logic-Reset, like the instruction, so
  // that it is released with TCK stopped there.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run <= 1'b0;
    end else if (next_state == TEST_LOGIC_RESET) begin
      mbist_run <= 1'b0;
    end else if (state == UPDATE_DR && ir == MBIST_CTRL) begin
      mbist_run <= dr_shift[0];
    end
  end

  // ====================================================================
  // Wrapper serial port
  // ====================================================================

  logic wrapper_selected;

  assign wrapper_selected = (ir == WIR_SCAN) || (ir == WBY_SCAN);
  assign selectwir        = (ir == WIR_SCAN);
  assign capturewr        = wrapper_selected && (state == CAPTURE_DR);
  assign shiftwr          = wrapper_selected && (state == SHIFT_DR);
  assign updatewr         = wrapper_selected && (state == UPDATE_DR);
  assign wsi              = tdi;

  // ====================================================================
  // TDO
  // ====================================================================

  logic serial_out;

  assign serial_out = (state == SHIFT_IR)                     ? ir_shift[0] :
                      (state == SHIFT_DR && wrapper_selected) ? wso         :
                      (state == SHIFT_DR)                     ? dr_shift[0] :
                                                                1'b0;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= serial_out;
    end
  end

endmodule
