// ============================================================================
// gcr_sync_detect.sv : line timing, sync width and vertical interval
// ============================================================================

module gcr_sync_detect
  import gcr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             en_q,
  input  logic [X_W-1:0]   x,
  input  logic [X_W-1:0]   sync_thresh,
  input  logic [11:0]      broad_min,
  input  logic [7:0]       vi_start,
  input  logic [7:0]       vi_count,
  output logic             line_start,
  output logic             line_real,
  output logic [LAG_W-1:0] lag,
  output logic [7:0]       w_line,
  output logic             locked,
  output logic             eligible,
  output logic [LAG_W-1:0] line_len,
  output logic [7:0]       sync_width,
  output logic             short_run
);

  localparam logic [LAG_W-1:0] LAG_MAX = '1;

  // A flywheel start comes four samples after the expected start, so its
  // lag is 4 and the next line keeps the grid of the last real start.
  localparam logic [LAG_W-1:0] FLYWHEEL_LAG = LAG_W'(4);

  // ---------------------------------------------------------------- state
  logic             low_q;
  logic [2:0]       miss_q;
  logic [LAG_W-1:0] period_q;
  logic [LAG_W-1:0] run_q;
  logic             run_active_q;
  logic             broad_q;
  logic [7:0]       vline_q;

  // ---------------------------------------------------------------- slicer and period
  logic             low;
  logic             falling;
  logic [LAG_W-1:0] period;
  logic [LAG_W:0]   lag_wide;
  logic [LAG_W:0]   len_wide;

  assign low      = $signed(x) < $signed(sync_thresh);
  assign falling  = low && !low_q;
  assign period   = (lag == LAG_MAX) ? LAG_MAX : lag + 1'b1;
  assign lag_wide = {1'b0, lag};
  assign len_wide = {1'b0, line_len};

  logic [LAG_W-1:0] len_clamped;

  assign len_clamped = (period < LAG_W'(1024)) ? LAG_W'(1024) : (period > LAG_W'(4000)) ? LAG_W'(4000) : period;

  // ---------------------------------------------------------------- line starts
  // The period q is lag + 1 below saturation, so the tests on q are made on
  // the registered lag with the one folded into the constants.
  logic long_enough;
  logic late_enough;
  logic flywheel_due;
  logic real_start;
  logic flywheel_start;
  logic start;

  assign long_enough = (lag >= LAG_W'(MIN_LINE - 1));
  assign late_enough = (lag_wide + 13'd5 >= len_wide);

  always_comb begin
    if (lag == LAG_MAX) begin
      flywheel_due = (line_len == LAG_W'(4091));
    end else begin
      flywheel_due = (lag_wide == len_wide + 13'd3);
    end
  end

  assign real_start     = falling && (locked ? late_enough : long_enough);
  assign flywheel_start = locked && !real_start && flywheel_due;
  assign start          = real_start || flywheel_start;

  // ---------------------------------------------------------------- lock
  // The stored period reads 4095 when no unlocked real start precedes, which
  // the range check rejects, so no separate valid flag is kept. |q - prev|
  // <= 4 reads -5 <= lag - prev <= 3, and q <= 4094 reads lag <= 4093.
  logic signed [LAG_W:0] period_diff;
  logic                  period_close;
  logic                  lock_now;
  logic                  unlock_now;
  logic                  locked_next;

  assign period_diff  = $signed(lag_wide) - $signed({1'b0, period_q});
  assign period_close = (period_diff >= -13'sd5) && (period_diff <= 13'sd3);
  assign lock_now     = !locked && real_start && period_close && (lag <= LAG_W'(3999)) && (period_q <= LAG_W'(4000));
  assign unlock_now   = flywheel_start && (miss_q == 3'd7);
  assign locked_next  = lock_now || (locked && !unlock_now);

  // ---------------------------------------------------------------- sync run
  logic       run_end;
  logic       broad_mark;
  logic       line_broad;
  logic       run_short;
  logic [7:0] width_next;

  assign run_end    = run_active_q && (!low || flywheel_start);
  assign broad_mark = run_end && (run_q >= broad_min);
  assign line_broad = broad_q || broad_mark;

  // The longest short run, W + 3 samples, ends at lag W + 3 and sets the
  // flag with that sample, in time for the blanking window at lag W + 4.
  assign run_short  = (run_q < {4'd0, w_line} + 12'd4);

  always_comb begin
    width_next = sync_width;
    if (run_end && !broad_mark) begin
      width_next = (run_q > 12'd255) ? 8'd255 : run_q[7:0];
    end
  end

  // ---------------------------------------------------------------- vertical interval
  logic       real_next;
  logic [7:0] vline_next;
  logic [8:0] vi_end;
  logic       eligible_next;

  assign real_next     = real_start && locked;
  assign vline_next    = line_broad ? 8'd0 : ((vline_q == 8'd255) ? 8'd255 : vline_q + 8'd1);
  assign vi_end        = {1'b0, vi_start} + {1'b0, vi_count};
  assign eligible_next = real_next && (vline_next != 8'd0) && (vline_next >= vi_start) && ({1'b0, vline_next} < vi_end);

  // ---------------------------------------------------------------- registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q        <= 1'b0;
      miss_q       <= '0;
      period_q     <= LAG_MAX;
      run_q        <= '0;
      run_active_q <= 1'b0;
      broad_q      <= 1'b0;
      vline_q      <= '0;
      line_start   <= 1'b0;
      line_real    <= 1'b0;
      lag          <= LAG_MAX;
      w_line       <= '0;
      locked       <= 1'b0;
      eligible     <= 1'b0;
      line_len     <= '0;
      sync_width   <= '0;
      short_run    <= 1'b0;
    end else if (en_q) begin
      low_q      <= low;
      line_start <= start;
      lag        <= start ? (flywheel_start ? FLYWHEEL_LAG : '0) : period;
      locked     <= locked_next;
      sync_width <= width_next;

      if (real_start && locked_next) begin
        line_len <= len_clamped;
      end

      if (real_start && !locked) begin
        period_q <= period;
      end else if (unlock_now) begin
        period_q <= LAG_MAX;
      end

      if (lock_now || (real_start && locked)) begin
        miss_q <= '0;
      end else if (flywheel_start) begin
        miss_q <= miss_q + 3'd1;
      end

      if (start) begin
        run_q        <= 12'd1;
        run_active_q <= low && real_start;
        broad_q      <= 1'b0;
        vline_q      <= vline_next;
        line_real    <= real_next;
        w_line       <= width_next;
        eligible     <= eligible_next;
        short_run    <= 1'b0;
      end else begin
        if (run_active_q && low && (run_q != LAG_MAX)) begin
          run_q <= run_q + 12'd1;
        end
        if (run_end) begin
          run_active_q <= 1'b0;
        end
        if (run_end && run_short) begin
          short_run <= 1'b1;
        end
        if (broad_mark) begin
          broad_q <= 1'b1;
        end
      end
    end
  end

endmodule
