// ============================================================================
// gcr_reg_file.sv : configuration, status and access registers
// ============================================================================

module gcr_reg_file #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // core-side bus
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [7:0]  bus_addr,
  input  logic [15:0] bus_wdata,
  output logic        bus_done,
  output logic [15:0] bus_rdata,

  // channel 0 configuration
  output logic        est_en_0,
  output logic        lms_en_0,
  output logic        auto_place_0,
  output logic [9:0]  sync_thresh_0,
  output logic [11:0] sync_tip_0,
  output logic [11:0] blank_end_0,
  output logic [7:0]  lms_mu_0,
  output logic [5:0]  lines_per_pass_0,
  output logic [7:0]  vi_start_0,
  output logic [7:0]  vi_count_0,
  output logic [11:0] broad_min_0,
  output logic [3:0]  peak_shift_0,

  // channel 1 configuration
  output logic        est_en_1,
  output logic        lms_en_1,
  output logic        auto_place_1,
  output logic [9:0]  sync_thresh_1,
  output logic [11:0] sync_tip_1,
  output logic [11:0] blank_end_1,
  output logic [7:0]  lms_mu_1,
  output logic [5:0]  lines_per_pass_1,
  output logic [7:0]  vi_start_1,
  output logic [7:0]  vi_count_1,
  output logic [11:0] broad_min_1,
  output logic [3:0]  peak_shift_1,

  // channel 0 placement and access
  output logic        place_cmd_0,
  output logic [7:0]  place_len_a_0,
  output logic [7:0]  place_len_b_0,
  output logic [7:0]  place_len_c_0,
  output logic [2:0]  place_use_0,
  input  logic [7:0]  cur_len_a_0,
  input  logic [7:0]  cur_len_b_0,
  input  logic [7:0]  cur_len_c_0,
  input  logic [2:0]  cur_use_0,
  output logic        coef_wr_0,
  output logic [5:0]  coef_addr_0,
  output logic [11:0] coef_wdata_0,
  input  logic [11:0] coef_rdata_0,
  output logic        est_rd_req_0,
  output logic [7:0]  est_rd_addr_0,
  input  logic        est_rd_done_0,
  input  logic [31:0] est_rd_data_0,
  output logic        inj_arm_0,
  output logic [7:0]  inj_addr_0,
  output logic [29:0] inj_mask_0,
  input  logic        inj_done_0,

  // channel 1 placement and access
  output logic        place_cmd_1,
  output logic [7:0]  place_len_a_1,
  output logic [7:0]  place_len_b_1,
  output logic [7:0]  place_len_c_1,
  output logic [2:0]  place_use_1,
  input  logic [7:0]  cur_len_a_1,
  input  logic [7:0]  cur_len_b_1,
  input  logic [7:0]  cur_len_c_1,
  input  logic [2:0]  cur_use_1,
  output logic        coef_wr_1,
  output logic [5:0]  coef_addr_1,
  output logic [11:0] coef_wdata_1,
  input  logic [11:0] coef_rdata_1,
  output logic        est_rd_req_1,
  output logic [7:0]  est_rd_addr_1,
  input  logic        est_rd_done_1,
  input  logic [31:0] est_rd_data_1,
  output logic        inj_arm_1,
  output logic [7:0]  inj_addr_1,
  output logic [29:0] inj_mask_1,
  input  logic        inj_done_1,

  // channel 0 status
  input  logic        locked_0,
  input  logic        est_running_0,
  input  logic [1:0]  est_pass_status_0,
  input  logic        est_failed_last_0,
  input  logic [2:0]  hold_active_0,
  input  logic [11:0] line_len_0,
  input  logic [7:0]  sync_width_0,
  input  logic        ecc_corr_inc_0,
  input  logic        ecc_uncorr_inc_0,
  input  logic        est_done_inc_0,
  input  logic        est_fail_inc_0,
  input  logic [23:0] main_peak_0,
  input  logic [7:0]  sel_len_a_0,
  input  logic [7:0]  sel_len_b_0,
  input  logic [7:0]  sel_len_c_0,
  input  logic [2:0]  sel_use_0,

  // channel 1 status
  input  logic        locked_1,
  input  logic        est_running_1,
  input  logic [1:0]  est_pass_status_1,
  input  logic        est_failed_last_1,
  input  logic [2:0]  hold_active_1,
  input  logic [11:0] line_len_1,
  input  logic [7:0]  sync_width_1,
  input  logic        ecc_corr_inc_1,
  input  logic        ecc_uncorr_inc_1,
  input  logic        est_done_inc_1,
  input  logic        est_fail_inc_1,
  input  logic [23:0] main_peak_1,
  input  logic [7:0]  sel_len_a_1,
  input  logic [7:0]  sel_len_b_1,
  input  logic [7:0]  sel_len_c_1,
  input  logic [2:0]  sel_use_1
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  // global registers
  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CONFIG   = 8'h01;
  localparam logic [7:0] ADDR_SCRATCH  = 8'h02;
  localparam logic [7:0] ADDR_MASK_LO  = 8'h04;
  localparam logic [7:0] ADDR_MASK_HI  = 8'h05;
  localparam logic [7:0] ADDR_INJ_CTRL = 8'h06;

  // channel register offsets
  localparam logic [4:0] OFS_CTRL           = 5'h00;
  localparam logic [4:0] OFS_SYNC_THRESH    = 5'h01;
  localparam logic [4:0] OFS_SYNC_TIP       = 5'h02;
  localparam logic [4:0] OFS_BLANK_END      = 5'h03;
  localparam logic [4:0] OFS_LMS_MU         = 5'h04;
  localparam logic [4:0] OFS_LINES_PER_PASS = 5'h05;
  localparam logic [4:0] OFS_VI_START       = 5'h06;
  localparam logic [4:0] OFS_VI_COUNT       = 5'h07;
  localparam logic [4:0] OFS_BROAD_MIN      = 5'h08;
  localparam logic [4:0] OFS_PEAK_SHIFT     = 5'h09;
  localparam logic [4:0] OFS_PLACE_LEN_A    = 5'h0A;
  localparam logic [4:0] OFS_PLACE_LEN_B    = 5'h0B;
  localparam logic [4:0] OFS_PLACE_LEN_C    = 5'h0C;
  localparam logic [4:0] OFS_PLACE_USE      = 5'h0D;
  localparam logic [4:0] OFS_PLACE_CMD      = 5'h0E;
  localparam logic [4:0] OFS_STATUS         = 5'h10;
  localparam logic [4:0] OFS_LINE_LEN       = 5'h11;
  localparam logic [4:0] OFS_SYNC_WIDTH     = 5'h12;
  localparam logic [4:0] OFS_ECC_CORR       = 5'h13;
  localparam logic [4:0] OFS_ECC_UNCORR     = 5'h14;
  localparam logic [4:0] OFS_EST_DONE       = 5'h15;
  localparam logic [4:0] OFS_EST_FAILED     = 5'h16;
  localparam logic [4:0] OFS_MAIN_PEAK      = 5'h17;
  localparam logic [4:0] OFS_SEL_LEN_A      = 5'h18;
  localparam logic [4:0] OFS_SEL_LEN_B      = 5'h19;
  localparam logic [4:0] OFS_SEL_LEN_C      = 5'h1A;
  localparam logic [4:0] OFS_SEL_USE        = 5'h1B;
  localparam logic [4:0] OFS_EST_RD_ADDR    = 5'h1C;
  localparam logic [4:0] OFS_EST_RD_LO      = 5'h1D;
  localparam logic [4:0] OFS_EST_RD_HI      = 5'h1E;

  // fixed values
  localparam logic [15:0] ID_VALUE     = 16'h6C67;
  localparam logic [15:0] CONFIG_VALUE = 16'h0200 + 16'(TAPS);

  // reset values
  localparam logic [2:0]  CTRL_RESET           = 3'b111;
  localparam logic [9:0]  SYNC_THRESH_RESET    = 10'h380;
  localparam logic [11:0] SYNC_TIP_RESET       = 12'hB50;
  localparam logic [11:0] BLANK_END_RESET      = 12'd256;
  localparam logic [7:0]  LMS_MU_RESET         = 8'd16;
  localparam logic [5:0]  LINES_PER_PASS_RESET = 6'd8;
  localparam logic [7:0]  VI_START_RESET       = 8'd2;
  localparam logic [7:0]  VI_COUNT_RESET       = 8'd16;
  localparam logic [11:0] BROAD_MIN_RESET      = 12'd512;
  localparam logic [3:0]  PEAK_SHIFT_RESET     = 4'd4;
  localparam logic [7:0]  PLACE_LEN_RESET      = 8'd255;

  // ==========================================================================
  // Per-channel views of the ports
  // ==========================================================================

  logic        est_en          [2];
  logic        lms_en          [2];
  logic        auto_place      [2];
  logic [9:0]  sync_thresh     [2];
  logic [11:0] sync_tip        [2];
  logic [11:0] blank_end       [2];
  logic [7:0]  lms_mu          [2];
  logic [5:0]  lines_per_pass  [2];
  logic [7:0]  vi_start        [2];
  logic [7:0]  vi_count        [2];
  logic [11:0] broad_min       [2];
  logic [3:0]  peak_shift      [2];
  logic [7:0]  place_len_a     [2];
  logic [7:0]  place_len_b     [2];
  logic [7:0]  place_len_c     [2];
  logic [2:0]  place_use       [2];
  logic [7:0]  est_rd_addr     [2];
  logic [15:0] est_rd_hi       [2];
  logic [15:0] ecc_corr_count  [2];
  logic [15:0] ecc_uncorr_count[2];
  logic [15:0] est_done_count  [2];
  logic [15:0] est_fail_count  [2];
  logic        place_cmd_q     [2];
  logic        coef_wr_q       [2];
  logic        est_rd_req_q    [2];

  logic [7:0]  cur_len_a       [2];
  logic [7:0]  cur_len_b       [2];
  logic [7:0]  cur_len_c       [2];
  logic [2:0]  cur_use         [2];
  logic [11:0] coef_rdata      [2];
  logic        est_rd_done     [2];
  logic [31:0] est_rd_data     [2];
  logic        inj_done        [2];
  logic [7:0]  status          [2];
  logic [11:0] line_len        [2];
  logic [7:0]  sync_width      [2];
  logic        ecc_corr_inc    [2];
  logic        ecc_uncorr_inc  [2];
  logic        est_done_inc    [2];
  logic        est_fail_inc    [2];
  logic [23:0] main_peak       [2];
  logic [7:0]  sel_len_a       [2];
  logic [7:0]  sel_len_b       [2];
  logic [7:0]  sel_len_c       [2];
  logic [2:0]  sel_use         [2];

  // channel 0 outputs
  assign est_en_0         = est_en[0];
  assign lms_en_0         = lms_en[0];
  assign auto_place_0     = auto_place[0];
  assign sync_thresh_0    = sync_thresh[0];
  assign sync_tip_0       = sync_tip[0];
  assign blank_end_0      = blank_end[0];
  assign lms_mu_0         = lms_mu[0];
  assign lines_per_pass_0 = lines_per_pass[0];
  assign vi_start_0       = vi_start[0];
  assign vi_count_0       = vi_count[0];
  assign broad_min_0      = broad_min[0];
  assign peak_shift_0     = peak_shift[0];
  assign place_cmd_0      = place_cmd_q[0];
  assign place_len_a_0    = place_len_a[0];
  assign place_len_b_0    = place_len_b[0];
  assign place_len_c_0    = place_len_c[0];
  assign place_use_0      = place_use[0];
  assign coef_wr_0        = coef_wr_q[0];
  assign coef_addr_0      = bus_addr[5:0];
  assign coef_wdata_0     = bus_wdata[11:0];
  assign est_rd_req_0     = est_rd_req_q[0];
  assign est_rd_addr_0    = est_rd_addr[0];

  // channel 1 outputs
  assign est_en_1         = est_en[1];
  assign lms_en_1         = lms_en[1];
  assign auto_place_1     = auto_place[1];
  assign sync_thresh_1    = sync_thresh[1];
  assign sync_tip_1       = sync_tip[1];
  assign blank_end_1      = blank_end[1];
  assign lms_mu_1         = lms_mu[1];
  assign lines_per_pass_1 = lines_per_pass[1];
  assign vi_start_1       = vi_start[1];
  assign vi_count_1       = vi_count[1];
  assign broad_min_1      = broad_min[1];
  assign peak_shift_1     = peak_shift[1];
  assign place_cmd_1      = place_cmd_q[1];
  assign place_len_a_1    = place_len_a[1];
  assign place_len_b_1    = place_len_b[1];
  assign place_len_c_1    = place_len_c[1];
  assign place_use_1      = place_use[1];
  assign coef_wr_1        = coef_wr_q[1];
  assign coef_addr_1      = bus_addr[5:0];
  assign coef_wdata_1     = bus_wdata[11:0];
  assign est_rd_req_1     = est_rd_req_q[1];
  assign est_rd_addr_1    = est_rd_addr[1];

  // channel 0 inputs
  assign cur_len_a[0]      = cur_len_a_0;
  assign cur_len_b[0]      = cur_len_b_0;
  assign cur_len_c[0]      = cur_len_c_0;
  assign cur_use[0]        = cur_use_0;
  assign coef_rdata[0]     = coef_rdata_0;
  assign est_rd_done[0]    = est_rd_done_0;
  assign est_rd_data[0]    = est_rd_data_0;
  assign inj_done[0]       = inj_done_0;
  assign status[0]         = {hold_active_0, est_failed_last_0, est_pass_status_0, est_running_0, locked_0};
  assign line_len[0]       = line_len_0;
  assign sync_width[0]     = sync_width_0;
  assign ecc_corr_inc[0]   = ecc_corr_inc_0;
  assign ecc_uncorr_inc[0] = ecc_uncorr_inc_0;
  assign est_done_inc[0]   = est_done_inc_0;
  assign est_fail_inc[0]   = est_fail_inc_0;
  assign main_peak[0]      = main_peak_0;
  assign sel_len_a[0]      = sel_len_a_0;
  assign sel_len_b[0]      = sel_len_b_0;
  assign sel_len_c[0]      = sel_len_c_0;
  assign sel_use[0]        = sel_use_0;

  // channel 1 inputs
  assign cur_len_a[1]      = cur_len_a_1;
  assign cur_len_b[1]      = cur_len_b_1;
  assign cur_len_c[1]      = cur_len_c_1;
  assign cur_use[1]        = cur_use_1;
  assign coef_rdata[1]     = coef_rdata_1;
  assign est_rd_done[1]    = est_rd_done_1;
  assign est_rd_data[1]    = est_rd_data_1;
  assign inj_done[1]       = inj_done_1;
  assign status[1]         = {hold_active_1, est_failed_last_1, est_pass_status_1, est_running_1, locked_1};
  assign line_len[1]       = line_len_1;
  assign sync_width[1]     = sync_width_1;
  assign ecc_corr_inc[1]   = ecc_corr_inc_1;
  assign ecc_uncorr_inc[1] = ecc_uncorr_inc_1;
  assign est_done_inc[1]   = est_done_inc_1;
  assign est_fail_inc[1]   = est_fail_inc_1;
  assign main_peak[1]      = main_peak_1;
  assign sel_len_a[1]      = sel_len_a_1;
  assign sel_len_b[1]      = sel_len_b_1;
  assign sel_len_c[1]      = sel_len_c_1;
  assign sel_use[1]        = sel_use_1;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic        write_strobe;
  logic        read_strobe;
  logic [4:0]  offset;
  logic        channel_space [2];
  logic        coef_space;
  logic        coef_channel;
  logic        coef_valid;
  logic        est_read;
  logic        est_channel;
  logic        coef_wait;
  logic        est_wait;

  assign write_strobe     = bus_req & bus_write;
  assign read_strobe      = bus_req & ~bus_write;
  assign offset           = bus_addr[4:0];
  assign channel_space[0] = (bus_addr[7:5] == 3'd1);
  assign channel_space[1] = (bus_addr[7:5] == 3'd2);
  assign coef_space       = bus_addr[7];
  assign coef_channel     = bus_addr[6];
  assign coef_valid       = (bus_addr[3:0] < 4'(TAPS));
  assign est_read         = (channel_space[0] | channel_space[1]) & (offset == OFS_EST_RD_LO);
  assign est_channel      = channel_space[1];

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  // Every register of the file is clocked through u_cg_unit. A register
  // changes only with a bus request, the access that it leaves waiting or
  // done, a command pulse that has to end, an injection's done pulse, or a
  // counting pulse, so the gate is open in exactly those cycles and while
  // the reset is asserted (the specification, unit clock gating).
  logic clk_g;
  logic unit_enable;

  assign unit_enable = !rst_n || bus_req || bus_done || coef_wait || est_wait
                    || inj_done_0 || inj_done_1
                    || place_cmd_q[0] || place_cmd_q[1] || coef_wr_q[0] || coef_wr_q[1]
                    || est_rd_req_q[0] || est_rd_req_q[1]
                    || ecc_corr_inc_0 || ecc_corr_inc_1 || ecc_uncorr_inc_0 || ecc_uncorr_inc_1
                    || est_done_inc_0 || est_done_inc_1 || est_fail_inc_0 || est_fail_inc_1;

  gcr_clock_gate u_cg_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_g)
  );

  // ==========================================================================
  // Global registers
  // ==========================================================================

  logic [15:0] scratch;
  logic [15:0] inj_mask_lo;
  logic [13:0] inj_mask_hi;
  logic [7:0]  inj_word;
  logic        inj_channel;
  logic        inj_armed;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      scratch     <= '0;
      inj_mask_lo <= '0;
      inj_mask_hi <= '0;
      inj_word    <= '0;
      inj_channel <= 1'b0;
      inj_armed   <= 1'b0;
    end else begin
      // The done pulse of the selected channel disarms. A host write in the
      // same cycle wins, because it arms a new injection.
      if (inj_done[inj_channel]) begin
        inj_armed <= 1'b0;
      end

      if (write_strobe) begin
        case (bus_addr)
          ADDR_SCRATCH: begin
            scratch <= bus_wdata;
          end
          ADDR_MASK_LO: begin
            inj_mask_lo <= bus_wdata;
          end
          ADDR_MASK_HI: begin
            inj_mask_hi <= bus_wdata[13:0];
          end
          ADDR_INJ_CTRL: begin
            inj_word    <= bus_wdata[7:0];
            inj_channel <= bus_wdata[8];
            inj_armed   <= bus_wdata[15];
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign inj_arm_0  = inj_armed & ~inj_channel;
  assign inj_arm_1  = inj_armed & inj_channel;
  assign inj_addr_0 = inj_word;
  assign inj_addr_1 = inj_word;
  assign inj_mask_0 = {inj_mask_hi, inj_mask_lo};
  assign inj_mask_1 = {inj_mask_hi, inj_mask_lo};

  // ==========================================================================
  // Channel registers
  // ==========================================================================

  for (genvar c = 0; c < 2; c++) begin : g_channel

    logic channel_write;
    logic coef_write;
    logic ecc_corr_clear;
    logic ecc_uncorr_clear;

    assign channel_write    = write_strobe & channel_space[c];
    assign coef_write       = write_strobe & coef_space & (coef_channel == 1'(c)) & coef_valid;
    assign ecc_corr_clear   = channel_write & (offset == OFS_ECC_CORR);
    assign ecc_uncorr_clear = channel_write & (offset == OFS_ECC_UNCORR);

    // configuration and staging
    always_ff @(posedge clk_g or negedge rst_n) begin
      if (!rst_n) begin
        est_en[c]         <= CTRL_RESET[0];
        lms_en[c]         <= CTRL_RESET[1];
        auto_place[c]     <= CTRL_RESET[2];
        sync_thresh[c]    <= SYNC_THRESH_RESET;
        sync_tip[c]       <= SYNC_TIP_RESET;
        blank_end[c]      <= BLANK_END_RESET;
        lms_mu[c]         <= LMS_MU_RESET;
        lines_per_pass[c] <= LINES_PER_PASS_RESET;
        vi_start[c]       <= VI_START_RESET;
        vi_count[c]       <= VI_COUNT_RESET;
        broad_min[c]      <= BROAD_MIN_RESET;
        peak_shift[c]     <= PEAK_SHIFT_RESET;
        place_len_a[c]    <= PLACE_LEN_RESET;
        place_len_b[c]    <= PLACE_LEN_RESET;
        place_len_c[c]    <= PLACE_LEN_RESET;
        place_use[c]      <= '0;
        est_rd_addr[c]    <= '0;
      end else if (channel_write) begin
        case (offset)
          OFS_CTRL: begin
            est_en[c]     <= bus_wdata[0];
            lms_en[c]     <= bus_wdata[1];
            auto_place[c] <= bus_wdata[2];
          end
          OFS_SYNC_THRESH: begin
            sync_thresh[c] <= bus_wdata[9:0];
          end
          OFS_SYNC_TIP: begin
            sync_tip[c] <= bus_wdata[11:0];
          end
          OFS_BLANK_END: begin
            blank_end[c] <= bus_wdata[11:0];
          end
          OFS_LMS_MU: begin
            lms_mu[c] <= bus_wdata[7:0];
          end
          OFS_LINES_PER_PASS: begin
            if (bus_wdata < 16'd2) begin
              lines_per_pass[c] <= 6'd2;
            end else if (bus_wdata > 16'd32) begin
              lines_per_pass[c] <= 6'd32;
            end else begin
              lines_per_pass[c] <= bus_wdata[5:0];
            end
          end
          OFS_VI_START: begin
            if (bus_wdata[7:0] == 8'd0) begin
              vi_start[c] <= 8'd1;
            end else begin
              vi_start[c] <= bus_wdata[7:0];
            end
          end
          OFS_VI_COUNT: begin
            vi_count[c] <= bus_wdata[7:0];
          end
          OFS_BROAD_MIN: begin
            broad_min[c] <= bus_wdata[11:0];
          end
          OFS_PEAK_SHIFT: begin
            peak_shift[c] <= bus_wdata[3:0];
          end
          OFS_PLACE_LEN_A: begin
            place_len_a[c] <= bus_wdata[7:0];
          end
          OFS_PLACE_LEN_B: begin
            place_len_b[c] <= bus_wdata[7:0];
          end
          OFS_PLACE_LEN_C: begin
            place_len_c[c] <= bus_wdata[7:0];
          end
          OFS_PLACE_USE: begin
            place_use[c] <= bus_wdata[2:0];
          end
          OFS_EST_RD_ADDR: begin
            est_rd_addr[c] <= bus_wdata[7:0];
          end
          default: begin
          end
        endcase
      end
    end

    // command pulses
    always_ff @(posedge clk_g or negedge rst_n) begin
      if (!rst_n) begin
        place_cmd_q[c]  <= 1'b0;
        coef_wr_q[c]    <= 1'b0;
        est_rd_req_q[c] <= 1'b0;
      end else begin
        place_cmd_q[c]  <= channel_write & (offset == OFS_PLACE_CMD);
        coef_wr_q[c]    <= coef_write;
        est_rd_req_q[c] <= read_strobe & channel_space[c] & (offset == OFS_EST_RD_LO);
      end
    end

    // counters
    always_ff @(posedge clk_g or negedge rst_n) begin
      if (!rst_n) begin
        ecc_corr_count[c]   <= '0;
        ecc_uncorr_count[c] <= '0;
        est_done_count[c]   <= '0;
        est_fail_count[c]   <= '0;
      end else begin
        if (ecc_corr_inc[c] && (ecc_corr_count[c] != 16'hFFFF)) begin
          ecc_corr_count[c] <= ecc_corr_count[c] + 16'd1;
        end
        if (ecc_uncorr_inc[c] && (ecc_uncorr_count[c] != 16'hFFFF)) begin
          ecc_uncorr_count[c] <= ecc_uncorr_count[c] + 16'd1;
        end
        // A write clears the counter and keeps an error counted in its cycle.
        if (ecc_corr_clear) begin
          ecc_corr_count[c] <= {15'd0, ecc_corr_inc[c]};
        end
        if (ecc_uncorr_clear) begin
          ecc_uncorr_count[c] <= {15'd0, ecc_uncorr_inc[c]};
        end
        if (est_done_inc[c] && (est_done_count[c] != 16'hFFFF)) begin
          est_done_count[c] <= est_done_count[c] + 16'd1;
        end
        if (est_fail_inc[c] && (est_fail_count[c] != 16'hFFFF)) begin
          est_fail_count[c] <= est_fail_count[c] + 16'd1;
        end
      end
    end

    // estimator word, high half
    always_ff @(posedge clk_g or negedge rst_n) begin
      if (!rst_n) begin
        est_rd_hi[c] <= '0;
      end else if (est_wait && (est_channel == 1'(c)) && est_rd_done[c]) begin
        est_rd_hi[c] <= est_rd_data[c][31:16];
      end
    end

  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  logic [15:0] global_value;
  logic [15:0] channel_value [2];
  logic [15:0] coef_value;
  logic [15:0] read_value;

  always_comb begin
    case (bus_addr)
      ADDR_ID:       global_value = ID_VALUE;
      ADDR_CONFIG:   global_value = CONFIG_VALUE;
      ADDR_SCRATCH:  global_value = scratch;
      ADDR_MASK_LO:  global_value = inj_mask_lo;
      ADDR_MASK_HI:  global_value = {2'b00, inj_mask_hi};
      ADDR_INJ_CTRL: global_value = {inj_armed, 6'b000000, inj_channel, inj_word};
      default:       global_value = '0;
    endcase
  end

  for (genvar c = 0; c < 2; c++) begin : g_read

    always_comb begin
      case (offset)
        OFS_CTRL:           channel_value[c] = {13'd0, auto_place[c], lms_en[c], est_en[c]};
        OFS_SYNC_THRESH:    channel_value[c] = {{6{sync_thresh[c][9]}}, sync_thresh[c]};
        OFS_SYNC_TIP:       channel_value[c] = {{4{sync_tip[c][11]}}, sync_tip[c]};
        OFS_BLANK_END:      channel_value[c] = {4'd0, blank_end[c]};
        OFS_LMS_MU:         channel_value[c] = {8'd0, lms_mu[c]};
        OFS_LINES_PER_PASS: channel_value[c] = {10'd0, lines_per_pass[c]};
        OFS_VI_START:       channel_value[c] = {8'd0, vi_start[c]};
        OFS_VI_COUNT:       channel_value[c] = {8'd0, vi_count[c]};
        OFS_BROAD_MIN:      channel_value[c] = {4'd0, broad_min[c]};
        OFS_PEAK_SHIFT:     channel_value[c] = {12'd0, peak_shift[c]};
        OFS_PLACE_LEN_A:    channel_value[c] = {8'd0, cur_len_a[c]};
        OFS_PLACE_LEN_B:    channel_value[c] = {8'd0, cur_len_b[c]};
        OFS_PLACE_LEN_C:    channel_value[c] = {8'd0, cur_len_c[c]};
        OFS_PLACE_USE:      channel_value[c] = {13'd0, cur_use[c]};
        OFS_STATUS:         channel_value[c] = {8'd0, status[c]};
        OFS_LINE_LEN:       channel_value[c] = {4'd0, line_len[c]};
        OFS_SYNC_WIDTH:     channel_value[c] = {8'd0, sync_width[c]};
        OFS_ECC_CORR:       channel_value[c] = ecc_corr_count[c];
        OFS_ECC_UNCORR:     channel_value[c] = ecc_uncorr_count[c];
        OFS_EST_DONE:       channel_value[c] = est_done_count[c];
        OFS_EST_FAILED:     channel_value[c] = est_fail_count[c];
        OFS_MAIN_PEAK:      channel_value[c] = main_peak[c][23:8];
        OFS_SEL_LEN_A:      channel_value[c] = {8'd0, sel_len_a[c]};
        OFS_SEL_LEN_B:      channel_value[c] = {8'd0, sel_len_b[c]};
        OFS_SEL_LEN_C:      channel_value[c] = {8'd0, sel_len_c[c]};
        OFS_SEL_USE:        channel_value[c] = {13'd0, sel_use[c]};
        OFS_EST_RD_ADDR:    channel_value[c] = {8'd0, est_rd_addr[c]};
        OFS_EST_RD_HI:      channel_value[c] = est_rd_hi[c];
        default:            channel_value[c] = '0;
      endcase
    end

  end

  logic [11:0] coef_word;

  assign coef_word  = coef_rdata[coef_channel];
  assign coef_value = coef_valid ? {{4{coef_word[11]}}, coef_word} : '0;

  always_comb begin
    if (coef_space) begin
      read_value = coef_value;
    end else if (channel_space[0]) begin
      read_value = channel_value[0];
    end else if (channel_space[1]) begin
      read_value = channel_value[1];
    end else begin
      read_value = global_value;
    end
  end

  // ==========================================================================
  // Access sequencing
  // ==========================================================================

  // Most accesses finish one cycle after bus_req. A coefficient read waits
  // one more cycle because the channel may register coef_rdata, and a read
  // of EST_RD_LO waits for the estimator to free its SRAM read port.
  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      coef_wait <= 1'b0;
      est_wait  <= 1'b0;
      bus_done  <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_done <= 1'b0;

      if (read_strobe && est_read) begin
        est_wait <= 1'b1;
      end else if (read_strobe && coef_space) begin
        coef_wait <= 1'b1;
      end else if (bus_req) begin
        bus_done  <= 1'b1;
        bus_rdata <= bus_write ? 16'd0 : read_value;
      end

      if (coef_wait) begin
        coef_wait <= 1'b0;
        bus_done  <= 1'b1;
        bus_rdata <= coef_value;
      end

      if (est_wait && est_rd_done[est_channel]) begin
        est_wait  <= 1'b0;
        bus_done  <= 1'b1;
        bus_rdata <= est_rd_data[est_channel][15:0];
      end
    end
  end

endmodule
