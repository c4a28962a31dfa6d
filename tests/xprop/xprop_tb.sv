// ----------------------------------------------------------------------
// xprop_tb.sv
// Four-state reset check of the block outputs
// ----------------------------------------------------------------------

module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ====================================================================
  // Settings
  // ====================================================================

  localparam int          RESET_CYCLES   = 16;
  localparam int          TAP_RESETS     = 2;
  localparam int          EFFECT_CYCLES  = 8;
  localparam int          PRESET_CYCLES  = 4;
  localparam int          EGRESS_TIMEOUT = 2000;
  localparam int          DRAIN_CYCLES   = 200;
  localparam logic [31:0] IDCODE         = 32'h0570_1001;

  // ====================================================================
  // Block
  // ====================================================================

  logic         clk;
  logic         rst_n;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tuser;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  sptrsv_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  // 1.111 ns split as 0.556 high and 0.555 low at 1 ps resolution
  initial begin
    clk = 1'b0;
    forever begin
      #0.555 clk = 1'b1;
      #0.556 clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    forever begin
      #20 tck = 1'b1;
      #20 tck = 1'b0;
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  int passed;
  int failed;

  task automatic report(input string name, input bit good, input string detail);
    if (good) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // Each output is sampled in the middle of every clk cycle from the
  // cycle in which the core reset has taken effect.
  localparam int SIGNALS = 6;

  string names [SIGNALS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
                             "m_axis_tuser", "tdo", "m_axis_tdata"};
  int    unknown_cycles [SIGNALS];
  real   first_unknown  [SIGNALS];
  int    checked_cycles;
  bit    checking;
  bit    in_reset;
  int    ready_in_reset;
  int    valid_in_reset;

  always @(negedge clk) begin
    if (checking) begin
      logic [SIGNALS-1:0] unknown;
      unknown[0] = $isunknown(s_axis_tready);
      unknown[1] = $isunknown(m_axis_tvalid);
      unknown[2] = $isunknown(m_axis_tlast);
      unknown[3] = $isunknown(m_axis_tuser);
      unknown[4] = $isunknown(tdo);
      unknown[5] = (m_axis_tvalid !== 1'b0) && $isunknown(m_axis_tdata);
      checked_cycles++;
      for (int i = 0; i < SIGNALS; i++) begin
        if (unknown[i]) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_cycles[i]++;
        end
      end
      if (in_reset && s_axis_tready !== 1'b0) begin
        ready_in_reset++;
      end
      if (in_reset && m_axis_tvalid !== 1'b0) begin
        valid_in_reset++;
      end
    end
  end

  // ====================================================================
  // TAP access
  // ====================================================================

  // TMS and TDI change on the falling edge, TDO is sampled on the rising one
  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  logic [31:0] idcode_read;
  bit          tap_done;

  task automatic read_idcode();
    logic unused;
    logic sampled;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, sampled);
      idcode_read[i] = sampled;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // ====================================================================
  // Stream access
  // ====================================================================

  task automatic send_beat(input logic [255:0] data, input logic last);
    @(negedge clk);
    s_axis_tdata  = data;
    s_axis_tvalid = 1'b1;
    s_axis_tlast  = last;
    @(posedge clk);
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  int egress_beats;
  int egress_last;

  always @(posedge clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      egress_beats++;
      if (m_axis_tlast === 1'b1) begin
        egress_last++;
      end
    end
  end

  // ====================================================================
  // Watchdog
  // ====================================================================

  localparam realtime WATCHDOG = 20us;

  initial begin
    #(WATCHDOG);
    report("watchdog", 1'b0, "sequence did not finish, the stream or the TAP hung");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    logic [255:0] values;

    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b1;
    tms           = 1'b1;
    tdi           = 1'b0;
    scan_in       = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    rst_n         = 1'b1;
    trst_n        = 1'b1;
    checking      = 1'b0;
    in_reset      = 1'b0;
    tap_done      = 1'b0;

    // The block starts with every register unknown. Both resets are
    // asserted together on a clk falling edge and held for exactly their
    // minimum lengths.
    repeat (PRESET_CYCLES) @(negedge clk);
    rst_n  = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #(TAP_RESETS * 40.0);
        trst_n = 1'b1;
      end
      begin
        repeat (EFFECT_CYCLES) @(negedge clk);
        checking = 1'b1;
        $display("reset in effect at %0d ps", longint'($realtime * 1000.0));
        in_reset = 1'b1;
        repeat (RESET_CYCLES - EFFECT_CYCLES) @(negedge clk);
        rst_n    = 1'b1;
        in_reset = 1'b0;
      end
    join

    // IDCODE read and one CONFIG packet, run at the same time
    fork
      begin
        read_idcode();
        tap_done = 1'b1;
      end
      begin
        repeat (2 * EFFECT_CYCLES) @(negedge clk);
        for (int m = 0; m < 8; m++) begin
          values[32*m +: 32] = 32'h3F80_0000 + 32'(m) * 32'h0080_0000;
        end
        send_beat(256'd4, 1'b0);
        send_beat(values, 1'b1);
        send_beat({222'd0, 16'd0, 14'd8, 4'd1}, 1'b1);
        for (int cycle = 0; cycle < EGRESS_TIMEOUT && egress_last == 0; cycle++) begin
          @(posedge clk);
        end
        repeat (DRAIN_CYCLES) @(posedge clk);
      end
    join
    @(negedge clk);
    checking = 1'b0;

    // results
    for (int i = 0; i < SIGNALS; i++) begin
      report({names[i], " known"}, unknown_cycles[i] == 0,
             $sformatf("unknown in %0d of %0d cycles, first at %0.3f ns", unknown_cycles[i], checked_cycles,
                       first_unknown[i]));
    end
    report("s_axis_tready low in reset", ready_in_reset == 0,
           $sformatf("not low in %0d cycles", ready_in_reset));
    report("m_axis_tvalid low in reset", valid_in_reset == 0,
           $sformatf("not low in %0d cycles", valid_in_reset));
    report("IDCODE read", tap_done && idcode_read === IDCODE,
           $sformatf("read %h, expected %h", idcode_read, IDCODE));
    report("egress beat", egress_beats == 1 && egress_last == 1,
           $sformatf("%0d beats, %0d with tlast", egress_beats, egress_last));
    $display("checked %0d cycles", checked_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
