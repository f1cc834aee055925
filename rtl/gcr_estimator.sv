// ============================================================================
// gcr_estimator.sv : edge correlator, pass schedule and ECC accumulate
// ============================================================================

module gcr_estimator
  import gcr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             en_q,
  input  logic [X_W-1:0]   x,
  input  logic             line_start,
  input  logic [LAG_W-1:0] lag,
  input  logic [7:0]       w_line,
  input  logic             locked,
  input  logic             eligible,
  input  logic             est_en,
  input  logic [5:0]       lines_per_pass,
  input  logic             est_rd_req,
  input  logic [7:0]       est_rd_addr,
  output logic             est_rd_done,
  output logic [31:0]      est_rd_data,
  input  logic             inj_arm,
  input  logic [7:0]       inj_addr,
  input  logic [29:0]      inj_mask,
  output logic             inj_done,
  output logic             sel_req,
  output logic [1:0]       sel_pass,
  output logic [7:0]       sel_w,
  input  logic             sel_rd_en,
  input  logic             sel_rd_quiet,
  input  logic [7:0]       sel_rd_addr,
  output logic [EST_W-1:0] sel_rd_data,
  output logic             sel_rd_uncorr,
  output logic             sel_rd_corr,
  input  logic             sel_done,
  output logic             est_running,
  output logic [1:0]       est_pass_status,
  output logic             est_uncorr_seen,
  output logic             est_apply,
  output logic             ecc_corr_inc,
  output logic             ecc_uncorr_inc
);

  // ============================================================================
  // Sample-aligned inputs
  // ============================================================================

  // The schedule acts on the detector's outputs one sample after the
  // detector, so the controls it reads are delayed by the same sample. A
  // register write between samples k and k+1 then reaches sample k+1 here as
  // it does in the detector.
  logic       est_en_q;
  logic [5:0] lines_q;
  logic       arm_first_q;
  logic       arm_second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_en_q     <= 1'b0;
      lines_q      <= '0;
      arm_first_q  <= 1'b0;
      arm_second_q <= 1'b0;
    end else if (en_q) begin
      est_en_q     <= est_en;
      lines_q      <= lines_per_pass;
      arm_first_q  <= inj_arm;
      arm_second_q <= arm_first_q;
    end
  end

  // A clear of EST_EN between two samples is kept until the next one, so a
  // clear that is undone before then still abandons the estimate.
  logic est_cleared_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_cleared_q <= 1'b0;
    end else begin
      est_cleared_q <= !en_q && (est_cleared_q || !est_en);
    end
  end

  // ============================================================================
  // Correlator
  // ============================================================================

  // Transposed form: each stage adds one product of the broadcast sample, so
  // no adder tree is needed. The template holds only 8, 16, 24 and 31 in
  // size, so x, 24x and 31x are broadcast from registers, 8x and 16x are
  // shifts of x, and every stage is a two-input add.
  logic signed [X_W-1:0]   broadcast_q;
  logic signed [X_W+4:0]   broadcast_24_q;
  logic signed [X_W+4:0]   broadcast_31_q;
  logic signed [COR_W-1:0] tap_sum_q [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_q    <= '0;
      broadcast_24_q <= '0;
      broadcast_31_q <= '0;
    end else if (en_q) begin
      broadcast_q    <= x;
      broadcast_24_q <= ((X_W + 5)'($signed(x)) <<< 4) + ((X_W + 5)'($signed(x)) <<< 3);
      broadcast_31_q <= ((X_W + 5)'($signed(x)) <<< 5) - (X_W + 5)'($signed(x));
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_tap
    localparam int TAP = int'(edge_tap(k));
    localparam int MAG = (TAP < 0) ? -TAP : TAP;
    logic signed [COR_W-1:0] product;
    logic signed [COR_W-1:0] carried;

    if (MAG == 8) begin : g_by_8
      assign product = COR_W'(broadcast_q) <<< 3;
    end else if (MAG == 16) begin : g_by_16
      assign product = COR_W'(broadcast_q) <<< 4;
    end else if (MAG == 24) begin : g_by_24
      assign product = COR_W'(broadcast_24_q);
    end else begin : g_by_31
      assign product = COR_W'(broadcast_31_q);
    end

    if (k == 15) begin : g_last
      assign carried = '0;
    end else begin : g_chain
      assign carried = tap_sum_q[k + 1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_sum_q[k] <= '0;
      end else if (en_q) begin
        tap_sum_q[k] <= (TAP < 0) ? carried - product : carried + product;
      end
    end
  end

  // tap_sum_q[0] holds r(m) while lag_offset_q holds lag(m) - 5, one sample
  // behind the detector.
  logic [LAG_W-1:0] lag_offset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_offset_q <= '1;
    end else if (en_q) begin
      lag_offset_q <= lag - LAG_W'(EST_OFS);
    end
  end

  // ============================================================================
  // Unit clock gate
  // ============================================================================

  // The correlator and the sample-aligned inputs above change in every
  // sample and stay on the free clock. Every register from here on is
  // clocked through u_cg_unit, whose enable (at the end of the module) is
  // high in each cycle in which one of them can change (the specification,
  // unit clock gating).
  logic clk_g;

  // ============================================================================
  // Pass schedule
  // ============================================================================

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ACCUMULATE,
    PHASE_SKIP,
    PHASE_SELECT
  } phase_t;

  phase_t     phase_q;
  logic [1:0] pass_q;
  logic [5:0] count_q;
  logic [5:0] lines_latched_q;
  logic       acc_line_q;
  logic       first_line_q;
  logic       line_abandon;
  logic       abandon;
  logic       pass_end;
  logic       sel_set;
  logic       estimate_begin;

  // A line start is taken with the EST_EN of its own sample, as the detector
  // takes its registers. A clear of EST_EN since that sample abandons the
  // estimate and its step p at the next sample, without waiting for est_en_q.
  assign line_abandon   = !est_en_q || !locked;
  assign abandon        = line_abandon || !est_en || est_cleared_q;
  assign pass_end       = (phase_q == PHASE_ACCUMULATE) && (count_q == lines_latched_q);
  assign sel_set        = en_q && !line_abandon && line_start && eligible && pass_end;
  assign estimate_begin = en_q && !line_abandon && line_start && eligible && ((phase_q == PHASE_IDLE) || (phase_q == PHASE_SELECT));

  // Step p of a completed estimate is the sample after the first line start
  // that follows the selection line start.
  assign est_apply = en_q && !abandon && line_start && (phase_q == PHASE_SELECT);

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      phase_q         <= PHASE_IDLE;
      pass_q          <= '0;
      count_q         <= '0;
      lines_latched_q <= '0;
      sel_w           <= '0;
      acc_line_q      <= 1'b0;
      first_line_q    <= 1'b0;
    end else if (en_q) begin
      if (abandon) begin
        phase_q    <= PHASE_IDLE;
        acc_line_q <= 1'b0;
      end else if (line_start) begin
        acc_line_q <= 1'b0;
        if (eligible) begin
          case (phase_q)
            PHASE_ACCUMULATE: begin
              if (pass_end) begin
                phase_q <= (pass_q == 2'd2) ? PHASE_SELECT : PHASE_SKIP;
              end else begin
                count_q      <= count_q + 6'd1;
                acc_line_q   <= 1'b1;
                first_line_q <= 1'b0;
              end
            end
            PHASE_SKIP: begin
              phase_q      <= PHASE_ACCUMULATE;
              pass_q       <= pass_q + 2'd1;
              count_q      <= 6'd1;
              acc_line_q   <= 1'b1;
              first_line_q <= 1'b1;
            end
            default: begin
              phase_q         <= PHASE_ACCUMULATE;
              pass_q          <= '0;
              count_q         <= 6'd1;
              lines_latched_q <= lines_q;
              sel_w           <= w_line;
              acc_line_q      <= 1'b1;
              first_line_q    <= 1'b1;
            end
          endcase
        end else if (phase_q == PHASE_SELECT) begin
          phase_q <= PHASE_IDLE;
        end
      end
    end
  end

  // STATUS reads the phase that a line start gives from the line's first
  // sample on: line_start stands from that sample to the next, and the
  // phase register takes it only with the next one.
  phase_t     phase_status;
  logic [1:0] pass_status;

  always_comb begin
    phase_status = phase_q;
    pass_status  = pass_q;
    if (line_start) begin
      if (line_abandon) begin
        phase_status = PHASE_IDLE;
      end else if (eligible) begin
        case (phase_q)
          PHASE_ACCUMULATE: begin
            if (pass_end)
              phase_status = (pass_q == 2'd2) ? PHASE_SELECT : PHASE_SKIP;
          end
          PHASE_SKIP: begin
            phase_status = PHASE_ACCUMULATE;
            pass_status  = pass_q + 2'd1;
          end
          default: begin
            phase_status = PHASE_ACCUMULATE;
            pass_status  = '0;
          end
        endcase
      end else if (phase_q == PHASE_SELECT) begin
        phase_status = PHASE_IDLE;
      end
    end
  end

  assign est_running     = (phase_status != PHASE_IDLE);
  assign est_pass_status = (phase_status == PHASE_SELECT) ? 2'd3 : ((phase_status == PHASE_IDLE) ? 2'd0 : pass_status);

  // The request stays up until the selector finishes, even if the estimate
  // is abandoned meanwhile, so the selector never loses a handshake.
  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      sel_req  <= 1'b0;
      sel_pass <= '0;
    end else if (sel_set) begin
      sel_req  <= 1'b1;
      sel_pass <= pass_q;
    end else if (sel_done) begin
      sel_req <= 1'b0;
    end
  end

  // ============================================================================
  // Accumulate issue
  // ============================================================================

  logic                    acc_want;
  logic                    issue_valid_q;
  logic                    issue_first_q;
  logic                    issue_armed_q;
  logic [7:0]              issue_addr_q;
  logic signed [COR_W-1:0] issue_r_q;
  logic                    issue_read;

  assign acc_want   = en_q && acc_line_q && (lag_offset_q[LAG_W-1:8] == {2'b00, pass_q});
  assign issue_read = issue_valid_q && !issue_first_q;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_first_q <= 1'b0;
      issue_armed_q <= 1'b0;
      issue_addr_q  <= '0;
      issue_r_q     <= '0;
    end else begin
      issue_valid_q <= acc_want;
      if (acc_want) begin
        issue_first_q <= first_line_q;
        issue_armed_q <= arm_second_q;
        issue_addr_q  <= lag_offset_q[7:0];
        issue_r_q     <= tap_sum_q[0];
      end
    end
  end

  // ============================================================================
  // Read port arbitration
  // ============================================================================

  // The selector and the accumulate never share a line. A host read takes a
  // cycle that neither uses, and never the word being written in that cycle.
  logic        host_pending_q;
  logic [7:0]  host_addr_q;
  logic        host_go;
  logic        wr_en_q;
  logic [7:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        ram_rd_en;
  logic [7:0]  ram_rd_addr;
  logic [31:0] ram_rd_data;

  assign host_go     = host_pending_q && !sel_rd_en && !issue_read && !(wr_en_q && (wr_addr_q == host_addr_q));
  assign ram_rd_en   = sel_rd_en || issue_read || host_go;
  assign ram_rd_addr = sel_rd_en ? sel_rd_addr : (issue_read ? issue_addr_q : host_addr_q);

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      host_pending_q <= 1'b0;
      host_addr_q    <= '0;
    end else if (est_rd_req) begin
      host_pending_q <= 1'b1;
      host_addr_q    <= est_rd_addr;
    end else if (host_go) begin
      host_pending_q <= 1'b0;
    end
  end

  gcr_sram_256x32 u_ram (
    .clk     (clk),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data),
    .wr_en   (wr_en_q),
    .wr_addr (wr_addr_q),
    .wr_data (wr_data_q)
  );

  // ============================================================================
  // Read-modify-write pipeline
  // ============================================================================

  // ---------------------------------------------------------------- macro read
  logic                    read_sel_q;
  logic                    read_quiet_q;
  logic                    read_acc_q;
  logic                    read_host_q;
  logic                    stage1_valid_q;
  logic                    stage1_first_q;
  logic                    stage1_armed_q;
  logic [7:0]              stage1_addr_q;
  logic signed [COR_W-1:0] stage1_r_q;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      read_sel_q     <= 1'b0;
      read_quiet_q   <= 1'b0;
      read_acc_q     <= 1'b0;
      read_host_q    <= 1'b0;
      stage1_valid_q <= 1'b0;
      stage1_first_q <= 1'b0;
      stage1_armed_q <= 1'b0;
      stage1_addr_q  <= '0;
      stage1_r_q     <= '0;
    end else begin
      read_sel_q     <= sel_rd_en;
      read_quiet_q   <= sel_rd_en && sel_rd_quiet;
      read_acc_q     <= issue_read && !sel_rd_en;
      read_host_q    <= host_go;
      stage1_valid_q <= issue_valid_q;
      stage1_first_q <= issue_first_q;
      stage1_armed_q <= issue_armed_q;
      stage1_addr_q  <= issue_addr_q;
      stage1_r_q     <= issue_r_q;
    end
  end

  // ---------------------------------------------------------------- data capture
  // The macro's clock-to-output leaves about one nanosecond, so its data pins
  // feed this register alone.
  logic [31:0] raw_q;

  always_ff @(posedge clk_g) begin
    raw_q <= ram_rd_data;
  end

  logic                    capture_sel_q;
  logic                    capture_quiet_q;
  logic                    capture_acc_q;
  logic                    capture_host_q;
  logic                    stage2_valid_q;
  logic                    stage2_first_q;
  logic                    stage2_armed_q;
  logic [7:0]              stage2_addr_q;
  logic signed [COR_W-1:0] stage2_r_q;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      capture_sel_q  <= 1'b0;
      capture_quiet_q <= 1'b0;
      capture_acc_q  <= 1'b0;
      capture_host_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage2_first_q <= 1'b0;
      stage2_armed_q <= 1'b0;
      stage2_addr_q  <= '0;
      stage2_r_q     <= '0;
    end else begin
      capture_sel_q  <= read_sel_q;
      capture_quiet_q <= read_quiet_q;
      capture_acc_q  <= read_acc_q;
      capture_host_q <= read_host_q;
      stage2_valid_q <= stage1_valid_q;
      stage2_first_q <= stage1_first_q;
      stage2_armed_q <= stage1_armed_q;
      stage2_addr_q  <= stage1_addr_q;
      stage2_r_q     <= stage1_r_q;
    end
  end

  // ---------------------------------------------------------------- decode
  logic [EST_W-1:0] decoded;
  logic             decoded_corr;
  logic             decoded_uncorr;
  logic             decode_valid;

  gcr_secded_dec u_dec (
    .code          (raw_q[29:0]),
    .data          (decoded),
    .corrected     (decoded_corr),
    .uncorrectable (decoded_uncorr)
  );

  assign decode_valid = capture_sel_q || capture_acc_q;

  logic [EST_W-1:0]        word_q;
  logic                    word_corr_q;
  logic                    word_uncorr_q;
  logic                    sel_corr_q;
  logic                    sel_uncorr_q;
  logic                    host_done_q;
  logic [31:0]             host_data_q;
  logic                    stage3_valid_q;
  logic                    stage3_first_q;
  logic                    stage3_armed_q;
  logic [7:0]              stage3_addr_q;
  logic signed [COR_W-1:0] stage3_r_q;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      word_q         <= '0;
      word_corr_q    <= 1'b0;
      word_uncorr_q  <= 1'b0;
      sel_corr_q     <= 1'b0;
      sel_uncorr_q   <= 1'b0;
      host_done_q    <= 1'b0;
      host_data_q    <= '0;
      stage3_valid_q <= 1'b0;
      stage3_first_q <= 1'b0;
      stage3_armed_q <= 1'b0;
      stage3_addr_q  <= '0;
      stage3_r_q     <= '0;
    end else begin
      if (decode_valid) begin
        word_q <= decoded;
      end
      word_corr_q    <= decode_valid && !capture_quiet_q && decoded_corr;
      word_uncorr_q  <= decode_valid && !capture_quiet_q && decoded_uncorr;
      sel_corr_q     <= capture_sel_q && !capture_quiet_q && decoded_corr;
      sel_uncorr_q   <= capture_sel_q && !capture_quiet_q && decoded_uncorr;
      host_done_q    <= capture_host_q;
      if (capture_host_q) begin
        host_data_q <= raw_q;
      end
      stage3_valid_q <= stage2_valid_q;
      stage3_first_q <= stage2_first_q;
      stage3_armed_q <= stage2_armed_q;
      stage3_addr_q  <= stage2_addr_q;
      stage3_r_q     <= stage2_r_q;
    end
  end

  assign sel_rd_data    = word_q;
  assign sel_rd_corr    = sel_corr_q;
  assign sel_rd_uncorr  = sel_uncorr_q;
  assign ecc_corr_inc   = word_corr_q;
  assign ecc_uncorr_inc = word_uncorr_q;
  assign est_rd_done    = host_done_q;
  assign est_rd_data    = host_data_q;

  // ---------------------------------------------------------------- saturating add
  // The first line of a pass writes sext24(r), which is sat24(0 + r).
  logic signed [EST_W:0]   sum_wide;
  logic signed [EST_W-1:0] sum_sat;
  logic signed [EST_W-1:0] sum_q;
  logic                    stage4_valid_q;
  logic                    stage4_armed_q;
  logic [7:0]              stage4_addr_q;

  assign sum_wide = (stage3_first_q ? '0 : $signed({word_q[EST_W-1], word_q})) + (EST_W + 1)'(stage3_r_q);

  always_comb begin
    if (sum_wide[EST_W] != sum_wide[EST_W-1]) begin
      sum_sat = sum_wide[EST_W] ? {1'b1, {(EST_W - 1){1'b0}}} : {1'b0, {(EST_W - 1){1'b1}}};
    end else begin
      sum_sat = sum_wide[EST_W-1:0];
    end
  end

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      sum_q          <= '0;
      stage4_valid_q <= 1'b0;
      stage4_armed_q <= 1'b0;
      stage4_addr_q  <= '0;
    end else begin
      sum_q          <= sum_sat;
      stage4_valid_q <= stage3_valid_q;
      stage4_armed_q <= stage3_armed_q;
      stage4_addr_q  <= stage3_addr_q;
    end
  end

  // ---------------------------------------------------------------- encode and write
  logic [29:0] code;
  logic        inject;

  gcr_secded_enc u_enc (
    .data (sum_q),
    .code (code)
  );

  assign inject = stage4_valid_q && stage4_armed_q && (stage4_addr_q == inj_addr);

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q   <= 1'b0;
      wr_addr_q <= '0;
      wr_data_q <= '0;
      inj_done  <= 1'b0;
    end else begin
      wr_en_q  <= stage4_valid_q;
      inj_done <= inject;
      if (stage4_valid_q) begin
        wr_addr_q <= stage4_addr_q;
        wr_data_q <= {2'b00, code ^ (inject ? inj_mask : 30'd0)};
      end
    end
  end

  // ============================================================================
  // Estimate status
  // ============================================================================

  // Cleared when the next estimate begins, which is after the step at which
  // the channel reads it.
  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      est_uncorr_seen <= 1'b0;
    end else if (estimate_begin) begin
      est_uncorr_seen <= 1'b0;
    end else if (word_uncorr_q) begin
      est_uncorr_seen <= 1'b1;
    end
  end

  // ============================================================================
  // Unit clock gate enable
  // ============================================================================

  // The schedule changes at a sample's line start, or when an abandon
  // clears a running phase or line. The accumulate stream changes while an
  // issue or one of its stages is valid, the selector's reads while this
  // channel's request stands, and the host read from its request until its
  // done pulse has ended. The status flag follows the decoded flags. The
  // reset opens the gate as well.
  logic unit_enable;

  assign unit_enable = !rst_n || (en_q && (line_start || (abandon && ((phase_q != PHASE_IDLE) || acc_line_q))))
                    || acc_want || issue_valid_q || stage1_valid_q || stage2_valid_q || stage3_valid_q
                    || stage4_valid_q || wr_en_q || inj_done
                    || sel_req || sel_done || sel_rd_en || read_sel_q || read_acc_q
                    || capture_sel_q || capture_acc_q
                    || word_corr_q || word_uncorr_q || sel_corr_q || sel_uncorr_q
                    || est_rd_req || host_pending_q || read_host_q || capture_host_q || host_done_q;

  gcr_clock_gate u_cg_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_g)
  );

endmodule
