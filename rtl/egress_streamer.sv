// ----------------------------------------------------------------------
// egress_streamer.sv
// Reads x from the banks onto the egress stream
// ----------------------------------------------------------------------

module egress_streamer
  import sptrsv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // solve control
  input  logic                    start,
  input  logic [13:0]             unknowns,
  input  logic                    stream_error,
  output logic                    finish,

  // host reads, one port per bank
  output logic [BANKS-1:0]        host_rd_valid,
  input  logic [BANKS-1:0]        host_rd_ready,
  output logic [BANKS-1:0][10:0]  host_rd_word,
  input  logic [BANKS-1:0]        host_rd_rsp_valid,
  input  logic [BANKS-1:0][31:0]  host_rd_rsp_data,
  input  logic [BANKS-1:0]        host_rd_rsp_err,

  // egress stream
  output logic [255:0]            m_axis_tdata,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,
  output logic                    m_axis_tlast,
  output logic [7:0]              m_axis_tuser
);

  // Two beats of response space per bank. Reads are issued only against
  // free space, because the bank responses cannot be refused.
  localparam int DEPTH = 4;

  // ====================================================================
  // Run state
  // ====================================================================

  logic        running;
  logic [10:0] beats;
  logic [13:0] unknowns_q;
  logic        error_q;
  logic [10:0] beats_built;
  logic        build;
  logic        last_taken;

  assign last_taken = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      finish  <= 1'b0;
    end else begin
      finish <= 1'b0;
      if (start) begin
        running <= (unknowns != 14'd0);
        finish  <= (unknowns == 14'd0);
      end else if (last_taken) begin
        running <= 1'b0;
        finish  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      unknowns_q <= unknowns;
      beats      <= 11'((unknowns + 14'd7) >> 3);
      error_q    <= stream_error;
    end
  end

  // ====================================================================
  // Read issue
  // ====================================================================

  logic [BANKS-1:0][11:0] issued;
  logic [BANKS-1:0][2:0]  in_flight;
  logic [BANKS-1:0]       issue;
  logic [BANKS-1:0]       request_taken;

  for (genvar b = 0; b < BANKS; b++) begin : g_issue
    assign request_taken[b] = host_rd_valid[b] && host_rd_ready[b];
    assign issue[b] = running
                   && (!host_rd_valid[b] || host_rd_ready[b])
                   && (issued[b] < {beats, 1'b0})
                   && (in_flight[b] < 3'(DEPTH));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        host_rd_valid[b] <= 1'b0;
        issued[b]        <= 12'd0;
        in_flight[b]     <= 3'd0;
      end else begin
        if (start) begin
          issued[b] <= 12'd0;
        end else if (issue[b]) begin
          issued[b] <= issued[b] + 12'd1;
        end

        if (issue[b]) begin
          host_rd_valid[b] <= 1'b1;
        end else if (request_taken[b]) begin
          host_rd_valid[b] <= 1'b0;
        end

        // words issued and not yet taken into a beat
        in_flight[b] <= in_flight[b] + 3'(issue[b]) - (build ? 3'd2 : 3'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (issue[b]) begin
        host_rd_word[b] <= issued[b][10:0];
      end
    end
  end

  // ====================================================================
  // Response queues
  // ====================================================================

  logic [BANKS-1:0][DEPTH-1:0][32:0] queue;
  logic [BANKS-1:0][1:0]             queue_write;
  logic [BANKS-1:0][1:0]             queue_read;
  logic [BANKS-1:0][2:0]             queue_count;
  logic [BANKS-1:0]                  queue_pair;

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    assign queue_pair[b] = (queue_count[b] >= 3'd2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_write[b] <= 2'd0;
        queue_read[b]  <= 2'd0;
        queue_count[b] <= 3'd0;
      end else begin
        if (host_rd_rsp_valid[b]) begin
          queue_write[b] <= queue_write[b] + 2'd1;
        end
        if (build) begin
          queue_read[b] <= queue_read[b] + 2'd2;
        end
        queue_count[b] <= queue_count[b] + 3'(host_rd_rsp_valid[b]) - (build ? 3'd2 : 3'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (host_rd_rsp_valid[b]) begin
        queue[b][queue_write[b]] <= {host_rd_rsp_err[b], host_rd_rsp_data[b]};
      end
    end
  end

  // ====================================================================
  // Beat assembly
  // ====================================================================

  // Row 8j + m of beat j sits in bank m mod 4, as the bank's word 2j for
  // m below 4 and word 2j + 1 above.
  logic         beat_ready;
  logic [255:0] beat_data;
  logic [7:0]   beat_user;
  logic         beat_last;
  logic [13:0]  beat_row;

  assign build    = running && (&queue_pair) && beat_ready && (beats_built != beats);
  assign beat_row = {beats_built[10:0], 3'b000};

  for (genvar m = 0; m < 8; m++) begin : g_value
    logic [32:0] entry;
    logic        in_range;

    assign entry                 = queue[m % 4][queue_read[m % 4] + 2'(m / 4)];
    assign in_range              = (beat_row + 14'(m)) < unknowns_q;
    assign beat_data[32*m +: 32] = in_range ? entry[31:0] : 32'd0;
    assign beat_user[m]          = error_q || (in_range && entry[32]);
  end

  assign beat_last = (beats_built == beats - 11'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_built <= 11'd0;
    end else if (start) begin
      beats_built <= 11'd0;
    end else if (build) begin
      beats_built <= beats_built + 11'd1;
    end
  end

  // ====================================================================
  // Output register
  // ====================================================================

  spine_skid #(
    .WIDTH   (265),
    .CONTROL (9),
    .DEPTH   (1)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .stop      (1'b0),
    .in_valid  (build),
    .in_ready  (beat_ready),
    .in_data   ({beat_last, beat_user, beat_data}),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  ({m_axis_tlast, m_axis_tuser, m_axis_tdata})
  );

endmodule
