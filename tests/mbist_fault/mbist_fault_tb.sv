// ----------------------------------------------------------------------
// mbist_fault_tb.sv
// Memory BIST run of the block through its TAP
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module mbist_fault_tb;

  localparam int CLK_HALF    = 556;
  localparam int TCK_HALF    = 20000;
  localparam int STATUS_BITS = 26;
  localparam int POLL_LIMIT  = 100;

  localparam logic [3:0] MBIST_CTRL   = 4'b0100;
  localparam logic [3:0] MBIST_STATUS = 4'b0101;

  // ====================================================================
  // Block under test
  // ====================================================================

  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tuser;
  logic         s_axis_tready;
  logic [39:0]  scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(TCK_HALF) tck = ~tck;

  sptrsv_engine u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (256'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_in       (40'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // ====================================================================
  // TAP access
  // ====================================================================

  // TMS and TDI change on the falling edge and TDO is sampled on the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic load_instruction(input logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic scan_data(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // ====================================================================
  // BIST run
  // ====================================================================

  logic [31:0] status;
  logic [31:0] unused_capture;
  int          polls;

  initial begin
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, unused_capture[0]);
    tap_step(1'b0, 1'b0, unused_capture[0]);

    // start every engine
    load_instruction(MBIST_CTRL);
    scan_data(1, 32'd1, unused_capture);

    // poll until done
    load_instruction(MBIST_STATUS);
    polls = 0;
    do begin
      scan_data(STATUS_BITS, 32'd0, status);
      polls++;
    end while (!status[0] && polls < POLL_LIMIT);
    $display("MBIST_STATUS %07x polls %0d time_ns %0d", status, polls, $time / 1000);

    // clear the request, status must read as not done
    load_instruction(MBIST_CTRL);
    scan_data(1, 32'd0, unused_capture);
    repeat (10) @(posedge clk);
    load_instruction(MBIST_STATUS);
    scan_data(STATUS_BITS, 32'd0, status);
    $display("MBIST_STATUS_CLEARED %07x", status);
    $finish;
  end

endmodule
