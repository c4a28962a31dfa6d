// ----------------------------------------------------------------------
// sptrsv_tb.sv
// Self-checking top-level testbench of sptrsv_engine
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module sptrsv_tb;

  // ====================================================================
  // Run options
  // ====================================================================

  string       test_name;
  string       case_path;
  int unsigned seed;
  real         period_ns;
  int          gap_percent;
  int          ready_percent;
  int          stall_cycles;

  localparam real TCK_PERIOD_NS = 40.0;
  localparam real TCK_OFFSET_NS = 13.37;
  localparam real TCK_SETTLE_NS = 2.0;
  localparam int  IMAGE_DEPTH   = 16384;
  localparam int  MAX_SECTIONS  = 16;

  localparam logic [31:0] IDCODE_VALUE  = 32'h0570_1001;
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_WIR_SCAN     = 4'b0010;
  localparam logic [3:0]  IR_WBY_SCAN     = 4'b0011;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0100;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [11:0] WIR_PATTERN     = 12'b000_001_010_000;
  localparam logic [11:0] WIR_INTEST_ALL  = 12'h249;
  localparam logic [3:0]  IR_LIST [3]     = '{IR_BYPASS, 4'b0110, 4'b1001};

  // record kinds and flags of the case files
  localparam logic [3:0] RECORD_INGRESS = 4'd1;
  localparam logic [3:0] RECORD_EGRESS  = 4'd2;
  localparam logic [3:0] RECORD_SECTION = 4'd3;
  localparam logic [3:0] RECORD_END     = 4'd15;

  // ====================================================================
  // Clocks and ports
  // ====================================================================

  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         trst_n = 1'b0;

  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tuser;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic [39:0]  scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
  end

  always begin
    #(period_ns / 2.0);
    clk = ~clk;
  end

  // tck runs free of clk, from an offset that is no multiple of its period.
  // While tck_stopped is set it stays low and keeps its phase.
  bit tck_stopped = 1'b0;

  initial begin
    #(TCK_OFFSET_NS);
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = !tck && !tck_stopped;
    end
  end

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
    .scan_in       (40'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // ====================================================================
  // Verdict
  // ====================================================================

  int errors = 0;
  longint unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // $finish ends the run at the end of the time step, so the flag keeps
  // other processes from printing a verdict after it
  bit finished = 1'b0;

  task automatic fail(input string reason);
    if (!finished) begin
      $display("BENCH FAIL %s", reason);
    end
    finished = 1'b1;
    $finish;
  endtask

  task automatic mismatch(input string detail);
    errors++;
    $display("MISMATCH %s", detail);
    if (errors >= 12) begin
      fail("too many mismatches, first one above");
    end
  endtask

  // xorshift, one state per stream so that runs repeat exactly for a seed
  int unsigned random_state [2] = '{32'h2545_f491, 32'h9e37_79b9};

  function automatic int unsigned next_random(input int stream);
    random_state[stream] ^= random_state[stream] << 13;
    random_state[stream] ^= random_state[stream] >> 17;
    random_state[stream] ^= random_state[stream] << 5;
    return random_state[stream];
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return (next_random(stream) % 100) < percent;
  endfunction

  // ====================================================================
  // Case image
  // ====================================================================

  logic [319:0] image [IMAGE_DEPTH];
  int           records;
  int           section_count;
  int           section_first [MAX_SECTIONS];
  int           section_end   [MAX_SECTIONS];

  function automatic logic [3:0] record_kind(input int index);
    return image[index][319:316];
  endfunction

  task automatic load_case(input string name);
    case_path = {"tests/cases/", name, ".hex"};
    void'($value$plusargs("case_file=%s", case_path));
    for (int index = 0; index < IMAGE_DEPTH; index++) begin
      image[index] = {4'hF, 316'd0};
    end
    $readmemh(case_path, image);
    records = 0;
    section_count = 0;
    section_first[0] = 0;
    while (records < IMAGE_DEPTH && record_kind(records) != RECORD_END) begin
      if (record_kind(records) == RECORD_SECTION) begin
        section_end[section_count] = records;
        section_count++;
        section_first[section_count] = records + 1;
      end
      records++;
    end
    if (records == 0 || records == IMAGE_DEPTH) begin
      fail({"cannot read case file ", case_path});
    end
    $display("case %s: %0d records in %0d sections", case_path, records, section_count);
  endtask

  // ====================================================================
  // Stream state shared by the drivers and monitors
  // ====================================================================

  bit              ingress_abort = 1'b0;
  bit              hold_ready_low = 1'b0;
  longint unsigned hold_from_cycle;
  longint unsigned last_progress_cycle = 0;
  int              beats_in = 0;
  int              ingress_record = 0;
  int              beats_out = 0;
  bit              watch_progress = 1'b0;

  // sustained workload window
  bit              window_open = 1'b0;
  bit              window_done = 1'b0;
  longint unsigned window_first_cycle;
  longint unsigned window_last_cycle;
  longint unsigned window_fmas = 0;
  longint unsigned window_valid_cycles = 0;
  longint unsigned window_ready_cycles = 0;

  // ====================================================================
  // Ingress driver
  // ====================================================================

  // Inputs change a fifth of a period after the rising edge. Verilator
  // lets a block clocked on an edge see a nonblocking update that a task
  // makes at that same edge, so driving on the edge would race the DUT.
  task automatic settle();
    #(period_ns * 0.2);
  endtask

  // Offer one beat and wait for it to be taken. Returns 0 if a reset
  // cut the transfer off.
  task automatic send_beat(input logic [255:0] data, input logic last, output bit taken);
    settle();
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    taken = 1'b0;
    forever begin
      @(posedge clk);
      if (ingress_abort) begin
        settle();
        s_axis_tvalid = 1'b0;
        return;
      end
      if (s_axis_tvalid && s_axis_tready) begin
        break;
      end
    end
    taken = 1'b1;
    beats_in++;
    last_progress_cycle = cycle;
  endtask

  task automatic play_ingress(input int first, input int stop, output bit complete);
    bit taken;
    int gap;
    complete = 1'b0;
    for (int index = first; index < stop; index++) begin
      logic [63:0]  control;
      logic [255:0] data;
      control = image[index][319:256];
      data = image[index][255:0];
      if (control[63:60] != RECORD_INGRESS) begin
        continue;
      end

      // file and random gaps
      gap = int'(control[15:0]);
      while (gap_percent > 0 && chance(0, gap_percent)) begin
        gap++;
      end
      if (gap > 0) begin
        settle();
        s_axis_tvalid = 1'b0;
        repeat (gap) @(posedge clk);
      end
      if (ingress_abort) begin
        return;
      end

      ingress_record = index;
      send_beat(data, control[32], taken);
      if (!taken) begin
        return;
      end

      // sustained workload window, counted at panel header beats
      if (control[35]) begin
        if (!window_open && !window_done) begin
          window_open = 1'b1;
          window_first_cycle = cycle;
        end else if (window_open) begin
          window_open = 1'b0;
          window_done = 1'b1;
          window_last_cycle = cycle;
        end
      end
      if (window_open && control[34]) begin
        window_fmas += 64'(control[47:36]);
      end

      // the solve's last panel: s_axis_tready must now stay low
      if (control[33]) begin
        hold_ready_low = 1'b1;
        hold_from_cycle = cycle;
      end
    end
    settle();
    s_axis_tvalid = 1'b0;
    complete = 1'b1;
  endtask

  // ====================================================================
  // Egress checker
  // ====================================================================

  // Rows with several contributors in one level may differ in the last
  // bits. A bound of 2^-18 (1 + |x|) is far above that reordering error
  // and far below the effect of a lost or repeated update.
  localparam real TOLERANCE = 1.0 / 262144.0;

  function automatic real fp32_value(input logic [31:0] bits);
    real magnitude;
    int  exponent;
    if (bits[30:23] == 8'd0) begin
      return 0.0;
    end
    magnitude = real'({1'b1, bits[22:0]});
    exponent = int'(bits[30:23]) - 150;
    for (; exponent > 0; exponent--) magnitude = magnitude * 2.0;
    for (; exponent < 0; exponent++) magnitude = magnitude / 2.0;
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic bit within_tolerance(input logic [31:0] expected, input logic [31:0] seen);
    real difference;
    real scale;
    if (expected == seen) begin
      return 1'b1;
    end
    if (expected[30:23] == 8'hFF || seen[30:23] == 8'hFF) begin
      return 1'b0;
    end
    difference = fp32_value(expected) - fp32_value(seen);
    scale = fp32_value(expected);
    if (difference < 0.0) difference = -difference;
    if (scale < 0.0) scale = -scale;
    return difference <= TOLERANCE * (1.0 + scale);
  endfunction

  task automatic check_beat(input int index, input int beat);
    logic [63:0]  control;
    logic [255:0] expected;
    control = image[index][319:256];
    expected = image[index][255:0];
    if (m_axis_tlast !== control[32]) begin
      mismatch($sformatf("egress beat %0d (record %0d): tlast expected %0d, seen %0d",
                         beat, index, control[32], m_axis_tlast));
    end
    for (int m = 0; m < 8; m++) begin
      logic [1:0]  mode;
      logic [31:0] want;
      logic [31:0] seen;
      mode = control[2 * m +: 2];
      want = expected[32 * m +: 32];
      seen = m_axis_tdata[32 * m +: 32];
      if (mode != 2'd3 && m_axis_tuser[m] !== control[40 + m]) begin
        mismatch($sformatf("egress beat %0d value %0d (row %0d, record %0d): tuser expected %0d, seen %0d",
                           beat, m, 8 * beat + m, index, control[40 + m], m_axis_tuser[m]));
      end
      if ((mode == 2'd0 && seen !== want) ||
          (mode == 2'd1 && !within_tolerance(want, seen))) begin
        mismatch($sformatf("egress beat %0d value %0d (row %0d, record %0d): x expected %08h, seen %08h%s",
                           beat, m, 8 * beat + m, index, want, seen,
                           mode == 2'd1 ? " (beyond tolerance)" : ""));
      end
    end
  endtask

  // Take and check every egress record in [first, stop). Beat numbers
  // restart after each tlast.
  task automatic check_egress(input int first, input int stop);
    int beat = 0;
    for (int index = first; index < stop; index++) begin
      if (image[index][319:316] != RECORD_EGRESS) begin
        continue;
      end

      // stall at the first beat of every solve
      if (beat == 0 && stall_cycles > 0) begin
        settle();
        m_axis_tready = 1'b0;
        do @(posedge clk); while (!m_axis_tvalid);
        repeat (stall_cycles) @(posedge clk);
      end

      settle();
      m_axis_tready = chance(1, ready_percent);
      forever begin
        @(posedge clk);
        if (m_axis_tvalid && m_axis_tready) begin
          break;
        end
        settle();
        m_axis_tready = chance(1, ready_percent);
      end
      check_beat(index, beat);
      beats_out++;
      last_progress_cycle = cycle;
      if (m_axis_tlast) begin
        hold_ready_low = 1'b0;
        beat = 0;
      end else begin
        beat++;
      end
    end
    settle();
    m_axis_tready = 1'b0;
  endtask

  // ====================================================================
  // Port monitors
  // ====================================================================

  logic         egress_pending = 1'b0;
  logic [264:0] egress_held;

  always @(posedge clk) begin
    // egress holds its beat until taken
    if (rst_n && egress_pending &&
        (!m_axis_tvalid || {m_axis_tdata, m_axis_tuser, m_axis_tlast} !== egress_held)) begin
      mismatch($sformatf("cycle %0d: m_axis_tvalid %0d, egress beat %0h/%02h/%0d changed before it was taken",
                         cycle, m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast));
    end
    egress_pending <= m_axis_tvalid && !m_axis_tready;
    egress_held <= {m_axis_tdata, m_axis_tuser, m_axis_tlast};

    // ingress closed from the last panel to the last egress beat
    if (hold_ready_low && cycle > hold_from_cycle && s_axis_tready &&
        !(m_axis_tvalid && m_axis_tready && m_axis_tlast)) begin
      mismatch($sformatf("s_axis_tready high at cycle %0d, after the last panel of a solve and before its last egress beat",
                         cycle));
      hold_ready_low = 1'b0;
    end

    // sustained workload ready ratio
    if (window_open && s_axis_tvalid) begin
      window_valid_cycles++;
      if (s_axis_tready) begin
        window_ready_cycles++;
      end
    end

    // progress watchdog
    if (watch_progress && cycle - last_progress_cycle > 20000) begin
      fail($sformatf("no stream progress for 20000 cycles (ingress beats %0d, egress beats %0d, ingress record %0d)",
                     beats_in, beats_out, ingress_record));
    end
  end

  // ====================================================================
  // Resets
  // ====================================================================

  logic            core_reset_checked = 1'b0;
  longint unsigned release_cycle;
  bit              first_beat_timed = 1'b0;

  // Hold rst_n low for the given clk cycles, starting off the clock edge
  // because the pin is asynchronous.
  task automatic core_reset(input int cycles);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    core_reset_checked = 1'b1;
    repeat (cycles - 8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_reset_checked = 1'b0;
    release_cycle = cycle;
  endtask

  // A beat held through a core reset must be taken by the 9th clk edge
  // after rst_n rises, the first edge after the reset has ended. Ready at
  // once is assumed of an idle engine that waits for a configuration
  // packet.
  always @(posedge clk) begin
    if (first_beat_timed && rst_n && s_axis_tvalid && s_axis_tready) begin
      $display("first beat after a core reset taken on clk edge %0d after rst_n rose", cycle - release_cycle + 1);
      if (cycle - release_cycle + 1 > 9) begin
        mismatch($sformatf("first beat after a core reset taken on clk edge %0d after rst_n rose, expected 9 at most",
                           cycle - release_cycle + 1));
      end
      first_beat_timed <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (core_reset_checked && (s_axis_tready || m_axis_tvalid)) begin
      mismatch($sformatf("s_axis_tready %0d and m_axis_tvalid %0d at cycle %0d, 8 or more cycles into a core reset",
                         s_axis_tready, m_axis_tvalid, cycle));
    end
  end

  task automatic tap_reset_pin(input int periods);
    @(negedge tck);
    #(TCK_PERIOD_NS * 0.2);
    trst_n = 1'b0;
    tms = 1'b0;
    #(TCK_PERIOD_NS * periods);
    trst_n = 1'b1;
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

  // From Run-Test/Idle to Run-Test/Idle through Pause, with the first
  // split bits shifted before it. A split of 0 goes from Capture straight
  // to Exit1, and a split of length from Exit2 straight to Update.
  task automatic tap_shift_paused(input bit instruction, input int length, input int split,
                                  input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    data_out = '0;
    tap_step(split == 0, 1'b0, unused);
    for (int index = 0; index < split; index++) begin
      logic out;
      tap_step(index == split - 1, data_in[index], out);
      data_out[index] = out;
    end

    // Exit1, three cycles in Pause, Exit2
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);

    if (split < length) begin
      tap_step(1'b0, 1'b0, unused);
      for (int index = split; index < length; index++) begin
        logic out;
        tap_step(index == length - 1, data_in[index], out);
        data_out[index] = out;
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic check_idcode(input string when);
    logic [3:0]  captured;
    logic [63:0] out;
    tap_instruction(IR_IDCODE, captured);
    tap_data(32, 64'd0, out);
    if (captured !== 4'b0001) begin
      mismatch($sformatf("%s: IR capture %04b, expected 0001", when, captured));
    end
    if (out[31:0] !== IDCODE_VALUE) begin
      mismatch($sformatf("%s: IDCODE %08h, expected %08h", when, out[31:0], IDCODE_VALUE));
    end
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
  // Stuck memory cell
  // ====================================================================

  // Macro instance of each MBIST_STATUS fail bit, bit 1 first
  function automatic string macro_instance(input int index);
    if (index < 20 && index % 5 == 4) begin
      return $sformatf("u_part%0d.u_panel_buffer.u_index_map.u_macro", index / 5);
    end else if (index < 20) begin
      return $sformatf("u_part%0d.u_panel_buffer.g_panel[%0d].u_memory.u_macro", index / 5, index % 5);
    end else if (index < 24) begin
      return $sformatf("u_bank%0d.u_sram.u_macro", index - 20);
    end
    return "u_dispatcher.u_table.u_macro";
  endfunction

  // The memory models take a stuck-at cell from +fault_macro, and the
  // panel memory models a coupling cell from +coupling_macro, each named
  // by the end of the macro's instance path. The same suffixes give the
  // fail bits that the BIST must report.
  logic [25:1] expected_fail = '0;

  task automatic find_fault();
    string suffix;
    if ($value$plusargs("fault_macro=%s", suffix)) begin
      mark_faulty(suffix, "stuck");
    end
    if ($value$plusargs("coupling_macro=%s", suffix)) begin
      mark_faulty(suffix, "coupling");
    end
  endtask

  task automatic mark_faulty(input string suffix, input string kind);
    string path;
    bit    found = 1'b0;
    for (int index = 0; index < 25; index++) begin
      path = {"sptrsv_tb.dut.", macro_instance(index)};
      if (suffix.len() > 0 && suffix.len() <= path.len() &&
          path.substr(path.len() - suffix.len(), path.len() - 1) == suffix) begin
        expected_fail[index + 1] = 1'b1;
        found = 1'b1;
        $display("%s cell in %s, MBIST_STATUS bit %0d", kind, path, index + 1);
      end
    end
    if (!found) begin
      fail({"the ", kind, " cell's macro names no macro: ", suffix});
    end
  endtask

  // ====================================================================
  // Procedures
  // ====================================================================

  // Power-up: both resets together at their minimum length, from
  // whatever state the simulator starts in
  task automatic power_up();
    fork
      begin
        repeat (16) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
      begin
        #(2 * TCK_PERIOD_NS);
        trst_n = 1'b1;
        tap_logic_reset();
      end
    join
    repeat (10) @(posedge clk);
  endtask

  // Play sections [first, stop) as one continuous stream and check it
  task automatic play(input int first_section, input int stop_section);
    bit complete;
    int first;
    int stop;
    first = section_first[first_section];
    stop = section_end[stop_section - 1];
    watch_progress = 1'b1;
    last_progress_cycle = cycle;
    fork
      play_ingress(first, stop, complete);
      check_egress(first, stop);
    join
    watch_progress = 1'b0;
    quiet_egress(40);
  endtask

  task automatic quiet_egress(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (m_axis_tvalid) begin
        mismatch($sformatf("m_axis_tvalid at cycle %0d with no egress beat expected", cycle));
        return;
      end
    end
  endtask

  // Offer a section and cut it off with a reset after the given beats
  task automatic play_cut(input int section, input int beats, input bit core, input bit tap);
    bit complete;
    int target;
    target = beats_in + beats;
    ingress_abort = 1'b0;
    fork
      play_ingress(section_first[section], section_end[section], complete);
      begin
        wait (beats_in >= target);
        ingress_abort = 1'b1;
        fork
          if (core) core_reset(16);
          if (tap) tap_reset_pin(2);
        join
      end
    join
    ingress_abort = 1'b0;
    hold_ready_low = 1'b0;
    if (complete) begin
      fail($sformatf("section %0d ended before its reset", section));
    end
  endtask

  // ====================================================================
  // Idle window
  // ====================================================================

  localparam int IDLE_SETTLE_CYCLES = 16;
  localparam int IDLE_WINDOW_CYCLES = 32;

  bit idle_window = 1'b0;
  int idle_windows = 0;

  // The engine must be idle in functional mode: every beat taken and
  // sent, no BIST request and every WIR in WS_BYPASS. At the ports no
  // egress beat may then be offered.
  task automatic check_idle(input string when);
    repeat (IDLE_SETTLE_CYCLES) @(posedge clk);
    settle();
    idle_window = 1'b1;
    repeat (IDLE_WINDOW_CYCLES) begin
      @(posedge clk);
      if (m_axis_tvalid !== 1'b0) begin
        mismatch($sformatf("%s: m_axis_tvalid %b at cycle %0d of an idle engine", when, m_axis_tvalid, cycle));
      end
    end
    settle();
    idle_window = 1'b0;
    idle_windows++;
    $display("idle window %0d, %s: %0d cycles", idle_windows, when, IDLE_WINDOW_CYCLES);
  endtask

  // ====================================================================
  // Directed solves
  // ====================================================================

  // Small solves built here instead of read from a case file, for
  // operands and port timing that the random cases seldom reach
  logic [255:0]    directed_data [$];
  logic            directed_last [$];
  logic [31:0]     directed_x    [$];
  longint unsigned directed_in_cycle;
  longint unsigned directed_out_cycle;

  function automatic void add_beat(input logic [255:0] data, input logic last);
    directed_data.push_back(data);
    directed_last.push_back(last);
  endfunction

  function automatic logic [255:0] config_header(input int unknowns, input int supernodes);
    return 256'({16'(supernodes), 14'(unknowns), 4'd1});
  endfunction

  function automatic logic [255:0] rhs_header(input int first);
    return 256'({13'(first), 4'd4});
  endfunction

  function automatic logic [255:0] descriptors_header(input int count);
    return 256'({9'(count), 4'd3});
  endfunction

  function automatic logic [255:0] panels_header(input int low, input int high, input bit pair);
    return 256'({pair, 16'(high), 16'(low), 4'd5});
  endfunction

  function automatic logic [63:0] descriptor(input int first, input int width, input int height,
                                             input int level);
    return 64'({16'(level), 9'(height), 6'(width), 13'(first)});
  endfunction

  task automatic check_directed_beat(input int beat, input int beats);
    if (m_axis_tlast !== (beat == beats - 1)) begin
      mismatch($sformatf("directed egress beat %0d: tlast %0d", beat, m_axis_tlast));
    end
    if (m_axis_tuser !== 8'd0) begin
      mismatch($sformatf("directed egress beat %0d: tuser %02h, expected 00", beat, m_axis_tuser));
    end
    for (int m = 0; m < 8; m++) begin
      int          row;
      logic [31:0] want;
      row = 8 * beat + m;
      want = (row < directed_x.size()) ? directed_x[row] : 32'd0;
      if (m_axis_tdata[32 * m +: 32] !== want) begin
        mismatch($sformatf("directed egress row %0d: x expected %08h, seen %08h",
                           row, want, m_axis_tdata[32 * m +: 32]));
      end
    end
  endtask

  // Offer the built packets back to back and take egress at full rate.
  // The cycles of the last ingress beat and of the first egress beat are
  // kept for the tests that compare them.
  task automatic play_directed();
    int beats;
    beats = (directed_x.size() + 7) / 8;
    watch_progress = 1'b1;
    last_progress_cycle = cycle;
    fork
      begin
        bit taken;
        foreach (directed_data[index]) begin
          send_beat(directed_data[index], directed_last[index], taken);
        end
        directed_in_cycle = cycle;
        settle();
        s_axis_tvalid = 1'b0;
      end
      begin
        settle();
        m_axis_tready = 1'b1;
        for (int beat = 0; beat < beats; beat++) begin
          do @(posedge clk); while (!m_axis_tvalid);
          if (beat == 0) begin
            directed_out_cycle = cycle;
          end
          check_directed_beat(beat, beats);
          beats_out++;
          last_progress_cycle = cycle;
        end
        settle();
        m_axis_tready = 1'b0;
      end
    join
    watch_progress = 1'b0;
    quiet_egress(40);
    directed_data.delete();
    directed_last.delete();
    directed_x.delete();
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  task automatic test_stream();
    power_up();
    play(0, section_count);
  endtask

  task automatic test_workload();
    longint unsigned cycles;
    longint unsigned rate;
    longint unsigned ready_percent_seen;
    longint unsigned ready_floor;
    power_up();
    play(0, section_count);
    if (!window_done) begin
      fail("the workload window never closed");
    end

    // FMAs of the panels whose header beats were taken between the
    // window's two marked headers (level 0, past the first four and
    // before the last four panel packets), per 1,000 cycles between
    // those two header beats
    cycles = window_last_cycle - window_first_cycle;
    rate = window_fmas * 1000 / cycles;
    ready_percent_seen = window_ready_cycles * 1000 / window_valid_cycles;
    $display("workload window: %0d FMAs in %0d cycles, s_axis_tready on %0d of %0d valid cycles",
             window_fmas, cycles, window_ready_cycles, window_valid_cycles);
    $display("FIGURE fma_per_kcycle %0d", rate);
    $display("FIGURE cycles %0d", cycle);

    // Panels with many index half-beats are expected to hold the stream,
    // so their case sets its own floor in tenths of a percent.
    ready_floor = 950;
    void'($value$plusargs("ready_floor=%d", ready_floor));
    if (ready_percent_seen < ready_floor) begin
      fail($sformatf("s_axis_tready high on %0d.%0d%% of steady-state cycles, below %0d.%0d%%",
                     ready_percent_seen / 10, ready_percent_seen % 10, ready_floor / 10, ready_floor % 10));
    end
  endtask

  task automatic test_reset();
    logic [3:0] captured;
    logic       unused;
    int         egress_before;
    // sections of reset.hex: each solve cut by a reset, then whole
    power_up();

    // core reset alone in mid-traffic, IDCODE read across it
    fork
      begin
        repeat (700) @(posedge clk);
        play_cut(0, section_beats(0) / 2, 1'b1, 1'b0);
      end
      check_idcode("IDCODE across a core reset");
    join
    quiet_egress(20);

    // whole solve offered from the first cycle after the core reset,
    // with a TAP reset alone in its middle
    core_reset_first_beat(1);
    fork
      play(1, 2);
      begin
        repeat (300) @(posedge clk);
        tap_reset_pin(2);
        check_idcode_after_tap_reset("IDCODE in the first cycle after a TAP reset");
      end
    join

    // both resets in mid-traffic
    play_cut(2, section_beats(2) / 2, 1'b1, 1'b1);
    quiet_egress(20);
    core_reset_first_beat(3);
    play(3, 4);

    // core reset in mid-egress
    ingress_abort = 1'b0;
    fork
      begin
        bit complete;
        play_ingress(section_first[4], section_end[4], complete);
      end
      begin
        do @(posedge clk); while (!m_axis_tvalid);
        settle();
        m_axis_tready = 1'b1;
        repeat (2) do @(posedge clk); while (!(m_axis_tvalid && m_axis_tready));
        settle();
        m_axis_tready = 1'b0;
        core_reset(16);
        hold_ready_low = 1'b0;
      end
    join
    quiet_egress(20);

    // TAP reset alone in mid-scan, during a solve. The WIR_SCAN waits in
    // Pause-DR with WS_INTEST for every copy shifted in, and the reset
    // must drop it.
    tap_instruction(IR_WIR_SCAN, captured);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 12; index++) begin
      tap_step(index == 11, WIR_INTEST_ALL[index], unused);
    end
    tap_step(1'b0, 1'b0, unused);
    core_reset_first_beat(5);
    egress_before = beats_out;
    fork
      play(5, 6);
      begin
        logic [63:0] out;
        repeat (200) @(posedge clk);
        if (beats_out > egress_before) begin
          mismatch("TAP reset in mid-scan came after the solve's egress had begun");
        end
        tap_reset_pin(2);
        check_idcode_after_tap_reset("IDCODE in the first cycle after a TAP reset in mid-scan");
        tap_instruction(IR_WIR_SCAN, captured);
        tap_data(12, 64'd0, out);
        if (out[11:0] !== 12'd0) begin
          mismatch($sformatf("WIR after a TAP reset in mid-scan %03h, expected 000", out[11:0]));
        end
      end
    join
    check_idcode("IDCODE after the resets");
  endtask

  // The next section's first beat is already offered while the core
  // reset ends, so it is taken in the first cycle with s_axis_tready high.
  task automatic core_reset_first_beat(input int section);
    first_beat_timed = 1'b1;
    fork
      core_reset(16);
      begin
        repeat (4) @(posedge clk);
        settle();
        s_axis_tdata = image[section_first[section]][255:0];
        s_axis_tlast = image[section_first[section]][288];
        s_axis_tvalid = 1'b1;
      end
    join
  endtask

  // Test-Logic-Reset holds IDCODE, and tms is already low for the step
  // to Run-Test/Idle on the first rising edge after trst_n
  task automatic check_idcode_after_tap_reset(input string when);
    logic [63:0] out;
    tap_data(32, 64'd0, out);
    if (out[31:0] !== IDCODE_VALUE) begin
      mismatch($sformatf("%s: %08h, expected %08h", when, out[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic test_tap();
    logic [3:0]  captured;
    logic [63:0] out;
    logic [25:0] status;
    int          polls;

    power_up();
    check_idcode("IDCODE");

    // BYPASS and an unlisted code: one-bit register capturing 0
    for (int entry = 0; entry < 3; entry++) begin
      tap_instruction(IR_LIST[entry], captured);
      if (captured !== 4'b0001) mismatch($sformatf("IR capture %04b, expected 0001", captured));
      tap_data(16, 64'h0000_0000_0000_b5a3, out);
      if (out[15:0] !== 16'h6b46) begin
        mismatch($sformatf("IR %04b: bypass shifted out %04h, expected 6b46", IR_LIST[entry], out[15:0]));
      end
    end

    // WIR_SCAN: four 3-bit WIRs in series, written then read back
    tap_instruction(IR_WIR_SCAN, captured);
    tap_data(24, 64'h0000_0000_0000_0abc, out);
    if (out[23:12] !== 12'habc) mismatch($sformatf("WIR chain is not 12 bits: shifted out %06h", out[23:0]));
    tap_data(12, {52'd0, WIR_PATTERN}, out);
    tap_data(12, 64'd0, out);
    if (out[11:0] !== WIR_PATTERN) begin
      mismatch($sformatf("WIR read back %03h, expected %03h", out[11:0], WIR_PATTERN));
    end
    tap_data(12, 64'd0, out);
    if (out[11:0] !== 12'd0) mismatch($sformatf("WIR read back %03h, expected 000", out[11:0]));

    // WBY_SCAN: four one-bit registers
    tap_instruction(IR_WBY_SCAN, captured);
    tap_data(16, 64'h0000_0000_0000_9c5e, out);
    if (out[15:4] !== 12'hc5e) mismatch($sformatf("WBY chain is not 4 bits: shifted out %04h", out[15:0]));

    // TAP reset puts every WIR back to bypass
    tap_instruction(IR_WIR_SCAN, captured);
    tap_data(12, {52'd0, 12'b001_001_001_001}, out);
    tap_reset_pin(2);
    tap_idle(1);
    tap_instruction(IR_WIR_SCAN, captured);
    tap_data(12, 64'd0, out);
    if (out[11:0] !== 12'd0) mismatch($sformatf("WIR after a TAP reset %03h, expected 000", out[11:0]));
    tap_data(12, 64'd0, out);

    // outward test of all four copies
    test_extest();

    // functional solve through the bypassed wrappers
    play(1, 2);

    // memory BIST of all 25 macros, with a stuck cell if one is given
    // The tap run sticks bit 31 of a row-index word at 0. Bits 31:29 are
    // written as 0 and never read, so the solves around the BIST still pass.
    // Its coupling cell is word 200 of a panel memory, past every panel of
    // those solves.
    find_fault();
    read_status(status);
    if (status !== 26'd0) mismatch($sformatf("MBIST status %07h before a run, expected 0", status));
    bist_request(1'b1);
    polls = 0;
    do begin
      repeat (100) @(negedge tck);
      read_status(status);
      if (status[0] !== 1'b1 && status[25:1] !== 25'd0) begin
        mismatch($sformatf("MBIST fail bits before done: status %07h", status));
      end
      polls++;
    end while (status[0] !== 1'b1 && polls < 12);
    $display("MBIST status %07h after %0d polls, cycle %0d", status, polls, cycle);
    if (status[0] !== 1'b1) mismatch("MBIST not done within 28,000 clk cycles");
    if (status[25:1] !== expected_fail) begin
      mismatch($sformatf("MBIST fail bits %07h, expected %07h", status[25:1], expected_fail));
    end
    read_status(status);
    if (status !== {expected_fail, 1'b1}) begin
      mismatch($sformatf("MBIST status did not stay set: %07h", status));
    end
    bist_request(1'b0);
    tap_idle(2);
    read_status(status);
    if (status !== 26'd0) mismatch($sformatf("MBIST status %07h after the request was cleared, expected 0", status));
    check_idle("idle after the BIST");

    // solve after the BIST, whose runs leave the memories undefined
    play(3, 4);

    if ($test$plusargs("tap_pause")) begin
      test_tap_pause();
    end
  endtask

  // Pause-DR and Pause-IR, entered with and without shifts around them
  task automatic test_tap_pause();
    logic [3:0]  captured;
    logic [63:0] out;
    int          splits [3] = '{13, 0, 32};

    tap_instruction(IR_IDCODE, captured);
    foreach (splits[entry]) begin
      tap_shift_paused(1'b0, 32, splits[entry], 64'd0, out);
      if (out[31:0] !== IDCODE_VALUE) begin
        mismatch($sformatf("IDCODE paused after %0d bits: %08h, expected %08h",
                           splits[entry], out[31:0], IDCODE_VALUE));
      end
    end

    tap_shift_paused(1'b1, 4, 0, {60'd0, IR_BYPASS}, out);
    if (out[3:0] !== 4'b0001) mismatch($sformatf("IR capture paused before the shift %04b, expected 0001", out[3:0]));
    tap_data(16, 64'h0000_0000_0000_b5a3, out);
    if (out[15:0] !== 16'h6b46) mismatch($sformatf("bypass after a paused IR scan shifted out %04h, expected 6b46", out[15:0]));

    tap_shift_paused(1'b1, 4, 4, {60'd0, IR_IDCODE}, out);
    if (out[3:0] !== 4'b0001) mismatch($sformatf("IR capture paused after the shift %04b, expected 0001", out[3:0]));
    tap_data(32, 64'd0, out);
    if (out[31:0] !== IDCODE_VALUE) mismatch($sformatf("IDCODE after a paused IR scan %08h, expected %08h", out[31:0], IDCODE_VALUE));
  endtask

  // ====================================================================
  // Test-Logic-Reset by TMS with the BIST request set
  // ====================================================================

  localparam int TAP_RELEASE_CYCLES = 5;

  // The BIST request is set, a scan is left in one of four states, and
  // five cycles with tms high reach Test-Logic-Reset. tck stops low after
  // that edge, so the request can only clear on the edge itself. tdi is
  // held high, so the Update-DR passed on the way from a DR scan writes
  // the request with 1 again and leaves it set.
  task automatic tap_reset_stop(input string name, input bit instruction, input bit paused);
    logic [3:0]  captured;
    logic [63:0] out;
    logic        unused;
    int          released;

    // request set as in the BIST procedure
    tap_logic_reset();
    tap_instruction(IR_MBIST_CTRL, captured);
    tap_data(1, 64'd1, out);

    // scan started, one bit shifted, then left in Shift or Pause
    tap_step(1'b1, 1'b1, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b1, unused);
    end
    tap_step(1'b0, 1'b1, unused);
    tap_step(1'b0, 1'b1, unused);
    tap_step(paused, 1'b1, unused);
    if (paused) begin
      tap_step(1'b0, 1'b1, unused);
      tap_step(1'b0, 1'b1, unused);
    end

    // five cycles with tms high, tck stopped after the fifth edge
    repeat (4) tap_step(1'b1, 1'b1, unused);
    if (s_axis_tready !== 1'b0) begin
      mismatch($sformatf("%s, one tck edge before Test-Logic-Reset: s_axis_tready %b, expected 0 with the BIST request set",
                         name, s_axis_tready));
    end
    tap_step(1'b1, 1'b1, unused);
    tck_stopped = 1'b1;

    released = 0;
    for (int count = 1; count <= TAP_RELEASE_CYCLES && released == 0; count++) begin
      @(posedge clk);
      settle();
      if (s_axis_tready === 1'b1) begin
        released = count;
      end
    end
    if (released == 0) begin
      mismatch($sformatf("%s, Test-Logic-Reset by tms with tck stopped: s_axis_tready still low %0d clk cycles after the entering tck edge",
                         name, TAP_RELEASE_CYCLES));
    end else begin
      $display("%s, Test-Logic-Reset by tms: s_axis_tready high at clk edge %0d after the entering tck edge",
               name, released);
    end

    // two tck rising edges left out, then IDCODE read from
    // Test-Logic-Reset without an IR scan
    #(2 * TCK_PERIOD_NS);
    tck_stopped = 1'b0;
    tap_idle(1);
    tap_data(32, 64'd0, out);
    if (out[31:0] !== IDCODE_VALUE) begin
      mismatch($sformatf("%s, after Test-Logic-Reset by tms: data register %08h, expected IDCODE %08h",
                         name, out[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic test_tap_reset();
    string names [4] = '{"Shift-DR", "Pause-DR", "Shift-IR", "Pause-IR"};
    power_up();
    foreach (names[stop]) begin
      tap_reset_stop(names[stop], stop >= 2, stop % 2 == 1);
      play(5, 6);
    end
  endtask

  // A rounding that rests on the lowest bit of the addend. For
  // a = 0x3FC00400, b = 0x3F800001 and c = 0x2D801000, the exact c - a b
  // lies 2^-47 short of the midpoint between 0xBFC00401 and 0xBFC00402,
  // and 2^-47 is the weight of the lowest set bit of c, so one rounding
  // gives 0xBFC00401. The value is formed ten times, in the diagonal block
  // of supernode 0 (rows 1 and 2) and as the second column's update of
  // supernode 1 (rows 8 to 15), so that every FMA lane meets it.
  task automatic test_rounding();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] minus_c;
    logic [31:0] one;
    logic [31:0] result;
    a       = 32'h3FC0_0400;
    b       = 32'h3F80_0001;
    c       = 32'h2D80_1000;
    minus_c = 32'hAD80_1000;
    one     = 32'h3F80_0000;
    result  = 32'hBFC0_0401;

    // supernode 0: columns 0 to 2, y(1) = y(2) = fma(a, b, c)
    // supernode 1: columns 3 and 4, d(i) = fma(-c, 1, 0) = c, then fma(a, b, c)
    add_beat(config_header(16, 2), 1'b1);
    add_beat(rhs_header(0), 1'b0);
    add_beat({96'd0, b, one, c, c, b}, 1'b0);
    add_beat(256'd0, 1'b1);
    add_beat(descriptors_header(2), 1'b0);
    add_beat({128'd0, descriptor(3, 2, 10, 0), descriptor(0, 3, 3, 0)}, 1'b1);
    add_beat(panels_header(0, 1, 1'b1), 1'b0);
    add_beat({16'd15, 16'd14, 16'd13, 16'd12, 16'd11, 16'd10, 16'd9, 16'd8, 64'd0, a, a}, 1'b0);
    add_beat({minus_c, minus_c, minus_c, 32'd0, 128'd0}, 1'b0);
    add_beat({minus_c, minus_c, minus_c, minus_c, 128'd0}, 1'b0);
    add_beat({a, a, a, minus_c, 128'd0}, 1'b0);
    add_beat({a, a, a, a, 128'd0}, 1'b0);
    add_beat({96'd0, a, 128'd0}, 1'b1);

    directed_x.push_back(b);
    directed_x.push_back(result);
    directed_x.push_back(result);
    directed_x.push_back(one);
    directed_x.push_back(b);
    repeat (3) directed_x.push_back(32'd0);
    repeat (8) directed_x.push_back(result);
    play_directed();
  endtask

  // In WS_EXTEST every partition output comes from its output cell, a clk
  // register that follows the core in every cycle, so the spine sees
  // dsp_done and the bank requests one cycle late. The same one-column
  // solve, from the same core reset, must then end later than in
  // WS_BYPASS, with the same x. The column has no panel half-beats and
  // makes one read and one write, because a handshake that has to wait is
  // seen in different cycles on the two sides of the cells.
  task automatic test_extest();
    logic [3:0]      captured;
    logic [63:0]     out;
    longint unsigned latency [2];
    for (int mode = 0; mode < 2; mode++) begin
      tap_instruction(IR_WIR_SCAN, captured);
      tap_data(12, (mode == 1) ? 64'h492 : 64'h000, out);
      core_reset(16);
      repeat (20) @(posedge clk);

      add_beat(config_header(8, 1), 1'b1);
      add_beat(rhs_header(0), 1'b0);
      add_beat({224'd0, 32'h4049_0FDB}, 1'b1);
      add_beat(descriptors_header(1), 1'b0);
      add_beat({192'd0, descriptor(0, 1, 1, 0)}, 1'b1);
      add_beat(panels_header(0, 0, 1'b0), 1'b1);
      directed_x.push_back(32'h4049_0FDB);
      play_directed();
      latency[mode] = directed_out_cycle - directed_in_cycle;
    end

    // back to WS_BYPASS, reading out the WS_EXTEST setting
    tap_data(12, 64'd0, out);
    if (out[11:0] !== 12'h492) mismatch($sformatf("WIR read back %03h, expected 492", out[11:0]));
    $display("one-column solve: first egress beat %0d cycles after the last ingress beat in WS_BYPASS, %0d in WS_EXTEST",
             latency[0], latency[1]);
    if (latency[1] <= latency[0]) begin
      mismatch("WS_EXTEST solve not delayed by the output cells");
    end
  endtask

  // Reset in each clk cycle of the TCK-to-clk transfer of the BIST run
  // request. Both edges of Update-DR are covered: delays 0 to 6 follow
  // the rising edge, the rest straddle the falling edge.
  task automatic test_mbist_reset();
    logic [3:0]  captured;
    logic [25:0] status;
    logic        unused;
    int          half_tck;
    int          points = 0;
    half_tck = int'(TCK_PERIOD_NS / 2.0 / period_ns);

    power_up();
    for (int delay = 0; delay <= half_tck + 10; delay++) begin
      if (delay > 6 && delay < half_tck - 2) continue;
      for (int which = 0; which < 3; which++) begin
        if (which > 0 && (delay % 3) != 0) continue;
        tap_instruction(IR_MBIST_CTRL, captured);

        // Select, Capture, Shift with 1, Exit1, Update-DR
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b1, unused);
        tap_step(1'b1, 1'b0, unused);
        fork
          begin
            @(negedge tck);
            #(TCK_SETTLE_NS);
            tms = 1'b0;
          end
          begin
            repeat (delay) @(posedge clk);
            fork
              if (which != 1) core_reset(16);
              if (which != 0) begin
                trst_n = 1'b0;
                #(2 * TCK_PERIOD_NS);
                trst_n = 1'b1;
              end
            join
          end
        join
        tap_idle(2);
        read_status(status);
        if (status[0] !== 1'b0) begin
          mismatch($sformatf("%s reset %0d clk cycles after entering Update-DR: MBIST status %07h, expected not done",
                             which == 0 ? "core" : which == 1 ? "TAP" : "core and TAP", delay, status));
        end
        bist_request(1'b0);
      end
    end
    check_idcode("IDCODE after the reset sweep");
    core_reset(16);
    play(1, 2);

    void'($value$plusargs("mid_run_resets=%d", points));
    if (points > 0) begin
      test_bist_mid_run_resets(points);
    end
  endtask

  // ====================================================================
  // Resets in mid-run of the memory BIST
  // ====================================================================

  localparam int BIST_DONE_CYCLES = 20489;

  // Core reset at its minimum length, or a TAP reset alone, at a random
  // cycle of a BIST run on all 25 macros, then a whole run requested
  // again. Two figures are not given by the interface and are taken as
  // follows. The core reset ends on the 8th clk edge after rst_n rises,
  // so the status read after it is captured on the first tck edge past
  // that one. The new run is requested as the interface gives it, by an
  // Update-DR of MBIST_CTRL with 0 and then one with 1.
  task automatic bist_reset_point(input bit core, input bit late);
    logic [3:0]      captured;
    logic [63:0]     out;
    logic [25:0]     status;
    longint unsigned request_cycle;
    longint unsigned reset_cycle;
    longint unsigned read_cycle;
    realtime         clock_period;
    realtime         select_edge;
    realtime         capture_edge;
    realtime         reset_end;
    string           which;
    which = core ? "core" : "TAP";

    bist_request(1'b1);
    request_cycle = cycle;
    tap_instruction(IR_MBIST_STATUS, captured);
    tap_data(26, 64'd0, out);
    if (out[25:0] !== 26'd0) begin
      mismatch($sformatf("MBIST status %07h in mid-run, expected 0", out[25:0]));
    end

    // reset point, anywhere in the run or near its end
    reset_cycle = request_cycle + (late ? 20360 + next_random(0) % 60
                                        : 2000 + next_random(0) % 18000);
    while (cycle + 40 < reset_cycle) @(posedge clk);

    if (core) begin
      // Select-DR on the next tck edge and Capture-DR on the one after,
      // with the reset's end placed at random in the tck period before
      // the capture edge
      @(posedge tck);
      select_edge = $realtime + TCK_PERIOD_NS;
      capture_edge = select_edge + TCK_PERIOD_NS;
      fork
        tap_data(26, 64'd0, out);
        begin
          realtime start;
          @(posedge clk);
          start = $realtime;
          @(posedge clk);
          clock_period = $realtime - start;
          start = select_edge - 24.0 * clock_period +
                  real'(next_random(0) % 1000) / 1000.0 * (TCK_PERIOD_NS - 2.0 * clock_period);
          while ($realtime < start) @(posedge clk);
          reset_cycle = cycle;
          core_reset(16);
        end
        begin
          @(posedge rst_n);
          repeat (8) @(posedge clk);
          reset_end = $realtime;
        end
      join
      if (reset_end < select_edge || reset_end >= capture_edge) begin
        fail($sformatf("status capture at %0.3f ns is not in the first tck period after the core reset ended at %0.3f ns",
                       capture_edge, reset_end));
      end
      $display("core reset at cycle %0d of the BIST run, status captured %0.3f ns after the reset ended",
               reset_cycle - request_cycle, capture_edge - reset_end);
    end else begin
      while (cycle < reset_cycle) @(posedge clk);
      tap_reset_pin(2);
      $display("TAP reset at cycle %0d of the BIST run", reset_cycle - request_cycle);
      tap_instruction(IR_MBIST_STATUS, captured);
      tap_data(26, 64'd0, out);
    end
    if (out[25:0] !== 26'd0) begin
      mismatch($sformatf("MBIST status %07h after a %s reset in mid-run, expected not done and no fail",
                         out[25:0], which));
    end

    // new request: the one that a core reset leaves set is cleared first
    tap_instruction(IR_MBIST_CTRL, captured);
    tap_data(1, 64'd0, out);
    if (out[0] !== core) begin
      mismatch($sformatf("MBIST_CTRL captured %0d after a %s reset, expected %0d", out[0], which, core));
    end
    tap_data(1, 64'd1, out);
    request_cycle = cycle;

    // whole run, not done shortly before its end and done after it
    tap_instruction(IR_MBIST_STATUS, captured);
    while (cycle < request_cycle + BIST_DONE_CYCLES - 180) @(posedge clk);
    read_cycle = cycle;
    read_status_selected(status);
    if (status[0] !== 1'b0) begin
      mismatch($sformatf("MBIST status %07h read from cycle %0d of the run after a %s reset, expected not done",
                         status, read_cycle - request_cycle, which));
    end
    while (cycle < request_cycle + BIST_DONE_CYCLES) @(posedge clk);
    repeat (3) @(posedge tck);
    read_cycle = cycle;
    read_status_selected(status);
    if (status !== {expected_fail, 1'b1}) begin
      mismatch($sformatf("MBIST status %07h read from cycle %0d of the run after a %s reset, expected %07h",
                         status, read_cycle - request_cycle, which, {expected_fail, 1'b1}));
    end
    bist_request(1'b0);
    tap_idle(2);
    read_status(status);
    if (status !== 26'd0) begin
      mismatch($sformatf("MBIST status %07h after the request was cleared, expected 0", status));
    end
  endtask

  task automatic read_status_selected(output logic [25:0] status);
    logic [63:0] out;
    tap_data(26, 64'd0, out);
    status = out[25:0];
  endtask

  task automatic test_bist_mid_run_resets(input int points);
    for (int point = 0; point < points; point++) begin
      bist_reset_point(point % 2 == 0, point >= 2);
    end
    play(3, 4);
  endtask

  function automatic int section_beats(input int section);
    int count = 0;
    for (int index = section_first[section]; index < section_end[section]; index++) begin
      if (image[index][319:316] == RECORD_INGRESS) count++;
    end
    return count;
  endfunction

  // ====================================================================
  // Main
  // ====================================================================

  initial begin
    string case_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state[0] ^= seed * 32'h0001_0dcd;
    random_state[1] ^= seed * 32'h6c07_8965;
    if (random_state[0] == 0) random_state[0] = 1;
    if (random_state[1] == 0) random_state[1] = 1;

    // per-test traffic shape
    gap_percent = 0;
    ready_percent = 100;
    stall_cycles = 0;
    case_name = test_name;
    case (test_name)
      "random": begin
        gap_percent = 10;
        ready_percent = 60;
      end
      "narrow": ready_percent = 70;
      "wide": stall_cycles = 200;
      "ecc": ready_percent = 80;
      "errors": ready_percent = 80;
      "ahead": stall_cycles = 400;
      "special": begin
        gap_percent = 5;
        ready_percent = 60;
      end
      "tap": case_name = "reset";
      "mbist_reset": case_name = "reset";
      default: ;
    endcase
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    load_case(case_name);

    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "tap": test_tap();
      "mbist_reset": begin
        test_mbist_reset();
        test_tap_reset();
      end
      "special": begin
        test_stream();
        test_rounding();
      end
      default: test_stream();
    endcase
    check_idle("idle at the end of the test");

    $display("%0d ingress beats, %0d egress beats, %0d cycles", beats_in, beats_out, cycle);
    if (errors > 0) begin
      fail($sformatf("%0d mismatches", errors));
    end else if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

  // whole-run watchdog
  initial begin
    #(500_000.0);
    fail($sformatf("watchdog: run not finished after 500 us (cycle %0d)", cycle));
  end

endmodule
