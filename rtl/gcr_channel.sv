// ============================================================================
// gcr_channel.sv : one ghost canceller channel, input to video out
// ============================================================================

module gcr_channel
  import gcr_pkg::*;
#(
  parameter int TAPS    = 8,
  parameter int CHANNEL = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             scan_en,
  input  logic             sample_en,
  input  logic [X_W-1:0]   sample_in,
  output logic             video_valid,
  output logic [V_W-1:0]   video_out,
  input  logic             est_en,
  input  logic             lms_en,
  input  logic             auto_place,
  input  logic [X_W-1:0]   sync_thresh,
  input  logic [Y_W-1:0]   sync_tip,
  input  logic [LAG_W-1:0] blank_end,
  input  logic [7:0]       lms_mu,
  input  logic [5:0]       lines_per_pass,
  input  logic [7:0]       vi_start,
  input  logic [7:0]       vi_count,
  input  logic [LAG_W-1:0] broad_min,
  input  logic [3:0]       peak_shift,
  input  logic             place_cmd,
  input  logic [7:0]       place_len_a,
  input  logic [7:0]       place_len_b,
  input  logic [7:0]       place_len_c,
  input  logic [2:0]       place_use,
  output logic [7:0]       cur_len_a,
  output logic [7:0]       cur_len_b,
  output logic [7:0]       cur_len_c,
  output logic [2:0]       cur_use,
  input  logic             coef_wr,
  input  logic [5:0]       coef_addr,
  input  logic [C_W-1:0]   coef_wdata,
  output logic [C_W-1:0]   coef_rdata,
  input  logic             est_rd_req,
  input  logic [7:0]       est_rd_addr,
  output logic             est_rd_done,
  output logic [31:0]      est_rd_data,
  input  logic             inj_arm,
  input  logic [7:0]       inj_addr,
  input  logic [29:0]      inj_mask,
  output logic             inj_done,
  output logic             locked,
  output logic             est_running,
  output logic [1:0]       est_pass_status,
  output logic             est_failed_last,
  output logic [2:0]       hold_active,
  output logic [LAG_W-1:0] line_len,
  output logic [7:0]       sync_width,
  output logic             ecc_corr_inc,
  output logic             ecc_uncorr_inc,
  output logic             est_done_inc,
  output logic             est_fail_inc,
  output logic [EST_W-1:0] main_peak,
  output logic [7:0]       sel_len_a,
  output logic [7:0]       sel_len_b,
  output logic [7:0]       sel_len_c,
  output logic [2:0]       sel_use,
  output logic             sel_req,
  output logic [1:0]       sel_pass,
  output logic [7:0]       sel_w,
  input  logic             sel_grant,
  input  logic             sel_rd_en,
  input  logic             sel_rd_quiet,
  input  logic [7:0]       sel_rd_addr,
  output logic [EST_W-1:0] sel_rd_data,
  output logic             sel_rd_uncorr,
  output logic             sel_rd_corr,
  input  logic             sel_done,
  input  logic             res_valid,
  input  logic             res_fail,
  input  logic [7:0]       res_len_a,
  input  logic [7:0]       res_len_b,
  input  logic [7:0]       res_len_c,
  input  logic [2:0]       res_use,
  input  logic [3:0]       res_tap_a,
  input  logic [3:0]       res_tap_b,
  input  logic [3:0]       res_tap_c,
  input  logic [2:0]       res_pair,
  input  logic [C_W-1:0]   res_coef_a,
  input  logic [C_W-1:0]   res_coef_b,
  input  logic [C_W-1:0]   res_coef_c,
  input  logic [EST_W-1:0] res_main
);

  // ---------------------------------------------------------------- input registers
  // The raw sample enable drives only these two registers, so en_q has a
  // whole cycle to reach every enable and clock gate of the channel.
  logic [X_W-1:0] x_q;
  logic           en_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q  <= '0;
      en_q <= 1'b0;
    end else begin
      x_q  <= sample_in;
      en_q <= sample_en;
    end
  end

  // ---------------------------------------------------------------- sync detector
  logic             line_start;
  logic             line_real;
  logic [LAG_W-1:0] lag;
  logic [7:0]       w_line;
  logic             eligible;
  logic             short_run;

  gcr_sync_detect u_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .en_q        (en_q),
    .x           (x_q),
    .sync_thresh (sync_thresh),
    .broad_min   (broad_min),
    .vi_start    (vi_start),
    .vi_count    (vi_count),
    .line_start  (line_start),
    .line_real   (line_real),
    .lag         (lag),
    .w_line      (w_line),
    .locked      (locked),
    .eligible    (eligible),
    .line_len    (line_len),
    .sync_width  (sync_width),
    .short_run   (short_run)
  );

  // ---------------------------------------------------------------- estimator
  logic est_uncorr_seen;
  logic est_apply;

  gcr_estimator u_est (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .en_q            (en_q),
    .x               (x_q),
    .line_start      (line_start),
    .lag             (lag),
    .w_line          (w_line),
    .locked          (locked),
    .eligible        (eligible),
    .est_en          (est_en),
    .lines_per_pass  (lines_per_pass),
    .est_rd_req      (est_rd_req),
    .est_rd_addr     (est_rd_addr),
    .est_rd_done     (est_rd_done),
    .est_rd_data     (est_rd_data),
    .inj_arm         (inj_arm),
    .inj_addr        (inj_addr),
    .inj_mask        (inj_mask),
    .inj_done        (inj_done),
    .sel_req         (sel_req),
    .sel_pass        (sel_pass),
    .sel_w           (sel_w),
    .sel_rd_en       (sel_rd_en),
    .sel_rd_quiet    (sel_rd_quiet),
    .sel_rd_addr     (sel_rd_addr),
    .sel_rd_data     (sel_rd_data),
    .sel_rd_uncorr   (sel_rd_uncorr),
    .sel_rd_corr     (sel_rd_corr),
    .sel_done        (sel_done),
    .est_running     (est_running),
    .est_pass_status (est_pass_status),
    .ecc_corr_inc    (ecc_corr_inc),
    .ecc_uncorr_inc  (ecc_uncorr_inc),
    .est_uncorr_seen (est_uncorr_seen),
    .est_apply       (est_apply)
  );

  // ---------------------------------------------------------------- placement
  logic [2:0][7:0]     cur_len;
  logic [2:0][7:0]     sel_len;
  logic [2:0]          far_active;
  logic [2:0]          far_update;
  logic [2:0]          far_clear;
  logic [2:0]          far_load;
  logic [2:0][3:0]     load_tap;
  logic [2:0]          load_pair;
  logic [2:0][C_W-1:0] load_coef;

  gcr_placement u_place (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .en_q            (en_q),
    .place_cmd       (place_cmd),
    .place_len       ({place_len_c, place_len_b, place_len_a}),
    .place_use       (place_use),
    .res_valid       (res_valid),
    .res_fail        (res_fail),
    .res_len         ({res_len_c, res_len_b, res_len_a}),
    .res_use         (res_use),
    .res_tap         ({res_tap_c, res_tap_b, res_tap_a}),
    .res_pair        (res_pair),
    .res_coef        ({res_coef_c, res_coef_b, res_coef_a}),
    .res_main        (res_main),
    .est_uncorr_seen (est_uncorr_seen),
    .est_apply       (est_apply),
    .auto_place      (auto_place),
    .cur_len         (cur_len),
    .cur_use         (cur_use),
    .hold_active     (hold_active),
    .far_active      (far_active),
    .far_update      (far_update),
    .far_clear       (far_clear),
    .far_load        (far_load),
    .load_tap        (load_tap),
    .load_pair       (load_pair),
    .load_coef       (load_coef),
    .est_failed_last (est_failed_last),
    .est_done_inc    (est_done_inc),
    .est_fail_inc    (est_fail_inc),
    .main_peak       (main_peak),
    .sel_len         (sel_len),
    .sel_use         (sel_use)
  );

  assign cur_len_a = cur_len[0];
  assign cur_len_b = cur_len[1];
  assign cur_len_c = cur_len[2];
  assign sel_len_a = sel_len[0];
  assign sel_len_b = sel_len[1];
  assign sel_len_c = sel_len[2];

  // ---------------------------------------------------------------- filter
  logic [TAPS-1:0][C_W-1:0]      near_coef;
  logic [2:0][TAPS-1:0][C_W-1:0] far_coef;
  logic                          y_valid;
  logic [Y_W-1:0]                y;
  logic [Y_W-1:0]                y_lag2;
  logic [TAPS-1:0]               near_regressor_negative;
  logic [TAPS-1:0]               near_regressor_nonzero;
  logic [2:0][TAPS-1:0]          far_regressor_negative;
  logic [2:0][TAPS-1:0]          far_regressor_nonzero;

  gcr_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_mode               (scan_mode),
    .en_q                    (en_q),
    .x_q                     (x_q),
    .near_coef               (near_coef),
    .far_coef                (far_coef),
    .far_active              (far_active),
    .segment_length          (cur_len),
    .y_valid                 (y_valid),
    .y                       (y),
    .y_lag2                  (y_lag2),
    .near_regressor_negative (near_regressor_negative),
    .near_regressor_nonzero  (near_regressor_nonzero),
    .far_regressor_negative  (far_regressor_negative),
    .far_regressor_nonzero   (far_regressor_nonzero)
  );

  // ---------------------------------------------------------------- LMS tracker
  gcr_lms #(
    .TAPS (TAPS)
  ) u_lms (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_mode               (scan_mode),
    .en_q                    (en_q),
    .lms_en                  (lms_en),
    .lms_mu                  (lms_mu),
    .sync_tip                (sync_tip),
    .blank_end               (blank_end),
    .lag                     (lag),
    .w_line                  (w_line),
    .line_real               (line_real),
    .locked                  (locked),
    .short_run               (short_run),
    .y_lag2                  (y_lag2),
    .near_regressor_negative (near_regressor_negative),
    .near_regressor_nonzero  (near_regressor_nonzero),
    .far_regressor_negative  (far_regressor_negative),
    .far_regressor_nonzero   (far_regressor_nonzero),
    .far_update              (far_update),
    .far_clear               (far_clear),
    .far_load                (far_load),
    .load_tap                (load_tap),
    .load_pair               (load_pair),
    .load_coef               (load_coef),
    .coef_wr                 (coef_wr),
    .coef_addr               (coef_addr),
    .coef_wdata              (coef_wdata),
    .coef_rdata              (coef_rdata),
    .near_coef               (near_coef),
    .far_coef                (far_coef)
  );

  // ---------------------------------------------------------------- video transport
  logic [Y_W:0]   y_rounded;
  logic [V_W-1:0] v_next;
  logic [V_W-1:0] video_transport;
  logic           valid_t;

  assign y_rounded = {y[Y_W-1], y} + 13'd2;

  always_comb begin
    if (!y_rounded[Y_W] && (y_rounded[Y_W-1:V_W+1] != '0)) begin
      v_next = {1'b0, {(V_W-1){1'b1}}};
    end else if (y_rounded[Y_W] && (y_rounded[Y_W-1:V_W+1] != '1)) begin
      v_next = {1'b1, {(V_W-1){1'b0}}};
    end else begin
      v_next = y_rounded[V_W+1:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_transport <= '0;
      valid_t         <= 1'b0;
      video_out       <= '0;
      video_valid     <= 1'b0;
    end else begin
      valid_t     <= y_valid;
      video_valid <= valid_t;
      if (y_valid) begin
        video_transport <= v_next;
      end
      if (valid_t) begin
        video_out <= video_transport;
      end
    end
  end

endmodule
