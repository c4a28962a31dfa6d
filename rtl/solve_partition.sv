// ----------------------------------------------------------------------
// solve_partition.sv
// Hardened partition: panel slots, sequencer and FMA lanes
// ----------------------------------------------------------------------

module solve_partition
  import sptrsv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pnl_valid,
  output logic         pnl_ready,
  input  logic [127:0] pnl_data,
  input  logic         pnl_last,
  input  logic [1:0]   pnl_kind,
  input  logic         dsp_valid,
  output logic         dsp_ready,
  input  logic [29:0]  dsp_desc,
  output logic         dsp_done,
  output logic         dsp_done_slot,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [1:0]   req_op,
  output logic [12:0]  req_row,
  output logic [31:0]  req_data,
  output logic [5:0]   req_tag,
  output logic         req_err,
  input  logic         rsp_valid,
  input  logic [31:0]  rsp_data,
  input  logic [5:0]   rsp_tag,
  input  logic         rsp_err,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         wrck,
  input  logic         wrstn,
  input  logic         wsi,
  output logic         wso,
  input  logic         selectwir,
  input  logic         shiftwr,
  input  logic         capturewr,
  input  logic         updatewr,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [4:0]   mbist_fail
);

  localparam int ACCUM_DEPTH = 16;
  localparam int TAG_WIDTH   = 26;
  localparam int IN_WIDTH    = 204;
  localparam int OUT_WIDTH   = 59;

  // ====================================================================
  // Reset stage
  // ====================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ====================================================================
  // Wrapper boundary
  // ====================================================================

  logic         core_pnl_valid;
  logic         core_pnl_ready;
  logic [127:0] core_pnl_data;
  logic         core_pnl_last;
  logic [1:0]   core_pnl_kind;
  logic         core_dsp_valid;
  logic         core_dsp_ready;
  logic [29:0]  core_dsp_desc;
  logic         core_dsp_done;
  logic         core_dsp_done_slot;
  logic         core_req_valid;
  logic         core_req_ready;
  logic [1:0]   core_req_op;
  logic [12:0]  core_req_row;
  logic [31:0]  core_req_data;
  logic [5:0]   core_req_tag;
  logic         core_req_err;
  logic         core_rsp_valid;
  logic [31:0]  core_rsp_data;
  logic [5:0]   core_rsp_tag;
  logic         core_rsp_err;

  partition_wrapper #(
    .IN_WIDTH  (IN_WIDTH),
    .OUT_WIDTH (OUT_WIDTH)
  ) u_wrapper (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .pin_in    ({pnl_valid, pnl_data, pnl_last, pnl_kind,
                 dsp_valid, dsp_desc,
                 req_ready,
                 rsp_valid, rsp_data, rsp_tag, rsp_err}),
    .core_in   ({core_pnl_valid, core_pnl_data, core_pnl_last, core_pnl_kind,
                 core_dsp_valid, core_dsp_desc,
                 core_req_ready,
                 core_rsp_valid, core_rsp_data, core_rsp_tag, core_rsp_err}),
    .core_out  ({core_pnl_ready,
                 core_dsp_ready, core_dsp_done, core_dsp_done_slot,
                 core_req_valid, core_req_op, core_req_row, core_req_data, core_req_tag, core_req_err}),
    .pin_out   ({pnl_ready,
                 dsp_ready, dsp_done, dsp_done_slot,
                 req_valid, req_op, req_row, req_data, req_tag, req_err}),
    .wrck      (wrck),
    .wrstn     (wrstn),
    .wsi       (wsi),
    .wso       (wso),
    .selectwir (selectwir),
    .shiftwr   (shiftwr),
    .capturewr (capturewr),
    .updatewr  (updatewr)
  );

  // The flow stitches the chains, so the RTL leaves them open.
  assign scan_out = '0;

  // ====================================================================
  // Memory BIST
  // ====================================================================

  logic        bist_start;
  logic        bist_active;
  logic [4:0]  bist_ce;
  logic        bist_we;
  logic [10:0] bist_addr;
  logic        bist_pattern;
  logic        bist_check;
  logic        bist_expect;
  logic [4:0]  bist_mismatch;

  // The request stage has no reset, so that a request held through a core
  // reset reaches the engine as already set and does not restart it. The
  // engine then sees the same request and reset as the spine engine, one
  // cycle later.
  always_ff @(posedge clk) begin
    bist_start <= mbist_start;
  end

  mbist_controller #(
    .MACROS     (5),
    .ADDR_WIDTH (11),
    .DEPTH_LOG2 ({4'd8, 4'd8, 4'd8, 4'd8, 4'd8})
  ) u_mbist (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (bist_start),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  // ====================================================================
  // Sequencer
  // ====================================================================

  logic        load_valid;
  logic        load_slot;
  logic [1:0]  load_done;
  logic        issue_valid;
  logic        issue_diagonal;
  logic        issue_slot;
  logic [9:0]  issue_value;
  logic        issue_second;
  logic [4:0]  issue_column;
  logic [7:0]  issue_row;
  logic [2:0]  issue_pair;
  logic        issue_first;
  logic        issue_final;
  logic        issue_pivot;
  logic        x_broadcast;
  logic        x_broadcast_slot;
  logic        read_valid;
  logic        read_slot;
  logic [4:0]  read_column;
  logic [12:0] read_row;
  logic        read_taken;
  logic        write_valid;
  logic        write_slot;
  logic [4:0]  write_column;
  logic [12:0] write_row;
  logic        write_taken;
  logic        response_valid;
  logic        response_slot;
  logic        accept_valid;
  logic [1:0]  accept_op;
  logic        accept_slot;
  logic        accum_pop;

  supernode_sequencer #(
    .ACCUM_DEPTH (ACCUM_DEPTH)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (reset_n),
    .dsp_valid        (core_dsp_valid),
    .dsp_ready        (core_dsp_ready),
    .dsp_desc         (core_dsp_desc),
    .dsp_done         (core_dsp_done),
    .dsp_done_slot    (core_dsp_done_slot),
    .load_valid       (load_valid),
    .load_slot        (load_slot),
    .load_done        (load_done),
    .issue_valid      (issue_valid),
    .issue_diagonal   (issue_diagonal),
    .issue_slot       (issue_slot),
    .issue_value      (issue_value),
    .issue_second     (issue_second),
    .issue_column     (issue_column),
    .issue_row        (issue_row),
    .issue_pair       (issue_pair),
    .issue_first      (issue_first),
    .issue_final      (issue_final),
    .issue_pivot      (issue_pivot),
    .x_broadcast      (x_broadcast),
    .x_broadcast_slot (x_broadcast_slot),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_column      (read_column),
    .read_row         (read_row),
    .read_taken       (read_taken),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_column     (write_column),
    .write_row        (write_row),
    .write_taken      (write_taken),
    .response_valid   (response_valid),
    .response_slot    (response_slot),
    .accept_valid     (accept_valid),
    .accept_op        (accept_op),
    .accept_slot      (accept_slot),
    .accum_pop        (accum_pop)
  );

  // ====================================================================
  // Panel buffer
  // ====================================================================

  logic [31:0] value_first;
  logic [31:0] value_second;
  logic [31:0] map_data;

  panel_buffer u_panel_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .pnl_valid     (core_pnl_valid),
    .pnl_ready     (core_pnl_ready),
    .pnl_data      (core_pnl_data),
    .pnl_last      (core_pnl_last),
    .pnl_kind      (core_pnl_kind),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .load_done     (load_done),
    .read_valid    (issue_valid),
    .read_slot     (issue_slot),
    .read_value    (issue_value),
    .value_first   (value_first),
    .value_second  (value_second),
    .map_read      (issue_valid & ~issue_diagonal & issue_final),
    .map_word      ({issue_slot, issue_row[7:1]}),
    .map_data      (map_data),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  // ====================================================================
  // Response stage
  // ====================================================================

  // The spine sends responses straight from its bank registers, so they
  // are registered here, behind the boundary cells, and again in the
  // update unit.
  logic        stage_rsp_valid;
  logic [31:0] stage_rsp_data;
  logic [5:0]  stage_rsp_tag;
  logic        stage_rsp_err;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_rsp_valid <= 1'b0;
    end else begin
      stage_rsp_valid <= core_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_rsp_data <= core_rsp_data;
    stage_rsp_tag  <= core_rsp_tag;
    stage_rsp_err  <= core_rsp_err;
  end

  // ====================================================================
  // Update unit
  // ====================================================================

  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0][31:0]          lane_a;
  logic [31:0]                     lane_b;
  logic [LANES-1:0][31:0]          lane_c;
  logic [LANES-1:0]                lane_poison;
  logic [LANES-1:0][TAG_WIDTH-1:0] lane_tag;
  logic [LANES-1:0]                result_valid;
  logic [LANES-1:0][31:0]          result_value;
  logic [LANES-1:0]                result_poison;
  logic [LANES-1:0][TAG_WIDTH-1:0] result_tag;
  logic                            lanes_busy;

  update_unit #(
    .ACCUM_DEPTH (ACCUM_DEPTH),
    .TAG_WIDTH   (TAG_WIDTH)
  ) u_update (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .bist_active      (bist_active),
    .issue_valid      (issue_valid),
    .issue_diagonal   (issue_diagonal),
    .issue_slot       (issue_slot),
    .issue_second     (issue_second),
    .issue_column     (issue_column),
    .issue_row        (issue_row),
    .issue_pair       (issue_pair),
    .issue_first      (issue_first),
    .issue_final      (issue_final),
    .issue_pivot      (issue_pivot),
    .value_first      (value_first),
    .value_second     (value_second),
    .map_data         (map_data),
    .lane_valid       (lane_valid),
    .lane_a           (lane_a),
    .lane_b           (lane_b),
    .lane_c           (lane_c),
    .lane_poison      (lane_poison),
    .lane_tag         (lane_tag),
    .result_valid     (result_valid),
    .result_value     (result_value),
    .result_poison    (result_poison),
    .result_tag       (result_tag),
    .lanes_busy       (lanes_busy),
    .x_broadcast      (x_broadcast),
    .x_broadcast_slot (x_broadcast_slot),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_column      (read_column),
    .read_row         (read_row),
    .read_taken       (read_taken),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_column     (write_column),
    .write_row        (write_row),
    .write_taken      (write_taken),
    .response_valid   (response_valid),
    .response_slot    (response_slot),
    .accept_valid     (accept_valid),
    .accept_op        (accept_op),
    .accept_slot      (accept_slot),
    .accum_pop        (accum_pop),
    .req_valid        (core_req_valid),
    .req_ready        (core_req_ready),
    .req_op           (core_req_op),
    .req_row          (core_req_row),
    .req_data         (core_req_data),
    .req_tag          (core_req_tag),
    .req_err          (core_req_err),
    .rsp_valid        (stage_rsp_valid),
    .rsp_data         (stage_rsp_data),
    .rsp_tag          (stage_rsp_tag),
    .rsp_err          (stage_rsp_err)
  );

  // ====================================================================
  // FMA lanes
  // ====================================================================

  logic lane_clk;

  clock_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (lanes_busy | ~reset_n | bist_active),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fma_lane #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_lane (
      .clk        (lane_clk),
      .rst_n      (reset_n),
      .in_valid   (lane_valid[l]),
      .in_a       (lane_a[l]),
      .in_b       (lane_b),
      .in_c       (lane_c[l]),
      .in_poison  (lane_poison[l]),
      .in_tag     (lane_tag[l]),
      .out_valid  (result_valid[l]),
      .out_result (result_value[l]),
      .out_poison (result_poison[l]),
      .out_tag    (result_tag[l])
    );
  end

endmodule
