// ============================================================================
// lufira_gcr.sv : two-channel ghost canceller, top level
// ============================================================================

module lufira_gcr #(
  parameter int TAPS = 9
) (
  // core clock and samples
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sample_en,
  input  logic [9:0]  sample_ch0,
  input  logic [9:0]  sample_ch1,
  output logic        video_valid,
  output logic [9:0]  video_ch0,
  output logic [9:0]  video_ch1,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  gcr_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  gcr_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_sync_n)
  );

  // ==========================================================================
  // Channel interconnect
  // ==========================================================================

  // channel 0
  logic        est_en_0;
  logic        lms_en_0;
  logic        auto_place_0;
  logic [9:0]  sync_thresh_0;
  logic [11:0] sync_tip_0;
  logic [11:0] blank_end_0;
  logic [7:0]  lms_mu_0;
  logic [5:0]  lines_per_pass_0;
  logic [7:0]  vi_start_0;
  logic [7:0]  vi_count_0;
  logic [11:0] broad_min_0;
  logic [3:0]  peak_shift_0;
  logic        place_cmd_0;
  logic [7:0]  place_len_a_0;
  logic [7:0]  place_len_b_0;
  logic [7:0]  place_len_c_0;
  logic [2:0]  place_use_0;
  logic [7:0]  cur_len_a_0;
  logic [7:0]  cur_len_b_0;
  logic [7:0]  cur_len_c_0;
  logic [2:0]  cur_use_0;
  logic        coef_wr_0;
  logic [5:0]  coef_addr_0;
  logic [11:0] coef_wdata_0;
  logic [11:0] coef_rdata_0;
  logic        est_rd_req_0;
  logic [7:0]  est_rd_addr_0;
  logic        est_rd_done_0;
  logic [31:0] est_rd_data_0;
  logic        inj_arm_0;
  logic [7:0]  inj_addr_0;
  logic [29:0] inj_mask_0;
  logic        inj_done_0;
  logic        locked_0;
  logic        est_running_0;
  logic [1:0]  est_pass_status_0;
  logic        est_failed_last_0;
  logic [2:0]  hold_active_0;
  logic [11:0] line_len_0;
  logic [7:0]  sync_width_0;
  logic        ecc_corr_inc_0;
  logic        ecc_uncorr_inc_0;
  logic        est_done_inc_0;
  logic        est_fail_inc_0;
  logic [23:0] main_peak_0;
  logic [7:0]  sel_len_a_0;
  logic [7:0]  sel_len_b_0;
  logic [7:0]  sel_len_c_0;
  logic [2:0]  sel_use_0;
  logic        sel_req_0;
  logic [1:0]  sel_pass_0;
  logic [7:0]  sel_w_0;
  logic        sel_grant_0;
  logic        sel_rd_en_0;
  logic        sel_rd_quiet_0;
  logic [7:0]  sel_rd_addr_0;
  logic [23:0] sel_rd_data_0;
  logic        sel_rd_uncorr_0;
  logic        sel_done_0;
  logic        res_valid_0;
  logic        res_fail_0;
  logic [7:0]  res_len_a_0;
  logic [7:0]  res_len_b_0;
  logic [7:0]  res_len_c_0;
  logic [2:0]  res_use_0;
  logic [3:0]  res_tap_a_0;
  logic [3:0]  res_tap_b_0;
  logic [3:0]  res_tap_c_0;
  logic [2:0]  res_pair_0;
  logic [11:0] res_coef_a_0;
  logic [11:0] res_coef_b_0;
  logic [11:0] res_coef_c_0;
  logic [23:0] res_main_0;

  // channel 1
  logic        est_en_1;
  logic        lms_en_1;
  logic        auto_place_1;
  logic [9:0]  sync_thresh_1;
  logic [11:0] sync_tip_1;
  logic [11:0] blank_end_1;
  logic [7:0]  lms_mu_1;
  logic [5:0]  lines_per_pass_1;
  logic [7:0]  vi_start_1;
  logic [7:0]  vi_count_1;
  logic [11:0] broad_min_1;
  logic [3:0]  peak_shift_1;
  logic        place_cmd_1;
  logic [7:0]  place_len_a_1;
  logic [7:0]  place_len_b_1;
  logic [7:0]  place_len_c_1;
  logic [2:0]  place_use_1;
  logic [7:0]  cur_len_a_1;
  logic [7:0]  cur_len_b_1;
  logic [7:0]  cur_len_c_1;
  logic [2:0]  cur_use_1;
  logic        coef_wr_1;
  logic [5:0]  coef_addr_1;
  logic [11:0] coef_wdata_1;
  logic [11:0] coef_rdata_1;
  logic        est_rd_req_1;
  logic [7:0]  est_rd_addr_1;
  logic        est_rd_done_1;
  logic [31:0] est_rd_data_1;
  logic        inj_arm_1;
  logic [7:0]  inj_addr_1;
  logic [29:0] inj_mask_1;
  logic        inj_done_1;
  logic        locked_1;
  logic        est_running_1;
  logic [1:0]  est_pass_status_1;
  logic        est_failed_last_1;
  logic [2:0]  hold_active_1;
  logic [11:0] line_len_1;
  logic [7:0]  sync_width_1;
  logic        ecc_corr_inc_1;
  logic        ecc_uncorr_inc_1;
  logic        est_done_inc_1;
  logic        est_fail_inc_1;
  logic [23:0] main_peak_1;
  logic [7:0]  sel_len_a_1;
  logic [7:0]  sel_len_b_1;
  logic [7:0]  sel_len_c_1;
  logic [2:0]  sel_use_1;
  logic        sel_req_1;
  logic [1:0]  sel_pass_1;
  logic [7:0]  sel_w_1;
  logic        sel_grant_1;
  logic        sel_rd_en_1;
  logic        sel_rd_quiet_1;
  logic [7:0]  sel_rd_addr_1;
  logic [23:0] sel_rd_data_1;
  logic        sel_rd_uncorr_1;
  logic        sel_done_1;
  logic        res_valid_1;
  logic        res_fail_1;
  logic [7:0]  res_len_a_1;
  logic [7:0]  res_len_b_1;
  logic [7:0]  res_len_c_1;
  logic [2:0]  res_use_1;
  logic [3:0]  res_tap_a_1;
  logic [3:0]  res_tap_b_1;
  logic [3:0]  res_tap_c_1;
  logic [2:0]  res_pair_1;
  logic [11:0] res_coef_a_1;
  logic [11:0] res_coef_b_1;
  logic [11:0] res_coef_c_1;
  logic [23:0] res_main_1;

  // ==========================================================================
  // Register port and register file
  // ==========================================================================

  logic        bus_req;
  logic        bus_write;
  logic [7:0]  bus_addr;
  logic [15:0] bus_wdata;
  logic        bus_done;
  logic [15:0] bus_rdata;

  gcr_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_sync_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_done   (bus_done),
    .bus_rdata  (bus_rdata)
  );

  gcr_reg_file #(
    .TAPS (TAPS)
  ) u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_done          (bus_done),
    .bus_rdata         (bus_rdata),
    .est_en_0          (est_en_0),
    .lms_en_0          (lms_en_0),
    .auto_place_0      (auto_place_0),
    .sync_thresh_0     (sync_thresh_0),
    .sync_tip_0        (sync_tip_0),
    .blank_end_0       (blank_end_0),
    .lms_mu_0          (lms_mu_0),
    .lines_per_pass_0  (lines_per_pass_0),
    .vi_start_0        (vi_start_0),
    .vi_count_0        (vi_count_0),
    .broad_min_0       (broad_min_0),
    .peak_shift_0      (peak_shift_0),
    .est_en_1          (est_en_1),
    .lms_en_1          (lms_en_1),
    .auto_place_1      (auto_place_1),
    .sync_thresh_1     (sync_thresh_1),
    .sync_tip_1        (sync_tip_1),
    .blank_end_1       (blank_end_1),
    .lms_mu_1          (lms_mu_1),
    .lines_per_pass_1  (lines_per_pass_1),
    .vi_start_1        (vi_start_1),
    .vi_count_1        (vi_count_1),
    .broad_min_1       (broad_min_1),
    .peak_shift_1      (peak_shift_1),
    .place_cmd_0       (place_cmd_0),
    .place_len_a_0     (place_len_a_0),
    .place_len_b_0     (place_len_b_0),
    .place_len_c_0     (place_len_c_0),
    .place_use_0       (place_use_0),
    .cur_len_a_0       (cur_len_a_0),
    .cur_len_b_0       (cur_len_b_0),
    .cur_len_c_0       (cur_len_c_0),
    .cur_use_0         (cur_use_0),
    .place_cmd_1       (place_cmd_1),
    .place_len_a_1     (place_len_a_1),
    .place_len_b_1     (place_len_b_1),
    .place_len_c_1     (place_len_c_1),
    .place_use_1       (place_use_1),
    .cur_len_a_1       (cur_len_a_1),
    .cur_len_b_1       (cur_len_b_1),
    .cur_len_c_1       (cur_len_c_1),
    .cur_use_1         (cur_use_1),
    .coef_wr_0         (coef_wr_0),
    .coef_addr_0       (coef_addr_0),
    .coef_wdata_0      (coef_wdata_0),
    .coef_rdata_0      (coef_rdata_0),
    .coef_wr_1         (coef_wr_1),
    .coef_addr_1       (coef_addr_1),
    .coef_wdata_1      (coef_wdata_1),
    .coef_rdata_1      (coef_rdata_1),
    .est_rd_req_0      (est_rd_req_0),
    .est_rd_addr_0     (est_rd_addr_0),
    .est_rd_done_0     (est_rd_done_0),
    .est_rd_data_0     (est_rd_data_0),
    .est_rd_req_1      (est_rd_req_1),
    .est_rd_addr_1     (est_rd_addr_1),
    .est_rd_done_1     (est_rd_done_1),
    .est_rd_data_1     (est_rd_data_1),
    .inj_arm_0         (inj_arm_0),
    .inj_addr_0        (inj_addr_0),
    .inj_mask_0        (inj_mask_0),
    .inj_done_0        (inj_done_0),
    .inj_arm_1         (inj_arm_1),
    .inj_addr_1        (inj_addr_1),
    .inj_mask_1        (inj_mask_1),
    .inj_done_1        (inj_done_1),
    .locked_0          (locked_0),
    .est_running_0     (est_running_0),
    .est_pass_status_0 (est_pass_status_0),
    .est_failed_last_0 (est_failed_last_0),
    .hold_active_0     (hold_active_0),
    .line_len_0        (line_len_0),
    .sync_width_0      (sync_width_0),
    .ecc_corr_inc_0    (ecc_corr_inc_0),
    .ecc_uncorr_inc_0  (ecc_uncorr_inc_0),
    .est_done_inc_0    (est_done_inc_0),
    .est_fail_inc_0    (est_fail_inc_0),
    .main_peak_0       (main_peak_0),
    .sel_len_a_0       (sel_len_a_0),
    .sel_len_b_0       (sel_len_b_0),
    .sel_len_c_0       (sel_len_c_0),
    .sel_use_0         (sel_use_0),
    .locked_1          (locked_1),
    .est_running_1     (est_running_1),
    .est_pass_status_1 (est_pass_status_1),
    .est_failed_last_1 (est_failed_last_1),
    .hold_active_1     (hold_active_1),
    .line_len_1        (line_len_1),
    .sync_width_1      (sync_width_1),
    .ecc_corr_inc_1    (ecc_corr_inc_1),
    .ecc_uncorr_inc_1  (ecc_uncorr_inc_1),
    .est_done_inc_1    (est_done_inc_1),
    .est_fail_inc_1    (est_fail_inc_1),
    .main_peak_1       (main_peak_1),
    .sel_len_a_1       (sel_len_a_1),
    .sel_len_b_1       (sel_len_b_1),
    .sel_len_c_1       (sel_len_c_1),
    .sel_use_1         (sel_use_1)
  );

  // ==========================================================================
  // Channels
  // ==========================================================================

  gcr_channel #(
    .TAPS    (TAPS),
    .CHANNEL (0)
  ) u_ch0 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .sample_en       (sample_en),
    .sample_in       (sample_ch0),
    .video_valid     (video_valid),
    .video_out       (video_ch0),
    .est_en          (est_en_0),
    .lms_en          (lms_en_0),
    .auto_place      (auto_place_0),
    .sync_thresh     (sync_thresh_0),
    .sync_tip        (sync_tip_0),
    .blank_end       (blank_end_0),
    .lms_mu          (lms_mu_0),
    .lines_per_pass  (lines_per_pass_0),
    .vi_start        (vi_start_0),
    .vi_count        (vi_count_0),
    .broad_min       (broad_min_0),
    .peak_shift      (peak_shift_0),
    .place_cmd       (place_cmd_0),
    .place_len_a     (place_len_a_0),
    .place_len_b     (place_len_b_0),
    .place_len_c     (place_len_c_0),
    .place_use       (place_use_0),
    .cur_len_a       (cur_len_a_0),
    .cur_len_b       (cur_len_b_0),
    .cur_len_c       (cur_len_c_0),
    .cur_use         (cur_use_0),
    .coef_wr         (coef_wr_0),
    .coef_addr       (coef_addr_0),
    .coef_wdata      (coef_wdata_0),
    .coef_rdata      (coef_rdata_0),
    .est_rd_req      (est_rd_req_0),
    .est_rd_addr     (est_rd_addr_0),
    .est_rd_done     (est_rd_done_0),
    .est_rd_data     (est_rd_data_0),
    .inj_arm         (inj_arm_0),
    .inj_addr        (inj_addr_0),
    .inj_mask        (inj_mask_0),
    .inj_done        (inj_done_0),
    .locked          (locked_0),
    .est_running     (est_running_0),
    .est_pass_status (est_pass_status_0),
    .est_failed_last (est_failed_last_0),
    .hold_active     (hold_active_0),
    .line_len        (line_len_0),
    .sync_width      (sync_width_0),
    .ecc_corr_inc    (ecc_corr_inc_0),
    .ecc_uncorr_inc  (ecc_uncorr_inc_0),
    .est_done_inc    (est_done_inc_0),
    .est_fail_inc    (est_fail_inc_0),
    .main_peak       (main_peak_0),
    .sel_len_a       (sel_len_a_0),
    .sel_len_b       (sel_len_b_0),
    .sel_len_c       (sel_len_c_0),
    .sel_use         (sel_use_0),
    .sel_req         (sel_req_0),
    .sel_pass        (sel_pass_0),
    .sel_w           (sel_w_0),
    .sel_grant       (sel_grant_0),
    .sel_rd_en       (sel_rd_en_0),
    .sel_rd_quiet    (sel_rd_quiet_0),
    .sel_rd_addr     (sel_rd_addr_0),
    .sel_rd_data     (sel_rd_data_0),
    .sel_rd_uncorr   (sel_rd_uncorr_0),
    .sel_rd_corr     (),
    .sel_done        (sel_done_0),
    .res_valid       (res_valid_0),
    .res_fail        (res_fail_0),
    .res_len_a       (res_len_a_0),
    .res_len_b       (res_len_b_0),
    .res_len_c       (res_len_c_0),
    .res_use         (res_use_0),
    .res_tap_a       (res_tap_a_0),
    .res_tap_b       (res_tap_b_0),
    .res_tap_c       (res_tap_c_0),
    .res_pair        (res_pair_0),
    .res_coef_a      (res_coef_a_0),
    .res_coef_b      (res_coef_b_0),
    .res_coef_c      (res_coef_c_0),
    .res_main        (res_main_0)
  );

  gcr_channel #(
    .TAPS    (TAPS),
    .CHANNEL (1)
  ) u_ch1 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .sample_en       (sample_en),
    .sample_in       (sample_ch1),
    .video_valid     (),
    .video_out       (video_ch1),
    .est_en          (est_en_1),
    .lms_en          (lms_en_1),
    .auto_place      (auto_place_1),
    .sync_thresh     (sync_thresh_1),
    .sync_tip        (sync_tip_1),
    .blank_end       (blank_end_1),
    .lms_mu          (lms_mu_1),
    .lines_per_pass  (lines_per_pass_1),
    .vi_start        (vi_start_1),
    .vi_count        (vi_count_1),
    .broad_min       (broad_min_1),
    .peak_shift      (peak_shift_1),
    .place_cmd       (place_cmd_1),
    .place_len_a     (place_len_a_1),
    .place_len_b     (place_len_b_1),
    .place_len_c     (place_len_c_1),
    .place_use       (place_use_1),
    .cur_len_a       (cur_len_a_1),
    .cur_len_b       (cur_len_b_1),
    .cur_len_c       (cur_len_c_1),
    .cur_use         (cur_use_1),
    .coef_wr         (coef_wr_1),
    .coef_addr       (coef_addr_1),
    .coef_wdata      (coef_wdata_1),
    .coef_rdata      (coef_rdata_1),
    .est_rd_req      (est_rd_req_1),
    .est_rd_addr     (est_rd_addr_1),
    .est_rd_done     (est_rd_done_1),
    .est_rd_data     (est_rd_data_1),
    .inj_arm         (inj_arm_1),
    .inj_addr        (inj_addr_1),
    .inj_mask        (inj_mask_1),
    .inj_done        (inj_done_1),
    .locked          (locked_1),
    .est_running     (est_running_1),
    .est_pass_status (est_pass_status_1),
    .est_failed_last (est_failed_last_1),
    .hold_active     (hold_active_1),
    .line_len        (line_len_1),
    .sync_width      (sync_width_1),
    .ecc_corr_inc    (ecc_corr_inc_1),
    .ecc_uncorr_inc  (ecc_uncorr_inc_1),
    .est_done_inc    (est_done_inc_1),
    .est_fail_inc    (est_fail_inc_1),
    .main_peak       (main_peak_1),
    .sel_len_a       (sel_len_a_1),
    .sel_len_b       (sel_len_b_1),
    .sel_len_c       (sel_len_c_1),
    .sel_use         (sel_use_1),
    .sel_req         (sel_req_1),
    .sel_pass        (sel_pass_1),
    .sel_w           (sel_w_1),
    .sel_grant       (sel_grant_1),
    .sel_rd_en       (sel_rd_en_1),
    .sel_rd_quiet    (sel_rd_quiet_1),
    .sel_rd_addr     (sel_rd_addr_1),
    .sel_rd_data     (sel_rd_data_1),
    .sel_rd_uncorr   (sel_rd_uncorr_1),
    .sel_rd_corr     (),
    .sel_done        (sel_done_1),
    .res_valid       (res_valid_1),
    .res_fail        (res_fail_1),
    .res_len_a       (res_len_a_1),
    .res_len_b       (res_len_b_1),
    .res_len_c       (res_len_c_1),
    .res_use         (res_use_1),
    .res_tap_a       (res_tap_a_1),
    .res_tap_b       (res_tap_b_1),
    .res_tap_c       (res_tap_c_1),
    .res_pair        (res_pair_1),
    .res_coef_a      (res_coef_a_1),
    .res_coef_b      (res_coef_b_1),
    .res_coef_c      (res_coef_c_1),
    .res_main        (res_main_1)
  );

  // ==========================================================================
  // Tap selector
  // ==========================================================================

  gcr_tap_select #(
    .TAPS (TAPS)
  ) u_sel (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .peak_shift_0    (peak_shift_0),
    .peak_shift_1    (peak_shift_1),
    .sel_req_0       (sel_req_0),
    .sel_pass_0      (sel_pass_0),
    .sel_w_0         (sel_w_0),
    .sel_grant_0     (sel_grant_0),
    .sel_rd_en_0     (sel_rd_en_0),
    .sel_rd_quiet_0  (sel_rd_quiet_0),
    .sel_rd_addr_0   (sel_rd_addr_0),
    .sel_rd_data_0   (sel_rd_data_0),
    .sel_rd_uncorr_0 (sel_rd_uncorr_0),
    .sel_done_0      (sel_done_0),
    .res_valid_0     (res_valid_0),
    .res_fail_0      (res_fail_0),
    .res_len_a_0     (res_len_a_0),
    .res_len_b_0     (res_len_b_0),
    .res_len_c_0     (res_len_c_0),
    .res_use_0       (res_use_0),
    .res_tap_a_0     (res_tap_a_0),
    .res_tap_b_0     (res_tap_b_0),
    .res_tap_c_0     (res_tap_c_0),
    .res_pair_0      (res_pair_0),
    .res_coef_a_0    (res_coef_a_0),
    .res_coef_b_0    (res_coef_b_0),
    .res_coef_c_0    (res_coef_c_0),
    .res_main_0      (res_main_0),
    .sel_req_1       (sel_req_1),
    .sel_pass_1      (sel_pass_1),
    .sel_w_1         (sel_w_1),
    .sel_grant_1     (sel_grant_1),
    .sel_rd_en_1     (sel_rd_en_1),
    .sel_rd_quiet_1  (sel_rd_quiet_1),
    .sel_rd_addr_1   (sel_rd_addr_1),
    .sel_rd_data_1   (sel_rd_data_1),
    .sel_rd_uncorr_1 (sel_rd_uncorr_1),
    .sel_done_1      (sel_done_1),
    .res_valid_1     (res_valid_1),
    .res_fail_1      (res_fail_1),
    .res_len_a_1     (res_len_a_1),
    .res_len_b_1     (res_len_b_1),
    .res_len_c_1     (res_len_c_1),
    .res_use_1       (res_use_1),
    .res_tap_a_1     (res_tap_a_1),
    .res_tap_b_1     (res_tap_b_1),
    .res_tap_c_1     (res_tap_c_1),
    .res_pair_1      (res_pair_1),
    .res_coef_a_1    (res_coef_a_1),
    .res_coef_b_1    (res_coef_b_1),
    .res_coef_c_1    (res_coef_c_1),
    .res_main_1      (res_main_1)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched after the floorplan, which drives scan_out and
  // connects scan_in and the flops' scan_en, so the RTL leaves scan_in
  // unused. scan_en opens the unit clock gates in shift.
  assign scan_out = '0;

endmodule
