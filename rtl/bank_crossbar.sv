// ----------------------------------------------------------------------
// bank_crossbar.sv
// Request queues and routing between partitions and banks
// ----------------------------------------------------------------------

module bank_crossbar
  import sptrsv_pkg::*;
#(
  parameter int INPUT_DEPTH = 3,
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cg_force,
  input  logic                  scan_en,

  // partition requests
  input  logic [3:0]            req_valid,
  output logic [3:0]            req_ready,
  input  logic [3:0][1:0]       req_op,
  input  logic [3:0][12:0]      req_row,
  input  logic [3:0][31:0]      req_data,
  input  logic [3:0][5:0]       req_tag,
  input  logic [3:0]            req_err,

  // partition responses
  output logic [3:0]            rsp_valid,
  output logic [3:0][31:0]      rsp_data,
  output logic [3:0][5:0]       rsp_tag,
  output logic [3:0]            rsp_err,

  // host writes, one port per bank
  input  logic [3:0]            host_wr_valid,
  output logic [3:0]            host_wr_ready,
  input  logic [3:0][10:0]      host_wr_word,
  input  logic [3:0][38:0]      host_wr_data,
  input  logic [3:0]            host_wr_raw,

  // host reads, one port per bank
  input  logic [3:0]            host_rd_valid,
  output logic [3:0]            host_rd_ready,
  input  logic [3:0][10:0]      host_rd_word,
  output logic [3:0]            host_rd_rsp_valid,
  output logic [3:0][31:0]      host_rd_rsp_data,
  output logic [3:0]            host_rd_rsp_err,

  output logic                  idle,

  // bank inputs
  output logic [3:0][5:0]       bank_cand_valid,
  output logic [3:0][5:0][1:0]  bank_cand_kind,
  output logic [3:0][5:0][10:0] bank_cand_word,
  input  logic [3:0][5:0]       bank_cand_ok,
  output logic [3:0]            bank_in_valid,
  output logic [3:0][1:0]       bank_in_kind,
  output logic [3:0][10:0]      bank_in_word,
  output logic [3:0][38:0]      bank_in_data,
  output logic [3:0]            bank_in_err,
  output logic [3:0]            bank_in_raw,
  output logic [3:0]            bank_in_host,
  output logic [3:0][1:0]       bank_in_source,
  output logic [3:0][5:0]       bank_in_tag,

  // bank outputs
  input  logic [3:0]            bank_rsp_valid,
  input  logic [3:0]            bank_rsp_host,
  input  logic [3:0][1:0]       bank_rsp_source,
  input  logic [3:0][5:0]       bank_rsp_tag,
  input  logic [3:0][31:0]      bank_rsp_data,
  input  logic [3:0]            bank_rsp_err,
  input  logic [3:0]            bank_idle
);

  // queue entry: kind, word, payload, flag, host
  localparam int QUEUE_W = 2 + 11 + 32 + 1 + 1;

  localparam logic [6:0] POISON_FLIP = 7'b000_0011;

  // ====================================================================
  // Partition input buffers
  // ====================================================================

  // Each partition has a few slots, and its oldest request for every bank
  // is offered to that bank's queue. A request may pass an older one for
  // another bank, so a full bank queue stalls only requests behind it.
  localparam int SLOTS = 4 * INPUT_DEPTH;

  logic [3:0][3:0]               offer;
  logic [SLOTS-1:0][3:0]         slot_first;
  logic [SLOTS-1:0][QUEUE_W-1:0] slot_entry;
  logic [3:0]                    input_busy;
  logic [3:0][5:0]               grant;

  for (genvar p = 0; p < 4; p++) begin : g_input
    logic [INPUT_DEPTH-1:0]                  valid;
    logic [INPUT_DEPTH-1:0][1:0]             target;
    logic [INPUT_DEPTH-1:0][QUEUE_W-1:0]     entry;
    logic [INPUT_DEPTH-1:0][INPUT_DEPTH-1:0] older;
    logic [INPUT_DEPTH-1:0][3:0]             first;
    logic [INPUT_DEPTH-1:0]                  taken;
    logic [INPUT_DEPTH-1:0]                  free;
    logic [3:0]                              granted;
    logic [31:0]                             payload;
    logic                                    push;

    // Ready comes from registers, so the partition never waits on the
    // arbitration. A read has no data, so its source and tag travel in
    // the data field.
    assign req_ready[p]  = rst_n && !(&valid);
    assign input_busy[p] = |valid;
    assign push          = req_valid[p] && req_ready[p];
    assign payload       = (req_op[p] == REQ_READ) ? {24'd0, 2'(p), req_tag[p]} : req_data[p];
    assign granted       = {grant[3][p], grant[2][p], grant[1][p], grant[0][p]};

    // oldest request for each bank
    always_comb begin
      for (int i = 0; i < INPUT_DEPTH; i++) begin
        logic [3:0]             mark;
        logic [INPUT_DEPTH-1:0] ahead;
        logic                   passed;
        mark   = '0;
        ahead  = older[i];
        passed = 1'b0;
        for (int j = 0; j < INPUT_DEPTH; j++) begin
          if (j != i && valid[j] && target[j] == target[i] && !ahead[j]) begin
            passed = 1'b1;
          end
        end
        mark[target[i]] = valid[i] && !passed;
        first[i] = mark;
      end
    end

    always_comb begin
      for (int i = 0; i < INPUT_DEPTH; i++) begin
        logic [3:0] mark;
        mark     = first[i];
        taken[i] = |(mark & granted);
      end
    end

    // lowest free slot
    always_comb begin
      logic found;
      found = 1'b0;
      free  = '0;
      for (int i = 0; i < INPUT_DEPTH; i++) begin
        if (!valid[i] && !found) begin
          free[i] = 1'b1;
          found   = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= (valid & ~taken) | (free & {INPUT_DEPTH{push}});
      end
    end

    // A new request is younger than every slot. older[i][j] is set when
    // slot i holds the older of the two.
    always_ff @(posedge clk) begin
      for (int i = 0; i < INPUT_DEPTH; i++) begin
        if (free[i] && req_ready[p]) begin
          target[i] <= req_row[p][1:0];
          entry[i]  <= {req_op[p], req_row[p][12:2], payload, req_err[p], 1'b0};
          older[i]  <= '0;
        end else if (req_ready[p]) begin
          older[i] <= older[i] | free;
        end
      end
    end

    always_comb begin
      logic [3:0] banks;
      banks = '0;
      for (int i = 0; i < INPUT_DEPTH; i++) begin
        banks = banks | first[i];
      end
      offer[p] = banks;
    end

    for (genvar i = 0; i < INPUT_DEPTH; i++) begin : g_slot
      assign slot_first[p * INPUT_DEPTH + i] = first[i];
      assign slot_entry[p * INPUT_DEPTH + i] = entry[i];
    end
  end

  // ====================================================================
  // Host input registers
  // ====================================================================

  logic [3:0]        write_valid;
  logic [3:0][10:0]  write_word;
  logic [3:0][31:0]  write_data;
  logic [3:0]        write_raw;
  logic [3:0]        raw_pending;
  logic [3:0][6:0]   raw_check;
  logic [3:0]        read_valid;
  logic [3:0][10:0]  read_word;
  logic [3:0]        raw_leaves;

  for (genvar b = 0; b < 4; b++) begin : g_host
    // Only one raw word per bank may wait at a time, because its check
    // bits are held beside the queue instead of in every entry.
    assign host_wr_ready[b] = rst_n && !raw_pending[b] && (!write_valid[b] || grant[b][4]);
    assign host_rd_ready[b] = rst_n && (!read_valid[b] || grant[b][5]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid[b] <= 1'b0;
        read_valid[b]  <= 1'b0;
        raw_pending[b] <= 1'b0;
      end else begin
        if (host_wr_ready[b]) begin
          write_valid[b] <= host_wr_valid[b];
        end else if (grant[b][4]) begin
          write_valid[b] <= 1'b0;
        end
        if (host_rd_ready[b]) begin
          read_valid[b] <= host_rd_valid[b];
        end
        if (host_wr_valid[b] && host_wr_ready[b] && host_wr_raw[b]) begin
          raw_pending[b] <= 1'b1;
        end else if (raw_leaves[b]) begin
          raw_pending[b] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (host_wr_ready[b]) begin
        write_word[b] <= host_wr_word[b];
        write_data[b] <= host_wr_data[b][31:0];
        write_raw[b]  <= host_wr_raw[b];
        raw_check[b]  <= host_wr_data[b][38:32];
      end
      if (host_rd_ready[b]) begin
        read_word[b] <= host_rd_word[b];
      end
    end
  end

  // ====================================================================
  // Bank queues
  // ====================================================================

  logic [3:0]              queue_empty;
  logic [3:0]              queue_full;
  logic [3:0][QUEUE_W-1:0] queue_head;
  logic [3:0]              head_read;
  logic [3:0][1:0]         head_source;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [5:0]         request;
    logic [5:0]         chosen;
    logic [QUEUE_W-1:0] push_data;
    logic [1:0]         head_kind;
    logic [10:0]        head_word;
    logic [31:0]        head_payload;
    logic               head_flag;
    logic               head_host;
    logic               head_raw;
    logic [6:0]         head_check;
    logic               read_blocked;

    // entry arbitration
    for (genvar p = 0; p < 4; p++) begin : g_request
      assign request[p] = offer[p][b] && !queue_full[b];
    end

    assign request[4] = write_valid[b] && !queue_full[b];
    assign request[5] = read_valid[b] && !queue_full[b];

    bank_arbiter #(
      .REQUESTERS (6)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .grant   (grant[b])
    );

    assign chosen = grant[b];

    // one-hot select of the granted slot or host register
    always_comb begin
      push_data = '0;
      for (int k = 0; k < SLOTS; k++) begin
        logic [3:0] mark;
        mark = slot_first[k];
        if (chosen[k / INPUT_DEPTH] && mark[b]) begin
          push_data = push_data | slot_entry[k];
        end
      end
      if (chosen[4]) begin
        push_data = push_data | {REQ_WRITE, write_word[b], write_data[b], write_raw[b], 1'b1};
      end
      if (chosen[5]) begin
        push_data = push_data | {REQ_READ, read_word[b], 32'd0, 1'b0, 1'b1};
      end
    end

    bank_fifo #(
      .WIDTH (QUEUE_W),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (|grant[b]),
      .push_data (push_data),
      .pop       (bank_in_valid[b]),
      .empty     (queue_empty[b]),
      .full      (queue_full[b]),
      .head      (queue_head[b])
    );

    // queue head
    assign {head_kind, head_word, head_payload, head_flag, head_host} = queue_head[b];

    assign head_raw       = head_host && head_flag;
    assign head_read[b]   = !queue_empty[b] && !head_host && head_kind == REQ_READ;
    assign head_source[b] = head_payload[7:6];
    assign raw_leaves[b]  = bank_in_valid[b] && head_raw;

    // Bank reads reach the partitions after a fixed latency, so two banks
    // must not take reads of one partition in the same cycle. The lower
    // bank goes first, and the response needs no queue.
    always_comb begin
      read_blocked = 1'b0;
      for (int other = 0; other < b; other++) begin
        if (head_read[other] && head_source[other] == head_source[b]) begin
          read_blocked = 1'b1;
        end
      end
    end

    assign bank_cand_valid[b] = {5'd0, !queue_empty[b] && !(head_read[b] && read_blocked)};
    assign bank_cand_kind[b]  = {10'd0, head_kind};
    assign bank_cand_word[b]  = {55'd0, head_word};

    // Writes are encoded after the queue to keep the entries narrow. A
    // poisoned write-back gets check bits 0 and 1 inverted.
    secded_encode u_encode (
      .data  (head_payload),
      .check (head_check)
    );

    assign bank_in_valid[b]  = bank_cand_ok[b][0];
    assign bank_in_kind[b]   = head_kind;
    assign bank_in_word[b]   = head_word;
    assign bank_in_data[b]   = head_raw ? {raw_check[b], head_payload}
                                        : {head_check ^ (head_flag ? POISON_FLIP : 7'd0), head_payload};
    assign bank_in_err[b]    = head_flag && !head_host;
    assign bank_in_raw[b]    = head_raw;
    assign bank_in_host[b]   = head_host;
    assign bank_in_source[b] = head_payload[7:6];
    assign bank_in_tag[b]    = head_payload[5:0];
  end

  // ====================================================================
  // Responses
  // ====================================================================

  for (genvar p = 0; p < 4; p++) begin : g_response
    logic [3:0]  hit;
    logic [38:0] response;

    for (genvar b = 0; b < 4; b++) begin : g_from_bank
      assign hit[b] = bank_rsp_valid[b] && !bank_rsp_host[b] && bank_rsp_source[b] == 2'(p);
    end

    // The partition registers the response at its pins, so it leaves
    // here straight from the bank's register through the select.
    assign rsp_valid[p] = |hit;

    // at most one hit, so the select is a plain AND-OR
    always_comb begin
      response = '0;
      for (int b = 0; b < 4; b++) begin
        if (hit[b]) begin
          response = response | {bank_rsp_data[b], bank_rsp_tag[b], bank_rsp_err[b]};
        end
      end
    end

    assign {rsp_data[p], rsp_tag[p], rsp_err[p]} = response;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((hit & (hit - 4'd1)) == 4'd0)
          else $error("bank_crossbar: two bank responses for partition %0d in one cycle", p);
      end
    end
  end

  // Host read responses leave the bank registers directly, in the order
  // of their queue.
  assign host_rd_rsp_valid = bank_rsp_valid & bank_rsp_host;
  assign host_rd_rsp_data  = bank_rsp_data;
  assign host_rd_rsp_err   = bank_rsp_err;

  // ====================================================================
  // Idle
  // ====================================================================

  // Built from registers only, so it falls in the cycle after the first
  // transfer at any port and rises once the last write is in the SRAM.
  assign idle = !(|input_busy)
             && !(|write_valid)
             && !(|read_valid)
             && (&queue_empty)
             && (&bank_idle);

endmodule
