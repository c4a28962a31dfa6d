// ----------------------------------------------------------------------
// sptrsv_engine.sv
// Sparse triangular-solve engine block top
// ----------------------------------------------------------------------

module sptrsv_engine
  import sptrsv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tuser,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // ====================================================================
  // Core reset
  // ====================================================================

  // The pin is brought in through a data synchronizer and applied as a
  // synchronous reset, because the ASAP7 scan flops have no asynchronous
  // reset. Every destination gets its own last stage.
  logic                  rst_n_sync;
  logic [6:0]            reset_out;
  logic [PARTITIONS-1:0] part_rst_n;
  logic                  bank_rst_n;
  logic                  spine_rst_n;
  logic                  bist_rst_n;

  sync_cell #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  reset_pipeline #(
    .STAGES  (3),
    .OUTPUTS (7)
  ) u_reset_pipeline (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .rst_n_out  (reset_out)
  );

  assign part_rst_n  = reset_out[3:0];
  assign bank_rst_n  = reset_out[4];
  assign spine_rst_n = reset_out[5];
  assign bist_rst_n  = reset_out[6];

  // ====================================================================
  // Test access port
  // ====================================================================

  logic        tap_wrstn;
  logic        tap_selectwir;
  logic        tap_shiftwr;
  logic        tap_capturewr;
  logic        tap_updatewr;
  logic        tap_wsi;
  logic [PARTITIONS-1:0] part_wso;
  logic        tap_bist_run;
  logic        bist_done;
  logic [24:0] bist_fail;

  tap_controller u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .wrstn        (tap_wrstn),
    .selectwir    (tap_selectwir),
    .shiftwr      (tap_shiftwr),
    .capturewr    (tap_capturewr),
    .updatewr     (tap_updatewr),
    .wsi          (tap_wsi),
    .wso          (part_wso[3]),
    .mbist_run    (tap_bist_run),
    .mbist_done   (bist_done),
    .mbist_fail   (bist_fail)
  );

  // ====================================================================
  // Memory BIST
  // ====================================================================

  // The run request is not reset here. The engines ignore a request that
  // was already high when their reset ended.
  logic                       bist_run_sync;
  logic                       bist_start;
  logic [PARTITIONS-1:0]      part_bist_done;
  logic [PARTITIONS-1:0][4:0] part_bist_fail;
  logic                       top_bist_done;
  logic [4:0]                 top_bist_fail;
  logic                       top_bist_active;
  logic [4:0]                 top_bist_ce;
  logic                       top_bist_we;
  logic [10:0]                top_bist_addr;
  logic                       top_bist_pattern;
  logic                       top_bist_check;
  logic                       top_bist_expect;
  logic [4:0]                 top_bist_mismatch;

  sync_cell #(
    .WIDTH (1)
  ) u_bist_sync (
    .clk (clk),
    .d   (tap_bist_run),
    .q   (bist_run_sync)
  );

  always_ff @(posedge clk) begin
    bist_start <= bist_run_sync;
  end

  // macros 0 to 3 are the banks, macro 4 the descriptor table
  mbist_controller #(
    .MACROS     (5),
    .ADDR_WIDTH (11),
    .DEPTH_LOG2 ({4'd8, 4'd11, 4'd11, 4'd11, 4'd11})
  ) u_mbist (
    .clk           (clk),
    .rst_n         (bist_rst_n),
    .start         (bist_start),
    .done          (top_bist_done),
    .fail          (top_bist_fail),
    .bist_active   (top_bist_active),
    .bist_ce       (top_bist_ce),
    .bist_we       (top_bist_we),
    .bist_addr     (top_bist_addr),
    .bist_pattern  (top_bist_pattern),
    .bist_check    (top_bist_check),
    .bist_expect   (top_bist_expect),
    .bist_mismatch (top_bist_mismatch)
  );

  // The five done flags are combined in a register, so that the TAP's
  // synchronizer takes one clk flop with no gate in front of it.
  always_ff @(posedge clk) begin
    bist_done <= top_bist_done && (&part_bist_done);
  end

  assign bist_fail = {top_bist_fail, part_bist_fail[3], part_bist_fail[2], part_bist_fail[1], part_bist_fail[0]};

  // ====================================================================
  // Partitions
  // ====================================================================

  logic [PARTITIONS-1:0]         pnl_valid;
  logic [PARTITIONS-1:0]         pnl_ready;
  logic [PARTITIONS-1:0][127:0]  pnl_data;
  logic [PARTITIONS-1:0]         pnl_last;
  logic [PARTITIONS-1:0][1:0]    pnl_kind;
  logic [PARTITIONS-1:0]         dsp_valid;
  logic [PARTITIONS-1:0]         dsp_ready;
  logic [PARTITIONS-1:0][29:0]   dsp_desc;
  logic [PARTITIONS-1:0]         dsp_done;
  logic [PARTITIONS-1:0]         dsp_done_slot;
  logic [PARTITIONS-1:0]         part_req_valid;
  logic [PARTITIONS-1:0]         part_req_ready;
  logic [PARTITIONS-1:0][1:0]    part_req_op;
  logic [PARTITIONS-1:0][12:0]   part_req_row;
  logic [PARTITIONS-1:0][31:0]   part_req_data;
  logic [PARTITIONS-1:0][5:0]    part_req_tag;
  logic [PARTITIONS-1:0]         part_req_err;
  logic [PARTITIONS-1:0]         part_rsp_valid;
  logic [PARTITIONS-1:0][31:0]   part_rsp_data;
  logic [PARTITIONS-1:0][5:0]    part_rsp_tag;
  logic [PARTITIONS-1:0]         part_rsp_err;

  // the top's own chains are inserted by the flow
  assign scan_out[7:0] = 8'd0;

  solve_partition u_part0 (
    .clk           (clk),
    .rst_n         (part_rst_n[0]),
    .pnl_valid     (pnl_valid[0]),
    .pnl_ready     (pnl_ready[0]),
    .pnl_data      (pnl_data[0]),
    .pnl_last      (pnl_last[0]),
    .pnl_kind      (pnl_kind[0]),
    .dsp_valid     (dsp_valid[0]),
    .dsp_ready     (dsp_ready[0]),
    .dsp_desc      (dsp_desc[0]),
    .dsp_done      (dsp_done[0]),
    .dsp_done_slot (dsp_done_slot[0]),
    .req_valid     (part_req_valid[0]),
    .req_ready     (part_req_ready[0]),
    .req_op        (part_req_op[0]),
    .req_row       (part_req_row[0]),
    .req_data      (part_req_data[0]),
    .req_tag       (part_req_tag[0]),
    .req_err       (part_req_err[0]),
    .rsp_valid     (part_rsp_valid[0]),
    .rsp_data      (part_rsp_data[0]),
    .rsp_tag       (part_rsp_tag[0]),
    .rsp_err       (part_rsp_err[0]),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .scan_en       (scan_en),
    .wrck          (tck),
    .wrstn         (tap_wrstn),
    .wsi           (tap_wsi),
    .wso           (part_wso[0]),
    .selectwir     (tap_selectwir),
    .shiftwr       (tap_shiftwr),
    .capturewr     (tap_capturewr),
    .updatewr      (tap_updatewr),
    .mbist_start   (bist_start),
    .mbist_done    (part_bist_done[0]),
    .mbist_fail    (part_bist_fail[0])
  );

  solve_partition u_part1 (
    .clk           (clk),
    .rst_n         (part_rst_n[1]),
    .pnl_valid     (pnl_valid[1]),
    .pnl_ready     (pnl_ready[1]),
    .pnl_data      (pnl_data[1]),
    .pnl_last      (pnl_last[1]),
    .pnl_kind      (pnl_kind[1]),
    .dsp_valid     (dsp_valid[1]),
    .dsp_ready     (dsp_ready[1]),
    .dsp_desc      (dsp_desc[1]),
    .dsp_done      (dsp_done[1]),
    .dsp_done_slot (dsp_done_slot[1]),
    .req_valid     (part_req_valid[1]),
    .req_ready     (part_req_ready[1]),
    .req_op        (part_req_op[1]),
    .req_row       (part_req_row[1]),
    .req_data      (part_req_data[1]),
    .req_tag       (part_req_tag[1]),
    .req_err       (part_req_err[1]),
    .rsp_valid     (part_rsp_valid[1]),
    .rsp_data      (part_rsp_data[1]),
    .rsp_tag       (part_rsp_tag[1]),
    .rsp_err       (part_rsp_err[1]),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .scan_en       (scan_en),
    .wrck          (tck),
    .wrstn         (tap_wrstn),
    .wsi           (part_wso[0]),
    .wso           (part_wso[1]),
    .selectwir     (tap_selectwir),
    .shiftwr       (tap_shiftwr),
    .capturewr     (tap_capturewr),
    .updatewr      (tap_updatewr),
    .mbist_start   (bist_start),
    .mbist_done    (part_bist_done[1]),
    .mbist_fail    (part_bist_fail[1])
  );

  solve_partition u_part2 (
    .clk           (clk),
    .rst_n         (part_rst_n[2]),
    .pnl_valid     (pnl_valid[2]),
    .pnl_ready     (pnl_ready[2]),
    .pnl_data      (pnl_data[2]),
    .pnl_last      (pnl_last[2]),
    .pnl_kind      (pnl_kind[2]),
    .dsp_valid     (dsp_valid[2]),
    .dsp_ready     (dsp_ready[2]),
    .dsp_desc      (dsp_desc[2]),
    .dsp_done      (dsp_done[2]),
    .dsp_done_slot (dsp_done_slot[2]),
    .req_valid     (part_req_valid[2]),
    .req_ready     (part_req_ready[2]),
    .req_op        (part_req_op[2]),
    .req_row       (part_req_row[2]),
    .req_data      (part_req_data[2]),
    .req_tag       (part_req_tag[2]),
    .req_err       (part_req_err[2]),
    .rsp_valid     (part_rsp_valid[2]),
    .rsp_data      (part_rsp_data[2]),
    .rsp_tag       (part_rsp_tag[2]),
    .rsp_err       (part_rsp_err[2]),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .scan_en       (scan_en),
    .wrck          (tck),
    .wrstn         (tap_wrstn),
    .wsi           (part_wso[1]),
    .wso           (part_wso[2]),
    .selectwir     (tap_selectwir),
    .shiftwr       (tap_shiftwr),
    .capturewr     (tap_capturewr),
    .updatewr      (tap_updatewr),
    .mbist_start   (bist_start),
    .mbist_done    (part_bist_done[2]),
    .mbist_fail    (part_bist_fail[2])
  );

  solve_partition u_part3 (
    .clk           (clk),
    .rst_n         (part_rst_n[3]),
    .pnl_valid     (pnl_valid[3]),
    .pnl_ready     (pnl_ready[3]),
    .pnl_data      (pnl_data[3]),
    .pnl_last      (pnl_last[3]),
    .pnl_kind      (pnl_kind[3]),
    .dsp_valid     (dsp_valid[3]),
    .dsp_ready     (dsp_ready[3]),
    .dsp_desc      (dsp_desc[3]),
    .dsp_done      (dsp_done[3]),
    .dsp_done_slot (dsp_done_slot[3]),
    .req_valid     (part_req_valid[3]),
    .req_ready     (part_req_ready[3]),
    .req_op        (part_req_op[3]),
    .req_row       (part_req_row[3]),
    .req_data      (part_req_data[3]),
    .req_tag       (part_req_tag[3]),
    .req_err       (part_req_err[3]),
    .rsp_valid     (part_rsp_valid[3]),
    .rsp_data      (part_rsp_data[3]),
    .rsp_tag       (part_rsp_tag[3]),
    .rsp_err       (part_rsp_err[3]),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32]),
    .scan_en       (scan_en),
    .wrck          (tck),
    .wrstn         (tap_wrstn),
    .wsi           (part_wso[2]),
    .wso           (part_wso[3]),
    .selectwir     (tap_selectwir),
    .shiftwr       (tap_shiftwr),
    .capturewr     (tap_capturewr),
    .updatewr      (tap_updatewr),
    .mbist_start   (bist_start),
    .mbist_done    (part_bist_done[3]),
    .mbist_fail    (part_bist_fail[3])
  );

  // ====================================================================
  // Ingress, dispatch and egress
  // ====================================================================

  logic                   config_valid;
  logic [13:0]            config_unknowns;
  logic [15:0]            config_supernodes;
  logic                   ingress_error;
  logic                   packet_done;
  logic                   host_write_busy;
  logic                   solve_idle;
  logic                   hold_next;
  logic                   near_end;
  logic                   desc_valid;
  logic [63:0]            desc_data;
  logic                   header_valid;
  logic [15:0]            header_id0;
  logic [15:0]            header_id1;
  logic                   header_pair;
  logic                   header_go;
  logic [1:0]             plan_forward;
  logic [1:0][1:0]        plan_partition;
  logic [1:0][5:0]        plan_index_beats;
  logic [1:0][8:0]        plan_value_beats;
  logic [8:0]             plan_payload_beats;
  logic                   plan_unknown;
  logic [PARTITIONS-1:0]  load_pending;
  logic                   egress_start;
  logic                   egress_finish;
  logic [13:0]            unknowns;
  logic                   stream_error;
  logic                   banks_idle;

  logic [BANKS-1:0]       host_wr_valid;
  logic [BANKS-1:0]       host_wr_ready;
  logic [BANKS-1:0][10:0] host_wr_word;
  logic [BANKS-1:0][38:0] host_wr_data;
  logic [BANKS-1:0]       host_wr_raw;
  logic [BANKS-1:0]       host_rd_valid;
  logic [BANKS-1:0]       host_rd_ready;
  logic [BANKS-1:0][10:0] host_rd_word;
  logic [BANKS-1:0]       host_rd_rsp_valid;
  logic [BANKS-1:0][31:0] host_rd_rsp_data;
  logic [BANKS-1:0]       host_rd_rsp_err;

  // functional traffic waits while the memory BIST owns the macros
  logic bist_running;

  assign bist_running = bist_start || top_bist_active;

  ingress_decoder u_ingress (
    .clk                (clk),
    .rst_n              (spine_rst_n),
    .bist_running       (bist_running),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tlast       (s_axis_tlast),
    .config_valid       (config_valid),
    .config_unknowns    (config_unknowns),
    .config_supernodes  (config_supernodes),
    .ingress_error      (ingress_error),
    .packet_done        (packet_done),
    .host_write_busy    (host_write_busy),
    .solve_idle         (solve_idle),
    .hold_next          (hold_next),
    .near_end           (near_end),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .header_valid       (header_valid),
    .header_id0         (header_id0),
    .header_id1         (header_id1),
    .header_pair        (header_pair),
    .header_go          (header_go),
    .plan_forward       (plan_forward),
    .plan_partition     (plan_partition),
    .plan_index_beats   (plan_index_beats),
    .plan_value_beats   (plan_value_beats),
    .plan_payload_beats (plan_payload_beats),
    .plan_unknown       (plan_unknown),
    .load_pending       (load_pending),
    .pnl_valid          (pnl_valid),
    .pnl_ready          (pnl_ready),
    .pnl_data           (pnl_data),
    .pnl_last           (pnl_last),
    .pnl_kind           (pnl_kind),
    .host_wr_valid      (host_wr_valid),
    .host_wr_ready      (host_wr_ready),
    .host_wr_word       (host_wr_word),
    .host_wr_data       (host_wr_data),
    .host_wr_raw        (host_wr_raw)
  );

  dispatcher u_dispatcher (
    .clk                (clk),
    .rst_n              (spine_rst_n),
    .config_valid       (config_valid),
    .config_unknowns    (config_unknowns),
    .config_supernodes  (config_supernodes),
    .ingress_error      (ingress_error),
    .packet_done        (packet_done),
    .host_write_busy    (host_write_busy),
    .solve_idle         (solve_idle),
    .hold_next          (hold_next),
    .near_end           (near_end),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .header_valid       (header_valid),
    .header_id0         (header_id0),
    .header_id1         (header_id1),
    .header_pair        (header_pair),
    .header_go          (header_go),
    .plan_forward       (plan_forward),
    .plan_partition     (plan_partition),
    .plan_index_beats   (plan_index_beats),
    .plan_value_beats   (plan_value_beats),
    .plan_payload_beats (plan_payload_beats),
    .plan_unknown       (plan_unknown),
    .load_pending       (load_pending),
    .dsp_valid          (dsp_valid),
    .dsp_ready          (dsp_ready),
    .dsp_desc           (dsp_desc),
    .dsp_done           (dsp_done),
    .dsp_done_slot      (dsp_done_slot),
    .crossbar_idle      (banks_idle),
    .egress_start       (egress_start),
    .unknowns           (unknowns),
    .stream_error       (stream_error),
    .egress_finish      (egress_finish),
    .bist_active        (top_bist_active),
    .bist_ce            (top_bist_ce[4]),
    .bist_we            (top_bist_we),
    .bist_addr          (top_bist_addr),
    .bist_pattern       (top_bist_pattern),
    .bist_check         (top_bist_check),
    .bist_expect        (top_bist_expect),
    .bist_mismatch      (top_bist_mismatch[4])
  );

  egress_streamer u_egress (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .start             (egress_start),
    .unknowns          (unknowns),
    .stream_error      (stream_error),
    .finish            (egress_finish),
    .host_rd_valid     (host_rd_valid),
    .host_rd_ready     (host_rd_ready),
    .host_rd_word      (host_rd_word),
    .host_rd_rsp_valid (host_rd_rsp_valid),
    .host_rd_rsp_data  (host_rd_rsp_data),
    .host_rd_rsp_err   (host_rd_rsp_err),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser)
  );

  // ====================================================================
  // Banks and crossbar
  // ====================================================================

  // bank clock gates are held open in reset and while the BIST runs
  logic bank_cg_force;

  assign bank_cg_force = !bank_rst_n || top_bist_active;

  logic [BANKS-1:0][5:0]       bank_cand_valid;
  logic [BANKS-1:0][5:0][1:0]  bank_cand_kind;
  logic [BANKS-1:0][5:0][10:0] bank_cand_word;
  logic [BANKS-1:0][5:0]       bank_cand_ok;
  logic [BANKS-1:0]            bank_in_valid;
  logic [BANKS-1:0][1:0]       bank_in_kind;
  logic [BANKS-1:0][10:0]      bank_in_word;
  logic [BANKS-1:0][38:0]      bank_in_data;
  logic [BANKS-1:0]            bank_in_err;
  logic [BANKS-1:0]            bank_in_raw;
  logic [BANKS-1:0]            bank_in_host;
  logic [BANKS-1:0][1:0]       bank_in_source;
  logic [BANKS-1:0][5:0]       bank_in_tag;
  logic [BANKS-1:0]            bank_rsp_valid;
  logic [BANKS-1:0]            bank_rsp_host;
  logic [BANKS-1:0][1:0]       bank_rsp_source;
  logic [BANKS-1:0][5:0]       bank_rsp_tag;
  logic [BANKS-1:0][31:0]      bank_rsp_data;
  logic [BANKS-1:0]            bank_rsp_err;
  logic [BANKS-1:0]            bank_idle;

  bank_crossbar u_bank_crossbar (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .cg_force          (bank_cg_force),
    .scan_en           (scan_en),
    .req_valid         (part_req_valid),
    .req_ready         (part_req_ready),
    .req_op            (part_req_op),
    .req_row           (part_req_row),
    .req_data          (part_req_data),
    .req_tag           (part_req_tag),
    .req_err           (part_req_err),
    .rsp_valid         (part_rsp_valid),
    .rsp_data          (part_rsp_data),
    .rsp_tag           (part_rsp_tag),
    .rsp_err           (part_rsp_err),
    .host_wr_valid     (host_wr_valid),
    .host_wr_ready     (host_wr_ready),
    .host_wr_word      (host_wr_word),
    .host_wr_data      (host_wr_data),
    .host_wr_raw       (host_wr_raw),
    .host_rd_valid     (host_rd_valid),
    .host_rd_ready     (host_rd_ready),
    .host_rd_word      (host_rd_word),
    .host_rd_rsp_valid (host_rd_rsp_valid),
    .host_rd_rsp_data  (host_rd_rsp_data),
    .host_rd_rsp_err   (host_rd_rsp_err),
    .idle              (banks_idle),
    .bank_cand_valid   (bank_cand_valid),
    .bank_cand_kind    (bank_cand_kind),
    .bank_cand_word    (bank_cand_word),
    .bank_cand_ok      (bank_cand_ok),
    .bank_in_valid     (bank_in_valid),
    .bank_in_kind      (bank_in_kind),
    .bank_in_word      (bank_in_word),
    .bank_in_data      (bank_in_data),
    .bank_in_err       (bank_in_err),
    .bank_in_raw       (bank_in_raw),
    .bank_in_host      (bank_in_host),
    .bank_in_source    (bank_in_source),
    .bank_in_tag       (bank_in_tag),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_host     (bank_rsp_host),
    .bank_rsp_source   (bank_rsp_source),
    .bank_rsp_tag      (bank_rsp_tag),
    .bank_rsp_data     (bank_rsp_data),
    .bank_rsp_err      (bank_rsp_err),
    .bank_idle         (bank_idle)
  );

  xb_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .cg_force      (bank_cg_force),
    .scan_en       (scan_en),
    .cand_valid    (bank_cand_valid[0]),
    .cand_kind     (bank_cand_kind[0]),
    .cand_word     (bank_cand_word[0]),
    .cand_ok       (bank_cand_ok[0]),
    .in_valid      (bank_in_valid[0]),
    .in_kind       (bank_in_kind[0]),
    .in_word       (bank_in_word[0]),
    .in_data       (bank_in_data[0]),
    .in_err        (bank_in_err[0]),
    .in_raw        (bank_in_raw[0]),
    .in_host       (bank_in_host[0]),
    .in_source     (bank_in_source[0]),
    .in_tag        (bank_in_tag[0]),
    .rsp_valid     (bank_rsp_valid[0]),
    .rsp_host      (bank_rsp_host[0]),
    .rsp_source    (bank_rsp_source[0]),
    .rsp_tag       (bank_rsp_tag[0]),
    .rsp_data      (bank_rsp_data[0]),
    .rsp_err       (bank_rsp_err[0]),
    .bank_idle     (bank_idle[0]),
    .bist_active   (top_bist_active),
    .bist_ce       (top_bist_ce[0]),
    .bist_we       (top_bist_we),
    .bist_addr     (top_bist_addr),
    .bist_pattern  (top_bist_pattern),
    .bist_check    (top_bist_check),
    .bist_expect   (top_bist_expect),
    .bist_mismatch (top_bist_mismatch[0])
  );

  xb_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .cg_force      (bank_cg_force),
    .scan_en       (scan_en),
    .cand_valid    (bank_cand_valid[1]),
    .cand_kind     (bank_cand_kind[1]),
    .cand_word     (bank_cand_word[1]),
    .cand_ok       (bank_cand_ok[1]),
    .in_valid      (bank_in_valid[1]),
    .in_kind       (bank_in_kind[1]),
    .in_word       (bank_in_word[1]),
    .in_data       (bank_in_data[1]),
    .in_err        (bank_in_err[1]),
    .in_raw        (bank_in_raw[1]),
    .in_host       (bank_in_host[1]),
    .in_source     (bank_in_source[1]),
    .in_tag        (bank_in_tag[1]),
    .rsp_valid     (bank_rsp_valid[1]),
    .rsp_host      (bank_rsp_host[1]),
    .rsp_source    (bank_rsp_source[1]),
    .rsp_tag       (bank_rsp_tag[1]),
    .rsp_data      (bank_rsp_data[1]),
    .rsp_err       (bank_rsp_err[1]),
    .bank_idle     (bank_idle[1]),
    .bist_active   (top_bist_active),
    .bist_ce       (top_bist_ce[1]),
    .bist_we       (top_bist_we),
    .bist_addr     (top_bist_addr),
    .bist_pattern  (top_bist_pattern),
    .bist_check    (top_bist_check),
    .bist_expect   (top_bist_expect),
    .bist_mismatch (top_bist_mismatch[1])
  );

  xb_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .cg_force      (bank_cg_force),
    .scan_en       (scan_en),
    .cand_valid    (bank_cand_valid[2]),
    .cand_kind     (bank_cand_kind[2]),
    .cand_word     (bank_cand_word[2]),
    .cand_ok       (bank_cand_ok[2]),
    .in_valid      (bank_in_valid[2]),
    .in_kind       (bank_in_kind[2]),
    .in_word       (bank_in_word[2]),
    .in_data       (bank_in_data[2]),
    .in_err        (bank_in_err[2]),
    .in_raw        (bank_in_raw[2]),
    .in_host       (bank_in_host[2]),
    .in_source     (bank_in_source[2]),
    .in_tag        (bank_in_tag[2]),
    .rsp_valid     (bank_rsp_valid[2]),
    .rsp_host      (bank_rsp_host[2]),
    .rsp_source    (bank_rsp_source[2]),
    .rsp_tag       (bank_rsp_tag[2]),
    .rsp_data      (bank_rsp_data[2]),
    .rsp_err       (bank_rsp_err[2]),
    .bank_idle     (bank_idle[2]),
    .bist_active   (top_bist_active),
    .bist_ce       (top_bist_ce[2]),
    .bist_we       (top_bist_we),
    .bist_addr     (top_bist_addr),
    .bist_pattern  (top_bist_pattern),
    .bist_check    (top_bist_check),
    .bist_expect   (top_bist_expect),
    .bist_mismatch (top_bist_mismatch[2])
  );

  xb_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .cg_force      (bank_cg_force),
    .scan_en       (scan_en),
    .cand_valid    (bank_cand_valid[3]),
    .cand_kind     (bank_cand_kind[3]),
    .cand_word     (bank_cand_word[3]),
    .cand_ok       (bank_cand_ok[3]),
    .in_valid      (bank_in_valid[3]),
    .in_kind       (bank_in_kind[3]),
    .in_word       (bank_in_word[3]),
    .in_data       (bank_in_data[3]),
    .in_err        (bank_in_err[3]),
    .in_raw        (bank_in_raw[3]),
    .in_host       (bank_in_host[3]),
    .in_source     (bank_in_source[3]),
    .in_tag        (bank_in_tag[3]),
    .rsp_valid     (bank_rsp_valid[3]),
    .rsp_host      (bank_rsp_host[3]),
    .rsp_source    (bank_rsp_source[3]),
    .rsp_tag       (bank_rsp_tag[3]),
    .rsp_data      (bank_rsp_data[3]),
    .rsp_err       (bank_rsp_err[3]),
    .bank_idle     (bank_idle[3]),
    .bist_active   (top_bist_active),
    .bist_ce       (top_bist_ce[3]),
    .bist_we       (top_bist_we),
    .bist_addr     (top_bist_addr),
    .bist_pattern  (top_bist_pattern),
    .bist_check    (top_bist_check),
    .bist_expect   (top_bist_expect),
    .bist_mismatch (top_bist_mismatch[3])
  );

endmodule
