// ----------------------------------------------------------------------
// partition_tb.sv
// Port-level bench of one solve partition
// ----------------------------------------------------------------------

module partition_tb;
  import sptrsv_pkg::*;

  localparam int RECORDS   = 8192;
  localparam int NODES     = 128;
  localparam int RESPONSES = 64;
  localparam int EARLIEST  = 255;

  localparam logic [3:0] RECORD_SUPERNODE = 4'd1;
  localparam logic [3:0] RECORD_HALF_BEAT = 4'd2;
  localparam logic [3:0] RECORD_REQUEST   = 4'd3;
  localparam logic [3:0] RECORD_BANK      = 4'd4;
  localparam logic [3:0] RECORD_END       = 4'd15;

  // ====================================================================
  // Clock, reset and the partition
  // ====================================================================

  real  period_ns = 1.111;
  logic clk       = 1'b0;
  logic rst_n     = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic         pnl_valid = 1'b0;
  logic         pnl_ready;
  logic [127:0] pnl_data  = '0;
  logic         pnl_last  = 1'b0;
  logic [1:0]   pnl_kind  = '0;
  logic         dsp_valid = 1'b0;
  logic         dsp_ready;
  logic [29:0]  dsp_desc  = '0;
  logic         dsp_done;
  logic         dsp_done_slot;
  logic         req_valid;
  logic         req_ready = 1'b0;
  logic [1:0]   req_op;
  logic [12:0]  req_row;
  logic [31:0]  req_data;
  logic [5:0]   req_tag;
  logic         req_err;
  logic         rsp_valid = 1'b0;
  logic [31:0]  rsp_data  = '0;
  logic [5:0]   rsp_tag   = '0;
  logic         rsp_err   = 1'b0;
  logic [7:0]   scan_out;
  logic         wso;
  logic         wrstn     = 1'b0;
  logic         mbist_done;
  logic [4:0]   mbist_fail;

  solve_partition dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pnl_valid     (pnl_valid),
    .pnl_ready     (pnl_ready),
    .pnl_data      (pnl_data),
    .pnl_last      (pnl_last),
    .pnl_kind      (pnl_kind),
    .dsp_valid     (dsp_valid),
    .dsp_ready     (dsp_ready),
    .dsp_desc      (dsp_desc),
    .dsp_done      (dsp_done),
    .dsp_done_slot (dsp_done_slot),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_row       (req_row),
    .req_data      (req_data),
    .req_tag       (req_tag),
    .req_err       (req_err),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_tag       (rsp_tag),
    .rsp_err       (rsp_err),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .wrck          (1'b0),
    .wrstn         (wrstn),
    .wsi           (1'b0),
    .wso           (wso),
    .selectwir     (1'b0),
    .shiftwr       (1'b0),
    .capturewr     (1'b0),
    .updatewr      (1'b0),
    .mbist_start   (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // ====================================================================
  // Case
  // ====================================================================

  logic [191:0] records [RECORDS];

  int           node_count;
  logic [27:0]  node_desc        [NODES];
  int           node_lead        [NODES];
  int           node_start_delay [NODES];
  int           node_beat_first  [NODES];
  int           node_beat_count  [NODES];
  int           node_req_first   [NODES];
  int           node_req_count   [NODES];

  int           beat_count;
  logic [1:0]   beat_kind [RECORDS];
  logic         beat_last [RECORDS];
  logic [127:0] beat_data [RECORDS];

  int           expect_count;
  logic [1:0]   expect_op   [RECORDS];
  logic [12:0]  expect_row  [RECORDS];
  logic [31:0]  expect_data [RECORDS];
  logic         expect_err  [RECORDS];
  logic         expect_used [RECORDS];

  logic [31:0]  bank_value [ROWS];
  logic         bank_err   [ROWS];

  task automatic load_case(input string path);
    logic [63:0] control;
    logic [3:0]  kind;
    int          node;

    $readmemh(path, records);
    node_count   = 0;
    beat_count   = 0;
    expect_count = 0;
    node         = -1;
    for (int r = 0; r < RECORDS; r++) begin
      control = records[r][191:128];
      kind    = control[63:60];
      if (kind == RECORD_END) begin
        break;
      end
      case (kind)
        RECORD_BANK: begin
          bank_value[control[12:0]] = records[r][31:0];
          bank_err[control[12:0]]   = control[13];
        end
        RECORD_SUPERNODE: begin
          node                   = node_count;
          node_count             = node_count + 1;
          node_desc[node]        = control[27:0];
          node_lead[node]        = int'(control[35:28]);
          node_start_delay[node] = int'(control[43:36]);
          node_beat_first[node]  = beat_count;
          node_beat_count[node]  = int'(control[53:44]);
          node_req_first[node]   = expect_count;
          node_req_count[node]   = 0;
        end
        RECORD_HALF_BEAT: begin
          beat_kind[beat_count] = control[1:0];
          beat_last[beat_count] = control[2];
          beat_data[beat_count] = records[r][127:0];
          beat_count            = beat_count + 1;
        end
        RECORD_REQUEST: begin
          expect_op[expect_count]   = control[1:0];
          expect_row[expect_count]  = control[14:2];
          expect_err[expect_count]  = control[15];
          expect_data[expect_count] = records[r][31:0];
          expect_used[expect_count] = 1'b0;
          expect_count              = expect_count + 1;
          node_req_count[node]      = node_req_count[node] + 1;
        end
        default: begin
          $display("BENCH FAIL case record %0d has kind %0d", r, kind);
          $finish;
        end
      endcase
    end
  endtask

  function automatic int node_first(input int node);
    return int'(node_desc[node][12:0]);
  endfunction

  function automatic int node_width(input int node);
    return int'(node_desc[node][18:13]);
  endfunction

  // ====================================================================
  // Run settings
  // ====================================================================

  int seed           = 1;
  int gap_percent    = 0;
  int stall_percent  = 0;
  int latency_extra  = 0;
  int cycle_limit    = 200000;
  string case_path   = "tests/cases/partition.hex";

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("stalls=%d", stall_percent));
    void'($value$plusargs("latency=%d", latency_extra));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("case=%s", case_path));
  end

  function automatic bit chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // ====================================================================
  // Dispatcher, panel source and bank
  // ====================================================================

  int errors;
  int cycle;
  bit running;

  // slots and messages
  int slot_node [2];
  int next_load;
  int pending_load;
  int done_count;
  int node_start_due [NODES];
  bit node_started   [NODES];
  int node_reads     [NODES];
  logic [31:0] node_read_mask [NODES];

  // panel port
  int beat_sent;
  int beat_limit;
  bit pnl_taken;
  bit dsp_taken;

  // read responses, in order of acceptance
  int          response_head;
  int          response_tail;
  int          response_last_due;
  int          response_due  [RESPONSES];
  logic [5:0]  response_tag  [RESPONSES];
  logic [31:0] response_data [RESPONSES];
  logic        response_err  [RESPONSES];

  // figures
  int loads_ahead;
  int loads_at_end;
  int loads_at_done;
  int loads_before_done;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic slot_finished;
    int slot;
    int node;

    slot = int'(dsp_done_slot);
    node = slot_node[slot];
    if (node < 0) begin
      fail($sformatf("dsp_done for free slot %0d", slot));
      return;
    end
    if (!node_started[node]) begin
      fail($sformatf("supernode %0d finished before its START", node));
    end
    if (node_reads[node] != node_width(node)) begin
      fail($sformatf("supernode %0d finished after %0d of %0d reads", node, node_reads[node],
                     node_width(node)));
    end
    for (int e = node_req_first[node]; e < node_req_first[node] + node_req_count[node]; e++) begin
      if (!expect_used[e]) begin
        fail($sformatf("supernode %0d finished without op %0d row %0d data %08x", node,
                       expect_op[e], expect_row[e], expect_data[e]));
      end
    end
    slot_node[slot] = -1;
    done_count      = done_count + 1;
  endtask

  // The slot is the lower-numbered one that is free in the cycle after the transfer.
  task automatic assign_slot;
    int slot;

    if (slot_node[0] < 0) begin
      slot = 0;
    end else if (slot_node[1] < 0) begin
      slot = 1;
    end else begin
      fail($sformatf("LOAD of supernode %0d found no free slot", pending_load));
      pending_load = -1;
      return;
    end
    if (dsp_done && int'(dsp_done_slot) == slot) begin
      loads_before_done = loads_before_done + 1;
    end
    slot_node[slot]              = pending_load;
    node_start_due[pending_load] = cycle + node_start_delay[pending_load];
    beat_limit                   = beat_limit + node_beat_count[pending_load];
    pending_load                 = -1;
  endtask

  // Updates of one supernode to one row must come in panel order, so each request is
  // compared with the first unmatched expectation of its row.
  task automatic check_update;
    bit   matched;
    int   node;
    int   candidate;

    matched   = 1'b0;
    candidate = -1;
    for (int slot = 0; slot < 2 && !matched; slot++) begin
      node = slot_node[slot];
      if (node < 0) begin
        continue;
      end
      for (int e = node_req_first[node]; e < node_req_first[node] + node_req_count[node]; e++) begin
        if (!expect_used[e] && expect_op[e] == req_op && expect_row[e] == req_row) begin
          if (expect_data[e] == req_data && expect_err[e] == req_err) begin
            expect_used[e] = 1'b1;
            matched        = 1'b1;
          end else if (candidate < 0) begin
            candidate = e;
          end
          break;
        end
      end
    end
    if (!matched) begin
      if (candidate >= 0) begin
        fail($sformatf("op %0d row %0d data %08x err %0d, expected data %08x err %0d", req_op,
                       req_row, req_data, req_err, expect_data[candidate], expect_err[candidate]));
      end else begin
        fail($sformatf("op %0d row %0d data %08x err %0d matches no resident supernode", req_op,
                       req_row, req_data, req_err));
      end
    end
  endtask

  task automatic check_read;
    int slot;
    int node;
    int column;
    int latency;

    slot   = int'(req_tag[5]);
    column = int'(req_tag[4:0]);
    node   = slot_node[slot];
    if (node < 0 || !node_started[node]) begin
      fail($sformatf("read of row %0d for slot %0d, which is not started", req_row, slot));
      return;
    end
    if (column >= node_width(node) || int'(req_row) != node_first(node) + column) begin
      fail($sformatf("read of row %0d with tag %02x for supernode at %0d", req_row, req_tag,
                     node_first(node)));
      return;
    end
    if (node_read_mask[node][column]) begin
      fail($sformatf("second read with tag %02x", req_tag));
    end
    node_read_mask[node][column] = 1'b1;
    node_reads[node]             = node_reads[node] + 1;

    latency = 4 + int'($urandom_range(latency_extra));
    if (cycle + latency > response_last_due) begin
      response_last_due = cycle + latency;
    end else begin
      response_last_due = response_last_due + 1;
    end
    response_due[response_tail % RESPONSES]  = response_last_due;
    response_tag[response_tail % RESPONSES]  = req_tag;
    response_data[response_tail % RESPONSES] = bank_value[req_row];
    response_err[response_tail % RESPONSES]  = bank_err[req_row];
    response_tail                            = response_tail + 1;
  endtask

  // Every input is driven at the falling edge from the outputs of the cycle, so a LOAD can be
  // sent in the cycle of the dsp_done pulse that frees its slot.
  always @(negedge clk) begin
    if (running) begin
      cycle = cycle + 1;

      // finished slot and the slot of the last LOAD
      if (dsp_done) begin
        slot_finished();
      end
      if (pending_load >= 0) begin
        assign_slot();
      end

      // read responses
      rsp_valid = 1'b0;
      if (response_head != response_tail && response_due[response_head % RESPONSES] == cycle) begin
        rsp_valid     = 1'b1;
        rsp_tag       = response_tag[response_head % RESPONSES];
        rsp_data      = response_data[response_head % RESPONSES];
        rsp_err       = response_err[response_head % RESPONSES];
        response_head = response_head + 1;
      end else begin
        rsp_tag  = 6'($urandom);
        rsp_data = $urandom;
        rsp_err  = 1'($urandom);
      end

      // bank requests
      req_ready = !chance(stall_percent);
      if (req_valid && req_ready) begin
        case (req_op)
          REQ_READ: begin
            check_read();
          end
          REQ_WRITE, REQ_ACCUM: begin
            check_update();
          end
          default: begin
            fail($sformatf("request op %0d", req_op));
          end
        endcase
      end

      // panel half-beats, held until taken
      if (pnl_taken) begin
        pnl_valid = 1'b0;
        pnl_data  = {$urandom, $urandom, $urandom, $urandom};
      end
      if (!pnl_valid && beat_sent < beat_limit && !chance(gap_percent)) begin
        pnl_valid = 1'b1;
        pnl_data  = beat_data[beat_sent];
        pnl_kind  = beat_kind[beat_sent];
        pnl_last  = beat_last[beat_sent];
      end
      pnl_taken = pnl_valid & pnl_ready;

      // dispatch messages, START first, held until taken
      if (dsp_taken) begin
        dsp_valid = 1'b0;
        dsp_desc  = 30'($urandom);
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (!dsp_valid && slot_node[slot] >= 0 && !node_started[slot_node[slot]]
            && cycle >= node_start_due[slot_node[slot]]) begin
          dsp_valid = 1'b1;
          dsp_desc  = {DSP_START, 27'd0, 1'(slot)};
        end
      end
      if (!dsp_valid && next_load < node_count && pending_load < 0
          && (slot_node[0] < 0 || slot_node[1] < 0)
          && (node_lead[next_load] == EARLIEST
              || node_beat_first[next_load] - beat_sent <= node_lead[next_load])) begin
        dsp_valid = 1'b1;
        dsp_desc  = {DSP_LOAD, node_desc[next_load]};
      end
      dsp_taken = dsp_valid & dsp_ready;
      if (dsp_taken) begin
        if (dsp_desc[29:28] == DSP_START) begin
          node_started[slot_node[dsp_desc[0]]] = 1'b1;
        end else begin
          if (beat_sent + (pnl_taken ? 1 : 0) < node_beat_first[next_load]) begin
            loads_ahead = loads_ahead + 1;
          end
          if (pnl_taken && beat_sent + 1 == node_beat_first[next_load]) begin
            loads_at_end = loads_at_end + 1;
          end
          if (dsp_done) begin
            loads_at_done = loads_at_done + 1;
          end
          pending_load = next_load;
          next_load    = next_load + 1;
        end
      end

      if (pnl_taken) begin
        beat_sent = beat_sent + 1;
      end
    end
  end

  // ====================================================================
  // Sequence and end of run
  // ====================================================================

  initial begin
    errors            = 0;
    cycle             = 0;
    running           = 1'b0;
    next_load         = 0;
    pending_load      = -1;
    done_count        = 0;
    beat_sent         = 0;
    beat_limit        = 0;
    response_head     = 0;
    response_tail     = 0;
    response_last_due = 0;
    loads_ahead       = 0;
    loads_at_end      = 0;
    loads_at_done     = 0;
    loads_before_done = 0;
    slot_node[0]      = -1;
    slot_node[1]      = -1;
    pnl_taken         = 1'b0;
    dsp_taken         = 1'b0;

    #1;
    void'($urandom(seed));
    load_case(case_path);
    for (int node = 0; node < node_count; node++) begin
      node_started[node]   = 1'b0;
      node_reads[node]     = 0;
      node_read_mask[node] = '0;
    end
    $display("case %s: %0d supernodes, %0d half-beats, %0d updates", case_path, node_count,
             beat_count, expect_count);

    // reset
    repeat (3) @(posedge clk);
    wrstn = 1'b1;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    running = 1'b1;

    while (done_count < node_count && cycle < cycle_limit) begin
      @(posedge clk);
    end
    running   = 1'b0;
    rsp_valid = 1'b0;
    dsp_valid = 1'b0;
    pnl_valid = 1'b0;

    if (done_count < node_count) begin
      fail($sformatf("watchdog: %0d of %0d supernodes finished, %0d of %0d half-beats taken",
                     done_count, node_count, beat_sent, beat_count));
    end
    repeat (20) begin
      @(posedge clk);
      if (req_valid || dsp_done) begin
        fail("request or dsp_done after the last supernode");
        break;
      end
    end
    if (response_head != response_tail) begin
      fail("reads left without a response");
    end

    $display("LOADs ahead of the last half-beat before them %0d, with it %0d",
             loads_ahead, loads_at_end);
    $display("LOADs in the cycle of a dsp_done %0d, in the cycle before it %0d", loads_at_done,
             loads_before_done);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
