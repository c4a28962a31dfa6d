// ----------------------------------------------------------------------
// sptrsv_engine.sv
// Stand-in top whose egress beat count has no reset
// ----------------------------------------------------------------------

module sptrsv_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tuser,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // ====================================================================
  // Egress
  // ====================================================================

  logic config_taken;

  assign config_taken = s_axis_tvalid && s_axis_tready && s_axis_tlast && s_axis_tdata[3:0] == 4'd1;

  always_ff @(posedge clk) begin
    s_axis_tready <= rst_n;
  end

  // beat count kept without a reset
  logic [1:0] beats_left;

  always_ff @(posedge clk) begin
    if (config_taken) begin
      beats_left <= 2'd1;
    end else if (m_axis_tvalid && m_axis_tready) begin
      beats_left <= beats_left - 2'd1;
    end
  end

  assign m_axis_tvalid = beats_left != 2'd0;

  // egress data clocked only while a beat is offered
  logic         data_clk;
  logic [255:0] egress_data;

  ICGx1_ASAP7_75t_L u_data_gate (
    .CLK  (clk),
    .ENA  (config_taken | m_axis_tvalid),
    .SE   (scan_en),
    .GCLK (data_clk)
  );

  always_ff @(posedge data_clk) begin
    egress_data <= s_axis_tdata;
  end

  assign m_axis_tdata = egress_data;
  assign m_axis_tlast = 1'b1;
  assign m_axis_tuser = 8'd0;
  assign scan_out     = scan_in;

  // ====================================================================
  // IDCODE only TAP
  // ====================================================================

  localparam logic [3:0] RESET   = 4'd0;
  localparam logic [3:0] IDLE    = 4'd1;
  localparam logic [3:0] SELECT  = 4'd2;
  localparam logic [3:0] CAPTURE = 4'd3;
  localparam logic [3:0] SHIFT   = 4'd4;
  localparam logic [3:0] EXIT    = 4'd5;
  localparam logic [3:0] UPDATE  = 4'd6;

  logic [3:0]  state;
  logic [31:0] idcode;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      case (state)
        RESET:   state <= tms ? RESET : IDLE;
        IDLE:    state <= tms ? SELECT : IDLE;
        SELECT:  state <= tms ? RESET : CAPTURE;
        CAPTURE: state <= tms ? EXIT : SHIFT;
        SHIFT:   state <= tms ? EXIT : SHIFT;
        EXIT:    state <= tms ? UPDATE : SHIFT;
        default: state <= tms ? SELECT : IDLE;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode <= 32'h0570_1001;
    end else if (state == CAPTURE) begin
      idcode <= 32'h0570_1001;
    end else if (state == SHIFT) begin
      idcode <= {tdi, idcode[31:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= (state == SHIFT) & idcode[0];
    end
  end

endmodule
