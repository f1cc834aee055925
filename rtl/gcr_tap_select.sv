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
  output logic [C_W-1:0]   res_coef_a_1,
  output logic [C_W-1:0]   res_coef_b_1,
  output logic [C_W-1:0]   res_coef_c_1,
  output logic [EST_W-1:0] res_main_1
);

  // Every remainder saturates to the width of a sum.
  localparam int REM_W      = EST_W;
  localparam int LINK_SPAN  = 2;
  localparam int TRAIL_SPAN = 8;
  localparam int HIDE_SPAN  = 8;
  localparam int FLANK_END  = 10;
  localparam int TARGETS    = 2 * LINK_SPAN + 1;
  // |u| of a 24-bit word is at most 2^23, and a set has at most three
  // members, so its sum stays below 2^25.
  localparam int MAG_W      = 24;
  localparam int SET_W      = 25;
  localparam int RECENT     = 8;
  localparam int CANDIDATES = 6;
  localparam int SEL_RD_LAT = 3;

  localparam logic [9:0]        BASE_A    = 10'(TAPS + 2);
  localparam logic signed [11:0] REACH_MAX = 12'(254 + TAPS);

  // ============================================================================
  // Service control
  // ============================================================================

  typedef enum logic [2:0] {
    S_IDLE,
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
  logic [1:0] read_en_q;
  logic [7:0] read_addr_q;
  logic       phantom_q;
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
  assign sel_rd_en_0   = read_en_q[0];
  assign sel_rd_en_1   = read_en_q[1];
  assign sel_rd_addr_0 = read_addr_q;
  assign sel_rd_addr_1 = read_addr_q;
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
    logic [EST_W-1:0]                 thresh;
    logic                             main_fail;
    logic                             uncorr;
    logic [EST_W:0]                   prev_rise;
    logic                             prev_rising;
    logic [EST_W-1:0]                 prev_s;
    logic [1:0]                       half_main;
    logic                             width_set;
    logic [8:0]                       width;
    logic                             leftover_neg;
    logic                             leftover_big;
    logic [RECENT-1:0]                recent_valid;
    logic [RECENT-1:0][9:0]           recent_lag;
    logic [RECENT-1:0][REM_W-1:0]     recent_rem;
    logic [CANDIDATES-1:0]            cand_valid;
    logic [CANDIDATES-1:0][9:0]       cand_lag;
    logic [CANDIDATES-1:0]            cand_neg;
    logic [CANDIDATES-1:0][MAG_W-1:0] cand_mag;
  } analysis_t;

  analysis_t work_q;
  analysis_t park_q;
  logic      owner_q;
  logic      swap;

  assign swap = begin_service && (begin_channel != owner_q);

  // ============================================================================
  // Word stream
  // ============================================================================

  // ---------------------------------------------------------------- return
  // Pass 2 ends with a phantom word s(768) = 0, so lag 767 is decided like
  // every other lag.
  logic [SEL_RD_LAT-1:0] return_valid_q;
  logic [SEL_RD_LAT-1:0] return_phantom_q;
  logic [EST_W-1:0]      return_data;
  logic                  return_uncorr;
  logic                  return_take;
  logic                  return_is_phantom;

  assign return_data       = channel_q ? sel_rd_data_1 : sel_rd_data_0;
  assign return_uncorr     = channel_q ? sel_rd_uncorr_1 : sel_rd_uncorr_0;
  assign return_take       = return_valid_q[SEL_RD_LAT-1];
  assign return_is_phantom = return_phantom_q[SEL_RD_LAT-1];

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_q   <= '0;
      return_phantom_q <= '0;
    end else begin
      return_valid_q   <= {return_valid_q[SEL_RD_LAT-2:0], (|read_en_q) || phantom_q};
      return_phantom_q <= {return_phantom_q[SEL_RD_LAT-2:0], phantom_q};
    end
  end

  // ---------------------------------------------------------------- capture
  logic                    in_valid_q;
  logic signed [EST_W-1:0] in_s_q;
  logic [9:0]              in_lag_q;
  logic [9:0]              next_lag_q;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_s_q     <= '0;
      in_lag_q   <= '0;
      next_lag_q <= '0;
    end else begin
      in_valid_q <= return_take;
      if (begin_service) begin
        next_lag_q <= {begin_pass, 8'd0};
      end else if (return_take) begin
        next_lag_q <= next_lag_q + 10'd1;
      end
      if (return_take) begin
        in_s_q   <= return_is_phantom ? '0 : $signed(return_data);
        in_lag_q <= next_lag_q;
      end
    end
  end

  // ---------------------------------------------------------------- magnitude
  // mag_step_q is |s(w)| - |s(w - 1)|, taken against the word before, which
  // is still in this stage or already in prev_s.
  logic                    mag_valid_q;
  logic signed [EST_W-1:0] mag_s_q;
  logic signed [EST_W:0]   mag_step_q;
  logic [9:0]              mag_lag_q;
  logic signed [EST_W-1:0] last_s;
  logic [EST_W-1:0]        in_mag;
  logic [EST_W-1:0]        last_mag;

  assign last_s   = mag_valid_q ? mag_s_q : $signed(work_q.prev_s);
  assign in_mag   = in_s_q[EST_W-1] ? EST_W'(-in_s_q) : EST_W'(in_s_q);
  assign last_mag = last_s[EST_W-1] ? EST_W'(-last_s) : EST_W'(last_s);

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid_q <= 1'b0;
      mag_s_q     <= '0;
      mag_step_q  <= '0;
      mag_lag_q   <= '0;
    end else begin
      mag_valid_q <= in_valid_q;
      if (in_valid_q) begin
        mag_s_q    <= in_s_q;
        mag_step_q <= $signed({1'b0, in_mag}) - $signed({1'b0, last_mag});
        mag_lag_q  <= in_lag_q;
      end
    end
  end

  // ---------------------------------------------------------------- local peak
  // The word at mag_lag_q decides lag L = mag_lag_q - 1. prev_rising holds
  // |s(L)| > |s(L - 1)|, prev_rise that rise itself, and mag_step_q the
  // step |s(L + 1)| - |s(L)|, which is the fall after L negated.
  logic                     peak_found;
  logic [1:0]               peak_half;
  logic                     place_up;
  logic                     place_down;
  logic signed [11:0]       peak_offset;
  logic                     trail_found;
  logic                     link_open;
  logic [9:0]               link_width;
  logic signed [10:0]       target_base;
  logic [6:0][10:0]         target_span;
  logic signed [11:0]       trail_base;
  logic [2:0]               trail_near;
  logic [2:0][9:0]          place_lag;
  logic [2:0][8:0]          place_width;
  logic [9:0]               peak_place;
  logic [8:0]               trail_width;
  logic                     peak_valid_q;
  logic [9:0]               peak_lag_q;
  logic signed [EST_W-1:0]  peak_s_q;
  logic [TARGETS-1:0][10:0] peak_target_q;
  logic                     peak_open_q;
  logic                     peak_near_trail_q;

  // +1 (01) when the rise into a peak is more than four times the fall
  // after it, -1 (11) for the reverse, else 0. With the step after the peak
  // (the fall negated), these are rise + 4 step > 0 and step + 4 rise < 0.
  // Rise and step lie within +-2^23, so both sums fit 27 bits.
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

  // Near peaks start at lag 8, once the main peak and its threshold are
  // final, and at least three lags after the main peak.
  assign peak_found = mag_valid_q
                   && (mag_lag_q >= 10'd9)
                   && (mag_lag_q >= 10'(work_q.main_lag) + 10'd4)
                   && work_q.prev_rising
                   && (mag_step_q <= 0);

  assign peak_half  = half_lag($signed(work_q.prev_rise), mag_step_q);
  assign place_up   = (peak_half == 2'b01) && (work_q.half_main == 2'b11);
  assign place_down = (peak_half == 2'b11) && (work_q.half_main == 2'b01);

  // The sync trailing edge is sought within TRAIL_SPAN of Lm + W. Until it
  // is found, or the search has passed, no peak takes a remainder. For a
  // negative s(L), 2 |s(L)| >= M is M + 2 s(L) <= 0, with M read unsigned.
  logic signed [EST_W+1:0] trail_margin;

  assign trail_margin = $signed({2'b00, work_q.main}) + $signed({work_q.prev_s[EST_W-1], work_q.prev_s, 1'b0});
  assign peak_offset = $signed({2'b00, mag_lag_q}) - 12'sd1 - $signed({9'd0, work_q.main_lag})
                     - $signed({4'd0, width_q});
  assign trail_found = peak_found && !work_q.width_set
                    && (peak_offset >= -12'(TRAIL_SPAN)) && (peak_offset <= 12'(TRAIL_SPAN))
                    && work_q.prev_s[EST_W-1]
                    && (trail_margin <= 0);

  // The leftover at = s(Lt) + M counts when |at| >= TH >>> 3, tested as
  // for the threshold itself.
  logic signed [EST_W-1:0] leftover;
  logic signed [EST_W:0]   leftover_wide;
  logic signed [EST_W:0]   leftover_floor;
  logic                    leftover_big;

  assign leftover       = EST_W'($signed(work_q.prev_s) + $signed(work_q.main));
  assign leftover_wide  = {leftover[EST_W-1], leftover};
  assign leftover_floor = (EST_W + 1)'($signed(work_q.thresh) >>> 3);
  assign leftover_big   = (leftover != '0)
                       && (leftover[EST_W-1] ? (leftover_wide + leftover_floor <= 0) : (leftover_wide >= leftover_floor));

  // Every sum below is formed for L and its two neighbours beside the
  // half-lag test, which then only selects one (entry 0 for L - 1, 1 for L,
  // 2 for L + 1). Lt - Lm is Wc, so |P - Wc - Lt| <= HIDE_SPAN is
  // |P - Lm - 2 Wc| <= HIDE_SPAN.
  assign link_open   = work_q.width_set || (peak_offset > 12'(TRAIL_SPAN));
  assign link_width  = work_q.width_set ? {1'b0, work_q.width} : {2'b00, width_q};
  assign target_base = $signed({1'b0, mag_lag_q}) - 11'sd1 - $signed({1'b0, link_width});
  assign trail_base  = 12'(target_base) - $signed({9'd0, work_q.main_lag}) - $signed({3'd0, work_q.width});

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      target_span[j] = 11'(target_base + 11'(j - 3));
    end
    for (int j = 0; j < 3; j++) begin
      place_lag[j]   = mag_lag_q + 10'(j) - 10'd2;
      place_width[j] = 9'(mag_lag_q + 10'(j) - 10'd2 - 10'(work_q.main_lag));
      trail_near[j]  = (trail_base >= 12'(-HIDE_SPAN + 1 - j)) && (trail_base <= 12'(HIDE_SPAN + 1 - j));
    end
  end

  assign peak_place  = place_up ? place_lag[2] : place_down ? place_lag[0] : place_lag[1];
  assign trail_width = place_up ? place_width[2] : place_down ? place_width[0] : place_width[1];

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid_q      <= 1'b0;
      peak_lag_q        <= '0;
      peak_s_q          <= '0;
      peak_target_q     <= '0;
      peak_open_q       <= 1'b0;
      peak_near_trail_q <= 1'b0;
    end else begin
      peak_valid_q <= peak_found && !trail_found;
      if (peak_found) begin
        peak_lag_q        <= peak_place;
        peak_s_q          <= $signed(work_q.prev_s);
        peak_open_q       <= link_open;
        peak_near_trail_q <= work_q.width_set
                          && (place_up ? trail_near[2] : place_down ? trail_near[0] : trail_near[1]);
        for (int k = 0; k < TARGETS; k++) begin
          peak_target_q[k] <= place_up ? target_span[k + 2] : place_down ? target_span[k] : target_span[k + 1];
        end
      end
    end
  end

  // ---------------------------------------------------------------- trailing-edge link
  // The peak two lags back may still be deciding. When it resolves, its
  // remainder is taken straight from the remainder stage if it lies in
  // range, and the oldest entry, which its push drops, no longer matches.
  logic                    remainder_valid_q;
  logic [9:0]              remainder_lag_q;
  logic signed [REM_W-1:0] remainder_q;
  logic                    remainder_hidden_q;
  logic                    resolve_above;
  logic                    resolve_now;

  // A target below lag 0 wraps above 1023 and so matches no lag.
  function automatic logic [TARGETS-1:0] target_hits(input logic [9:0] lag_value,
                                                     input logic [TARGETS-1:0][10:0] targets);
    for (int k = 0; k < TARGETS; k++) begin
      target_hits[k] = ({1'b0, lag_value} == targets[k]);
    end
  endfunction

  logic [RECENT-1:0][TARGETS-1:0] link_hits;
  logic [TARGETS-1:0]             forward_hits;
  logic [RECENT-1:0]              link_match;
  logic [RECENT-1:0]              link_first;
  logic                           link_seen;
  logic                           link_centre;
  logic signed [REM_W-1:0]        link_listed;
  logic                           link_forward;
  logic signed [REM_W-1:0]        link_value;
  logic                           link_exact;

  always_comb begin
    for (int i = 0; i < RECENT; i++) begin
      link_hits[i]  = target_hits(work_q.recent_lag[i], peak_target_q);
      link_match[i] = work_q.recent_valid[i] && (|link_hits[i]);
    end
    link_match[RECENT-1] = link_match[RECENT-1] && !resolve_now;
  end

  // Entry 0 is the most recent, so the lowest matching index wins. Whether
  // it lies at P - Wc is selected beside its remainder.
  always_comb begin
    link_listed = '0;
    link_centre = 1'b0;
    link_seen   = 1'b0;
    for (int i = 0; i < RECENT; i++) begin
      link_first[i] = link_match[i] && !link_seen;
      link_seen     = link_seen || link_match[i];
      link_listed   = link_listed | (link_first[i] ? $signed(work_q.recent_rem[i]) : '0);
      link_centre   = link_centre | (link_first[i] && link_hits[i][LINK_SPAN]);
    end
  end

  assign forward_hits = target_hits(remainder_lag_q, peak_target_q);
  assign link_forward = resolve_now && (|forward_hits);
  assign link_value   = link_forward ? remainder_q : link_listed;
  assign link_exact   = link_forward ? forward_hits[LINK_SPAN] : link_centre;

  // 2 |s(L)| is formed here, beside the link, for the size test that
  // follows.
  logic                    link_valid_q;
  logic [9:0]              link_lag_q;
  logic signed [EST_W-1:0] link_s_q;
  logic [EST_W:0]          link_twice_q;
  logic signed [REM_W-1:0] link_q;
  logic                    link_exact_q;
  logic                    link_found_q;
  logic                    link_hidden_q;
  logic [EST_W-1:0]        peak_abs;

  assign peak_abs = peak_s_q[EST_W-1] ? EST_W'(-peak_s_q) : EST_W'(peak_s_q);

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_q  <= 1'b0;
      link_lag_q    <= '0;
      link_s_q      <= '0;
      link_twice_q  <= '0;
      link_q        <= '0;
      link_exact_q  <= 1'b0;
      link_found_q  <= 1'b0;
      link_hidden_q <= 1'b0;
    end else begin
      link_valid_q <= peak_valid_q;
      if (peak_valid_q) begin
        link_lag_q    <= peak_lag_q;
        link_s_q      <= peak_s_q;
        link_twice_q  <= {peak_abs, 1'b0};
        link_q        <= link_value;
        link_exact_q  <= link_exact;
        link_found_q  <= peak_open_q && (link_forward || link_seen);
        link_hidden_q <= peak_near_trail_q && work_q.leftover_big && (work_q.leftover_neg != peak_s_q[EST_W-1]);
      end
    end
  end

  // ---------------------------------------------------------------- remainder
  // The margin 2 |s(L)| - |a| is formed as 2 |s(L)| + a for a positive s(L)
  // and 2 |s(L)| - a for a negative one, which is exact wherever the signs
  // differ. A remainder at exactly P - Wc is taken whatever its sign and
  // size, and its sum saturates.
  logic signed [EST_W+1:0] link_wide;
  logic signed [EST_W+1:0] link_operand;
  logic signed [EST_W+1:0] size_margin;
  logic                    signs_differ;
  logic                    link_taken;
  logic                    hidden;
  logic signed [REM_W:0]   link_sum;
  logic signed [REM_W-1:0] link_sum_sat;
  logic signed [REM_W-1:0] link_negated;

  assign link_wide    = (EST_W + 2)'(link_q);
  assign link_operand = link_wide ^ {(EST_W + 2){link_s_q[EST_W-1]}};
  assign size_margin  = $signed({1'b0, link_twice_q}) + link_operand + (EST_W + 2)'(link_s_q[EST_W-1]);
  assign signs_differ = link_q[REM_W-1] != link_s_q[EST_W-1];
  assign link_taken   = link_found_q && (link_exact_q || (signs_differ && !size_margin[EST_W+1]));
  assign hidden       = link_hidden_q && !link_taken;
  assign link_sum     = (REM_W + 1)'(link_s_q) + (REM_W + 1)'(link_q);
  assign link_sum_sat = (link_sum[REM_W] == link_sum[REM_W-1]) ? link_sum[REM_W-1:0]
                      : {link_sum[REM_W], {(REM_W - 1){!link_sum[REM_W]}}};
  assign link_negated = (link_s_q == {1'b1, {(EST_W - 1){1'b0}}}) ? {1'b0, {(REM_W - 1){1'b1}}}
                      : REM_W'(-link_s_q);

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      remainder_valid_q  <= 1'b0;
      remainder_lag_q    <= '0;
      remainder_q        <= '0;
      remainder_hidden_q <= 1'b0;
    end else begin
      remainder_valid_q <= link_valid_q;
      if (link_valid_q) begin
        remainder_lag_q    <= hidden ? link_lag_q - 10'(work_q.width) : link_lag_q;
        remainder_q        <= link_taken ? link_sum_sat : link_hidden_q ? link_negated : REM_W'(link_s_q);
        remainder_hidden_q <= hidden;
      end
    end
  end

  // ---------------------------------------------------------------- resolve
  // |u| >= TH is tested as u >= TH or u + TH <= 0, keeping the negation off
  // the forwarding path. An echo found at its trailing edge is offered but
  // does not join the recent list.
  logic signed [REM_W:0] remainder_wide;
  logic signed [REM_W:0] thresh_wide;
  logic signed [REM_W:0] negative_test;
  logic                  remainder_negative;
  logic [MAG_W-1:0]      remainder_abs;

  assign remainder_wide     = {remainder_q[REM_W-1], remainder_q};
  assign thresh_wide        = (REM_W + 1)'($signed(work_q.thresh));
  assign negative_test      = remainder_wide + thresh_wide;
  assign remainder_negative = remainder_q[REM_W-1];
  assign remainder_abs      = remainder_negative ? MAG_W'(-remainder_wide) : MAG_W'(remainder_wide);
  assign resolve_above      = remainder_valid_q && (remainder_negative ? (negative_test <= 0) : (remainder_wide >= thresh_wide));
  assign resolve_now        = resolve_above && !remainder_hidden_q;

  logic             resolved_valid_q;
  logic [9:0]       resolved_lag_q;
  logic             resolved_neg_q;
  logic [MAG_W-1:0] resolved_mag_q;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      resolved_valid_q <= 1'b0;
      resolved_lag_q   <= '0;
      resolved_neg_q   <= 1'b0;
      resolved_mag_q   <= '0;
    end else begin
      resolved_valid_q <= resolve_above;
      if (resolve_above) begin
        resolved_lag_q <= remainder_lag_q;
        resolved_neg_q <= remainder_negative;
        resolved_mag_q <= remainder_abs;
      end
    end
  end

  // ---------------------------------------------------------------- main peak's flank
  // With TAPS of 7 or less, the flank f(k) = s(Lm + k) + s(Lt + h(Lm) - k)
  // is formed for k = TAPS + 1 to 10 when the sync trailing edge is found,
  // and its peaks are offered in the cycles that the stream leaves free.
  logic             flank_offer;
  logic [9:0]       flank_lag;
  logic             flank_neg;
  logic [MAG_W-1:0] flank_mag;
  logic             flank_busy;

  if (TAPS <= 7) begin : g_flank
    localparam int FIRST = TAPS + 1;
    localparam int COUNT = FLANK_END - TAPS;
    localparam int DEPTH = 13;

    // slot: s(Lm + k); history: s(w - 1 - j) while word w is in the
    // magnitude stage; value: f(k); index: entry under test
    typedef struct packed {
      logic [COUNT-1:0][EST_W-1:0] slot;
      logic [DEPTH-1:0][EST_W-1:0] history;
      logic [COUNT-1:0][EST_W-1:0] value;
      logic                        busy;
      logic [2:0]                  index;
    } flank_t;

    flank_t                      flank_q;
    flank_t                      flank_park_q;
    logic signed [2:0]           mirror_shift;
    logic [COUNT-1:0][EST_W-1:0] mirror_value;
    logic [EST_W-1:0]            flank_left;
    logic [EST_W-1:0]            flank_here;
    logic [EST_W-1:0]            flank_right;
    logic [1:0]                  flank_half;
    logic                        flank_peak;
    logic                        flank_step;

    function automatic logic [EST_W-1:0] magnitude_of(input logic [EST_W-1:0] value);
      magnitude_of = value[EST_W-1] ? EST_W'(-$signed(value)) : value;
    endfunction

    // Mirror lag Lt + h(Lm) - k is history entry k - (P - L) - h(Lm).
    assign mirror_shift = (place_up ? 3'sd1 : place_down ? -3'sd1 : 3'sd0) + $signed({work_q.half_main[1], work_q.half_main});

    always_comb begin
      for (int j = 0; j < COUNT; j++) begin
        logic signed [EST_W:0] total;
        int                    entry;
        entry = FIRST + j - int'(mirror_shift);
        total = (EST_W + 1)'($signed(flank_q.slot[j])) + (EST_W + 1)'($signed(flank_q.history[entry]));
        mirror_value[j] = (total[EST_W] == total[EST_W-1]) ? total[EST_W-1:0]
                        : {total[EST_W], {(EST_W - 1){!total[EST_W]}}};
      end
    end

    assign flank_left  = magnitude_of(flank_q.value[flank_q.index - 3'd1]);
    assign flank_here  = magnitude_of(flank_q.value[flank_q.index]);
    assign flank_right = magnitude_of(flank_q.value[flank_q.index + 3'd1]);
    assign flank_half  = half_lag($signed({1'b0, flank_here}) - $signed({1'b0, flank_left}),
                                  $signed({1'b0, flank_right}) - $signed({1'b0, flank_here}));
    assign flank_peak  = (flank_here > flank_left) && (flank_here >= flank_right)
                      && (flank_here >= work_q.thresh);
    assign flank_step  = flank_q.busy && !resolved_valid_q;

    assign flank_offer = flank_step && flank_peak;
    assign flank_neg   = flank_q.value[flank_q.index][EST_W-1];
    assign flank_mag   = MAG_W'(flank_here);
    assign flank_lag   = 10'(work_q.main_lag) + 10'(FIRST) + 10'(flank_q.index)
                       + (((flank_half == 2'b01) && (work_q.half_main == 2'b11)) ? 10'd1 : 10'd0)
                       - (((flank_half == 2'b11) && (work_q.half_main == 2'b01)) ? 10'd1 : 10'd0);
    assign flank_busy  = flank_q.busy;

    always_ff @(posedge clk_g or negedge rst_n) begin
      if (!rst_n) begin
        flank_q      <= '0;
        flank_park_q <= '0;
      end else if (swap) begin
        flank_q      <= flank_park_q;
        flank_park_q <= flank_q;
      end else begin
        if (mag_valid_q) begin
          flank_q.history <= {flank_q.history[DEPTH-2:0], mag_s_q};
          for (int j = 0; j < COUNT; j++) begin
            if (mag_lag_q == 10'(work_q.main_lag) + 10'(FIRST + j)) begin
              flank_q.slot[j] <= mag_s_q;
            end
          end
        end
        if (trail_found) begin
          flank_q.value <= mirror_value;
          flank_q.busy  <= 1'b1;
          flank_q.index <= 3'd1;
        end else if (flank_step) begin
          flank_q.busy  <= (flank_q.index != 3'(COUNT - 2));
          flank_q.index <= flank_q.index + 3'd1;
        end
      end
    end
  end else begin : g_no_flank
    assign flank_offer = 1'b0;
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
  logic                  cand_offer;
  logic                  offer_valid;
  logic [9:0]            offer_lag;
  logic                  offer_neg;
  logic [MAG_W-1:0]      offer_mag;

  assign cand_offer  = resolved_valid_q && (resolved_lag_q >= 10'(work_q.main_lag) + 10'd10);
  assign offer_valid = cand_offer || flank_offer;
  assign offer_lag   = cand_offer ? resolved_lag_q : flank_lag;
  assign offer_neg   = cand_offer ? resolved_neg_q : flank_neg;
  assign offer_mag   = cand_offer ? resolved_mag_q : flank_mag;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      cand_above[i] = work_q.cand_valid[i] && ({work_q.cand_mag[i], ~work_q.cand_lag[i]} >= {offer_mag, ~offer_lag});
    end
    cand_here[0] = !cand_above[0];
    for (int i = 1; i < CANDIDATES; i++) begin
      cand_here[i] = !cand_above[i] && cand_above[i-1];
    end
  end

  assign stream_busy = (|read_en_q) || phantom_q || (|return_valid_q) || in_valid_q || mag_valid_q
                    || peak_valid_q || link_valid_q || remainder_valid_q || resolved_valid_q || flank_busy;

  // ============================================================================
  // Analysis state update
  // ============================================================================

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
        work_q.uncorr     <= 1'b0;
        work_q.cand_valid <= '0;
      end

      if (return_take && !return_is_phantom && return_uncorr) begin
        work_q.uncorr <= 1'b1;
      end

      // ---------------------------------------------------------------- main peak
      if (mag_valid_q && (mag_lag_q <= 10'd7)) begin
        if ((mag_lag_q == 10'd0) || (mag_s_q > $signed(work_q.main))) begin
          work_q.main     <= mag_s_q;
          work_q.main_lag <= mag_lag_q[2:0];
        end
      end

      // The main peak's half-lag place is taken with the word after it,
      // again for each later and larger main peak.
      if (mag_valid_q && (mag_lag_q <= 10'd8) && (mag_lag_q == 10'(work_q.main_lag) + 10'd1)) begin
        work_q.half_main <= (work_q.main_lag == 3'd0) ? 2'b00 : peak_half;
      end

      if (mag_valid_q && (mag_lag_q == 10'd8)) begin
        work_q.thresh       <= $signed(work_q.main) >>> shift_q;
        work_q.main_fail    <= ($signed(work_q.main) <= 0);
        work_q.recent_valid <= '0;
        work_q.width_set    <= 1'b0;
      end

      // ---------------------------------------------------------------- neighbours
      if (mag_valid_q) begin
        work_q.prev_rising <= (mag_step_q > 0);
        work_q.prev_rise   <= mag_step_q;
        work_q.prev_s      <= mag_s_q;
      end

      // ---------------------------------------------------------------- sync trailing edge
      if (trail_found) begin
        work_q.width_set    <= 1'b1;
        work_q.width        <= trail_width;
        work_q.leftover_neg <= leftover[EST_W-1];
        work_q.leftover_big <= leftover_big;
      end

      // ---------------------------------------------------------------- recent peaks
      if (resolve_now) begin
        work_q.recent_valid <= {work_q.recent_valid[RECENT-2:0], 1'b1};
        work_q.recent_lag   <= {work_q.recent_lag[RECENT-2:0], remainder_lag_q};
        work_q.recent_rem   <= {work_q.recent_rem[RECENT-2:0], remainder_q};
      end

      // ---------------------------------------------------------------- candidates
      if (offer_valid) begin
        for (int i = 0; i < CANDIDATES; i++) begin
          if (cand_here[i]) begin
            work_q.cand_valid[i] <= 1'b1;
            work_q.cand_lag[i]   <= offer_lag;
            work_q.cand_neg[i]   <= offer_neg;
            work_q.cand_mag[i]   <= offer_mag;
          end
        end
        for (int i = 1; i < CANDIDATES; i++) begin
          if (!cand_above[i] && !cand_here[i]) begin
            work_q.cand_valid[i] <= work_q.cand_valid[i-1];
            work_q.cand_lag[i]   <= work_q.cand_lag[i-1];
            work_q.cand_neg[i]   <= work_q.cand_neg[i-1];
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

  function automatic place_t place_group(input logic [9:0] base, input logic used, input logic [9:0] delay);
    logic signed [11:0] offset;
    place_t             result;
    offset = $signed({2'b00, delay}) - $signed({2'b00, base});
    if (!used) begin
      result.reach = 1'b1;
      result.len   = 8'd255;
      result.tap   = 4'd0;
    end else begin
      result.reach = (offset >= 12'sd0) && (offset <= REACH_MAX);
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

  assign place_a = place_group(BASE_A, item_used_q[0], item_delay_q[0]);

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

  assign place_b = place_group(group_a_base_q, group_a_used_q[1], group_a_delay_q[0]);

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

  assign place_c = place_group(group_b_base_q, group_b_used_q[2], group_b_delay_q);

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
  logic [MAG_W-1:0]      divide_mag;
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
        divide_mag = work_q.cand_mag[i];
        divide_neg = work_q.cand_neg[i];
      end
    end
  end

  assign divide_start = (state_q == S_DIVIDE) && (divide_group_q != 2'd3) && !divide_wait_q && divide_needed;
  assign divide_end   = (state_q == S_DIVIDE) && (divide_group_q == 2'd3);

  gcr_divider #(
    .MAG_W (MAG_W)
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
      read_en_q      <= '0;
      read_addr_q    <= '0;
      phantom_q      <= 1'b0;
      done_q         <= '0;
      result_valid_q <= '0;
    end else begin
      phantom_q      <= 1'b0;
      done_q         <= '0;
      result_valid_q <= '0;
      case (state_q)
        S_IDLE: begin
          if (begin_service) begin
            channel_q                <= begin_channel;
            pass_q                   <= begin_pass;
            width_q                  <= begin_channel ? sel_w_1 : sel_w_0;
            shift_q                  <= begin_channel ? peak_shift_1 : peak_shift_0;
            grant_q[begin_channel]   <= 1'b1;
            read_en_q[begin_channel] <= 1'b1;
            read_addr_q              <= '0;
            state_q                  <= S_READ;
          end
        end
        S_READ: begin
          if (read_addr_q == 8'd255) begin
            read_en_q <= '0;
            phantom_q <= (pass_q == 2'd2);
            state_q   <= S_DRAIN;
          end else begin
            read_addr_q <= read_addr_q + 8'd1;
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
  assign res_coef_a_1 = res_coef_q[1][0];
  assign res_coef_b_1 = res_coef_q[1][1];
  assign res_coef_c_1 = res_coef_q[1][2];
  assign res_main_1   = res_main_q[1];

endmodule
