// ============================================================================
// gcr_tap_select.sv : shared peak analysis, placement search and coefficients
// ============================================================================

module gcr_tap_select
  import gcr_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       peak_shift_0,
  input  logic [3:0]       peak_shift_1,

  input  logic             sel_req_0,
  input  logic [1:0]       sel_pass_0,
  input  logic [7:0]       sel_w_0,
  output logic             sel_grant_0,
  output logic             sel_rd_en_0,
  output logic [7:0]       sel_rd_addr_0,
  output logic             sel_rd_quiet_0,
  input  logic [EST_W-1:0] sel_rd_data_0,
  input  logic             sel_rd_uncorr_0,
  output logic             sel_done_0,
  output logic             res_valid_0,
  output logic             res_fail_0,
  output logic [7:0]       res_len_a_0,
  output logic [7:0]       res_len_b_0,
  output logic [7:0]       res_len_c_0,
  output logic [2:0]       res_use_0,
  output logic [3:0]       res_tap_a_0,
  output logic [3:0]       res_tap_b_0,
  output logic [3:0]       res_tap_c_0,
  output logic [2:0]       res_pair_0,
  output logic [C_W-1:0]   res_coef_a_0,
  output logic [C_W-1:0]   res_coef_b_0,
  output logic [C_W-1:0]   res_coef_c_0,
  output logic [EST_W-1:0] res_main_0,

  input  logic             sel_req_1,
  input  logic [1:0]       sel_pass_1,
  input  logic [7:0]       sel_w_1,
  output logic             sel_grant_1,
  output logic             sel_rd_en_1,
  output logic [7:0]       sel_rd_addr_1,
  output logic             sel_rd_quiet_1,
  input  logic [EST_W-1:0] sel_rd_data_1,
  input  logic             sel_rd_uncorr_1,
  output logic             sel_done_1,
  output logic             res_valid_1,
  output logic             res_fail_1,
  output logic [7:0]       res_len_a_1,
  output logic [7:0]       res_len_b_1,
  output logic [7:0]       res_len_c_1,
  output logic [2:0]       res_use_1,
  output logic [3:0]       res_tap_a_1,
  output logic [3:0]       res_tap_b_1,
  output logic [3:0]       res_tap_c_1,
  output logic [2:0]       res_pair_1,
  output logic [C_W-1:0]   res_coef_a_1,
  output logic [C_W-1:0]   res_coef_b_1,
  output logic [C_W-1:0]   res_coef_c_1,
  output logic [EST_W-1:0] res_main_1
);

  localparam int WINDOW_END = 16;
  localparam int DARK_SPAN  = 9;
  localparam int TRAIL_SPAN = 8;
  localparam int TRI_SPAN   = 13;
  localparam int FLANK_END  = 10;
  localparam int WC2_MIN    = 72;
  localparam int WC2_MAX    = 254;
  localparam int NEAR_SHIFT = 4;
  // Candidates keep min(|u| >> b, 65535), and a set of at most three sums
  // below 2^18. Triangles keep 16-bit heights and slopes.
  localparam int MAG_W      = 16;
  localparam int SET_W      = 18;
  localparam int PART_W     = 16;
  localparam int RECENT     = 2;
  localparam int CANDIDATES = 6;
  localparam int SEL_RD_LAT = 3;
  localparam int TRI_W      = EST_W + 3;

  localparam logic [9:0]        BASE_A    = 10'(TAPS + 2);
  localparam logic signed [11:0] REACH_MAX = 12'(254 + TAPS);

  // ============================================================================
  // Service control
  // ============================================================================

  typedef enum logic [3:0] {
    S_IDLE,
    S_SCAN,
    S_SCAN_DRAIN,
    S_READ,
    S_DRAIN,
    S_SORT,
    S_SEARCH,
    S_SEARCH_DRAIN,
    S_DIVIDE,
    S_DONE
  } state_t;

  state_t     state_q;
  logic       clk_g;
  logic       channel_q;
  logic [1:0] pass_q;
  logic [7:0] width_q;
  logic [3:0] shift_q;
  logic [1:0] grant_q;
  logic [1:0] done_q;
  logic [1:0] result_valid_q;

  logic       begin_service;
  logic       begin_channel;
  logic [1:0] begin_pass;
  logic       stream_busy;
  logic       search_busy;
  logic       search_end;
  logic       sort_end;
  logic       divide_end;

  assign begin_service = (state_q == S_IDLE) && (sel_req_0 || sel_req_1);

  // Every register of the selector, the divider's too, is clocked through
  // u_cg_unit. In S_IDLE every stream, search and divide stage is empty and
  // no register changes until a request begins a service, so the gate is
  // open while a request stands or the service runs, and while the reset
  // is asserted (the specification, unit clock gating).
  logic unit_enable;

  assign unit_enable = !rst_n || sel_req_0 || sel_req_1 || (state_q != S_IDLE);

  gcr_clock_gate u_cg_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_g)
  );
  assign begin_channel = !sel_req_0;
  assign begin_pass    = begin_channel ? sel_pass_1 : sel_pass_0;

  assign sel_grant_0   = grant_q[0];
  assign sel_grant_1   = grant_q[1];
  assign sel_done_0    = done_q[0];
  assign sel_done_1    = done_q[1];
  assign res_valid_0   = result_valid_q[0];
  assign res_valid_1   = result_valid_q[1];

  // ============================================================================
  // Analysis state
  // ============================================================================

  // The served channel's state is worked on in place. The other channel's
  // state is parked and swapped in when service changes hands, so the
  // datapath carries no channel selection.
  typedef struct packed {
    logic [EST_W-1:0]                 main;
    logic [2:0]                       main_lag;
    logic [3:0]                       shift;
    logic [2:0]                       scale;
    logic                             main_fail;
    logic                             uncorr;
    logic [1:0]                       half_main;
    logic [7:0]                       width2;
    logic [EST_W:0]                   prev_rise;
    logic                             prev_rising;
    logic                             prev_held;
    logic [EST_W-1:0]                 prev_v;
    logic [RECENT-1:0]                recent_valid;
    logic [RECENT-1:0][11:0]          recent_centre;
    logic [RECENT-1:0][PART_W-1:0]    recent_height;
    logic [RECENT-1:0][PART_W-1:0]    recent_slope;
    logic                             mark_valid;
    logic [11:0]                      mark;
    logic [CANDIDATES-1:0]            cand_valid;
    logic [CANDIDATES-1:0][9:0]       cand_lag;
    logic [CANDIDATES-1:0]            cand_neg;
    logic [CANDIDATES-1:0]            cand_between;
    logic [CANDIDATES-1:0][MAG_W-1:0] cand_mag;
  } analysis_t;

  analysis_t work_q;
  analysis_t park_q;
  logic      owner_q;
  logic      swap;

  assign swap = begin_service && (begin_channel != owner_q);

  function automatic logic [EST_W-1:0] magnitude_of(input logic [EST_W-1:0] value);
    magnitude_of = value[EST_W-1] ? EST_W'(-$signed(value)) : value;
  endfunction

  // b, the number of bits of M above 16
  function automatic logic [2:0] scale_of(input logic [EST_W-1:0] main);
    scale_of = 3'd0;
    for (int i = 16; i < EST_W - 1; i++) begin
      if (main[i])
        scale_of = 3'(i - 15);
    end
  endfunction

  // min(|u| >> b, 65535)
  function automatic logic [MAG_W-1:0] kept_of(input logic [EST_W-1:0] magnitude, input logic [2:0] scale);
    logic [EST_W-1:0] shifted;
    shifted = magnitude >> scale;
    kept_of = (shifted > EST_W'(16'hFFFF)) ? 16'hFFFF : shifted[MAG_W-1:0];
  endfunction

  function automatic logic [EST_W-1:0] sat24(input logic signed [31:0] value);
    if (value > 32'sd8388607)
      sat24 = 24'h7FFFFF;
    else if (value < -32'sd8388608)
      sat24 = 24'h800000;
    else
      sat24 = value[EST_W-1:0];
  endfunction

  // +1 (01) when the rise into a peak is more than four times the fall
  // after it, -1 (11) for the reverse, else 0. With the step after the peak
  // (the fall negated), these are rise + 4 step > 0 and step + 4 rise < 0.
  function automatic logic [1:0] half_lag(input logic signed [EST_W:0] rise, input logic signed [EST_W:0] step);
    logic signed [EST_W+2:0] rise_test;
    logic signed [EST_W+2:0] fall_test;
    rise_test = (EST_W + 3)'(rise) + ((EST_W + 3)'(step) <<< 2);
    fall_test = (EST_W + 3)'(step) + ((EST_W + 3)'(rise) <<< 2);
    if (rise_test > 0)
      half_lag = 2'b01;
    else if (fall_test < 0)
      half_lag = 2'b11;
    else
      half_lag = 2'b00;
  endfunction

  // 2 (r - l) > dm and 2 (l - r) > dm, as two sums side by side
  function automatic logic [1:0] half_slope(input logic signed [EST_W+1:0] difference, input logic signed [EST_W:0] slope);
    logic signed [EST_W+3:0] twice;
    logic signed [EST_W+3:0] above;
    logic signed [EST_W+3:0] below;
    twice = (EST_W + 4)'(difference) <<< 1;
    above = twice - (EST_W + 4)'(slope);
    below = twice + (EST_W + 4)'(slope);
    if (above > 0)
      half_slope = 2'b01;
    else if (below < 0)
      half_slope = 2'b11;
    else
      half_slope = 2'b00;
  endfunction

  // ============================================================================
  // Read issue
  // ============================================================================

  // Every read returns SEL_RD_LAT cycles later, in order, with its tag. A
  // lag's side words come before its own word, which completes the lag.
  // Pass 0 is first read up to Lm + W + 9 alone (the scan) for the main
  // peak, its slope and the sync pulse's width in half lags; those reads
  // count no errors, since the analysis reads every word again.
  typedef enum logic [3:0] {
    K_MAIN,
    K_WIN,
    K_WIN_PREV,
    K_Y,
    K_CHAIN,
    K_CHAIN_LOW,
    K_CHAIN_HIGH,
    K_FLANK,
    K_NEAR,
    K_NONE
  } kind_t;

  typedef enum logic [3:0] {
    P_FLANK,
    P_NEAR_PREV,
    P_NEAR_WIN,
    P_NEAR,
    P_Y,
    P_CHAIN,
    P_GAP,
    P_WAIT,
    P_WIN_PREV,
    P_WIN,
    P_MAIN
  } phase_t;

  typedef struct packed {
    logic       valid;
    kind_t      kind;
    logic       scan;
    logic       phantom;
    logic       dark;
    logic       seam;
    logic       mirror;
    logic       window;
    logic       flank;
    logic [7:0] lag;
  } tag_t;

  logic [1:0]  read_en_q;
  logic [7:0]  read_addr_q;
  logic        read_quiet_q;
  tag_t        read_tag_q;
  phase_t      phase_q;
  logic [7:0]  lag_q;
  logic [10:0] chain_pos_q;
  logic [1:0]  chain_count_q;
  logic        chain_high_q;
  logic        mirror_read_q;
  logic        phantom_q;
  logic        issue_end_q;
  logic        near_issued_q;
  logic [8:0]  scan_end;
  logic [8:0]  seam_q;
  logic        seam_valid_q;

  assign sel_rd_en_0    = read_en_q[0];
  assign sel_rd_en_1    = read_en_q[1];
  assign sel_rd_addr_0  = read_addr_q;
  assign sel_rd_addr_1  = read_addr_q;
  assign sel_rd_quiet_0 = read_quiet_q;
  assign sel_rd_quiet_1 = read_quiet_q;
  assign scan_end       = (width_q > 8'd239) ? 9'd255 : 9'(width_q) + 9'd16;

  // ---------------------------------------------------------------- regions of pass 0
  // With the width known, lag L lies in the dark region from Lt - 9 to
  // x + o - 1, in the main window from x + o to x + Lm + 16, and, with TAPS
  // of 7 or less, on the flank's mirror from m - 10 to m - TAPS - 1, where
  // m = Lm + hm + x + o.
  typedef struct packed {
    logic dark;
    logic window;
    logic flank;
  } region_t;

  logic [7:0] width_half;
  logic       width_odd;
  logic [8:0] window_lo;
  logic [8:0] window_hi;
  logic [8:0] dark_lo_q;
  logic [9:0] mirror_base;
  logic       regions_on;
  region_t    region_now;
  region_t    region_next;
  logic [8:0] flank_word;

  assign width_half  = {1'b0, work_q.width2[7:1]};
  assign width_odd   = work_q.width2[0];
  assign window_lo   = 9'(width_half) + 9'(width_odd);
  assign window_hi   = 9'(width_half) + 9'(work_q.main_lag) + 9'(WINDOW_END);
  assign mirror_base = 10'(work_q.main_lag) + 10'($signed({{8{work_q.half_main[1]}}, work_q.half_main}))
                     + 10'(width_half) + 10'(width_odd);
  assign regions_on  = (pass_q == 2'd0) && !work_q.main_fail;

  function automatic region_t region_of(input logic [8:0] lag);
    region_t result;
    result.dark         = regions_on && (lag >= dark_lo_q) && (lag < window_lo);
    result.window       = regions_on && (lag >= window_lo) && (lag <= window_hi);
    result.flank        = (TAPS <= 7) && regions_on
                       && (10'(lag) + 10'(FLANK_END) >= mirror_base)
                       && (10'(lag) + 10'(TAPS + 1) <= mirror_base);
    return result;
  endfunction

  // The function reads the width and the main peak from the module, so the
  // calls sit in a block that follows them.
  always_comb begin
    region_now  = region_of({1'b0, lag_q});
    region_next = region_of(9'(lag_q) + 9'd1);
  end

  // Lm + k, with k = m - L
  assign flank_word = 9'(10'(work_q.main_lag) + mirror_base - 10'(lag_q));

  // ---------------------------------------------------------------- slot order
  // The first lag of the dark region reads the main window's first value,
  // v(x + o), before its own words.
  function automatic phase_t after_flank(input region_t region);
    return (region.dark && !near_issued_q) ? (width_odd ? P_NEAR_PREV : P_NEAR_WIN)
         : (region.dark) ? P_Y : (region.window && width_odd) ? P_WIN_PREV : (region.window) ? P_WIN : P_MAIN;
  endfunction

  function automatic phase_t first_phase(input region_t region);
    return (region.flank) ? P_FLANK : after_flank(region);
  endfunction

  // A chain position is read while both of its words lie in pass 0, for
  // three positions at most; a lag with none reads the mirror half lag
  // through the same slots. A gap follows the chain, for its median.
  logic [10:0] chain_first;
  logic [10:0] chain_next;
  logic        chain_more;

  assign chain_first = {2'b00, lag_q, 1'b0} + {2'b00, width_half, 1'b0} + 11'(work_q.width2);
  assign chain_next  = chain_pos_q + 11'(work_q.width2);
  assign chain_more  = (chain_next <= 11'd510) && (chain_count_q != 2'd2) && !mirror_read_q;

  // With no chain position in pass 0, the dark region's lag reads the main
  // peak's side at its mirror half lag 4 Lm + 2 hm + Wc2 - 2 L, which is
  // 2 (Lm + k) - o with Lm + k the flank's word, through the chain's reads.
  logic [10:0] mirror_pos;

  assign mirror_pos = {2'b00, flank_word, 1'b0} - 11'(width_odd);

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      read_en_q     <= '0;
      read_addr_q   <= '0;
      read_quiet_q  <= 1'b0;
      read_tag_q    <= '0;
      phase_q       <= P_MAIN;
      lag_q         <= '0;
      chain_pos_q   <= '0;
      chain_count_q <= '0;
      chain_high_q  <= 1'b0;
      mirror_read_q <= 1'b0;
      phantom_q     <= 1'b0;
      issue_end_q   <= 1'b0;
      near_issued_q <= 1'b0;
    end else begin
      read_en_q    <= '0;
      read_quiet_q <= 1'b0;
      read_tag_q   <= '0;
      phantom_q    <= 1'b0;
      if (begin_service) begin
        lag_q         <= '0;
        phase_q       <= P_MAIN;
        issue_end_q   <= 1'b0;
        near_issued_q <= 1'b0;
      end else if (state_q == S_SCAN) begin
        read_en_q[channel_q] <= 1'b1;
        read_addr_q          <= lag_q;
        read_quiet_q         <= 1'b1;
        read_tag_q           <= '{valid: 1'b1, kind: K_MAIN, scan: 1'b1, lag: lag_q, default: '0};
        lag_q                <= (9'(lag_q) == scan_end) ? 8'd0 : lag_q + 8'd1;
      end else if (state_q == S_SCAN_DRAIN) begin
        phase_q <= first_phase(region_now);
      end else if ((state_q == S_READ) && !issue_end_q) begin
        read_en_q[channel_q] <= 1'b1;
        case (phase_q)
          P_FLANK: begin
            read_addr_q  <= flank_word[7:0];
            read_quiet_q <= 1'b1;
            read_tag_q   <= '{valid: 1'b1, kind: K_FLANK, default: '0};
            phase_q      <= after_flank(region_now);
          end
          // v(x + o): the window's words at lags o - 1 (o = 1) and o,
          // then its own word at x + o
          P_NEAR_PREV: begin
            read_addr_q  <= 8'd0;
            read_quiet_q <= 1'b1;
            read_tag_q   <= '{valid: 1'b1, kind: K_WIN_PREV, default: '0};
            phase_q      <= P_NEAR_WIN;
          end
          P_NEAR_WIN: begin
            read_addr_q  <= 8'(width_odd);
            read_quiet_q <= 1'b1;
            read_tag_q   <= '{valid: 1'b1, kind: K_WIN, default: '0};
            phase_q      <= P_NEAR;
          end
          P_NEAR: begin
            read_addr_q   <= window_lo[7:0];
            read_quiet_q  <= 1'b1;
            read_tag_q    <= '{valid: 1'b1, kind: K_NEAR, window: 1'b1, default: '0};
            near_issued_q <= 1'b1;
            phase_q       <= P_Y;
          end
          P_Y: begin
            read_addr_q   <= 8'(lag_q + width_half);
            read_quiet_q  <= 1'b1;
            read_tag_q    <= '{valid: 1'b1, kind: K_Y, default: '0};
            chain_pos_q   <= (chain_first <= 11'd510) ? chain_first : mirror_pos;
            chain_count_q <= '0;
            chain_high_q  <= 1'b0;
            mirror_read_q <= (chain_first > 11'd510);
            phase_q       <= P_CHAIN;
          end
          P_CHAIN: begin
            read_quiet_q <= 1'b1;
            if (chain_pos_q[0] && !chain_high_q) begin
              read_addr_q  <= chain_pos_q[8:1];
              read_tag_q   <= '{valid: 1'b1, kind: K_CHAIN_LOW, default: '0};
              chain_high_q <= 1'b1;
            end else begin
              read_addr_q   <= chain_pos_q[8:1] + 8'(chain_pos_q[0]);
              read_tag_q    <= '{valid: 1'b1, kind: chain_pos_q[0] ? K_CHAIN_HIGH : K_CHAIN, default: '0};
              chain_high_q  <= 1'b0;
              chain_pos_q   <= chain_next;
              chain_count_q <= chain_count_q + 2'd1;
              phase_q       <= chain_more ? P_CHAIN : P_GAP;
            end
          end
          P_GAP: begin
            read_en_q  <= '0;
            read_tag_q <= '{valid: 1'b1, kind: K_NONE, default: '0};
            phase_q    <= P_WAIT;
          end
          // one cycle more, so that the last resolved peak's side is formed
          // in time (below)
          P_WAIT: begin
            read_en_q <= '0;
            phase_q   <= P_MAIN;
          end
          P_WIN_PREV: begin
            read_addr_q  <= 8'(lag_q - width_half - 8'd1);
            read_quiet_q <= 1'b1;
            read_tag_q   <= '{valid: 1'b1, kind: K_WIN_PREV, default: '0};
            phase_q      <= P_WIN;
          end
          P_WIN: begin
            read_addr_q  <= 8'(lag_q - width_half);
            read_quiet_q <= 1'b1;
            read_tag_q   <= '{valid: 1'b1, kind: K_WIN, default: '0};
            phase_q      <= P_MAIN;
          end
          default: begin
            read_addr_q <= lag_q;
            read_tag_q  <= '{valid: 1'b1, kind: K_MAIN, scan: 1'b0, phantom: 1'b0,
                             dark: region_now.dark, seam: !seam_valid_q || ({1'b0, lag_q} >= seam_q),
                             mirror: (chain_first > 11'd510),
                             window: region_now.window, flank: region_now.flank, lag: lag_q};
            lag_q       <= lag_q + 8'd1;
            issue_end_q <= (lag_q == 8'd255);
            phase_q     <= first_phase(region_next);
          end
        endcase
      end else if ((state_q == S_READ) && issue_end_q) begin
        phantom_q  <= (pass_q == 2'd2);
        read_tag_q <= '{valid: (pass_q == 2'd2), kind: K_MAIN, phantom: 1'b1, default: '0};
      end
    end
  end

  // ============================================================================
  // Word return
  // ============================================================================

  tag_t [SEL_RD_LAT-1:0] tag_pipe_q;
  tag_t                  cap_tag_q;
  logic [EST_W-1:0]      cap_word_q;
  logic signed [EST_W-1:0] word;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      tag_pipe_q <= '0;
      cap_tag_q  <= '0;
      cap_word_q <= '0;
    end else begin
      tag_pipe_q <= {tag_pipe_q[SEL_RD_LAT-2:0], read_tag_q};
      cap_tag_q  <= tag_pipe_q[SEL_RD_LAT-1];
      if (tag_pipe_q[SEL_RD_LAT-1].valid) begin
        cap_word_q <= tag_pipe_q[SEL_RD_LAT-1].phantom ? '0 : (channel_q ? sel_rd_data_1 : sel_rd_data_0);
      end
    end
  end

  assign word = $signed(cap_word_q);

  // A main word's uncorrectable flag is taken as the word arrives.
  logic word_uncorr;

  assign word_uncorr = tag_pipe_q[SEL_RD_LAT-1].valid && (tag_pipe_q[SEL_RD_LAT-1].kind == K_MAIN)
                    && !tag_pipe_q[SEL_RD_LAT-1].phantom && !tag_pipe_q[SEL_RD_LAT-1].scan
                    && (channel_q ? sel_rd_uncorr_1 : sel_rd_uncorr_0);

  // ============================================================================
  // Recent triangles
  // ============================================================================

  // The triangles are summed for the lag whose own word is being read, in
  // time for its capture. Only a slot whose triangle's reach has ended is
  // written, so no triangle changes while it is summed. A triangle is
  // A - sgn(A) p, with p = (e d) >> 1, and 0 where that changes sign, so a
  // zero left is added as it is. The sum is scaled by 2^b. Each slot keeps
  // its centre with the width
  // added, c2 + Wc2, the centre of its trailing edge.
  tag_t                          tri_tag;
  logic [9:0]                    tri_lag;
  logic [RECENT-1:0]             tri_within_q;
  logic [RECENT-1:0]             tri_far_q;
  logic [RECENT-1:0][3:0]        tri_reach_q;
  logic [RECENT-1:0]             tri_live_q;
  logic [RECENT-1:0]             tri_off_q;
  logic [RECENT-1:0][PART_W+2:0] tri_product_q;
  logic [RECENT-1:0]             tri_keep_q;
  logic [RECENT-1:0][PART_W:0]   tri_rest_q;
  logic                          tri_far_any_q;
  logic signed [TRI_W-1:0]       tri_sum_q;
  logic                          tri_far_sum_q;

  assign tri_tag = read_tag_q;
  assign tri_lag = {pass_q, tri_tag.lag};

  // the latest triangle's side (below, after the peak registers)
  tag_t                     side_tag;
  logic                     side_keep;
  logic signed [PART_W+3:0] side_rest;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      tri_within_q  <= '0;
      tri_far_q     <= '0;
      tri_reach_q   <= '0;
      tri_live_q    <= '0;
      tri_off_q     <= '0;
      tri_product_q <= '0;
      tri_keep_q    <= '0;
      tri_rest_q    <= '0;
      tri_far_any_q <= 1'b0;
      tri_sum_q     <= '0;
      tri_far_sum_q <= 1'b0;
    end else begin
      for (int i = 0; i < RECENT; i++) begin
        logic signed [12:0] distance;
        logic [12:0]        reach;
        distance = $signed({2'b00, tri_lag, 1'b0}) - $signed({1'b0, work_q.recent_centre[i]});
        reach    = distance[12] ? 13'(-distance) : 13'(distance);
        tri_within_q[i] <= tri_tag.valid && (tri_tag.kind == K_MAIN) && work_q.recent_valid[i]
                        && (reach <= 13'(TRI_SPAN));
        tri_far_q[i]    <= reach > 13'd2;
        tri_reach_q[i]  <= reach[3:0];
      end
      for (int i = 0; i < RECENT; i++) begin
        logic [PART_W+3:0] product;
        product = (PART_W + 4)'(tri_reach_q[i]) * (PART_W + 4)'(work_q.recent_slope[i]);
        tri_product_q[i] <= product[PART_W+3:1];
        tri_live_q[i]    <= tri_within_q[i];
        tri_off_q[i]     <= tri_within_q[i] && tri_far_q[i];
      end
      for (int i = 0; i < RECENT; i++) begin
        logic signed [PART_W+3:0] height;
        logic signed [PART_W+3:0] rest;
        height = (PART_W + 4)'($signed(work_q.recent_height[i]));
        rest   = work_q.recent_height[i][PART_W-1] ? height + $signed({1'b0, tri_product_q[i]})
                                                   : height - $signed({1'b0, tri_product_q[i]});
        tri_keep_q[i] <= tri_live_q[i] && (rest[PART_W+3] == work_q.recent_height[i][PART_W-1]);
        tri_rest_q[i] <= rest[PART_W:0];
      end
      tri_far_any_q <= |tri_off_q;
      begin
        logic signed [TRI_W-1:0] total;
        total = '0;
        for (int i = 0; i < RECENT; i++) begin
          if (tri_keep_q[i])
            total = total + TRI_W'($signed(tri_rest_q[i]));
        end
        // A dark-region lag, where v holds no triangles, takes the latest
        // triangle's side (below) through the same scale.
        if (side_tag.dark)
          total = side_keep ? TRI_W'(side_rest) : '0;
        tri_sum_q     <= total <<< work_q.scale;
        tri_far_sum_q <= tri_far_any_q;
      end
    end
  end

  // ---------------------------------------------------------------- side words
  // The dark region's chain sums, the window's correction and the flank's
  // word are gathered before the lag's own word. The window, which follows
  // the dark region, keeps its words in the chain's registers. The chain sums S(1) to
  // S(3) are kept in half units, so a position between two lags adds both
  // words. The first sum is held, then the lower and the higher of the
  // first two, and the gap after the chain leaves the median, b, in the
  // running sum.
  // The main peak's next-lag flag, its slope, max(M - l, M - r) or M - r at
  // lag 0, and its top difference, which the chain's registers keep
  logic                    main_next;
  logic signed [EST_W:0]   main_slope_now;
  logic signed [EST_W+1:0] top_difference;

  logic signed [EST_W-1:0] side_y_q;
  logic signed [EST_W+2:0] chain_sum_q;
  logic signed [EST_W+2:0] chain_low_q;
  logic signed [EST_W+2:0] chain_high_q2;
  logic [1:0]              chain_taken_q;
  logic signed [EST_W-1:0] flank_s_q;
  logic signed [EST_W+2:0] chain_step;
  logic signed [EST_W+2:0] chain_capped;
  logic                    near_q;
  logic                    agreed_q;
  logic                    small_q;
  logic                    word_small;
  logic [EST_W-1:0]        thresh;
  logic signed [EST_W+4:0] word_raw;

  assign chain_step   = chain_sum_q - ((cap_tag_q.kind == K_CHAIN) ? ((EST_W + 3)'(word) <<< 1) : (EST_W + 3)'(word));
  assign chain_capped = (chain_high_q2 <= chain_sum_q) ? chain_high_q2 : chain_sum_q;

  // The chain agrees when it has two or three places and every word read
  // at them lies within TH >>> 1 of 0. An echo lies
  // near the window when |v(x + o)| >= TH >>> 4, v(x + o) being the window's
  // value formed from the word at x + o and the window's correction.
  assign word_small = ($signed({word[EST_W-1], word}) <= $signed({2'b00, thresh[EST_W-1:1]}))
                   && ($signed({word[EST_W-1], word}) >= -$signed({2'b00, thresh[EST_W-1:1]}));

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      side_y_q      <= '0;
      chain_sum_q   <= '0;
      chain_low_q   <= '0;
      chain_high_q2 <= '0;
      chain_taken_q <= '0;
      flank_s_q     <= '0;
      near_q        <= 1'b0;
      agreed_q      <= 1'b0;
      small_q       <= 1'b0;
    end else if (begin_service) begin
      near_q        <= 1'b0;
      agreed_q      <= 1'b0;
      small_q       <= 1'b0;
    end else if (main_next) begin
      chain_low_q   <= (EST_W + 3)'(main_slope_now);
      chain_high_q2 <= (EST_W + 3)'(top_difference);
    end else if (cap_tag_q.valid) begin
      case (cap_tag_q.kind)
        K_Y: begin
          side_y_q      <= word;
          chain_sum_q   <= '0;
          chain_taken_q <= '0;
          small_q       <= 1'b1;
        end
        K_CHAIN_LOW: begin
          chain_sum_q <= chain_step;
          small_q     <= small_q && word_small;
        end
        K_CHAIN, K_CHAIN_HIGH: begin
          small_q       <= small_q && word_small;
          chain_sum_q   <= chain_step;
          chain_taken_q <= chain_taken_q + 2'd1;
          if (chain_taken_q == 2'd0) begin
            chain_low_q <= chain_step;
          end else if (chain_taken_q == 2'd1) begin
            chain_low_q   <= (chain_low_q <= chain_step) ? chain_low_q : chain_step;
            chain_high_q2 <= (chain_low_q <= chain_step) ? chain_step : chain_low_q;
          end
        end
        K_NONE: begin
          if (chain_taken_q == 2'd3)
            chain_sum_q <= (chain_low_q >= chain_capped) ? chain_low_q : chain_capped;
          agreed_q <= chain_taken_q[1] && small_q;
        end
        K_NEAR: begin
          near_q <= (word_raw >= $signed({5'd0, thresh >> NEAR_SHIFT})) || (word_raw <= -$signed({5'd0, thresh >> NEAR_SHIFT}));
        end
        K_WIN_PREV: begin
          side_y_q <= word;
        end
        K_WIN: begin
          chain_high_q2 <= width_odd ? (EST_W + 3)'((($signed({word[EST_W-1], word})
                                                    + $signed({side_y_q[EST_W-1], side_y_q})) >>> 1))
                                     : (EST_W + 3)'(word);
        end
        K_FLANK: begin
          flank_s_q <= word;
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- analysis value
  // v(L) is formed from the lag's own word: from the dark region's chain,
  // from the main window, or with the recent triangles. A scan word is
  // taken as it is.
  logic                    main_take;
  logic                    v_valid_q;
  logic [EST_W-1:0]        v_q;
  logic [EST_W-1:0]        v_s_q;
  logic [9:0]              v_lag_q;
  logic                    v_scan_q;
  logic                    v_held_q;
  logic                    v_flank_q;
  logic signed [EST_W-1:0] v_flank_s_q;

  logic signed [EST_W+4:0] dark_raw;
  logic [EST_W-1:0]        v_now;
  logic                    held_now;

  // With no chain position in pass 0, b is 0.
  assign main_take = cap_tag_q.valid && (cap_tag_q.kind == K_MAIN);
  assign dark_raw  = width_odd ? (EST_W + 5)'(chain_sum_q) - ((EST_W + 5)'(side_y_q) <<< 1) - (EST_W + 5)'($signed(v_q))
                               : ((EST_W + 5)'(chain_sum_q) >>> 1) - (EST_W + 5)'(side_y_q);
  assign word_raw  = (EST_W + 5)'(word) + (cap_tag_q.window ? (EST_W + 5)'(chain_high_q2) : (EST_W + 5)'(tri_sum_q));
  // With an echo near the window and no chain position in pass 0, the
  // dark region adds the main peak's side at the mirror half lag, whose
  // sum S = s(t) + s(t + 1) (2 s(t) at a whole lag) the chain's registers
  // hold negated: v = s + floor(S / 2) = s - ceil(-S / 2).
  logic signed [EST_W+4:0] dark_mirror;

  assign dark_mirror = (EST_W + 5)'(word) - (((EST_W + 5)'(chain_sum_q) + (EST_W + 5)'(1)) >>> 1);

  // The last resolved peak's side (below, after the peak registers)
  logic                    side_reach;
  logic signed [EST_W+4:0] side_value;

  // With no echo near the window and no agreeing chain, the dark region
  // takes the last resolved peak's side where it reaches, else the word
  // before the seam and 0 from it on.
  logic signed [EST_W+4:0] dark_plain;

  assign dark_plain = side_reach ? side_value : cap_tag_q.seam ? '0 : (EST_W + 5)'(word);
  assign v_now     = (cap_tag_q.scan || cap_tag_q.phantom) ? cap_word_q
                   : sat24(32'(!cap_tag_q.dark ? word_raw
                               : near_q ? (cap_tag_q.mirror ? dark_mirror : dark_raw)
                               : agreed_q ? dark_raw : dark_plain));

  // Where v holds triangles, a peak more than a lag from a triangle's
  // centre with s + t of the sign of t is held unless s has that sign too,
  // that is unless |s + t| > |t|.
  assign held_now    = !cap_tag_q.dark && !cap_tag_q.window && !cap_tag_q.phantom && !cap_tag_q.scan
                    && tri_far_sum_q && (tri_sum_q != '0)
                    && (word_raw[EST_W+4] == tri_sum_q[TRI_W-1])
                    && ((word == '0) || (word[EST_W-1] != tri_sum_q[TRI_W-1]));


  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      v_valid_q   <= 1'b0;
      v_q         <= '0;
      v_s_q       <= '0;
      v_lag_q     <= '0;
      v_scan_q    <= 1'b0;
      v_held_q    <= 1'b0;
      v_flank_q   <= 1'b0;
      v_flank_s_q <= '0;
    end else begin
      v_valid_q <= main_take;
      if (main_take) begin
        v_q         <= v_now;
        v_s_q       <= cap_word_q;
        v_lag_q     <= cap_tag_q.phantom ? 10'd768 : {pass_q, cap_tag_q.lag};
        v_scan_q    <= cap_tag_q.scan;
        v_held_q    <= held_now;
        v_flank_q   <= cap_tag_q.flank;
        v_flank_s_q <= flank_s_q;
      end
    end
  end

  // ---------------------------------------------------------------- magnitude
  // mag_step_q is |v(w)| - |v(w - 1)|, taken against the value before, which
  // is still in this stage or already in prev_v.
  logic                    mag_valid_q;
  logic [EST_W-1:0]        mag_v_q;
  logic signed [EST_W:0]   mag_step_q;
  logic [9:0]              mag_lag_q;
  logic                    mag_scan_q;
  logic                    mag_held_q;
  logic [EST_W-1:0]        last_v;
  logic [EST_W-1:0]        v_mag;
  logic [EST_W-1:0]        last_mag;

  assign last_v   = mag_valid_q ? mag_v_q : work_q.prev_v;
  assign v_mag    = magnitude_of(v_q);
  assign last_mag = magnitude_of(last_v);

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid_q <= 1'b0;
      mag_v_q     <= '0;
      mag_step_q  <= '0;
      mag_lag_q   <= '0;
      mag_scan_q  <= 1'b0;
      mag_held_q  <= 1'b0;
    end else begin
      mag_valid_q <= v_valid_q;
      if (v_valid_q) begin
        mag_v_q    <= v_q;
        mag_step_q <= $signed({1'b0, v_mag}) - $signed({1'b0, last_mag});
        mag_lag_q  <= v_lag_q;
        mag_scan_q <= v_scan_q;
        mag_held_q <= v_held_q;
      end
    end
  end

  // ---------------------------------------------------------------- scan
  // The value at mag_lag_q decides lag L = mag_lag_q - 1. prev_rising holds
  // |v(L)| > |v(L - 1)|, prev_rise that rise itself, and mag_step_q the
  // step |v(L + 1)| - |v(L)|. With the top |v(L)| between neighbours l and
  // r, r - l is prev_rise + mag_step_q. The main peak's slope and half-lag
  // place are taken at Lm + 1, again for each later and larger main peak.
  // The trailing edge is sought from lag 8 on: one found before it gives a
  // width below the accepted range, and so does one missed there.
  logic [9:0]              peak_at;
  logic signed [EST_W:0]   main_slope_q;
  logic signed [EST_W+1:0] main_top_q;
  logic                    trail_set_q;
  logic [8:0]              trail_lag_q;
  logic [1:0]              trail_half_q;
  logic                    scan_done_q;
  logic [8:0]              trail_lo;
  logic [8:0]              trail_hi;
  logic                    trail_test;
  logic [EST_W-1:0]        peak_mag;

  assign thresh         = EST_W'($signed(work_q.main) >>> work_q.shift);
  assign peak_at        = mag_lag_q - 10'd1;
  assign peak_mag       = magnitude_of(work_q.prev_v);
  assign top_difference = (EST_W + 2)'($signed(work_q.prev_rise)) + (EST_W + 2)'(mag_step_q);
  assign trail_lo       = 9'(work_q.main_lag) + ((width_q > 8'd8) ? 9'(width_q) - 9'd8 : 9'd0);
  assign trail_hi       = 9'(work_q.main_lag) + 9'(width_q) + 9'(TRAIL_SPAN);
  assign trail_test     = mag_valid_q && mag_scan_q && !trail_set_q
                       && (mag_lag_q >= 10'd9)
                       && (peak_at[8:0] >= trail_lo) && (peak_at >= 10'(work_q.main_lag) + 10'd3)
                       && (peak_at[8:0] <= trail_hi)
                       && work_q.prev_v[EST_W-1] && work_q.prev_rising && (mag_step_q <= 0)
                       && ({peak_mag, 1'b0} >= {1'b0, work_q.main});

  logic signed [10:0] width_raw;
  logic               width_ok;

  assign width_raw = $signed({1'b0, trail_lag_q, 1'b0}) - $signed({6'd0, work_q.main_lag, 1'b0})
                   + $signed({{9{trail_half_q[1]}}, trail_half_q}) - $signed({{9{work_q.half_main[1]}}, work_q.half_main});
  assign width_ok  = trail_set_q && (width_raw >= $signed(11'(WC2_MIN))) && (width_raw <= $signed(11'(WC2_MAX)));


  // The main peak's slope and top difference are kept in the chain's
  // registers, which the scan leaves free.
  assign main_next    = mag_valid_q && mag_scan_q && (mag_lag_q <= 10'd8) && (mag_lag_q == 10'(work_q.main_lag) + 10'd1);
  assign main_slope_q = (EST_W + 1)'(chain_low_q);
  assign main_top_q   = (EST_W + 2)'(chain_high_q2);
  assign main_slope_now = (work_q.main_lag == 3'd0) ? (EST_W + 1)'(-mag_step_q)
                        : ($signed(work_q.prev_rise) >= -mag_step_q) ? $signed(work_q.prev_rise) : (EST_W + 1)'(-mag_step_q);

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      trail_set_q  <= 1'b0;
      trail_lag_q  <= '0;
      trail_half_q <= '0;
      scan_done_q  <= 1'b0;
      dark_lo_q    <= '0;
      seam_q       <= '0;
      seam_valid_q <= 1'b0;
    end else if (begin_service) begin
      trail_set_q  <= 1'b0;
      scan_done_q  <= 1'b0;
      seam_valid_q <= 1'b0;
    end else begin
      // The seam: the first lag, from lag 9 up to the sync trailing edge, of
      // the run of falling words that ends there with a word at or below
      // -(TH >>> 1). The scan's value is its word, and prev_v the word before.
      if (mag_valid_q && mag_scan_q && (mag_lag_q >= 10'd9) && !trail_set_q && !trail_test) begin
        if ($signed(mag_v_q) >= $signed(work_q.prev_v))
          seam_valid_q <= 1'b0;
        else if (!seam_valid_q && ($signed({mag_v_q[EST_W-1], mag_v_q}) + $signed({2'b00, thresh[EST_W-1:1]}) <= 0)) begin
          seam_valid_q <= 1'b1;
          seam_q       <= mag_lag_q[8:0];
        end
      end
      scan_done_q <= mag_valid_q && mag_scan_q && (mag_lag_q[8:0] == scan_end);
      if (trail_test) begin
        trail_set_q  <= 1'b1;
        trail_lag_q  <= peak_at[8:0];
        trail_half_q <= (work_q.main_lag == 3'd0) ? 2'b00 : half_slope(top_difference, main_slope_q);
        dark_lo_q    <= peak_at[8:0] - 9'(DARK_SPAN);
      end
    end
  end

  // ---------------------------------------------------------------- peaks
  logic                    peak_found;
  logic [1:0]              peak_half;
  logic [9:0]              peak_place;
  logic [EST_W:0]          peak_fall;
  logic [EST_W:0]          peak_slope;
  logic [EST_W-1:0]        peak_height;
  logic                    resolve_now;

  assign peak_found = mag_valid_q && !mag_scan_q
                   && (mag_lag_q >= 10'd9)
                   && (mag_lag_q >= 10'(work_q.main_lag) + 10'd4)
                   && work_q.prev_rising
                   && (mag_step_q <= 0)
                   && (peak_mag >= thresh);
  assign peak_half  = half_lag($signed(work_q.prev_rise), mag_step_q);
  // The resolved peak, registered
  logic             resolved_valid_q;
  logic             resolved_between_q;
  logic             resolved_store_q;
  logic             resolved_slot_q;
  logic [1:0]       resolved_half_q;
  logic [11:0]      resolved_centre_q;
  logic [EST_W-1:0] resolved_u_q;
  logic [EST_W:0]   resolved_slope_q;
  logic [9:0]       resolved_lag_q;
  logic             resolved_neg_q;
  logic [MAG_W-1:0] resolved_mag_q;

  // h - hm in half lags: an odd difference puts the peak between two lags,
  // taken at the lower one
  logic signed [2:0]       peak_shift;

  assign peak_shift = $signed({peak_half[1], peak_half}) - $signed({work_q.half_main[1], work_q.half_main});
  assign peak_place = peak_at + 10'($signed(peak_shift >>> 1));
  // A peak within a lag of the mark, the trailing edge of a resolved peak
  // that found no place in the recent list, is that trailing edge: it is
  // not resolved, and it clears the mark.
  // The test is made a stage early, on the value stage's lag less one,
  // which is the lag that the peak stage decides next.
  logic signed [13:0] mark_distance;
  logic               mark_hit;

  assign mark_distance = $signed({2'b00, v_lag_q, 1'b0}) - 14'sd2 - $signed({2'b00, work_q.mark});

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n)
      mark_hit <= 1'b0;
    else
      mark_hit <= work_q.mark_valid && (mark_distance >= -14'sd3) && (mark_distance <= 14'sd3);
  end
  assign resolve_now = peak_found && !work_q.prev_held && (peak_place >= 10'(work_q.main_lag) + 10'd10) && !mark_hit;

  // Slope and height of the peak's triangle
  assign peak_fall   = (EST_W + 1)'(-mag_step_q);
  assign peak_slope  = (peak_half == 2'b01) ? work_q.prev_rise
                     : (peak_half == 2'b11) ? peak_fall
                     : ($signed(work_q.prev_rise) >= $signed(peak_fall)) ? work_q.prev_rise : peak_fall;
  assign peak_height = (resolved_half_q == 2'b00) ? resolved_u_q
                     : sat24(32'($signed(resolved_u_q))
                             + (resolved_u_q[EST_W-1] ? -32'(resolved_slope_q[EST_W:1]) : 32'(resolved_slope_q[EST_W:1])));

  // The triangle keeps sat16(A >>> b) and min(d >> b, 65535).
  logic signed [EST_W-1:0] height_shifted;
  logic [EST_W:0]          slope_shifted;
  logic [PART_W-1:0]       part_height;
  logic [PART_W-1:0]       part_slope;

  assign height_shifted = $signed(peak_height) >>> work_q.scale;
  assign slope_shifted  = resolved_slope_q >> work_q.scale;
  assign part_height    = (height_shifted > 24'sd32767) ? 16'h7FFF
                        : (height_shifted < -24'sd32768) ? 16'h8000 : height_shifted[PART_W-1:0];
  assign part_slope     = (slope_shifted > 25'd65535) ? 16'hFFFF : slope_shifted[PART_W-1:0];

  // The latest triangle of the recent list, whose falling side the dark
  // region takes where it reaches: its triangle at its own centre c2, with
  // e = 2 L - c2 <= 13 (a peak two lags or more before L gives e >= 3). Its
  // centre, height and slope are kept when its slot is written, a cycle
  // after the peak resolves, and the side is formed in the cycle before the
  // lag's own word is captured, from the word's tag then in the read pipe,
  // and scaled with the triangles' sum, which a dark-region lag does not
  // use. A dark-region lag reads at least five slots (y, a chain or mirror
  // word, the gap, a wait and its own word), so the triangle of a peak two
  // lags before is kept by then, and that of the peak one lag before,
  // decided after this lag's value, is not.
  logic                     side_valid_q;
  logic [11:0]              side_centre_q;
  logic [PART_W-1:0]        side_height_q;
  logic [PART_W-1:0]        side_slope_q;
  logic                     side_reach_q;
  logic signed [12:0]       side_distance;
  logic [3:0]               side_e;
  logic [PART_W+3:0]        side_product;

  assign side_tag      = tag_pipe_q[SEL_RD_LAT-1];
  assign side_distance = $signed({2'b00, pass_q, side_tag.lag, 1'b0}) - $signed({1'b0, side_centre_q});
  assign side_e        = side_distance[3:0];
  assign side_product  = (side_e[0] ? (PART_W + 4)'(side_slope_q) : '0) + (side_e[1] ? (PART_W + 4)'(side_slope_q) << 1 : '0)
                       + (side_e[2] ? (PART_W + 4)'(side_slope_q) << 2 : '0) + (side_e[3] ? (PART_W + 4)'(side_slope_q) << 3 : '0);
  assign side_rest     = side_height_q[PART_W-1] ? (PART_W + 4)'($signed(side_height_q)) + $signed({1'b0, side_product[PART_W+3:1]})
                                                 : (PART_W + 4)'($signed(side_height_q)) - $signed({1'b0, side_product[PART_W+3:1]});
  assign side_keep     = (side_rest[PART_W+3] == side_height_q[PART_W-1]);
  assign side_reach    = side_reach_q;
  assign side_value    = (EST_W + 5)'(tri_sum_q);

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      side_valid_q  <= 1'b0;
      side_centre_q <= '0;
      side_height_q <= '0;
      side_slope_q  <= '0;
      side_reach_q  <= 1'b0;
    end else begin
      if (begin_service) begin
        side_valid_q <= 1'b0;
      end else if (resolved_valid_q && resolved_store_q) begin
        side_valid_q  <= 1'b1;
        side_centre_q <= resolved_centre_q - 12'(work_q.width2);
        side_height_q <= part_height;
        side_slope_q  <= part_slope;
      end
      side_reach_q <= side_valid_q && side_tag.dark && !side_distance[12] && (side_distance <= 13'sd13);
    end
  end

  // A resolved peak takes the first slot whose triangle's reach has ended.
  // With no slot free the peak is offered but leaves no triangle.
  logic [RECENT-1:0] slot_free;
  logic              slot_first;
  logic              slot_found;

  always_comb begin
    for (int i = 0; i < RECENT; i++) begin
      slot_free[i] = !work_q.recent_valid[i]
                  || (13'(work_q.recent_centre[i]) + 13'(TRI_SPAN) < {2'b00, peak_at, 1'b0});
    end
    slot_found = |slot_free;
    slot_first = !slot_free[0];
  end


  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      resolved_valid_q  <= 1'b0;
      resolved_between_q <= 1'b0;
      resolved_store_q  <= 1'b0;
      resolved_slot_q   <= 1'b0;
      resolved_half_q   <= '0;
      resolved_centre_q <= '0;
      resolved_u_q      <= '0;
      resolved_slope_q  <= '0;
      resolved_lag_q    <= '0;
      resolved_neg_q    <= 1'b0;
      resolved_mag_q    <= '0;
    end else begin
      resolved_valid_q <= resolve_now;
      if (resolve_now) begin
        resolved_between_q <= peak_shift[0];
        resolved_store_q  <= slot_found;
        resolved_slot_q   <= slot_first;
        resolved_half_q   <= peak_half;
        resolved_centre_q <= {1'b0, peak_at, 1'b0} + 12'($signed({{10{peak_half[1]}}, peak_half}))
                           + 12'(work_q.width2);
        resolved_u_q      <= work_q.prev_v;
        resolved_slope_q  <= peak_slope;
        resolved_lag_q    <= peak_place;
        resolved_neg_q    <= work_q.prev_v[EST_W-1];
        resolved_mag_q    <= kept_of(peak_mag, work_q.scale);
      end
    end
  end
  // ---------------------------------------------------------------- main peak's flank
  // With TAPS of 7 or less, f(k) = s(Lm + k) + g for k = TAPS + 1 to 10,
  // with g = s - v at the mirror lag m - k (the mean of g at m - k - 1 and
  // m - k when Wc2 is odd), and its peaks are offered in the cycles that
  // the stream leaves free.
  logic             flank_offer;
  logic             flank_between;
  logic [9:0]       flank_lag;
  logic             flank_neg;
  logic [MAG_W-1:0] flank_mag;
  logic             flank_busy;

  if (TAPS <= 7) begin : g_flank
    localparam int FIRST = TAPS + 1;
    localparam int COUNT = FLANK_END - TAPS;

    logic [COUNT-1:0][EST_W-1:0] value_q;
    logic signed [EST_W:0]       g_prev_q;
    logic                        busy_q;
    logic [2:0]                  index_q;
    logic                        ready_q;
    logic signed [EST_W:0]       g_now;
    logic signed [EST_W+1:0]     g_mean;
    logic [9:0]                  k_now;
    logic [EST_W-1:0]            f_now;
    logic [EST_W-1:0]            flank_left;
    logic [EST_W-1:0]            flank_here;
    logic [EST_W-1:0]            flank_right;
    logic [1:0]                  flank_half;
    logic                        flank_peak;
    logic                        flank_step;

    assign g_now  = $signed({v_s_q[EST_W-1], v_s_q}) - $signed({v_q[EST_W-1], v_q});
    assign g_mean = width_odd ? (((EST_W + 2)'(g_now) + (EST_W + 2)'(g_prev_q)) >>> 1) : (EST_W + 2)'(g_now);
    assign k_now  = mirror_base - v_lag_q;
    assign f_now  = sat24(32'($signed(v_flank_s_q)) + 32'(g_mean));

    assign flank_left  = magnitude_of(value_q[index_q - 3'd1]);
    assign flank_here  = magnitude_of(value_q[index_q]);
    assign flank_right = magnitude_of(value_q[index_q + 3'd1]);
    assign flank_half  = half_lag($signed({1'b0, flank_here}) - $signed({1'b0, flank_left}),
                                  $signed({1'b0, flank_right}) - $signed({1'b0, flank_here}));
    assign flank_peak  = (flank_here > flank_left) && (flank_here >= flank_right)
                      && (flank_here >= thresh);
    assign flank_step  = busy_q && !resolved_valid_q;

    assign flank_offer = flank_step && flank_peak;
    assign flank_neg   = value_q[index_q][EST_W-1];
    assign flank_mag   = kept_of(flank_here, work_q.scale);
    logic signed [2:0] flank_shift;

    assign flank_shift   = $signed({flank_half[1], flank_half}) - $signed({work_q.half_main[1], work_q.half_main});
    assign flank_between = flank_shift[0];
    assign flank_lag     = 10'(work_q.main_lag) + 10'(FIRST) + 10'(index_q) + 10'($signed(flank_shift >>> 1));
    assign flank_busy  = busy_q || ready_q;

    always_ff @(posedge clk_g or negedge rst_n) begin
      if (!rst_n) begin
        value_q  <= '0;
        g_prev_q <= '0;
        busy_q   <= 1'b0;
        index_q  <= '0;
        ready_q  <= 1'b0;
      end else begin
        ready_q <= 1'b0;
        if (v_valid_q) begin
          g_prev_q <= g_now;
          if (v_flank_q) begin
            for (int j = 0; j < COUNT; j++) begin
              if (k_now == 10'(FIRST + j)) begin
                value_q[j] <= f_now;
              end
            end
            ready_q <= (k_now == 10'(FIRST));
          end
        end
        if (ready_q) begin
          busy_q  <= 1'b1;
          index_q <= 3'd1;
        end else if (flank_step) begin
          busy_q  <= (index_q != 3'(COUNT - 2));
          index_q <= index_q + 3'd1;
        end
      end
    end
  end else begin : g_no_flank
    assign flank_offer = 1'b0;
    assign flank_between = 1'b0;
    assign flank_lag   = '0;
    assign flank_neg   = 1'b0;
    assign flank_mag   = '0;
    assign flank_busy  = 1'b0;
  end

  // ---------------------------------------------------------------- candidate rank
  // Entries are kept in falling |u| and, for an equal |u|, in rising lag,
  // so the entries at or above the new one form a prefix. Both orders are
  // one comparison of |u| joined to the inverted lag.
  logic [CANDIDATES-1:0] cand_above;
  logic [CANDIDATES-1:0] cand_here;
  logic                  offer_valid;
  logic                  offer_between;
  logic [9:0]            offer_lag;
  logic                  offer_neg;
  logic [MAG_W-1:0]      offer_mag;

  assign offer_valid = resolved_valid_q || flank_offer;
  assign offer_lag   = resolved_valid_q ? resolved_lag_q : flank_lag;
  assign offer_between = resolved_valid_q ? resolved_between_q : flank_between;
  assign offer_neg   = resolved_valid_q ? resolved_neg_q : flank_neg;
  assign offer_mag   = resolved_valid_q ? resolved_mag_q : flank_mag;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      cand_above[i] = work_q.cand_valid[i] && ({work_q.cand_mag[i], ~work_q.cand_lag[i]} >= {offer_mag, ~offer_lag});
    end
    cand_here[0] = !cand_above[0];
    for (int i = 1; i < CANDIDATES; i++) begin
      cand_here[i] = !cand_above[i] && cand_above[i-1];
    end
  end

  assign stream_busy = (|read_en_q) || phantom_q || (|tag_pipe_q) || cap_tag_q.valid || v_valid_q || mag_valid_q
                    || resolved_valid_q || flank_busy;

  // ============================================================================
  // Analysis state update
  // ============================================================================

  logic scan_final_q;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      scan_final_q <= 1'b0;
    end else begin
      scan_final_q <= scan_done_q;
    end
  end

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      work_q  <= '0;
      park_q  <= '0;
      owner_q <= 1'b0;
    end else begin

      // ---------------------------------------------------------------- hand-over
      if (swap) begin
        work_q  <= park_q;
        park_q  <= work_q;
        owner_q <= begin_channel;
      end

      if (begin_service && (begin_pass == 2'd0)) begin
        work_q.uncorr       <= 1'b0;
        work_q.cand_valid   <= '0;
        work_q.recent_valid <= '0;
        work_q.mark_valid   <= 1'b0;
      end

      if (word_uncorr) begin
        work_q.uncorr <= 1'b1;
      end

      // ---------------------------------------------------------------- main peak and width
      if (mag_valid_q && mag_scan_q && (mag_lag_q <= 10'd7)) begin
        if ((mag_lag_q == 10'd0) || ($signed(mag_v_q) > $signed(work_q.main))) begin
          work_q.main     <= mag_v_q;
          work_q.main_lag <= mag_lag_q[2:0];
        end
      end

      if (mag_valid_q && mag_scan_q && (mag_lag_q == 10'd9)) begin
        work_q.half_main <= (work_q.main_lag == 3'd0) ? 2'b00 : half_slope(main_top_q, main_slope_q);
      end

      // A larger word at lag 8 puts the main peak beyond the lags searched.
      if (mag_valid_q && mag_scan_q && (mag_lag_q == 10'd8)) begin
        work_q.shift     <= shift_q;
        work_q.scale     <= scale_of(work_q.main);
        work_q.main_fail <= ($signed(work_q.main) <= 0)
                         || ((work_q.main_lag == 3'd7) && ($signed(mag_v_q) > $signed(work_q.main)));
      end

      if (scan_done_q) begin
        work_q.main_fail <= work_q.main_fail || !width_ok;
        work_q.width2    <= width_raw[7:0];
      end

      // ---------------------------------------------------------------- neighbours
      if (mag_valid_q) begin
        work_q.prev_rising <= (mag_step_q > 0);
        work_q.prev_rise   <= mag_step_q;
        work_q.prev_v      <= mag_v_q;
        work_q.prev_held   <= mag_held_q;
      end

      // ---------------------------------------------------------------- recent triangles
      if (peak_found && (peak_place >= 10'(work_q.main_lag) + 10'd10) && mark_hit) begin
        work_q.mark_valid <= 1'b0;
      end
      if (resolved_valid_q && !resolved_store_q) begin
        work_q.mark_valid <= 1'b1;
        work_q.mark       <= resolved_centre_q;
      end
      if (resolved_valid_q && resolved_store_q) begin
        work_q.recent_valid[resolved_slot_q]  <= 1'b1;
        work_q.recent_centre[resolved_slot_q] <= resolved_centre_q;
        work_q.recent_height[resolved_slot_q] <= part_height;
        work_q.recent_slope[resolved_slot_q]  <= part_slope;
      end

      // ---------------------------------------------------------------- candidates
      if (offer_valid) begin
        for (int i = 0; i < CANDIDATES; i++) begin
          if (cand_here[i]) begin
            work_q.cand_valid[i] <= 1'b1;
            work_q.cand_lag[i]   <= offer_lag;
            work_q.cand_neg[i]   <= offer_neg;
            work_q.cand_between[i] <= offer_between;
            work_q.cand_mag[i]   <= offer_mag;
          end
        end
        for (int i = 1; i < CANDIDATES; i++) begin
          if (!cand_above[i] && !cand_here[i]) begin
            work_q.cand_valid[i] <= work_q.cand_valid[i-1];
            work_q.cand_lag[i]   <= work_q.cand_lag[i-1];
            work_q.cand_neg[i]   <= work_q.cand_neg[i-1];
            work_q.cand_between[i] <= work_q.cand_between[i-1];
            work_q.cand_mag[i]   <= work_q.cand_mag[i-1];
          end
        end
      end
    end
  end

  // ============================================================================
  // Placement search
  // ============================================================================

  // ---------------------------------------------------------------- delay order
  // Six rounds of odd-even transposition sort the candidates by lag. Empty
  // entries carry the top key bit, so they sort last and are never in a set.
  logic [2:0]                  cand_count_q;
  logic [CANDIDATES-1:0][10:0] sort_key_q;
  logic [CANDIDATES-1:0][2:0]  delay_order_q;
  logic [2:0]                  sort_round_q;
  logic                        sort_load;
  logic [2:0]                  cand_count;

  assign sort_load = (state_q == S_DRAIN) && !stream_busy && (pass_q == 2'd2) && !work_q.main_fail;
  assign sort_end  = (state_q == S_SORT) && (sort_round_q == 3'(CANDIDATES - 1));

  always_comb begin
    cand_count = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      cand_count = cand_count + 3'(work_q.cand_valid[i]);
    end
  end

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      cand_count_q  <= '0;
      sort_key_q    <= '0;
      delay_order_q <= '0;
      sort_round_q  <= '0;
    end else if (sort_load) begin
      cand_count_q <= cand_count;
      sort_round_q <= '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        sort_key_q[i]    <= {!work_q.cand_valid[i], work_q.cand_lag[i]};
        delay_order_q[i] <= 3'(i);
      end
    end else if (state_q == S_SORT) begin
      sort_round_q <= sort_round_q + 3'd1;
      for (int i = 0; i < CANDIDATES - 1; i++) begin
        if ((1'(i) == sort_round_q[0]) && (sort_key_q[i] > sort_key_q[i+1])) begin
          sort_key_q[i]      <= sort_key_q[i+1];
          sort_key_q[i+1]    <= sort_key_q[i];
          delay_order_q[i]   <= delay_order_q[i+1];
          delay_order_q[i+1] <= delay_order_q[i];
        end
      end
    end
  end

  // ---------------------------------------------------------------- set generator
  // Masks rise from 1. Sets of one or two peaks try three assignments each,
  // sets of three try one, and wider masks take a cycle and are dropped.
  logic [6:0] gen_mask_q;
  logic [1:0] gen_choice_q;
  logic [2:0] gen_size;
  logic       gen_in_range;
  logic       gen_emit;
  logic       gen_last;

  always_comb begin
    gen_size = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      gen_size = gen_size + 3'(gen_mask_q[i]);
    end
  end

  assign gen_in_range = (gen_mask_q < (7'd1 << cand_count_q));
  assign gen_emit     = (state_q == S_SEARCH) && gen_in_range && (gen_size <= 3'd3);
  assign gen_last     = (gen_size >= 3'd3) || (gen_choice_q == 2'd2);
  assign search_end   = (state_q == S_SEARCH) && !gen_in_range;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      gen_mask_q   <= '0;
      gen_choice_q <= '0;
    end else if (state_q == S_SORT) begin
      gen_mask_q   <= 7'd1;
      gen_choice_q <= '0;
    end else if ((state_q == S_SEARCH) && gen_in_range) begin
      if (gen_last) begin
        gen_mask_q   <= gen_mask_q + 7'd1;
        gen_choice_q <= '0;
      end else begin
        gen_choice_q <= gen_choice_q + 2'd1;
      end
    end
  end

  logic                  set_valid_q;
  logic [CANDIDATES-1:0] set_mask_q;
  logic [1:0]            set_choice_q;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      set_valid_q  <= 1'b0;
      set_mask_q   <= '0;
      set_choice_q <= '0;
    end else begin
      set_valid_q <= gen_emit;
      if (gen_emit) begin
        set_mask_q   <= gen_mask_q[CANDIDATES-1:0];
        set_choice_q <= gen_choice_q;
      end
    end
  end

  // ---------------------------------------------------------------- members and assignment
  // Reading the mask in delay order gives the members already sorted.
  logic [CANDIDATES-1:0] delay_mask;
  logic [2:0]            sorted [3];
  logic [1:0]            member_count;
  logic [2:0]            assign_used;
  logic [2:0]            assign_index [3];

  always_comb begin
    for (int r = 0; r < CANDIDATES; r++) begin
      delay_mask[r] = 1'b0;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (delay_order_q[r] == 3'(i)) begin
          delay_mask[r] = set_mask_q[i];
        end
      end
    end
    member_count = '0;
    sorted[0]    = '0;
    sorted[1]    = '0;
    sorted[2]    = '0;
    for (int r = 0; r < CANDIDATES; r++) begin
      if (delay_mask[r] && (member_count != 2'd3)) begin
        sorted[member_count] = delay_order_q[r];
        member_count         = member_count + 2'd1;
      end
    end
  end

  // Group order per set size: (A, B, C); (A, B), (A, C), (B, C); (A), (B), (C).
  always_comb begin
    assign_used     = '0;
    assign_index[0] = '0;
    assign_index[1] = '0;
    assign_index[2] = '0;
    if (member_count == 2'd3) begin
      assign_used     = 3'b111;
      assign_index[0] = sorted[0];
      assign_index[1] = sorted[1];
      assign_index[2] = sorted[2];
    end else if (member_count == 2'd2) begin
      case (set_choice_q)
        2'd0: begin
          assign_used     = 3'b011;
          assign_index[0] = sorted[0];
          assign_index[1] = sorted[1];
        end
        2'd1: begin
          assign_used     = 3'b101;
          assign_index[0] = sorted[0];
          assign_index[2] = sorted[1];
        end
        default: begin
          assign_used     = 3'b110;
          assign_index[1] = sorted[0];
          assign_index[2] = sorted[1];
        end
      endcase
    end else begin
      case (set_choice_q)
        2'd0: begin
          assign_used     = 3'b001;
          assign_index[0] = sorted[0];
        end
        2'd1: begin
          assign_used     = 3'b010;
          assign_index[1] = sorted[0];
        end
        default: begin
          assign_used     = 3'b100;
          assign_index[2] = sorted[0];
        end
      endcase
    end
  end

  logic                  order_valid_q;
  logic [2:0]            order_used_q;
  logic [2:0]            order_index_q [3];
  logic [CANDIDATES-1:0] order_mask_q;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      order_valid_q <= 1'b0;
      order_used_q  <= '0;
      order_mask_q  <= '0;
      for (int k = 0; k < 3; k++) begin
        order_index_q[k] <= '0;
      end
    end else begin
      order_valid_q <= set_valid_q;
      if (set_valid_q) begin
        order_used_q <= assign_used;
        order_mask_q <= set_mask_q;
        for (int k = 0; k < 3; k++) begin
          order_index_q[k] <= assign_index[k];
        end
      end
    end
  end

  // ---------------------------------------------------------------- delays
  logic [9:0] order_lag [3];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      order_lag[g] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (order_index_q[g] == 3'(i)) begin
          order_lag[g] = work_q.cand_lag[i];
        end
      end
    end
  end

  logic                  item_valid_q;
  logic [2:0]            item_used_q;
  logic [2:0]            item_index_q [3];
  logic [9:0]            item_delay_q [3];
  logic [CANDIDATES-1:0] item_mask_q;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      item_valid_q <= 1'b0;
      item_used_q  <= '0;
      item_mask_q  <= '0;
      for (int g = 0; g < 3; g++) begin
        item_index_q[g] <= '0;
        item_delay_q[g] <= '0;
      end
    end else begin
      item_valid_q <= order_valid_q;
      if (order_valid_q) begin
        item_used_q <= order_used_q;
        item_mask_q <= order_mask_q;
        for (int g = 0; g < 3; g++) begin
          item_index_q[g] <= order_index_q[g];
          item_delay_q[g] <= order_lag[g] - 10'(work_q.main_lag);
        end
      end
    end
  end

  // ---------------------------------------------------------------- group placement
  // With TAPS of 4 or more, D = min(max(d - 2, lo), hi) reduces to d - 2
  // clamped to Dmin..Dmax, and lo <= hi to Dmin <= d <= Dmax + TAPS - 1.
  // The segment length is then D - Dmin and the peak's tap is d - D.
  typedef struct packed {
    logic       reach;
    logic [7:0] len;
    logic [3:0] tap;
  } place_t;

  // A peak between two lags needs its tap and the next one in the group.
  function automatic place_t place_group(input logic [9:0] base, input logic used, input logic [9:0] delay,
                                         input logic between);
    logic signed [11:0] offset;
    place_t             result;
    offset = $signed({2'b00, delay}) - $signed({2'b00, base});
    if (!used) begin
      result.reach = 1'b1;
      result.len   = 8'd255;
      result.tap   = 4'd0;
    end else begin
      result.reach = (offset >= 12'sd0) && (offset <= REACH_MAX - 12'(between));
      if (offset < 12'sd2) begin
        result.len = 8'd0;
      end else if (offset > 12'sd257) begin
        result.len = 8'd255;
      end else begin
        result.len = 8'(offset - 12'sd2);
      end
      result.tap = 4'(offset - $signed({4'b0000, result.len}));
    end
    return result;
  endfunction

  // The next group's base is D + TAPS, chosen among sums that do not wait
  // for the clamp.
  function automatic logic [9:0] next_base(input logic [9:0] base, input logic used, input logic [9:0] delay);
    logic signed [11:0] offset;
    offset = $signed({2'b00, delay}) - $signed({2'b00, base});
    if (!used || (offset > 12'sd257)) begin
      next_base = base + 10'(255 + TAPS);
    end else if (offset < 12'sd2) begin
      next_base = base + 10'(TAPS);
    end else begin
      next_base = delay + 10'(TAPS - 2);
    end
  endfunction

  place_t place_a;
  place_t place_b;
  place_t place_c;

  logic                  group_a_valid_q;
  logic                  group_a_reach_q;
  logic [2:0]            group_a_used_q;
  logic [2:0]            group_a_index_q [3];
  logic [9:0]            group_a_delay_q [2];
  logic [9:0]            group_a_base_q;
  logic [7:0]            group_a_len_q;
  logic [3:0]            group_a_tap_q;
  logic [CANDIDATES-1:0] group_a_mask_q;

  function automatic logic between_of(input logic [2:0] index, input logic [CANDIDATES-1:0] between);
    between_of = 1'b0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (index == 3'(i))
        between_of = between[i];
    end
  endfunction

  assign place_a = place_group(BASE_A, item_used_q[0], item_delay_q[0], between_of(item_index_q[0], work_q.cand_between));

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      group_a_valid_q    <= 1'b0;
      group_a_reach_q    <= 1'b0;
      group_a_used_q     <= '0;
      group_a_index_q[0] <= '0;
      group_a_index_q[1] <= '0;
      group_a_index_q[2] <= '0;
      group_a_delay_q[0] <= '0;
      group_a_delay_q[1] <= '0;
      group_a_base_q     <= '0;
      group_a_len_q      <= '0;
      group_a_tap_q      <= '0;
      group_a_mask_q     <= '0;
    end else begin
      group_a_valid_q <= item_valid_q;
      if (item_valid_q) begin
        group_a_reach_q    <= place_a.reach;
        group_a_used_q     <= item_used_q;
        group_a_index_q[0] <= item_index_q[0];
        group_a_index_q[1] <= item_index_q[1];
        group_a_index_q[2] <= item_index_q[2];
        group_a_delay_q[0] <= item_delay_q[1];
        group_a_delay_q[1] <= item_delay_q[2];
        group_a_base_q     <= next_base(BASE_A, item_used_q[0], item_delay_q[0]);
        group_a_len_q      <= place_a.len;
        group_a_tap_q      <= place_a.tap;
        group_a_mask_q     <= item_mask_q;
      end
    end
  end

  logic             group_b_valid_q;
  logic             group_b_reach_q;
  logic [2:0]       group_b_used_q;
  logic [2:0]       group_b_index_q [3];
  logic [9:0]       group_b_delay_q;
  logic [9:0]       group_b_base_q;
  logic [7:0]       group_b_len_q [2];
  logic [3:0]       group_b_tap_q [2];
  logic [MAG_W:0]   group_b_pair_q [3];

  assign place_b = place_group(group_a_base_q, group_a_used_q[1], group_a_delay_q[0],
                               between_of(group_a_index_q[1], work_q.cand_between));

  // The set's sum of |u| is formed in groups B and C from its mask. The
  // candidates do not change while the search runs.
  logic [MAG_W:0] pair_sum [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      pair_sum[k] = (group_a_mask_q[2*k] ? {1'b0, work_q.cand_mag[2*k]} : '0)
                  + (group_a_mask_q[2*k+1] ? {1'b0, work_q.cand_mag[2*k+1]} : '0);
    end
  end

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      group_b_valid_q    <= 1'b0;
      group_b_reach_q    <= 1'b0;
      group_b_used_q     <= '0;
      group_b_index_q[0] <= '0;
      group_b_index_q[1] <= '0;
      group_b_index_q[2] <= '0;
      group_b_delay_q    <= '0;
      group_b_base_q     <= '0;
      group_b_len_q[0]   <= '0;
      group_b_len_q[1]   <= '0;
      group_b_tap_q[0]   <= '0;
      group_b_tap_q[1]   <= '0;
      group_b_pair_q[0]  <= '0;
      group_b_pair_q[1]  <= '0;
      group_b_pair_q[2]  <= '0;
    end else begin
      group_b_valid_q <= group_a_valid_q;
      if (group_a_valid_q) begin
        group_b_reach_q    <= group_a_reach_q && place_b.reach;
        group_b_used_q     <= group_a_used_q;
        group_b_index_q[0] <= group_a_index_q[0];
        group_b_index_q[1] <= group_a_index_q[1];
        group_b_index_q[2] <= group_a_index_q[2];
        group_b_delay_q    <= group_a_delay_q[1];
        group_b_base_q     <= next_base(group_a_base_q, group_a_used_q[1], group_a_delay_q[0]);
        group_b_len_q[0]   <= group_a_len_q;
        group_b_len_q[1]   <= place_b.len;
        group_b_tap_q[0]   <= group_a_tap_q;
        group_b_tap_q[1]   <= place_b.tap;
        group_b_pair_q[0]  <= pair_sum[0];
        group_b_pair_q[1]  <= pair_sum[1];
        group_b_pair_q[2]  <= pair_sum[2];
      end
    end
  end

  logic             group_c_valid_q;
  logic             group_c_reach_q;
  logic [2:0]       group_c_used_q;
  logic [2:0]       group_c_index_q [3];
  logic [7:0]       group_c_len_q [3];
  logic [3:0]       group_c_tap_q [3];
  logic [SET_W-1:0] group_c_sum_q;

  assign place_c = place_group(group_b_base_q, group_b_used_q[2], group_b_delay_q,
                               between_of(group_b_index_q[2], work_q.cand_between));

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      group_c_valid_q <= 1'b0;
      group_c_reach_q <= 1'b0;
      group_c_used_q  <= '0;
      group_c_sum_q   <= '0;
      for (int g = 0; g < 3; g++) begin
        group_c_index_q[g] <= '0;
        group_c_len_q[g]   <= '0;
        group_c_tap_q[g]   <= '0;
      end
    end else begin
      group_c_valid_q <= group_b_valid_q;
      if (group_b_valid_q) begin
        group_c_reach_q    <= group_b_reach_q && place_c.reach;
        group_c_used_q     <= group_b_used_q;
        group_c_index_q[0] <= group_b_index_q[0];
        group_c_index_q[1] <= group_b_index_q[1];
        group_c_index_q[2] <= group_b_index_q[2];
        group_c_len_q[0]   <= group_b_len_q[0];
        group_c_len_q[1]   <= group_b_len_q[1];
        group_c_len_q[2]   <= place_c.len;
        group_c_tap_q[0]   <= group_b_tap_q[0];
        group_c_tap_q[1]   <= group_b_tap_q[1];
        group_c_tap_q[2]   <= place_c.tap;
        group_c_sum_q      <= SET_W'(group_b_pair_q[0]) + SET_W'(group_b_pair_q[1]) + SET_W'(group_b_pair_q[2]);
      end
    end
  end

  // ---------------------------------------------------------------- best set
  // Every assignment of one set has the same sum, so a strict comparison
  // keeps the first reachable assignment of the first set with the largest sum.
  logic             best_valid_q;
  logic [2:0]       best_used_q;
  logic [2:0]       best_index_q [3];
  logic [7:0]       best_len_q   [3];
  logic [3:0]       best_tap_q   [3];
  logic [SET_W-1:0] best_sum_q;
  logic             best_take;

  assign best_take = group_c_valid_q && group_c_reach_q && (!best_valid_q || (group_c_sum_q > best_sum_q));

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      best_valid_q <= 1'b0;
      best_used_q  <= '0;
      best_sum_q   <= '0;
      for (int g = 0; g < 3; g++) begin
        best_index_q[g] <= '0;
        best_len_q[g]   <= '0;
        best_tap_q[g]   <= '0;
      end
    end else if (sort_load) begin
      best_valid_q <= 1'b0;
    end else if (best_take) begin
      best_valid_q <= 1'b1;
      best_used_q  <= group_c_used_q;
      best_sum_q   <= group_c_sum_q;
      for (int g = 0; g < 3; g++) begin
        best_index_q[g] <= group_c_index_q[g];
        best_len_q[g]   <= group_c_len_q[g];
        best_tap_q[g]   <= group_c_tap_q[g];
      end
    end
  end

  assign search_busy = gen_emit || set_valid_q || order_valid_q || item_valid_q
                    || group_a_valid_q || group_b_valid_q || group_c_valid_q;

  // ============================================================================
  // Starting coefficients
  // ============================================================================

  // Groups A, B and C are taken in turn, and the group count reads 3 once
  // all three coefficients are in place.
  logic [1:0]            divide_group_q;
  logic                  divide_wait_q;
  logic                  divide_start;
  logic                  divide_done;
  logic [10:0]           quotient;
  logic                  divide_needed;
  logic [2:0]            divide_index;
  logic [EST_W-1:0]      divide_mag;
  logic                  divide_neg;
  logic signed [C_W-1:0] coef_q [3];

  always_comb begin
    divide_needed = 1'b0;
    divide_index  = '0;
    for (int g = 0; g < 3; g++) begin
      if (divide_group_q == 2'(g)) begin
        divide_needed = best_valid_q && best_used_q[g];
        divide_index  = best_index_q[g];
      end
    end
    divide_mag = '0;
    divide_neg = 1'b0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (divide_index == 3'(i)) begin
        divide_mag = (EST_W'(work_q.cand_mag[i]) << work_q.scale) >> work_q.cand_between[i];
        divide_neg = work_q.cand_neg[i];
      end
    end
  end

  assign divide_start = (state_q == S_DIVIDE) && (divide_group_q != 2'd3) && !divide_wait_q && divide_needed;
  assign divide_end   = (state_q == S_DIVIDE) && (divide_group_q == 2'd3);

  gcr_divider #(
    .MAG_W (EST_W)
  ) u_divider (
    .clk       (clk_g),
    .rst_n     (rst_n),
    .start     (divide_start),
    .magnitude (divide_mag),
    .main_peak (work_q.main),
    .done      (divide_done),
    .quotient  (quotient)
  );

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      divide_group_q <= '0;
      divide_wait_q  <= 1'b0;
      coef_q[0]      <= '0;
      coef_q[1]      <= '0;
      coef_q[2]      <= '0;
    end else if ((state_q != S_DIVIDE) || divide_end) begin
      divide_group_q <= '0;
      divide_wait_q  <= 1'b0;
    end else if (divide_start) begin
      divide_wait_q <= 1'b1;
    end else if (!divide_wait_q || divide_done) begin
      for (int g = 0; g < 3; g++) begin
        if (divide_group_q == 2'(g)) begin
          if (divide_wait_q) begin
            coef_q[g] <= divide_neg ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
          end else begin
            coef_q[g] <= '0;
          end
        end
      end
      divide_wait_q  <= 1'b0;
      divide_group_q <= divide_group_q + 2'd1;
    end
  end

  // ============================================================================
  // Service sequence
  // ============================================================================

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= S_IDLE;
      channel_q      <= 1'b0;
      pass_q         <= '0;
      width_q        <= '0;
      shift_q        <= '0;
      grant_q        <= '0;
      done_q         <= '0;
      result_valid_q <= '0;
    end else begin
      done_q         <= '0;
      result_valid_q <= '0;
      case (state_q)
        S_IDLE: begin
          if (begin_service) begin
            channel_q              <= begin_channel;
            pass_q                 <= begin_pass;
            width_q                <= begin_channel ? sel_w_1 : sel_w_0;
            shift_q                <= begin_channel ? peak_shift_1 : peak_shift_0;
            grant_q[begin_channel] <= 1'b1;
            state_q                <= (begin_pass == 2'd0) ? S_SCAN : S_READ;
          end
        end
        S_SCAN: begin
          if (9'(lag_q) == scan_end) begin
            state_q <= S_SCAN_DRAIN;
          end
        end
        S_SCAN_DRAIN: begin
          if (scan_final_q) begin
            state_q <= S_READ;
          end
        end
        S_READ: begin
          if (issue_end_q) begin
            state_q <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (sort_load) begin
            state_q <= S_SORT;
          end else if (!stream_busy) begin
            done_q[channel_q]         <= 1'b1;
            result_valid_q[channel_q] <= (pass_q == 2'd2);
            state_q                   <= S_DONE;
          end
        end
        S_SORT: begin
          if (sort_end) begin
            state_q <= S_SEARCH;
          end
        end
        S_SEARCH: begin
          if (search_end) begin
            state_q <= S_SEARCH_DRAIN;
          end
        end
        S_SEARCH_DRAIN: begin
          if (!search_busy) begin
            state_q <= S_DIVIDE;
          end
        end
        S_DIVIDE: begin
          if (divide_end) begin
            done_q[channel_q]         <= 1'b1;
            result_valid_q[channel_q] <= 1'b1;
            state_q                   <= S_DONE;
          end
        end
        default: begin
          grant_q <= '0;
          state_q <= S_IDLE;
        end
      endcase
    end
  end


  // ============================================================================
  // Results
  // ============================================================================

  // Results are held per channel until that channel's next estimate ends,
  // so the channel may read them at its own step p.
  logic             res_fail_q [2];
  logic [7:0]       res_len_q  [2][3];
  logic [2:0]       res_use_q  [2];
  logic [3:0]       res_tap_q  [2][3];
  logic [2:0]       res_pair_q [2];
  logic [C_W-1:0]   res_coef_q [2][3];
  logic [EST_W-1:0] res_main_q [2];
  logic             result_load;
  logic             result_ok;

  assign result_ok   = !work_q.main_fail && best_valid_q;
  assign result_load = ((state_q == S_DRAIN) && !stream_busy && (pass_q == 2'd2) && work_q.main_fail)
                    || divide_end;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        res_fail_q[c] <= 1'b0;
        res_use_q[c]  <= '0;
        res_pair_q[c] <= '0;
        res_main_q[c] <= '0;
        for (int g = 0; g < 3; g++) begin
          res_len_q[c][g]  <= 8'd255;
          res_tap_q[c][g]  <= '0;
          res_coef_q[c][g] <= '0;
        end
      end
    end else if (result_load) begin
      res_fail_q[channel_q] <= work_q.main_fail || work_q.uncorr;
      res_main_q[channel_q] <= work_q.main;
      res_use_q[channel_q]  <= result_ok ? best_used_q : 3'b000;
      for (int g = 0; g < 3; g++) begin
        res_pair_q[channel_q][g] <= result_ok && best_used_q[g] && between_of(best_index_q[g], work_q.cand_between);
      end
      for (int g = 0; g < 3; g++) begin
        res_len_q[channel_q][g]  <= result_ok ? best_len_q[g] : 8'd255;
        res_tap_q[channel_q][g]  <= result_ok ? best_tap_q[g] : 4'd0;
        res_coef_q[channel_q][g] <= result_ok ? coef_q[g] : '0;
      end
    end
  end

  assign res_fail_0   = res_fail_q[0];
  assign res_len_a_0  = res_len_q[0][0];
  assign res_len_b_0  = res_len_q[0][1];
  assign res_len_c_0  = res_len_q[0][2];
  assign res_use_0    = res_use_q[0];
  assign res_tap_a_0  = res_tap_q[0][0];
  assign res_tap_b_0  = res_tap_q[0][1];
  assign res_tap_c_0  = res_tap_q[0][2];
  assign res_pair_0   = res_pair_q[0];
  assign res_coef_a_0 = res_coef_q[0][0];
  assign res_coef_b_0 = res_coef_q[0][1];
  assign res_coef_c_0 = res_coef_q[0][2];
  assign res_main_0   = res_main_q[0];

  assign res_fail_1   = res_fail_q[1];
  assign res_len_a_1  = res_len_q[1][0];
  assign res_len_b_1  = res_len_q[1][1];
  assign res_len_c_1  = res_len_q[1][2];
  assign res_use_1    = res_use_q[1];
  assign res_tap_a_1  = res_tap_q[1][0];
  assign res_tap_b_1  = res_tap_q[1][1];
  assign res_tap_c_1  = res_tap_q[1][2];
  assign res_pair_1   = res_pair_q[1];
  assign res_coef_a_1 = res_coef_q[1][0];
  assign res_coef_b_1 = res_coef_q[1][1];
  assign res_coef_c_1 = res_coef_q[1][2];
  assign res_main_1   = res_main_q[1];

endmodule
