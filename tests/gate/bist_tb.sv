// ----------------------------------------------------------------------
// bist_tb.sv
// Memory BIST through the TAP on the block netlist
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module bist_tb;

  localparam real TCK_PERIOD_NS = 40.0;
  localparam real TCK_OFFSET_NS = 13.37;
  localparam real TCK_SETTLE_NS = 2.0;
  localparam int  POLL_LIMIT    = 12;

  localparam logic [31:0] IDCODE_VALUE    = 32'h0570_1001;
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0100;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0101;

  // ====================================================================
  // Clocks and ports
  // ====================================================================

  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tuser;
  logic [39:0]  scan_out;
  longint       cycle = 0;

  // Halves of 555 ps and 556 ps give the core period of 1.111 ns exactly
  always begin
    #0.555;
    clk = 1'b1;
    cycle++;
    #0.556;
    clk = 1'b0;
  end

  // tck runs free of clk, from an offset that is no multiple of its period
  initial begin
    #(TCK_OFFSET_NS);
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = ~tck;
    end
  end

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
  // Checking
  // ====================================================================

  int errors = 0;

  task automatic mismatch(input string text);
    $display("MISMATCH at %0.3f ns: %s", $realtime, text);
    errors++;
  endtask

  // ====================================================================
  // TAP driver
  // ====================================================================

  // One tck cycle: tms and tdi change just after the falling edge, tdo
  // is taken on the rising edge.
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    #(TCK_SETTLE_NS);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    for (int index = 0; index < count; index++) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_logic_reset();
    logic unused;
    for (int index = 0; index < 5; index++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int length,
                           input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      logic out;
      tap_step(index == length - 1, data_in[index], out);
      data_out[index] = out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    tap_shift(1'b1, 4, {60'd0, code}, out);
    captured = out[3:0];
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_shift(1'b0, length, data_in, data_out);
  endtask

  task automatic read_status(output logic [25:0] status);
    logic [3:0]  captured;
    logic [63:0] out;
    tap_instruction(IR_MBIST_STATUS, captured);
    tap_data(26, 64'd0, out);
    status = out[25:0];
  endtask

  task automatic bist_request(input logic run);
    logic [3:0]  captured;
    logic [63:0] out;
    tap_instruction(IR_MBIST_CTRL, captured);
    tap_data(1, {63'd0, run}, out);
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    logic [25:0] expected;
    logic [25:0] status;
    logic [25:0] first;
    logic [3:0]  captured;
    logic [63:0] out;
    int          polls;

    if (!$value$plusargs("expected_fail=%h", expected)) begin
      expected = '0;
    end

    // both resets at their minimum length
    fork
      begin
        repeat (16) @(posedge clk);
        #(0.3);
        rst_n = 1'b1;
      end
      begin
        #(2 * TCK_PERIOD_NS);
        trst_n = 1'b1;
        tap_logic_reset();
      end
    join
    repeat (10) @(posedge clk);

    tap_instruction(IR_IDCODE, captured);
    tap_data(32, 64'd0, out);
    if (captured !== 4'b0001) mismatch($sformatf("IR capture %04b, expected 0001", captured));
    if (out[31:0] !== IDCODE_VALUE) mismatch($sformatf("IDCODE %08h, expected %08h", out[31:0], IDCODE_VALUE));

    read_status(status);
    if (status[0] !== 1'b0) mismatch($sformatf("MBIST done before a run: status %07h", status));

    bist_request(1'b1);
    polls = 0;
    do begin
      repeat (100) @(negedge tck);
      read_status(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < POLL_LIMIT);
    $display("MBIST_STATUS %07h polls %0d cycle %0d", status, polls, cycle);
    if (status[0] !== 1'b1) mismatch("MBIST not done within the poll limit");
    if (status[25:1] !== expected[25:1]) begin
      mismatch($sformatf("MBIST fail bits %07h, expected %07h", {status[25:1], 1'b0}, {expected[25:1], 1'b0}));
    end

    first = status;
    read_status(status);
    if (status !== first) mismatch($sformatf("MBIST status did not stay at %07h: %07h", first, status));

    bist_request(1'b0);
    tap_idle(2);
    read_status(status);
    $display("MBIST_STATUS_CLEARED %07h", status);
    if (status[0] !== 1'b0) mismatch($sformatf("MBIST done after the request was cleared: %07h", status));

    if (errors > 0) begin
      $display("BIST FAIL %0d mismatches", errors);
    end else begin
      $display("BIST PASS");
    end
    $finish;
  end

  // whole-run watchdog
  initial begin
    #(150_000.0);
    $display("BIST FAIL watchdog: run not finished after 150 us (cycle %0d)", cycle);
    $finish;
  end

endmodule
