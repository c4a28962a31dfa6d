// ----------------------------------------------------------------------
// xb_bank.sv
// x/b bank with SEC-DED and FP32 accumulate
// ----------------------------------------------------------------------

module xb_bank
  import sptrsv_pkg::*;
#(
  parameter int CANDIDATES = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             cg_force,
  input  logic                             scan_en,

  // acceptance check of the queue heads
  input  logic [CANDIDATES-1:0]            cand_valid,
  input  logic [CANDIDATES-1:0][1:0]       cand_kind,
  input  logic [CANDIDATES-1:0][10:0]      cand_word,
  output logic [CANDIDATES-1:0]            cand_ok,

  // accepted request
  input  logic                             in_valid,
  input  logic [1:0]                       in_kind,
  input  logic [10:0]                      in_word,
  input  logic [38:0]                      in_data,
  input  logic                             in_err,
  input  logic                             in_raw,
  input  logic                             in_host,
  input  logic [1:0]                       in_source,
  input  logic [5:0]                       in_tag,

  // read response
  output logic                             rsp_valid,
  output logic                             rsp_host,
  output logic [1:0]                       rsp_source,
  output logic [5:0]                       rsp_tag,
  output logic [31:0]                      rsp_data,
  output logic                             rsp_err,

  output logic                             bank_idle,

  // memory BIST
  input  logic                             bist_active,
  input  logic                             bist_ce,
  input  logic                             bist_we,
  input  logic [10:0]                      bist_addr,
  input  logic                             bist_pattern,
  input  logic                             bist_check,
  input  logic                             bist_expect,
  output logic                             bist_mismatch
);

  localparam logic [6:0] POISON_FLIP = 7'b000_0011;

  // ====================================================================
  // Port phase
  // ====================================================================

  // Accumulates are accepted with phase low only, so every accumulate
  // reads the SRAM with phase high and writes it with phase low.
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // ====================================================================
  // Stage registers
  // ====================================================================

  // address register (cycle 1), free-running clock
  logic        ar_valid;
  logic [1:0]  ar_kind;
  logic [10:0] ar_word;
  logic [38:0] ar_data;
  logic        ar_err;
  logic        ar_raw;
  logic        ar_host;
  logic [1:0]  ar_source;
  logic [5:0]  ar_tag;

  // SRAM read (cycle 2)
  logic        rd_valid;
  logic        rd_acc;
  logic [10:0] rd_word;
  logic [31:0] rd_addend;
  logic        rd_err;
  logic        rd_host;
  logic [1:0]  rd_source;
  logic [5:0]  rd_tag;

  // check and correct (cycle 3)
  logic        dc_valid;
  logic        dc_acc;
  logic [10:0] dc_word;
  logic [31:0] dc_addend;
  logic        dc_err;
  logic        dc_host;
  logic [1:0]  dc_source;
  logic [5:0]  dc_tag;
  logic [38:0] dc_stored;

  // adder stage 1 and read response (cycle 4)
  logic        ex_valid;
  logic        ex_acc;
  logic [10:0] ex_word;
  logic [31:0] ex_operand;
  logic [31:0] ex_addend;
  logic        ex_poison;
  logic        ex_host;
  logic [1:0]  ex_source;
  logic [5:0]  ex_tag;

  // adder stages 2 and 3 (cycles 5 and 6)
  logic        add2_valid;
  logic [10:0] add2_word;
  logic        add2_poison;
  logic        add3_valid;
  logic [10:0] add3_word;
  logic        add3_poison;

  // encode (cycle 7)
  logic        enc_valid;
  logic [10:0] enc_word;
  logic        enc_poison;
  logic [31:0] enc_sum;

  // write (cycle 8)
  logic        wr_valid;
  logic [10:0] wr_word;
  logic [38:0] wr_data;
  logic        wr_poison;

  // last written word
  logic        last_valid;
  logic [10:0] last_word;
  logic [31:0] last_data;
  logic        last_poison;

  // ====================================================================
  // Acceptance
  // ====================================================================

  // An accumulate or read is refused while an accumulate to its word is
  // in cycles 1 to 3, because no forwarding source holds that sum yet. A
  // write is refused while any request to its word is in cycles 1 to 7,
  // because it reaches the SRAM first and an older accumulate would
  // overwrite it.
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic accumulate;
      logic write;
      logic port_free;
      logic near_hit;
      logic any_hit;

      accumulate = cand_kind[i] >= 2'd2;
      write      = cand_kind[i] == REQ_WRITE;
      port_free  = accumulate ? !phase : (!phase || !enc_valid);

      near_hit = (ar_valid && ar_kind[1] && ar_word == cand_word[i])
              || (rd_valid && rd_acc && rd_word == cand_word[i])
              || (dc_valid && dc_acc && dc_word == cand_word[i]);

      any_hit = (ar_valid && ar_word == cand_word[i])
             || (rd_valid && rd_word == cand_word[i])
             || (dc_valid && dc_word == cand_word[i])
             || (ex_valid && ex_word == cand_word[i])
             || (add2_valid && add2_word == cand_word[i])
             || (add3_valid && add3_word == cand_word[i])
             || (enc_valid && enc_word == cand_word[i]);

      cand_ok[i] = rst_n
                && !bist_active
                && cand_valid[i]
                && port_free
                && !(write ? any_hit : near_hit);
    end
  end

  // ====================================================================
  // Pipeline clock gate
  // ====================================================================

  logic gated_clk;
  logic pipeline_busy;

  assign pipeline_busy = ar_valid
                      || rd_valid
                      || dc_valid
                      || ex_valid
                      || add2_valid
                      || add3_valid
                      || enc_valid
                      || wr_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipeline_busy || cg_force),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign bank_idle = !pipeline_busy;

  // ====================================================================
  // Cycle 1: address register
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else begin
      ar_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ar_kind   <= in_kind;
    ar_word   <= in_word;
    ar_data   <= in_data;
    ar_err    <= in_err;
    ar_raw    <= in_raw;
    ar_host   <= in_host;
    ar_source <= in_source;
    ar_tag    <= in_tag;
  end

  // ====================================================================
  // SRAM port
  // ====================================================================

  logic        sram_ce;
  logic        sram_we;
  logic [10:0] sram_addr;
  logic [38:0] sram_wdata;
  logic [38:0] sram_rdata;
  logic        ar_write;

  assign ar_write   = ar_valid && ar_kind == REQ_WRITE;
  assign sram_ce    = wr_valid || ar_valid;
  assign sram_we    = wr_valid || ar_write;
  assign sram_addr  = wr_valid ? wr_word : ar_word;
  assign sram_wdata = wr_valid ? wr_data : ar_data;

  sram_2048x39 u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .ce            (sram_ce),
    .we            (sram_we),
    .addr          (sram_addr),
    .wdata         (sram_wdata),
    .rdata         (sram_rdata),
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
  // Cycles 2 and 3: SRAM read, check and correct
  // ====================================================================

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      dc_valid <= 1'b0;
    end else begin
      rd_valid <= ar_valid && !ar_write;
      dc_valid <= rd_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    rd_acc    <= ar_kind[1];
    rd_word   <= ar_word;
    rd_addend <= ar_data[31:0];
    rd_err    <= ar_err;
    rd_host   <= ar_host;
    rd_source <= ar_source;
    rd_tag    <= ar_tag;

    dc_acc    <= rd_acc;
    dc_word   <= rd_word;
    dc_addend <= rd_addend;
    dc_err    <= rd_err;
    dc_host   <= rd_host;
    dc_source <= rd_source;
    dc_tag    <= rd_tag;
    dc_stored <= sram_rdata;
  end

  logic [31:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_bad;

  secded_decode u_decode (
    .word          (dc_stored),
    .data          (decoded_data),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_bad)
  );

  // forwarding, youngest source first
  logic        forward_enc;
  logic        forward_wr;
  logic        forward_last;
  logic [31:0] operand;
  logic        operand_poison;

  assign forward_enc  = enc_valid && enc_word == dc_word;
  assign forward_wr   = wr_valid && wr_word == dc_word;
  assign forward_last = last_valid && last_word == dc_word;

  always_comb begin
    if (forward_enc) begin
      operand        = enc_sum;
      operand_poison = enc_poison;
    end else if (forward_wr) begin
      operand        = wr_data[31:0];
      operand_poison = wr_poison;
    end else if (forward_last) begin
      operand        = last_data;
      operand_poison = last_poison;
    end else begin
      operand        = decoded_data;
      operand_poison = decoded_bad;
    end
  end

  // ====================================================================
  // Cycles 4 to 6: adder, read response
  // ====================================================================

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ex_valid   <= 1'b0;
      add2_valid <= 1'b0;
      add3_valid <= 1'b0;
      enc_valid  <= 1'b0;
    end else begin
      ex_valid   <= dc_valid;
      add2_valid <= ex_valid && ex_acc;
      add3_valid <= add2_valid;
      enc_valid  <= add3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    ex_acc     <= dc_acc;
    ex_word    <= dc_word;
    ex_operand <= operand;
    ex_addend  <= dc_addend;
    ex_poison  <= operand_poison || (dc_acc && dc_err);
    ex_host    <= dc_host;
    ex_source  <= dc_source;
    ex_tag     <= dc_tag;

    add2_word   <= ex_word;
    add2_poison <= ex_poison;
    add3_word   <= add2_word;
    add3_poison <= add2_poison;
    enc_word    <= add3_word;
    enc_poison  <= add3_poison;
  end

  logic sum_valid;

  fp32_add u_add (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (ex_valid && ex_acc),
    .in_a      (ex_operand),
    .in_b      (ex_addend),
    .out_valid (sum_valid),
    .out_sum   (enc_sum)
  );

  assign rsp_valid  = ex_valid && !ex_acc;
  assign rsp_host   = ex_host;
  assign rsp_source = ex_source;
  assign rsp_tag    = ex_tag;
  assign rsp_data   = ex_operand;
  assign rsp_err    = ex_poison;

  // ====================================================================
  // Cycles 7 and 8: encode, write
  // ====================================================================

  logic [6:0] sum_check;

  secded_encode u_encode (
    .data  (enc_sum),
    .check (sum_check)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= enc_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    wr_word   <= enc_word;
    wr_data   <= {sum_check ^ (enc_poison ? POISON_FLIP : 7'b0), enc_sum};
    wr_poison <= enc_poison;
  end

  // A raw word may hold any check bits, so it clears the last-written
  // register and the next read of it goes through the decoder.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (wr_valid) begin
      last_valid <= 1'b1;
    end else if (ar_write) begin
      last_valid <= !ar_raw;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (wr_valid) begin
      last_word   <= wr_word;
      last_data   <= wr_data[31:0];
      last_poison <= wr_poison;
    end else if (ar_write) begin
      last_word   <= ar_word;
      last_data   <= ar_data[31:0];
      last_poison <= ar_err;
    end
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  // Every accepted accumulate is tracked from the bank input to the SRAM
  // pins, independently of the stage registers. A write retires the
  // oldest entry of its word, and an entry of age 8 must be retired in
  // that cycle.
  logic [8:1]       track_valid;
  logic [8:1][10:0] track_word;

  // Checks start only after a reset has been seen, because every register
  // of a random start state is arbitrary until the reset pipeline acts.
  // The flag feeds nothing but the assertions.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      track_valid <= '0;
    end else begin
      logic [8:1] pending;
      logic       retired;
      pending = track_valid;
      retired = 1'b0;
      for (int age = 8; age >= 1; age--) begin
        if (sram_ce && sram_we && !retired && pending[age] && track_word[age] == sram_addr) begin
          pending[age] = 1'b0;
          retired      = 1'b1;
        end
      end
      assert (!pending[8] || !checks_armed)
        else $error("xb_bank: accumulate to word %0d not written 8 cycles after acceptance", track_word[8]);
      track_valid <= {pending[7:1], in_valid && in_kind[1]};
    end
  end

  always_ff @(posedge clk) begin
    track_word <= {track_word[7:1], in_word};
  end

  logic offered_ok;

  always_comb begin
    offered_ok = 1'b0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (cand_ok[i] && cand_kind[i] == in_kind && cand_word[i] == in_word) begin
        offered_ok = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !bist_active && checks_armed) begin
      assert (!(wr_valid && ar_valid))
        else $error("xb_bank: SRAM port taken by a write and a new request in one cycle");
      assert (!in_valid || offered_ok)
        else $error("xb_bank: request offered without passing the acceptance check");
    end
  end

endmodule
