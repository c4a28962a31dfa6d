// ----------------------------------------------------------------------
// done_latency.sv
// Slot finish against its last row-index map read
// ----------------------------------------------------------------------

module done_latency
  import sptrsv_pkg::*;
(
  input logic         pnl_valid,
  input logic [127:0] pnl_data,
  input logic         pnl_last,
  input logic [1:0]   pnl_kind,
  input logic         dsp_valid,
  input logic [29:0]  dsp_desc,
  input logic         req_ready,
  input logic         rsp_valid,
  input logic [31:0]  rsp_data,
  input logic [5:0]   rsp_tag,
  input logic         rsp_err
);

  // ====================================================================
  // Clock and reset
  // ====================================================================

  (* gclk *) logic global_clock;

  logic clk = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  logic [1:0] reset_count = 2'd0;
  logic       rst_n;

  assign rst_n = (reset_count == 2'd3);

  always_ff @(posedge clk) begin
    if (reset_count != 2'd3) begin
      reset_count <= reset_count + 2'd1;
    end
  end

  // ====================================================================
  // Partition
  // ====================================================================

  // Every port is free, apart from the wrapper in bypass, the BIST idle
  // and scan off, as in functional use.
  logic        pnl_ready;
  logic        dsp_ready;
  logic        dsp_done;
  logic        dsp_done_slot;
  logic        req_valid;
  logic [1:0]  req_op;
  logic [12:0] req_row;
  logic [31:0] req_data;
  logic [5:0]  req_tag;
  logic        req_err;
  logic [7:0]  scan_out;
  logic        wso;
  logic        mbist_done;
  logic [4:0]  mbist_fail;

  solve_partition u_partition (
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
    .wrstn         (1'b0),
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
  // Map read age per slot
  // ====================================================================

  logic       reset_n;
  logic       issue_valid;
  logic       issue_slot;
  logic       map_read;
  logic [3:0] map_age [2];

  assign reset_n     = u_partition.reset_n;
  assign issue_valid = u_partition.issue_valid;
  assign issue_slot  = u_partition.issue_slot;
  assign map_read    = issue_valid & ~u_partition.issue_diagonal & u_partition.issue_final;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!reset_n) begin
        map_age[s] <= 4'd15;
      end else if (map_read && issue_slot == s[0]) begin
        map_age[s] <= 4'd0;
      end else if (map_age[s] != 4'd15) begin
        map_age[s] <= map_age[s] + 4'd1;
      end
    end
  end

  // ====================================================================
  // Property
  // ====================================================================

  // A slot finishes no sooner than eight cycles after its last map read.
  always_comb begin
    if (rst_n && reset_n) begin
      assert (!(dsp_done && map_read && (issue_slot == dsp_done_slot)));
      assert (!(dsp_done && (map_age[dsp_done_slot] < 4'd7)));
    end
  end

endmodule
