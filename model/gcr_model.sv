// ============================================================================
// gcr_model.sv : bit-exact reference model of the ghost canceller
// ============================================================================

package gcr_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int HOLD_LEN   = 1024;
  localparam int LAGS       = 768;
  localparam int LAG_MAX    = 4095;
  localparam int LINE_MIN   = 1024;
  localparam int LINE_MAX   = 4000;
  localparam int EST_OFFSET = 5;
  localparam int RECENT     = 2;
  localparam int CANDIDATES = 6;

  // peak analysis
  localparam int WINDOW_END     = 16;
  localparam int DARK_LAGS      = 9;
  localparam int TRIANGLE_REACH = 13;
  localparam int WIDTH_HALF_MIN = 72;
  localparam int WIDTH_HALF_MAX = 254;
  localparam int NEAR_SHIFT     = 4;

  // lag of a flywheel start, which comes four samples after the expected one
  localparam int FLYWHEEL_LAG = 4;

  // register offsets of a channel
  localparam int REG_CTRL           = 'h00;
  localparam int REG_SYNC_THRESH    = 'h01;
  localparam int REG_SYNC_TIP       = 'h02;
  localparam int REG_BLANK_END      = 'h03;
  localparam int REG_LMS_MU         = 'h04;
  localparam int REG_LINES_PER_PASS = 'h05;
  localparam int REG_VI_START       = 'h06;
  localparam int REG_VI_COUNT       = 'h07;
  localparam int REG_BROAD_MIN      = 'h08;
  localparam int REG_PEAK_SHIFT     = 'h09;
  localparam int REG_PLACE_LEN_A    = 'h0A;
  localparam int REG_PLACE_LEN_B    = 'h0B;
  localparam int REG_PLACE_LEN_C    = 'h0C;
  localparam int REG_PLACE_USE      = 'h0D;
  localparam int REG_PLACE_CMD      = 'h0E;
  localparam int REG_STATUS         = 'h10;
  localparam int REG_LINE_LEN       = 'h11;
  localparam int REG_SYNC_WIDTH     = 'h12;
  localparam int REG_ECC_CORR       = 'h13;
  localparam int REG_ECC_UNCORR     = 'h14;
  localparam int REG_EST_DONE       = 'h15;
  localparam int REG_EST_FAILED     = 'h16;
  localparam int REG_MAIN_PEAK      = 'h17;
  localparam int REG_SEL_LEN_A      = 'h18;
  localparam int REG_SEL_LEN_B      = 'h19;
  localparam int REG_SEL_LEN_C      = 'h1A;
  localparam int REG_SEL_USE        = 'h1B;
  localparam int REG_EST_RD_ADDR    = 'h1C;
  localparam int REG_EST_RD_LO      = 'h1D;
  localparam int REG_EST_RD_HI      = 'h1E;

  // global registers
  localparam int REG_ID              = 'h00;
  localparam int REG_CONFIG          = 'h01;
  localparam int REG_SCRATCH         = 'h02;
  localparam int REG_ECC_INJ_MASK_LO = 'h04;
  localparam int REG_ECC_INJ_MASK_HI = 'h05;
  localparam int REG_ECC_INJ_CTRL    = 'h06;

  localparam int CH_BASE_0    = 'h20;
  localparam int CH_BASE_1    = 'h40;
  localparam int COEF_BASE    = 'h80;
  localparam int ID_VALUE     = 'h6C67;
  localparam int MAP_REVISION = 2;

  // outcome of a decoded SRAM word
  localparam int ECC_CLEAN         = 0;
  localparam int ECC_CORRECTED     = 1;
  localparam int ECC_UNCORRECTABLE = 2;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic longint sat_bits(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int sgn(input longint value);
    if (value > 0)
      return 1;
    if (value < 0)
      return -1;
    return 0;
  endfunction

  // LMS regressor: the sign of an output sample outside the dead zone
  localparam int REGRESSOR_MIN = 512;

  function automatic int regressor_sign(input longint value);
    if (value >= REGRESSOR_MIN)
      return 1;
    if (value <= -REGRESSOR_MIN)
      return -1;
    return 0;
  endfunction

  // LMS error: the sign of an error beyond the input's rounding
  localparam int ERROR_MAX = 2;

  function automatic int error_sign(input longint value);
    if (value > ERROR_MAX)
      return 1;
    if (value < -ERROR_MAX)
      return -1;
    return 0;
  endfunction

  function automatic longint sext(input longint value, input int bits);
    longint field;
    field = value & ((longint'(1) <<< bits) - 1);
    if (field[bits - 1])
      field = field - (longint'(1) <<< bits);
    return field;
  endfunction

  function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint abs_long(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  // edge template of the correlator, tap k multiplies x(n - k)
  function automatic int edge_template(input int k);
    case (k)
      0:       return -8;
      1:       return -16;
      2:       return -24;
      3, 4, 5, 6, 7: return -31;
      13:      return 24;
      14:      return 16;
      15:      return 8;
      default: return 31;
    endcase
  endfunction

  // ==========================================================================
  // Error coding
  // ==========================================================================

  // Data bits s[0] to s[23] sit at the code positions that are not powers of
  // two, in ascending order (3, 5, 6, 7, 9 to 15, 17 to 29). Check bit c_j
  // covers the data bits whose position has bit j set.
  localparam logic [23:0] CHECK_MASK [5] = '{24'hAAAD5B, 24'h33366D, 24'hC3C78E,
                                             24'hFC07F0, 24'hFFF800};

  function automatic int data_index(input int position);
    int index;
    index = position - 1;
    for (int power = 1; power < 32; power = power * 2) begin
      if (position > power)
        index--;
    end
    return index;
  endfunction

  function automatic logic [4:0] check_bits(input logic [23:0] data);
    logic [4:0] check;
    for (int j = 0; j < 5; j++)
      check[j] = ^(data & CHECK_MASK[j]);
    return check;
  endfunction

  // SRAM word: data in 23:0, c0 to c5 in 29:24, zeros in 31:30
  function automatic logic [31:0] ecc_encode(input logic [23:0] data);
    logic [4:0] check;
    logic       overall;
    check   = check_bits(data);
    overall = ^{data, check};
    return {2'b00, overall, check, data};
  endfunction

  function automatic void ecc_decode(input  logic [31:0] word,
                                     output logic [23:0] data,
                                     output int          outcome);
    logic [4:0] syndrome;
    logic       parity;
    int         position;
    data     = word[23:0];
    syndrome = check_bits(word[23:0]) ^ word[28:24];
    parity   = ^word[29:0];
    outcome  = ECC_CLEAN;
    if (parity) begin
      if (syndrome > 29) begin
        outcome = ECC_UNCORRECTABLE;
      end else begin
        outcome  = ECC_CORRECTED;
        position = int'(syndrome);
        // a check bit in error leaves the data as read
        if ((position & (position - 1)) != 0)
          data[data_index(position)] = ~data[data_index(position)];
      end
    end else if (syndrome != 0) begin
      outcome = ECC_UNCORRECTABLE;
    end
  endfunction

  // ==========================================================================
  // Shared injection state
  // ==========================================================================

  class gcr_injection;
    bit         armed;
    int         channel;
    int         word;
    logic [29:0] mask;

    function new();
      armed   = 0;
      channel = 0;
      word    = 0;
      mask    = '0;
    endfunction
  endclass

  // ==========================================================================
  // Selector result
  // ==========================================================================

  class gcr_estimate #(int TAPS = 8);
    bit     success;
    longint main_peak;
    int     length [3];
    bit     used   [3];
    int     start  [3];
    int     tap    [3];
    int     coef   [3];
    bit     pair   [3];
    int     main_lag;
    int     ranked;
    int     rank_lag     [CANDIDATES];
    longint rank_u       [CANDIDATES];
    bit     rank_between [CANDIDATES];

    function new();
      success   = 0;
      main_peak = 0;
      main_lag  = 0;
      ranked    = 0;
      for (int g = 0; g < 3; g++) begin
        length[g] = 255;
        used[g]   = 0;
        start[g]  = 0;
        tap[g]    = 0;
        coef[g]   = 0;
        pair[g]   = 0;
      end
    endfunction
  endclass

  // ==========================================================================
  // One channel
  // ==========================================================================

  class gcr_channel_ref #(int TAPS = 8);

    typedef gcr_estimate #(TAPS) estimate_t;

    int           index;
    gcr_injection injection;

    // ------------------------------------------------------------ registers
    int ctrl;
    int sync_thresh;
    int sync_tip;
    int blank_end;
    int lms_mu;
    int lines_per_pass;
    int vi_start;
    int vi_count;
    int broad_min;
    int peak_shift;
    int place_len_req [3];
    int place_use_req;
    int est_rd_addr;
    int est_rd_hi;

    // ------------------------------------------------------------ status
    int     ecc_corr;
    int     ecc_uncorr;
    int     est_done;
    int     est_failed;
    int     main_peak;
    int     sel_len [3];
    int     sel_use;
    bit     last_failed;

    // ------------------------------------------------------------ step count
    int     count;

    // ------------------------------------------------------------ filter
    int     y_hist   [1024];
    int     x_hist   [16];
    int     acc      [4][TAPS];
    int     acc_hist [8][4][TAPS];
    int     len_hist [8][3];
    bit     use_hist [8][3];
    bit     held_hist[8][3];
    bit     win_hist [8];
    int     esign_hist[8];

    // ------------------------------------------------------------ placement
    int     cur_len [3];
    bit     cur_use [3];
    int     hold_start [3];
    int     hold_end   [3];
    bit     cmd_pending;
    int     cmd_len [3];
    bit     cmd_use [3];
    int     action  [3];
    int     action_value [3][TAPS];

    // ------------------------------------------------------------ detector
    int     lag;
    bit     low_prev;
    bit     locked;
    int     line_len;
    int     miss;
    bit     period_valid;
    int     period_prev;
    bit     run_active;
    int     run;
    bit     broad;
    int     vline;
    int     sync_width;
    int     line_w;
    bit     line_real;
    bit     line_eligible;
    bit     line_start;

    // ------------------------------------------------------------ estimator
    bit          running;
    int          line_index;
    int          n_latched;
    int          w_latched;
    int          scale;
    // dark region: an echo near the window, the seam of the sync trailing
    // edge's flank, and the threshold the chain's sums agree within
    bit          dark_near;
    int          dark_seam;
    int          dark_half_main;
    longint      dark_agree;
    bit          failing;
    bit          line_scheduled;
    logic [31:0] sram    [256];
    bit          written [256];
    longint      pass_sum [LAGS];
    bit          select_wait;
    int          apply_step;
    bit          est_cleared;
    estimate_t   result;

    localparam int ACTION_KEEP  = 0;
    localparam int ACTION_CLEAR = 1;
    localparam int ACTION_LOAD  = 2;

    function new(input int channel_index, input gcr_injection shared_injection);
      index     = channel_index;
      injection = shared_injection;
      reset();
    endfunction

    // ========================================================================
    // Reset
    // ========================================================================

    function void reset();
      ctrl           = 7;
      sync_thresh    = -128;
      sync_tip       = -1200;
      blank_end      = 256;
      lms_mu         = 16;
      lines_per_pass = 8;
      vi_start       = 2;
      vi_count       = 16;
      broad_min      = 512;
      peak_shift     = 4;
      place_use_req  = 0;
      est_rd_addr    = 0;
      est_rd_hi      = 0;
      ecc_corr       = 0;
      ecc_uncorr     = 0;
      est_done       = 0;
      est_failed     = 0;
      main_peak      = 0;
      sel_use        = 0;
      last_failed    = 0;
      count          = 0;
      for (int g = 0; g < 3; g++) begin
        place_len_req[g] = 255;
        sel_len[g]       = 255;
        cur_len[g]       = 255;
        cur_use[g]       = 0;
        cmd_len[g]       = 255;
        cmd_use[g]       = 0;
        hold_start[g]    = 0;
        hold_end[g]      = HOLD_LEN - 1;
        action[g]        = ACTION_KEEP;
      end
      cmd_pending = 0;

      foreach (y_hist[i])
        y_hist[i] = 0;
      foreach (x_hist[i])
        x_hist[i] = 0;
      for (int g = 0; g < 4; g++)
        for (int t = 0; t < TAPS; t++)
          acc[g][t] = 0;
      for (int h = 0; h < 8; h++) begin
        for (int g = 0; g < 4; g++)
          for (int t = 0; t < TAPS; t++)
            acc_hist[h][g][t] = 0;
        for (int g = 0; g < 3; g++) begin
          len_hist[h][g]  = 255;
          use_hist[h][g]  = 0;
          held_hist[h][g] = 1;
        end
        win_hist[h]   = 0;
        esign_hist[h] = 0;
      end

      lag                 = LAG_MAX;
      low_prev            = 0;
      locked              = 0;
      line_len            = 0;
      miss                = 0;
      period_valid        = 0;
      period_prev         = 0;
      run_active          = 0;
      run                 = 0;
      broad               = 0;
      vline               = 0;
      sync_width          = 0;
      line_w              = 0;
      line_real           = 0;
      line_eligible       = 0;
      line_start          = 0;

      running        = 0;
      line_index     = 0;
      n_latched      = 0;
      w_latched      = 0;
      failing        = 0;
      line_scheduled = 0;
      select_wait    = 0;
      apply_step     = -1;
      est_cleared    = 0;
      result         = new();
      foreach (sram[i]) begin
        sram[i]    = '0;
        written[i] = 0;
      end
      foreach (pass_sum[i])
        pass_sum[i] = 0;
    endfunction

    // ========================================================================
    // Helpers
    // ========================================================================

    function int y_at(input int i);
      if (i < 0)
        return 0;
      return y_hist[i & 1023];
    endfunction

    function void starts_of(input int length [3], output int start [3]);
      start[0] = TAPS + 2 + length[0];
      start[1] = start[0] + TAPS + length[1];
      start[2] = start[1] + TAPS + length[2];
    endfunction

    function bit held(input int g, input int step);
      return (step >= hold_start[g]) && (step <= hold_end[g]);
    endfunction

    // schedule position: 0 pass 0, 1 skip, 2 pass 1, 3 skip, 4 pass 2, 5 select
    function int stage_of(input int position, input int lines);
      if (position < lines)
        return 0;
      if (position == lines)
        return 1;
      if (position < 2 * lines + 1)
        return 2;
      if (position == 2 * lines + 1)
        return 3;
      if (position < 3 * lines + 2)
        return 4;
      return 5;
    endfunction

    function int stage_base(input int stage, input int lines);
      case (stage)
        0:       return 0;
        1:       return lines;
        2:       return lines + 1;
        3:       return 2 * lines + 1;
        4:       return 2 * lines + 2;
        default: return 3 * lines + 2;
      endcase
    endfunction

    function int status_pass();
      int stage;
      if (!running)
        return 0;
      stage = stage_of(line_index, n_latched);
      case (stage)
        0, 1:    return 0;
        2, 3:    return 1;
        4:       return 2;
        default: return 3;
      endcase
    endfunction

    // ========================================================================
    // Placement
    // ========================================================================

    // Records the accumulator action of each group and starts the holds. The
    // actions are applied after the step's LMS update, so they replace it.
    function void apply_placement(input int  length [3],
                                  input bit  used   [3],
                                  input bit  from_estimate,
                                  input int  tap    [3],
                                  input bit  pair   [3],
                                  input int  coef   [3],
                                  input int  step);
      int first_changed;
      int old_start [3];
      int new_start [3];
      starts_of(cur_len, old_start);
      starts_of(length, new_start);
      first_changed = 3;
      for (int g = 2; g >= 0; g--) begin
        if (length[g] != cur_len[g])
          first_changed = g;
      end
      for (int g = 0; g < 3; g++) begin
        if (!used[g]) begin
          action[g] = ACTION_CLEAR;
        end else if (from_estimate && (!cur_use[g] || new_start[g] != old_start[g])) begin
          action[g] = ACTION_LOAD;
          for (int t = 0; t < TAPS; t++)
            action_value[g][t] = (t == tap[g] || (pair[g] && t == tap[g] + 1)) ? coef[g] * 256 : 0;
        end
      end
      for (int g = first_changed; g < 3; g++) begin
        hold_start[g] = step;
        hold_end[g]   = step + HOLD_LEN - 1;
      end
      for (int g = 0; g < 3; g++) begin
        cur_len[g] = length[g];
        cur_use[g] = used[g];
      end
    endfunction

    // ========================================================================
    // Selector
    // ========================================================================

    // recent peak as a triangle: centre in half lags, height and slope
    typedef struct {
      int     centre;
      longint height;
      longint slope;
    } triangle_t;

    // the latest triangle placed in the recent list, for its falling side
    // in the dark region
    triangle_t side_peak;
    bit        side_valid;

    function bit assign_groups(input  int count_members,
                               input  int delay [3],
                               input  bit between [3],
                               input  int group [3],
                               output int start [3],
                               output bit used  [3],
                               output int tap   [3]);
      for (int g = 0; g < 3; g++) begin
        int dmin;
        int dmax;
        int member;
        if (g == 0) begin
          dmin = TAPS + 2;
          dmax = TAPS + 257;
        end else begin
          dmin = start[g - 1] + TAPS;
          dmax = start[g - 1] + TAPS + 255;
        end
        member = -1;
        for (int i = 0; i < count_members; i++) begin
          if (group[i] == g)
            member = i;
        end
        tap[g] = 0;
        if (member < 0) begin
          start[g] = dmax;
          used[g]  = 0;
        end else begin
          int d;
          int lo;
          int hi;
          d  = delay[member];
          lo = max_int(d - TAPS + 1 + between[member], dmin);
          hi = min_int(d, dmax);
          if (lo > hi)
            return 0;
          start[g] = min_int(max_int(d - 2, lo), hi);
          used[g]  = 1;
          tap[g]   = d - start[g];
        end
      end
      return 1;
    endfunction

    // ratio test: half-lag place of a peak from its magnitude and its
    // neighbours'
    function int half_lag(input longint left, input longint here, input longint right);
      if (here - left > 4 * (here - right))
        return 1;
      if (here - right > 4 * (here - left))
        return -1;
      return 0;
    endfunction

    // slope test: half-lag place of the main peak or the sync trailing edge
    // from its sides against the main peak's slope
    function int half_slope(input longint left, input longint right, input longint slope);
      if (2 * (right - left) > slope)
        return 1;
      if (2 * (left - right) > slope)
        return -1;
      return 0;
    endfunction

    // A peak moves by a lag only where its half-lag place and the main
    // peak's differ by a whole lag.
    function int peak_lag(input int lag, input int half, input int half_main);
      return lag + ((half - half_main) >>> 1);
    endfunction

    // Candidates stay ordered by falling |u|, ties by rising lag, whatever
    // the order in which they are offered.
    function void offer(ref int cand_lag [CANDIDATES], ref longint cand_u [CANDIDATES],
                        ref bit cand_between [CANDIDATES], ref int cand_count,
                        input int lag, input longint u, input bit between);
      int position;
      if (cand_count == CANDIDATES &&
          (abs_long(u) < abs_long(cand_u[CANDIDATES - 1]) ||
           (abs_long(u) == abs_long(cand_u[CANDIDATES - 1]) && lag >= cand_lag[CANDIDATES - 1])))
        return;
      if (cand_count < CANDIDATES)
        cand_count++;
      position = cand_count - 1;
      while (position > 0 &&
             (abs_long(cand_u[position - 1]) < abs_long(u) ||
              (abs_long(cand_u[position - 1]) == abs_long(u) && cand_lag[position - 1] > lag))) begin
        cand_lag[position]     = cand_lag[position - 1];
        cand_u[position]       = cand_u[position - 1];
        cand_between[position] = cand_between[position - 1];
        position--;
      end
      cand_lag[position]     = lag;
      cand_u[position]       = u;
      cand_between[position] = between;
    endfunction

    function longint sum_at(input longint sums [LAGS], input int lag);
      return (lag >= 0 && lag < LAGS) ? sums[lag] : 0;
    endfunction

    // falling edge at lag y of the dark region in half units, from the
    // trailing edges one, two and three widths later; agreed is set when two
    // or three places exist and every word at them lies within dark_agree of
    // 0; places is the number of places in pass 0
    function longint dark_base(ref longint sums [LAGS], input int y, input int width_halves, output bit agreed,
                               output int places);
      longint chain [3];
      longint total;
      longint low;
      longint high;
      int     found;
      int     half;
      bit     calm;
      total = 0;
      found = 0;
      calm  = 1;
      half  = 2 * y + width_halves;
      for (int j = 0; j < 3; j++) begin
        // both lags in pass 0
        if ((half + 1) / 2 > 255)
          break;
        calm &= abs_long(sums[half / 2]) <= dark_agree;
        if (half % 2 != 0)
          calm &= abs_long(sums[half / 2 + 1]) <= dark_agree;
        total -= (half % 2 == 0) ? 2 * sums[half / 2] : sums[half / 2] + sums[half / 2 + 1];
        chain[found] = total;
        found++;
        half += width_halves;
      end

      agreed = (found >= 2) && calm;
      places = found;
      if (found < 2)
        return (found == 0) ? 0 : chain[0];
      low  = (chain[0] < chain[1]) ? chain[0] : chain[1];
      high = (chain[0] < chain[1]) ? chain[1] : chain[0];
      if (found == 2)
        return chain[1];
      // median of three
      if (chain[2] < low)
        return low;
      if (chain[2] > high)
        return high;
      return chain[2];
    endfunction

    // predicted trailing edge of a recent peak at a lag
    function longint triangle(input triangle_t peak, input int lag, input int width_halves);
      int     distance;
      longint size;
      distance = 2 * lag - peak.centre - width_halves;
      if (distance < 0)
        distance = -distance;
      if (distance > TRIANGLE_REACH)
        return 0;
      size = abs_long(peak.height) - ((distance * peak.slope) >>> 1);
      if (size <= 0)
        return 0;
      return (sgn(peak.height) * size) <<< scale;
    endfunction

    // A candidate keeps min(|u| >> b, 65535), here scaled back by 2^b.
    function longint kept(input longint u);
      longint magnitude;
      magnitude = abs_long(u) >>> scale;
      if (magnitude > 65535)
        magnitude = 65535;
      return sgn(u) * (magnitude <<< scale);
    endfunction

    localparam int REGION_DARK   = 0;
    localparam int REGION_WINDOW = 1;
    localparam int REGION_OTHER  = 2;

    function int region_of(input int lag, input int main_lag, input int trail_lag, input int width_halves);
      int width;
      int odd;
      width = width_halves >>> 1;
      odd   = width_halves & 1;
      if (lag >= trail_lag - DARK_LAGS && lag <= width + odd - 1)
        return REGION_DARK;
      if (lag >= width + odd && lag <= width + main_lag + WINDOW_END)
        return REGION_WINDOW;
      return REGION_OTHER;
    endfunction

    // Analysis value of a lag. Values are formed in ascending lag order, one
    // lag ahead of the peak search, so value[lag - 1] is already known.
    function longint form_value(ref longint    sums   [LAGS],
                                ref longint    value  [LAGS],
                                ref triangle_t recent [RECENT],
                                input int      recent_count,
                                input int      lag,
                                input int      main_lag,
                                input int      trail_lag,
                                input int      width_halves);
      int     width;
      int     odd;
      longint total;
      width = width_halves >>> 1;
      odd   = width_halves & 1;

      // dark region
      if (region_of(lag, main_lag, trail_lag, width_halves) == REGION_DARK) begin
        int     y;
        int     places;
        longint base;
        bit     agreed;
        y    = lag + width;
        base = dark_base(sums, y, width_halves, agreed, places);
        // No echo near the window and no agreeing chain: the latest
        // triangle's falling side where it reaches, else the words before
        // the seam and 0 from it on.
        if (!dark_near && !agreed) begin
          if (side_valid && (2 * lag - side_peak.centre <= TRIANGLE_REACH) && (2 * lag - side_peak.centre >= -TRIANGLE_REACH))
            return triangle(side_peak, lag, 0);
          return (lag >= dark_seam) ? 0 : sums[lag];
        end
        // An echo near the window and no chain place in pass 0: the sync
        // trailing edge's flank is the main peak's side, mirrored.
        if (places == 0) begin
          int mirror;
          mirror = 4 * main_lag + 2 * dark_half_main + width_halves - 2 * lag;
          if (mirror % 2 == 0)
            return sat_bits(sums[lag] + sums[mirror / 2], 24);
          return sat_bits(sums[lag] + ((sums[mirror / 2] + sums[mirror / 2 + 1]) >>> 1), 24);
        end
        if (odd == 0)
          return sat_bits((base >>> 1) - sums[y], 24);
        return sat_bits(base - 2 * sums[y] - value[lag - 1], 24);
      end

      // main window
      if (region_of(lag, main_lag, trail_lag, width_halves) == REGION_WINDOW) begin
        if (odd == 0)
          return sat_bits(sums[lag] + sums[lag - width], 24);
        return sat_bits(sums[lag] + ((sums[lag - width] + sums[lag - width - 1]) >>> 1), 24);
      end

      // elsewhere
      total = sum_at(sums, lag);
      for (int i = 0; i < recent_count; i++)
        total += triangle(recent[i], lag, width_halves);
      return sat_bits(total, 24);
    endfunction

    function estimate_t analyse(input longint sums [LAGS]);
      estimate_t outcome;
      int        main_lag;
      longint    main_value;
      longint    main_slope;
      longint    threshold;
      int        half_main;
      int        trail_lag;
      int        width_halves;
      int        first;
      longint    value [LAGS];
      triangle_t recent [RECENT];
      int        recent_count;
      bit        mark_valid;
      int        mark;
      int        cand_lag     [CANDIDATES];
      longint    cand_u       [CANDIDATES];
      bit        cand_between [CANDIDATES];
      int        cand_count;
      longint    best_sum;
      int        best_mask;
      int        best_start [3];
      bit        best_used  [3];
      bit        best_pair  [3];
      int        best_tap   [3];
      longint    best_u     [3];

      outcome = new();

      // main peak
      main_lag   = 0;
      main_value = sums[0];
      for (int l = 1; l < 8; l++) begin
        if (sums[l] > main_value) begin
          main_lag   = l;
          main_value = sums[l];
        end
      end
      outcome.main_peak = main_value;
      outcome.main_lag  = main_lag;
      // A larger word after lag 7 puts the main peak beyond the lags searched.
      if (main_value <= 0 || sums[main_lag + 1] > main_value) begin
        outcome.success = 0;
        return outcome;
      end
      threshold = main_value >>> peak_shift;
      scale     = 0;
      while ((main_value >>> (16 + scale)) != 0)
        scale++;

      half_main = 0;
      if (main_lag == 0) begin
        main_slope = main_value - abs_long(sums[1]);
      end else begin
        longint side;
        side = abs_long(sums[main_lag - 1]);
        if (abs_long(sums[main_lag + 1]) < side)
          side = abs_long(sums[main_lag + 1]);
        main_slope = main_value - side;
        half_main  = half_slope(abs_long(sums[main_lag - 1]), abs_long(sums[main_lag + 1]), main_slope);
      end

      // sync trailing edge
      trail_lag = -1;
      for (int l = max_int(main_lag + w_latched - 8, main_lag + 3); l <= main_lag + w_latched + 8; l++) begin
        longint here;
        here = abs_long(sums[l]);
        if (sums[l] < 0 && here > abs_long(sums[l - 1]) && here >= abs_long(sum_at(sums, l + 1)) &&
            2 * here >= main_value) begin
          trail_lag = l;
          break;
        end
      end
      if (trail_lag < 0) begin
        outcome.success = 0;
        return outcome;
      end
      // With the main peak at lag 0 its half-lag place is unknown, and the
      // width is taken in whole lags.
      width_halves = 2 * (trail_lag - main_lag) - half_main;
      if (main_lag > 0)
        width_halves += half_slope(abs_long(sums[trail_lag - 1]), abs_long(sums[trail_lag + 1]), main_slope);
      if (width_halves < WIDTH_HALF_MIN || width_halves > WIDTH_HALF_MAX) begin
        outcome.success = 0;
        return outcome;
      end

      // dark region: the main window's first value, and the seam, the first
      // lag of the run of falling words that ends at the sync trailing edge
      // with a word at or below -(TH >>> 1)
      begin
        int     width;
        int     odd;
        longint first_value;
        width = width_halves >>> 1;
        odd   = width_halves & 1;
        first_value = (odd == 0) ? sums[width] + sums[0] : sums[width + 1] + ((sums[1] + sums[0]) >>> 1);
        dark_near  = abs_long(first_value) >= (threshold >>> NEAR_SHIFT);
        dark_half_main = half_main;
        dark_agree = threshold >>> 1;
        dark_seam  = -1;
        for (int l = 9; l <= trail_lag; l++) begin
          if (sums[l] >= sums[l - 1])
            dark_seam = -1;
          else if (dark_seam < 0 && sums[l] <= -(threshold >>> 1))
            dark_seam = l;
        end
      end

      // analysis values, peaks and candidates
      recent_count = 0;
      side_valid   = 0;
      mark_valid   = 0;
      mark         = 0;
      cand_count   = 0;
      first        = max_int(main_lag + 3, 8);
      value[first - 1] = form_value(sums, value, recent, recent_count, first - 1, main_lag, trail_lag, width_halves);
      value[first]     = form_value(sums, value, recent, recent_count, first, main_lag, trail_lag, width_halves);
      for (int l = first; l < LAGS; l++) begin
        longint here;
        longint left;
        longint right;
        longint u;
        longint slope;
        int     half;
        int     lag;

        right = 0;
        if (l + 1 < LAGS) begin
          value[l + 1] = form_value(sums, value, recent, recent_count, l + 1, main_lag, trail_lag, width_halves);
          right        = abs_long(value[l + 1]);
        end
        here = abs_long(value[l]);
        left = abs_long(value[l - 1]);
        if (!(here > left && here >= right && here >= threshold))
          continue;
        u    = value[l];
        half = half_lag(left, here, right);
        lag  = peak_lag(l, half, half_main);
        if (lag < main_lag + 10)
          continue;

        // A peak within a lag and a half of the trailing edge of a resolved
        // peak that found no place in the recent list is that trailing edge.
        if (mark_valid && abs_long(2 * l - mark) <= 3) begin
          mark_valid = 0;
          continue;
        end

        // A peak off a triangle's centre and of its sign can be what a rounder
        // edge leaves, where the word holds less than the triangles remove, so
        // it resolves only where the word has the triangles' sign too.
        if (region_of(l, main_lag, trail_lag, width_halves) == REGION_OTHER) begin
          longint covered;
          bit     off_centre;
          covered    = 0;
          off_centre = 0;
          for (int i = 0; i < recent_count; i++) begin
            int distance;
            distance = 2 * l - recent[i].centre - width_halves;
            if (distance < 0)
              distance = -distance;
            if (distance <= TRIANGLE_REACH) begin
              covered += triangle(recent[i], l, width_halves);
              if (distance > 2)
                off_centre = 1;
            end
          end
          if (off_centre && sgn(covered) == sgn(sums[l] + covered) && abs_long(sums[l] + covered) <= abs_long(covered))
            continue;
        end

        // recent list: a triangle whose reach ended before l gives up its
        // place, and with no place free the peak leaves no triangle
        if (half == 1)
          slope = here - left;
        else if (half == -1)
          slope = here - right;
        else
          slope = (here - left > here - right) ? here - left : here - right;
        begin
          int kept;
          kept = 0;
          for (int i = 0; i < recent_count; i++) begin
            if (recent[i].centre + width_halves + TRIANGLE_REACH >= 2 * l) begin
              recent[kept] = recent[i];
              kept++;
            end
          end
          recent_count = kept;
        end
        if (recent_count < RECENT) begin
          recent[recent_count].centre = 2 * l + half;
          recent[recent_count].height = sat_bits(((half == 0) ? u : sat_bits(u + sgn(u) * (slope >>> 1), 24)) >>> scale, 16);
          recent[recent_count].slope  = ((slope >>> scale) > 65535) ? 65535 : (slope >>> scale);
          // the latest triangle, whose falling side the dark region takes
          side_peak  = recent[recent_count];
          side_valid = 1;
          recent_count++;
        end else begin
          // no place: the peak's trailing edge, c2 + Wc2, is marked
          mark       = 2 * l + half + width_halves;
          mark_valid = 1;
        end

        offer(cand_lag, cand_u, cand_between, cand_count, lag, kept(u), (half - half_main) & 1);
      end

      // main peak's flank, against the sync trailing edge's left flank
      if (TAPS <= 7) begin
        longint flank [11];
        for (int k = TAPS + 1; k <= 10; k++) begin
          int     half;
          longint trail_flank;
          half        = 2 * main_lag + 2 * half_main - 2 * k + width_halves;
          trail_flank = sums[half / 2] - value[half / 2];
          if (half % 2 != 0)
            trail_flank = (trail_flank + sums[half / 2 + 1] - value[half / 2 + 1]) >>> 1;
          flank[k] = sat_bits(sum_at(sums, main_lag + k) + trail_flank, 24);
        end
        for (int k = TAPS + 2; k <= 9; k++) begin
          if (abs_long(flank[k]) > abs_long(flank[k - 1]) && abs_long(flank[k]) >= abs_long(flank[k + 1]) &&
              abs_long(flank[k]) >= threshold) begin
            int half;
            half = half_lag(abs_long(flank[k - 1]), abs_long(flank[k]), abs_long(flank[k + 1]));
            offer(cand_lag, cand_u, cand_between, cand_count, peak_lag(main_lag + k, half, half_main),
                  kept(flank[k]), (half - half_main) & 1);
          end
        end
      end

      outcome.ranked = cand_count;
      for (int i = 0; i < cand_count; i++) begin
        outcome.rank_lag[i]     = cand_lag[i];
        outcome.rank_u[i]       = cand_u[i];
        outcome.rank_between[i] = cand_between[i];
      end

      // set search
      best_sum  = -1;
      best_mask = 0;
      for (int mask = 1; mask < (1 << cand_count); mask++) begin
        int     members;
        int     delay [3];
        longint u_of  [3];
        bit     bt_of [3];
        longint total;
        int     group [3];
        int     start [3];
        bit     used  [3];
        int     tap   [3];
        bit     found;
        members = $countones(mask);
        if (members > 3)
          continue;

        // members sorted by delay
        members = 0;
        total   = 0;
        for (int i = 0; i < cand_count; i++) begin
          if (mask[i]) begin
            delay[members] = cand_lag[i] - main_lag;
            u_of[members]  = cand_u[i];
            bt_of[members] = cand_between[i];
            total += abs_long(cand_u[i]);
            members++;
          end
        end
        for (int i = 0; i < members; i++) begin
          for (int j = i + 1; j < members; j++) begin
            if (delay[j] < delay[i]) begin
              int     swap_delay;
              longint swap_u;
              bit     swap_bt;
              swap_delay = delay[i];
              delay[i]   = delay[j];
              delay[j]   = swap_delay;
              swap_u     = u_of[i];
              u_of[i]    = u_of[j];
              u_of[j]    = swap_u;
              swap_bt    = bt_of[i];
              bt_of[i]   = bt_of[j];
              bt_of[j]   = swap_bt;
            end
          end
        end

        // assignments in their fixed order
        found = 0;
        if (members == 3) begin
          group = '{0, 1, 2};
          found = assign_groups(3, delay, bt_of, group, start, used, tap);
        end else if (members == 2) begin
          group = '{0, 1, 0};
          found = assign_groups(2, delay, bt_of, group, start, used, tap);
          if (!found) begin
            group = '{0, 2, 0};
            found = assign_groups(2, delay, bt_of, group, start, used, tap);
          end
          if (!found) begin
            group = '{1, 2, 0};
            found = assign_groups(2, delay, bt_of, group, start, used, tap);
          end
        end else begin
          for (int g = 0; g < 3 && !found; g++) begin
            group = '{g, 0, 0};
            found = assign_groups(1, delay, bt_of, group, start, used, tap);
          end
        end
        if (found && total > best_sum) begin
          best_sum  = total;
          best_mask = mask;
          for (int g = 0; g < 3; g++) begin
            best_start[g] = start[g];
            best_used[g]  = used[g];
            best_tap[g]   = tap[g];
            best_u[g]     = 0;
            best_pair[g]  = 0;
            for (int i = 0; i < members; i++) begin
              if (group[i] == g) begin
                best_u[g]    = u_of[i];
                best_pair[g] = bt_of[i];
              end
            end
          end
        end
      end

      // lengths and starting coefficients
      outcome.success = 1;
      if (best_mask == 0) begin
        for (int g = 0; g < 3; g++) begin
          outcome.length[g] = 255;
          outcome.used[g]   = 0;
        end
      end else begin
        outcome.length[0] = best_start[0] - TAPS - 2;
        outcome.length[1] = best_start[1] - best_start[0] - TAPS;
        outcome.length[2] = best_start[2] - best_start[1] - TAPS;
        for (int g = 0; g < 3; g++) begin
          outcome.used[g]  = best_used[g];
          outcome.start[g] = best_start[g];
          outcome.tap[g]   = best_tap[g];
          outcome.pair[g]  = best_used[g] && best_pair[g];
          // a peak between two lags starts both taps with half its value
          if (best_used[g]) begin
            longint magnitude;
            magnitude = ((abs_long(best_u[g]) >>> best_pair[g]) * 4096 + main_value) / (2 * main_value);
            if (magnitude > 2047)
              magnitude = 2047;
            outcome.coef[g] = sgn(best_u[g]) * int'(magnitude);
          end
        end
      end
      return outcome;
    endfunction

    // ========================================================================
    // Estimator SRAM
    // ========================================================================

    function void count_ecc(input int outcome);
      if (outcome == ECC_CORRECTED && ecc_corr < 65535)
        ecc_corr++;
      if (outcome == ECC_UNCORRECTABLE && ecc_uncorr < 65535)
        ecc_uncorr++;
      if (outcome == ECC_UNCORRECTABLE)
        failing = 1;
    endfunction

    function void sram_write(input int word, input logic [31:0] value);
      logic [31:0] stored;
      stored = value;
      if (injection.armed && injection.channel == index && injection.word == word) begin
        stored[29:0]   = stored[29:0] ^ injection.mask;
        injection.armed = 0;
      end
      sram[word]    = stored;
      written[word] = 1;
    endfunction

    function void read_pass(input int pass);
      for (int word = 0; word < 256; word++) begin
        logic [23:0] data;
        int          outcome;
        ecc_decode(sram[word], data, outcome);
        count_ecc(outcome);
        pass_sum[256 * pass + word] = sext(longint'(data), 24);
      end
    endfunction

    // ========================================================================
    // Sync detector
    // ========================================================================

    function void end_run();
      run_active = 0;
      if (run >= broad_min)
        broad = 1;
      else
        sync_width = min_int(run, 255);
    endfunction

    function void detect(input int x);
      bit low;
      bit fall;
      int period;
      bit real_start;
      low        = (x < sync_thresh);
      fall       = low && !low_prev;
      period     = min_int(lag + 1, LAG_MAX);
      line_start = 0;
      real_start = 0;
      if (!locked) begin
        if (fall && period >= LINE_MIN) begin
          line_start = 1;
          real_start = 1;
        end
      end else begin
        if (fall && period >= line_len - 4) begin
          line_start = 1;
          real_start = 1;
        end else if (period == line_len + 4) begin
          line_start = 1;
        end
      end

      if (line_start) begin
        bit begins_real;
        begins_real = 0;
        if (real_start && !locked) begin
          if (period_valid && (period - period_prev <= 4) && (period_prev - period <= 4) &&
              period >= LINE_MIN && period <= LINE_MAX &&
              period_prev >= LINE_MIN && period_prev <= LINE_MAX) begin
            locked   = 1;
            line_len = period;
            miss     = 0;
          end
          period_prev  = period;
          period_valid = 1;
        end else if (real_start) begin
          line_len    = min_int(max_int(period, LINE_MIN), LINE_MAX);
          miss        = 0;
          begins_real = 1;
        end else begin
          miss++;
          if (miss == 8) begin
            locked       = 0;
            miss         = 0;
            period_valid = 0;
          end
        end

        // A run still going ends here, before vline and W of the new line
        // are set from it.
        if (run_active)
          end_run();
        lag           = real_start ? 0 : FLYWHEEL_LAG;
        vline         = broad ? 0 : min_int(vline + 1, 255);
        broad         = 0;
        line_w        = sync_width;
        run_active    = real_start;
        if (real_start)
          run = 1;
        line_real     = begins_real;
        line_eligible = line_real && vline >= 1 && vline >= vi_start && vline < vi_start + vi_count;
      end else begin
        lag = period;
        if (run_active) begin
          if (low)
            run = min_int(run + 1, LAG_MAX);
          else
            end_run();
        end
      end
      low_prev = low;
    endfunction

    // ========================================================================
    // Estimator schedule and accumulate
    // ========================================================================

    function void abandon();
      running        = 0;
      line_index     = 0;
      failing        = 0;
      line_scheduled = 0;
      select_wait    = 0;
      apply_step     = -1;
    endfunction

    function void estimate_step(input int step);
      int stage;
      if (!locked) begin
        if (running || select_wait || apply_step >= 0)
          abandon();
      end

      if (line_start) begin
        line_scheduled = 0;
        if (select_wait) begin
          apply_step  = step + 1;
          select_wait = 0;
        end
        if (running && stage_of(line_index, n_latched) == 5 && !line_eligible)
          running = 0;
        if (line_eligible && ctrl[0] && locked) begin
          if (!running || line_index + 1 >= 3 * n_latched + 3) begin
            running    = 1;
            line_index = 0;
            n_latched  = lines_per_pass;
            w_latched  = line_w;
            failing    = 0;
          end else begin
            line_index++;
          end
          line_scheduled = 1;
          stage = stage_of(line_index, n_latched);
          if (stage == 1)
            read_pass(0);
          if (stage == 3)
            read_pass(1);
          if (stage == 5) begin
            read_pass(2);
            result = analyse(pass_sum);
            if (failing)
              result.success = 0;
            select_wait = 1;
          end
        end
      end

      // accumulate
      if (running && line_scheduled) begin
        int pass;
        int lag_index;
        stage = stage_of(line_index, n_latched);
        if (stage == 0 || stage == 2 || stage == 4) begin
          pass      = stage / 2;
          lag_index = lag - EST_OFFSET;
          if (lag_index >= 256 * pass && lag_index < 256 * pass + 256) begin
            int     word;
            longint r;
            word = lag_index - 256 * pass;
            r    = 0;
            for (int k = 0; k < 16; k++)
              r += edge_template(k) * x_hist[(step - k) & 15];
            if (line_index == stage_base(stage, n_latched)) begin
              sram_write(word, ecc_encode(24'(r)));
            end else begin
              logic [23:0] data;
              int          outcome;
              longint      total;
              ecc_decode(sram[word], data, outcome);
              count_ecc(outcome);
              total = sat_bits(sext(longint'(data), 24) + r, 24);
              sram_write(word, ecc_encode(24'(total)));
            end
          end
        end
      end
    endfunction

    // ========================================================================
    // One sample
    // ========================================================================

    function int step(input int x);
      int     n;
      longint sum;
      int     y;
      int     v;
      int     h;
      int     start [3];
      bit     in_sync;
      bit     in_blank;

      n = count;
      x_hist[n & 15] = x;

      // feedback filter
      sum = longint'(x) * 8192;
      for (int t = 0; t < TAPS; t++) begin
        int age;
        int c;
        age = (t == 0) ? 1 : (t == 1) ? 2 : 3;
        c   = acc_hist[(n - age) & 7][0][t] >>> 8;
        sum -= longint'(c) * y_at(n - 2 - t);
      end
      h = (n - 7) & 7;
      starts_of(len_hist[h], start);
      for (int g = 0; g < 3; g++) begin
        if (use_hist[h][g] && !held_hist[h][g]) begin
          for (int t = 0; t < TAPS; t++) begin
            int c;
            c = acc_hist[h][g + 1][t] >>> 8;
            sum -= longint'(c) * y_at(n - start[g] - t);
          end
        end
      end
      y = int'(sat_bits((sum + 1024) >>> 11, 12));
      y_hist[n & 1023] = y;
      v = int'(sat_bits((y + 2) >>> 2, 10));

      // line timing and LMS window of this sample
      detect(x);
      in_sync  = locked && line_real && lag >= 4 && lag < line_w - 4;

      // A run still counting at W + 4 or later exceeds W + 3, so the test
      // of run leaves blanking only to lines with a short initial run.
      in_blank = locked && line_real && lag >= line_w + 4 && lag < blank_end && run < line_w + 4;
      win_hist[n & 7]   = in_sync || in_blank;
      esign_hist[n & 7] = error_sign(y - (in_sync ? sync_tip : 0));

      // A clear of EST_EN since the last step abandons the estimate ahead of
      // the placements, so that it also cancels a result due at this step.
      if (!ctrl[0] || est_cleared) begin
        if (running || select_wait || apply_step >= 0)
          abandon();
      end
      est_cleared = 0;

      // placements taking effect at this step
      for (int g = 0; g < 3; g++)
        action[g] = ACTION_KEEP;
      if (cmd_pending) begin
        int no_tap  [3];
        bit no_pair [3];
        int no_coef [3];
        no_tap  = '{0, 0, 0};
        no_pair = '{0, 0, 0};
        no_coef = '{0, 0, 0};
        apply_placement(cmd_len, cmd_use, 0, no_tap, no_pair, no_coef, n);
        cmd_pending = 0;
      end
      if (apply_step == n) begin
        apply_step = -1;
        if (result.success) begin
          if (est_done < 65535)
            est_done++;
          last_failed = 0;
          main_peak   = int'((result.main_peak >>> 8) & 'hFFFF);
          sel_use     = 0;
          for (int g = 0; g < 3; g++) begin
            sel_len[g] = result.length[g];
            if (result.used[g])
              sel_use |= (1 << g);
          end
          if (ctrl[2])
            apply_placement(result.length, result.used, 1, result.tap, result.pair, result.coef, n);
        end else begin
          if (est_failed < 65535)
            est_failed++;
          last_failed = 1;
        end
      end

      // LMS update
      if (ctrl[1]) begin
        int m;
        m = n - 3;
        if (m >= 0 && win_hist[m & 7] && esign_hist[m & 7] != 0) begin
          for (int t = 0; t < TAPS; t++) begin
            int r;
            r = regressor_sign(y_at(m - 2 - t));
            acc[0][t] = int'(sat_bits(longint'(acc[0][t]) + lms_mu * esign_hist[m & 7] * r, 20));
          end
        end
        m = n - 6;
        if (m >= 0 && win_hist[m & 7] && esign_hist[m & 7] != 0) begin
          starts_of(cur_len, start);
          for (int g = 0; g < 3; g++) begin
            if (cur_use[g] && !held(g, n)) begin
              for (int t = 0; t < TAPS; t++) begin
                int r;
                r = regressor_sign(y_at(m - start[g] - t));
                acc[g + 1][t] = int'(sat_bits(longint'(acc[g + 1][t]) + lms_mu * esign_hist[m & 7] * r, 20));
              end
            end
          end
        end
      end

      // clears and loads replace this step's update
      for (int g = 0; g < 3; g++) begin
        if (action[g] == ACTION_CLEAR) begin
          for (int t = 0; t < TAPS; t++)
            acc[g + 1][t] = 0;
        end else if (action[g] == ACTION_LOAD) begin
          for (int t = 0; t < TAPS; t++)
            acc[g + 1][t] = action_value[g][t];
        end
      end

      // estimator
      estimate_step(n);

      // state of this step
      for (int g = 0; g < 4; g++)
        for (int t = 0; t < TAPS; t++)
          acc_hist[n & 7][g][t] = acc[g][t];
      for (int g = 0; g < 3; g++) begin
        len_hist[n & 7][g]  = cur_len[g];
        use_hist[n & 7][g]  = cur_use[g];
        held_hist[n & 7][g] = held(g, n);
      end

      count++;
      return v;
    endfunction

    // ========================================================================
    // Register port
    // ========================================================================

    function int hold_bits();
      int bits;
      bits = 0;
      if (count == 0)
        return 0;
      for (int g = 0; g < 3; g++) begin
        if (held(g, count - 1))
          bits |= (1 << g);
      end
      return bits;
    endfunction

    function int read(input int offset);
      case (offset)
        REG_CTRL:           return ctrl;
        REG_SYNC_THRESH:    return sync_thresh & 'hFFFF;
        REG_SYNC_TIP:       return sync_tip & 'hFFFF;
        REG_BLANK_END:      return blank_end;
        REG_LMS_MU:         return lms_mu;
        REG_LINES_PER_PASS: return lines_per_pass;
        REG_VI_START:       return vi_start;
        REG_VI_COUNT:       return vi_count;
        REG_BROAD_MIN:      return broad_min;
        REG_PEAK_SHIFT:     return peak_shift;
        REG_PLACE_LEN_A:    return cur_len[0];
        REG_PLACE_LEN_B:    return cur_len[1];
        REG_PLACE_LEN_C:    return cur_len[2];
        REG_PLACE_USE:      return int'(cur_use[0]) | (int'(cur_use[1]) << 1) | (int'(cur_use[2]) << 2);
        REG_STATUS:         return int'(locked) | (int'(running) << 1) | (status_pass() << 2) |
                                   (int'(last_failed) << 4) | (hold_bits() << 5);
        REG_LINE_LEN:       return line_len & 'hFFF;
        REG_SYNC_WIDTH:     return sync_width;
        REG_ECC_CORR:       return ecc_corr;
        REG_ECC_UNCORR:     return ecc_uncorr;
        REG_EST_DONE:       return est_done;
        REG_EST_FAILED:     return est_failed;
        REG_MAIN_PEAK:      return main_peak;
        REG_SEL_LEN_A:      return sel_len[0];
        REG_SEL_LEN_B:      return sel_len[1];
        REG_SEL_LEN_C:      return sel_len[2];
        REG_SEL_USE:        return sel_use;
        REG_EST_RD_ADDR:    return est_rd_addr;
        REG_EST_RD_LO: begin
          est_rd_hi = int'(sram[est_rd_addr][31:16]);
          return int'(sram[est_rd_addr][15:0]);
        end
        REG_EST_RD_HI:      return est_rd_hi;
        default:            return 0;
      endcase
    endfunction

    // A clear that shares its core cycle with a count is given before the
    // step of that count, which leaves the counter at 1.
    function void write(input int offset, input int data);
      case (offset)
        REG_CTRL: begin
          ctrl = data & 7;
          if (!ctrl[0])
            est_cleared = 1;
        end
        REG_SYNC_THRESH:    sync_thresh    = int'(sext(data, 10));
        REG_SYNC_TIP:       sync_tip       = int'(sext(data, 12));
        REG_BLANK_END:      blank_end      = data & 'hFFF;
        REG_LMS_MU:         lms_mu         = data & 'hFF;
        REG_LINES_PER_PASS: lines_per_pass = min_int(max_int(data & 'hFFFF, 2), 32);
        REG_VI_START:       vi_start       = ((data & 'hFF) == 0) ? 1 : (data & 'hFF);
        REG_VI_COUNT:       vi_count       = data & 'hFF;
        REG_BROAD_MIN:      broad_min      = data & 'hFFF;
        REG_PEAK_SHIFT:     peak_shift     = data & 'hF;
        REG_PLACE_LEN_A:    place_len_req[0] = data & 'hFF;
        REG_PLACE_LEN_B:    place_len_req[1] = data & 'hFF;
        REG_PLACE_LEN_C:    place_len_req[2] = data & 'hFF;
        REG_PLACE_USE:      place_use_req  = data & 7;
        REG_PLACE_CMD: begin
          cmd_pending = 1;
          for (int g = 0; g < 3; g++) begin
            cmd_len[g] = place_len_req[g];
            cmd_use[g] = place_use_req[g];
          end
        end
        REG_EST_RD_ADDR:    est_rd_addr    = data & 'hFF;
        REG_ECC_CORR:       ecc_corr       = 0;
        REG_ECC_UNCORR:     ecc_uncorr     = 0;
        default: ;
      endcase
    endfunction

    function int read_coef(input int group, input int tap);
      if (tap >= TAPS)
        return 0;
      return (acc[group][tap] >>> 8) & 'hFFFF;
    endfunction

    // A host write replaces the accumulator after the last step before it.
    function void write_coef(input int group, input int tap, input int data);
      int value;
      if (tap >= TAPS)
        return;
      value = int'(sext(data, 12)) * 256;
      acc[group][tap] = value;
      acc_hist[(count - 1) & 7][group][tap] = value;
    endfunction

    // ========================================================================
    // Views for the testbench
    // ========================================================================

    function int coefficient(input int group, input int tap);
      return acc[group][tap] >>> 8;
    endfunction

    function int group_start(input int group);
      int start [3];
      starts_of(cur_len, start);
      return start[group];
    endfunction

    function int schedule_stage();
      if (!running)
        return -1;
      return stage_of(line_index, n_latched);
    endfunction

    function int line_in_stage();
      int stage;
      stage = stage_of(line_index, n_latched);
      return line_index - stage_base(stage, n_latched);
    endfunction

  endclass

  // ==========================================================================
  // Whole block
  // ==========================================================================

  class gcr_model #(int TAPS = 8);

    typedef gcr_channel_ref #(TAPS) channel_t;

    gcr_injection injection;
    channel_t     channel [2];
    int           scratch;

    function new();
      injection  = new();
      channel[0] = new(0, injection);
      channel[1] = new(1, injection);
      scratch    = 0;
    endfunction

    function void reset();
      injection.armed   = 0;
      injection.channel = 0;
      injection.word    = 0;
      injection.mask    = '0;
      scratch           = 0;
      channel[0].reset();
      channel[1].reset();
    endfunction

    function void step(input  int x0,
                       input  int x1,
                       output int v0,
                       output int v1);
      v0 = channel[0].step(x0);
      v1 = channel[1].step(x1);
    endfunction

    function int samples();
      return channel[0].count;
    endfunction

    function int read(input int address);
      address = address & 'hFF;
      if (address >= COEF_BASE)
        return channel[(address >> 6) & 1].read_coef((address >> 4) & 3, address & 'hF);
      if (address >= CH_BASE_1 && address < CH_BASE_1 + 'h20)
        return channel[1].read(address - CH_BASE_1);
      if (address >= CH_BASE_0 && address < CH_BASE_0 + 'h20)
        return channel[0].read(address - CH_BASE_0);
      case (address)
        REG_ID:              return ID_VALUE;
        REG_CONFIG:          return (MAP_REVISION << 8) + TAPS;
        REG_SCRATCH:         return scratch;
        REG_ECC_INJ_MASK_LO: return int'(injection.mask[15:0]);
        REG_ECC_INJ_MASK_HI: return int'(injection.mask[29:16]);
        REG_ECC_INJ_CTRL:    return (int'(injection.armed) << 15) | (injection.channel << 8) | injection.word;
        default:             return 0;
      endcase
    endfunction

    function void write(input int address, input int data);
      address = address & 'hFF;
      data    = data & 'hFFFF;
      if (address >= COEF_BASE) begin
        channel[(address >> 6) & 1].write_coef((address >> 4) & 3, address & 'hF, data);
        return;
      end
      if (address >= CH_BASE_1 && address < CH_BASE_1 + 'h20) begin
        channel[1].write(address - CH_BASE_1, data);
        return;
      end
      if (address >= CH_BASE_0 && address < CH_BASE_0 + 'h20) begin
        channel[0].write(address - CH_BASE_0, data);
        return;
      end
      case (address)
        REG_SCRATCH:         scratch = data;
        REG_ECC_INJ_MASK_LO: injection.mask[15:0]  = data[15:0];
        REG_ECC_INJ_MASK_HI: injection.mask[29:16] = data[13:0];
        REG_ECC_INJ_CTRL: begin
          injection.word    = data & 'hFF;
          injection.channel = (data >> 8) & 1;
          injection.armed   = data[15];
        end
        default: ;
      endcase
    endfunction

    // A read of EST_RD_LO returns a word that was never written since reset.
    function bit read_is_unknown(input int address);
      address = address & 'hFF;
      if (address == CH_BASE_0 + REG_EST_RD_LO)
        return !channel[0].written[channel[0].est_rd_addr];
      if (address == CH_BASE_1 + REG_EST_RD_LO)
        return !channel[1].written[channel[1].est_rd_addr];
      return 0;
    endfunction

  endclass

endpackage
