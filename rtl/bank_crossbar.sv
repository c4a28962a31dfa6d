// ----------------------------------------------------------------------
// bank_crossbar.sv
// Request queues and routing between partitions and banks
// ----------------------------------------------------------------------

module bank_crossbar
  import sptrsv_pkg::*;
#(
  parameter int QUEUE_DEPTH    = 4,
  parameter int RESPONSE_DEPTH = 8,
  parameter int HOST_DEPTH     = 2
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

  localparam int INPUT_W  = 2 + 13 + 32 + 6 + 1;
  localparam int HOP_W    = 2 + 2 + 11 + 39 + 1 + 6;
  localparam int QUEUE_W  = 2 + 11 + 39 + 1 + 6;
  localparam int RSP_W    = 32 + 6 + 1;
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int READS_W  = $clog2(RESPONSE_DEPTH + 1);

  localparam logic [6:0] POISON_FLIP = 7'b000_0011;

  // ====================================================================
  // Spine columns
  // ====================================================================

  // Partitions 0 and 2 enter the west column, 1 and 3 the east column.
  // Bank 0 faces the west column, banks 1 and 2 the centre, bank 3 the
  // east. Each column crossed costs one register stage.
  function automatic int partition_column(input int partition);
    return (partition % 2 == 0) ? 0 : 2;
  endfunction

  function automatic int bank_column(input int bank);
    return (bank == 0) ? 0 : ((bank == 3) ? 2 : 1);
  endfunction

  function automatic int hops(input int partition, input int bank);
    int difference;
    difference = partition_column(partition) - bank_column(bank);
    return (difference < 0) ? -difference : difference;
  endfunction

  // ====================================================================
  // Partition inputs
  // ====================================================================

  logic [3:0]                input_empty;
  logic [3:0]                input_full;
  logic [3:0][INPUT_W-1:0]   input_head;
  logic [3:0]                dispatch;
  logic [3:0][3:0][CREDIT_W-1:0] credit;
  logic [3:0][3:0]           credit_return;
  logic [3:0][READS_W-1:0]   reads_outstanding;
  logic [3:0]                response_pop;

  logic [3:0][2:0]           hop_valid;
  logic [3:0][2:0][HOP_W-1:0] hop;

  for (genvar p = 0; p < 4; p++) begin : g_input
    logic [1:0]  head_op;
    logic [12:0] head_row;
    logic [31:0] head_data;
    logic [5:0]  head_tag;
    logic        head_err;
    logic [1:0]  target;
    logic        head_read;
    logic [6:0]  head_check;
    logic [38:0] head_word;

    assign req_ready[p] = rst_n && !input_full[p];

    bank_fifo #(
      .WIDTH (INPUT_W),
      .DEPTH (2)
    ) u_input (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (req_valid[p] && req_ready[p]),
      .push_data ({req_op[p], req_row[p], req_data[p], req_tag[p], req_err[p]}),
      .pop       (dispatch[p]),
      .empty     (input_empty[p]),
      .full      (input_full[p]),
      .head      (input_head[p])
    );

    assign {head_op, head_row, head_data, head_tag, head_err} = input_head[p];
    assign target    = head_row[1:0];
    assign head_read = head_op == REQ_READ;

    // A request leaves for its bank queue only against a credit, and a
    // read only when its response has room in the response queue.
    assign dispatch[p] = !input_empty[p]
                      && credit[p][target] != '0
                      && (!head_read || reads_outstanding[p] != READS_W'(RESPONSE_DEPTH));

    secded_encode u_encode (
      .data  (head_data),
      .check (head_check)
    );

    // x write-backs are encoded here, poisoned when req_err is set
    always_comb begin
      if (head_op == REQ_WRITE) begin
        head_word = {head_check ^ (head_err ? POISON_FLIP : 7'b0), head_data};
      end else begin
        head_word = {7'b0, head_data};
      end
    end

    // credits per bank queue
    for (genvar b = 0; b < 4; b++) begin : g_credit
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit[p][b] <= CREDIT_W'(QUEUE_DEPTH);
        end else begin
          credit[p][b] <= credit[p][b]
                        - CREDIT_W'(dispatch[p] && target == 2'(b))
                        + CREDIT_W'(credit_return[p][b]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reads_outstanding[p] <= '0;
      end else begin
        reads_outstanding[p] <= reads_outstanding[p]
                              + READS_W'(dispatch[p] && head_read)
                              - READS_W'(response_pop[p]);
      end
    end

    // hops across the spine columns
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hop_valid[p] <= '0;
      end else begin
        hop_valid[p][0] <= dispatch[p];
        for (int k = 1; k < 3; k++) begin
          hop_valid[p][k] <= hop_valid[p][k-1]
                          && hops(p, int'(hop[p][k-1][HOP_W-1 -: 2])) >= k;
        end
      end
    end

    always_ff @(posedge clk) begin
      hop[p][0] <= {target, head_op, head_row[12:2], head_word, head_err, head_tag};
      hop[p][1] <= hop[p][0];
      hop[p][2] <= hop[p][1];
    end
  end

  // ====================================================================
  // Bank queues and arbitration
  // ====================================================================

  logic [3:0][3:0]              queue_empty;
  logic [3:0][3:0]              queue_full;
  logic [3:0][3:0][QUEUE_W-1:0] queue_head;
  logic [3:0][3:0]              queue_pop;
  logic [3:0]                   host_wr_empty;
  logic [3:0]                   host_wr_full;
  logic [3:0][50:0]             host_wr_head;
  logic [3:0]                   host_rd_empty;
  logic [3:0]                   host_rd_full;
  logic [3:0][10:0]             host_rd_head;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [5:0]  grant;
    logic [6:0]  host_check;
    logic [38:0] host_word;

    // one queue per partition
    for (genvar p = 0; p < 4; p++) begin : g_queue
      localparam int DISTANCE = hops(p, b);

      logic [HOP_W-1:0] arriving;

      assign arriving = hop[p][DISTANCE];

      bank_fifo #(
        .WIDTH (QUEUE_W),
        .DEPTH (QUEUE_DEPTH)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (hop_valid[p][DISTANCE] && arriving[HOP_W-1 -: 2] == 2'(b)),
        .push_data (arriving[QUEUE_W-1:0]),
        .pop       (queue_pop[p][b]),
        .empty     (queue_empty[p][b]),
        .full      (queue_full[p][b]),
        .head      (queue_head[p][b])
      );

      assign queue_pop[p][b] = grant[p];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit_return[p][b] <= 1'b0;
        end else begin
          credit_return[p][b] <= queue_pop[p][b];
        end
      end

      assign bank_cand_valid[b][p] = !queue_empty[p][b];
      assign bank_cand_kind[b][p]  = queue_head[p][b][QUEUE_W-1 -: 2];
      assign bank_cand_word[b][p]  = queue_head[p][b][QUEUE_W-3 -: 11];
    end

    // host writes
    assign host_wr_ready[b] = rst_n && !host_wr_full[b];

    secded_encode u_host_encode (
      .data  (host_wr_data[b][31:0]),
      .check (host_check)
    );

    assign host_word = host_wr_raw[b] ? host_wr_data[b] : {host_check, host_wr_data[b][31:0]};

    bank_fifo #(
      .WIDTH (51),
      .DEPTH (HOST_DEPTH)
    ) u_host_write (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (host_wr_valid[b] && host_wr_ready[b]),
      .push_data ({host_wr_word[b], host_word, host_wr_raw[b]}),
      .pop       (grant[4]),
      .empty     (host_wr_empty[b]),
      .full      (host_wr_full[b]),
      .head      (host_wr_head[b])
    );

    assign bank_cand_valid[b][4] = !host_wr_empty[b];
    assign bank_cand_kind[b][4]  = REQ_WRITE;
    assign bank_cand_word[b][4]  = host_wr_head[b][50 -: 11];

    // host reads
    assign host_rd_ready[b] = rst_n && !host_rd_full[b];

    bank_fifo #(
      .WIDTH (11),
      .DEPTH (HOST_DEPTH)
    ) u_host_read (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (host_rd_valid[b] && host_rd_ready[b]),
      .push_data (host_rd_word[b]),
      .pop       (grant[5]),
      .empty     (host_rd_empty[b]),
      .full      (host_rd_full[b]),
      .head      (host_rd_head[b])
    );

    assign bank_cand_valid[b][5] = !host_rd_empty[b];
    assign bank_cand_kind[b][5]  = REQ_READ;
    assign bank_cand_word[b][5]  = host_rd_head[b];

    // fair choice among the heads the bank can take now
    bank_arbiter #(
      .REQUESTERS (6)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (bank_cand_ok[b]),
      .grant   (grant)
    );

    always_comb begin
      bank_in_valid[b]  = |grant;
      bank_in_kind[b]   = REQ_READ;
      bank_in_word[b]   = host_rd_head[b];
      bank_in_data[b]   = host_wr_head[b][39:1];
      bank_in_err[b]    = 1'b0;
      bank_in_raw[b]    = host_wr_head[b][0];
      bank_in_host[b]   = 1'b1;
      bank_in_source[b] = 2'd0;
      bank_in_tag[b]    = '0;
      if (grant[4]) begin
        bank_in_kind[b] = REQ_WRITE;
        bank_in_word[b] = host_wr_head[b][50 -: 11];
      end
      for (int p = 0; p < 4; p++) begin
        if (grant[p]) begin
          {bank_in_kind[b], bank_in_word[b], bank_in_data[b], bank_in_err[b], bank_in_tag[b]} = queue_head[p][b];
          bank_in_raw[b]    = 1'b0;
          bank_in_host[b]   = 1'b0;
          bank_in_source[b] = 2'(p);
        end
      end
    end
  end

  // ====================================================================
  // Responses
  // ====================================================================

  // Each bank's partition responses travel toward the west or the east
  // column, one register per column crossed plus one at the bank.
  logic [3:0][1:0][2:0]            return_valid;
  logic [3:0][1:0][2:0]            return_upper;
  logic [3:0][1:0][2:0][RSP_W-1:0] return_payload;

  for (genvar b = 0; b < 4; b++) begin : g_return
    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int LENGTH = hops(side, b);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          return_valid[b][side] <= '0;
        end else begin
          return_valid[b][side][0] <= bank_rsp_valid[b] && !bank_rsp_host[b] && bank_rsp_source[b][0] == 1'(side);
          for (int k = 1; k < 3; k++) begin
            return_valid[b][side][k] <= return_valid[b][side][k-1] && k <= LENGTH;
          end
        end
      end

      always_ff @(posedge clk) begin
        return_upper[b][side][0]   <= bank_rsp_source[b][1];
        return_payload[b][side][0] <= {bank_rsp_data[b], bank_rsp_tag[b], bank_rsp_err[b]};
        return_upper[b][side][1]   <= return_upper[b][side][0];
        return_payload[b][side][1] <= return_payload[b][side][0];
        return_upper[b][side][2]   <= return_upper[b][side][1];
        return_payload[b][side][2] <= return_payload[b][side][1];
      end
    end
  end

  logic [3:0] response_empty;

  for (genvar p = 0; p < 4; p++) begin : g_response
    logic [3:0]            push;
    logic [3:0][RSP_W-1:0] push_data;
    logic [RSP_W-1:0]      head;

    for (genvar b = 0; b < 4; b++) begin : g_from_bank
      localparam int LAST = hops(p, b);

      assign push[b]      = return_valid[b][p % 2][LAST] && return_upper[b][p % 2][LAST] == 1'(p / 2);
      assign push_data[b] = return_payload[b][p % 2][LAST];
    end

    bank_response_queue #(
      .WIDTH  (RSP_W),
      .DEPTH  (RESPONSE_DEPTH),
      .INPUTS (4)
    ) u_response (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (push),
      .push_data (push_data),
      .pop       (response_pop[p]),
      .empty     (response_empty[p]),
      .head      (head)
    );

    assign response_pop[p] = !response_empty[p];
    assign rsp_valid[p]    = !response_empty[p];
    assign {rsp_data[p], rsp_tag[p], rsp_err[p]} = head;
  end

  // host read responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rd_rsp_valid <= '0;
    end else begin
      host_rd_rsp_valid <= bank_rsp_valid & bank_rsp_host;
    end
  end

  always_ff @(posedge clk) begin
    host_rd_rsp_data <= bank_rsp_data;
    host_rd_rsp_err  <= bank_rsp_err;
  end

  // ====================================================================
  // Idle
  // ====================================================================

  // Built from registers only, so it falls in the cycle after the first
  // transfer at any port and rises once the last write is in the SRAM.
  assign idle = (&input_empty)
             && !(|hop_valid)
             && (&queue_empty)
             && (&host_wr_empty)
             && (&host_rd_empty)
             && (&bank_idle)
             && !(|return_valid)
             && (&response_empty)
             && !(|host_rd_rsp_valid);

endmodule
