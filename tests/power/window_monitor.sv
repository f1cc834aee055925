// ============================================================================
// window_monitor.sv : activity counts of the steady power window
// ============================================================================

module gcr_window_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  // A picture line is told from a blank one by its mean input level over
  // the picture lags. Picture segments lie at 16 to 320 codes, and on blank
  // lines the echoes of the line before stay within a few codes of 0.
  localparam int PICTURE_FIRST = 200;
  localparam int PICTURE_LAST  = 1075;
  localparam int PICTURE_LEVEL = 64;

  // ==========================================================================
  // Events
  // ==========================================================================

  typedef enum int {
    CORE_CYCLES,
    CORE_SAMPLE_EN,
    SEL_WORKING,
    SEL_READ,
    SEL_DRAIN,
    SEL_SORT,
    SEL_SEARCH,
    SEL_SEARCH_DRAIN,
    SEL_DIVIDE,
    SEL_DONE,
    REG_REQUESTS,
    REG_ACCESS,
    CORE_EVENTS
  } core_event_t;

  typedef enum int {
    EST_WRITE,
    EST_READ,
    EST_READ_ACCUMULATE,
    EST_READ_SELECTOR,
    EST_READ_HOST,
    EST_ACCUMULATE_LINES,
    CH_SEL_WORKING,
    CH_SEL_SERVICES,
    CH_SEL_ESTIMATES,
    LMS_NEAR_STEP,
    LMS_FAR_STEP,
    LMS_LOAD_CLEAR,
    PLACE_ESTIMATE_STEP,
    PLACE_APPLY_ESTIMATE,
    PLACE_APPLY_HOST,
    PLACE_HELD,
    LINE_STARTS,
    LINE_REAL,
    LINE_BROAD,
    LINE_ELIGIBLE,
    CHANNEL_EVENTS
  } channel_event_t;

  function automatic string core_name(input int index);
    case (index)
      CORE_CYCLES:      return "core.cycles";
      CORE_SAMPLE_EN:   return "core.sample_en";
      SEL_WORKING:      return "sel.working";
      SEL_READ:         return "sel.state.read";
      SEL_DRAIN:        return "sel.state.drain";
      SEL_SORT:         return "sel.state.sort";
      SEL_SEARCH:       return "sel.state.search";
      SEL_SEARCH_DRAIN: return "sel.state.search_drain";
      SEL_DIVIDE:       return "sel.state.divide";
      SEL_DONE:         return "sel.state.done";
      REG_REQUESTS:     return "reg.requests";
      REG_ACCESS:       return "reg.access";
      default:          return "unknown";
    endcase
  endfunction

  function automatic string channel_name(input int channel, input int index);
    string name;
    case (index)
      EST_WRITE:            name = "est.write";
      EST_READ:             name = "est.read";
      EST_READ_ACCUMULATE:  name = "est.read_accumulate";
      EST_READ_SELECTOR:    name = "est.read_selector";
      EST_READ_HOST:        name = "est.read_host";
      EST_ACCUMULATE_LINES:            name = "est.accumulate_lines";
      CH_SEL_WORKING:       name = "sel.working";
      CH_SEL_SERVICES:      name = "sel.services";
      CH_SEL_ESTIMATES:     name = "sel.estimates";
      LMS_NEAR_STEP:        name = "lms.near_step";
      LMS_FAR_STEP:         name = "lms.far_step";
      LMS_LOAD_CLEAR:       name = "lms.load_clear";
      PLACE_ESTIMATE_STEP:  name = "place.estimate_step";
      PLACE_APPLY_ESTIMATE: name = "place.apply_estimate";
      PLACE_APPLY_HOST:     name = "place.apply_host";
      PLACE_HELD:           name = "place.held";
      LINE_STARTS:          name = "line.starts";
      LINE_REAL:            name = "line.real";
      LINE_BROAD:           name = "line.broad";
      LINE_ELIGIBLE:        name = "line.eligible";
      default:              name = "unknown";
    endcase
    return $sformatf("ch%0d.%s", channel, name);
  endfunction

  longint core_window [CORE_EVENTS];
  longint core_run    [CORE_EVENTS];
  longint ch_window   [2][CHANNEL_EVENTS];
  longint ch_run      [2][CHANNEL_EVENTS];

  // ==========================================================================
  // Probes
  // ==========================================================================

  logic       core_clk;
  logic       sample_en;
  logic [2:0] sel_state;
  logic       sel_channel;
  logic [1:0] sel_done;
  logic [1:0] sel_result;
  logic       reg_start;
  logic       reg_busy;

  assign core_clk    = lufira_gcr_tb.core_clk;
  assign sample_en   = lufira_gcr_tb.sample_en;
  assign sel_state   = lufira_gcr_tb.dut.u_sel.state_q;
  assign sel_channel = lufira_gcr_tb.dut.u_sel.channel_q;
  assign sel_done    = lufira_gcr_tb.dut.u_sel.done_q;
  assign sel_result  = lufira_gcr_tb.dut.u_sel.result_valid_q;
  assign reg_start   = lufira_gcr_tb.dut.u_reg_port.start;
  assign reg_busy    = lufira_gcr_tb.dut.u_reg_port.busy_q;

  // per channel
  logic [1:0]       en_q;
  logic [9:0]       x_q [2];
  logic [1:0]       est_write;
  logic [1:0]       est_read;
  logic [1:0]       est_issue_read;
  logic [1:0]       est_sel_read;
  logic [1:0]       est_host_read;
  logic [1:0]       est_line_start;
  logic [1:0]       est_eligible;
  logic [1:0]       est_abandon;
  logic [1:0]       est_pass_end;
  logic [1:0]       near_step;
  logic [1:0][2:0]  group_step;
  logic [1:0][2:0]  far_load;
  logic [1:0][2:0]  far_clear;
  logic [1:0]       estimate_step;
  logic [1:0]       apply_estimate;
  logic [1:0]       apply_host;
  logic [1:0][2:0]  held;
  logic [1:0]       sync_start;
  logic [1:0]       sync_real_next;
  logic [1:0]       sync_eligible_next;
  logic [1:0]       sync_line_real;
  logic [1:0]       sync_eligible;
  logic [1:0]       sync_line_broad;
  logic [11:0]      sync_period [2];

  assign en_q[0]               = lufira_gcr_tb.dut.u_ch0.en_q;
  assign x_q[0]                = lufira_gcr_tb.dut.u_ch0.x_q;
  assign est_write[0]          = lufira_gcr_tb.dut.u_ch0.u_est.wr_en_q;
  assign est_read[0]           = lufira_gcr_tb.dut.u_ch0.u_est.ram_rd_en;
  assign est_issue_read[0]     = lufira_gcr_tb.dut.u_ch0.u_est.issue_read;
  assign est_sel_read[0]       = lufira_gcr_tb.dut.u_ch0.u_est.sel_rd_en;
  assign est_host_read[0]      = lufira_gcr_tb.dut.u_ch0.u_est.host_go;
  assign est_line_start[0]     = lufira_gcr_tb.dut.u_ch0.u_est.line_start;
  assign est_eligible[0]       = lufira_gcr_tb.dut.u_ch0.u_est.eligible;
  assign est_abandon[0]        = lufira_gcr_tb.dut.u_ch0.u_est.abandon;
  assign est_pass_end[0]       = lufira_gcr_tb.dut.u_ch0.u_est.pass_end;
  assign near_step[0]          = lufira_gcr_tb.dut.u_ch0.u_lms.near_step;
  assign group_step[0][0]      = lufira_gcr_tb.dut.u_ch0.u_lms.g_far[0].group_step;
  assign group_step[0][1]      = lufira_gcr_tb.dut.u_ch0.u_lms.g_far[1].group_step;
  assign group_step[0][2]      = lufira_gcr_tb.dut.u_ch0.u_lms.g_far[2].group_step;
  assign far_load[0]           = lufira_gcr_tb.dut.u_ch0.u_lms.far_load;
  assign far_clear[0]          = lufira_gcr_tb.dut.u_ch0.u_lms.far_clear;
  assign estimate_step[0]      = lufira_gcr_tb.dut.u_ch0.u_place.estimate_step;
  assign apply_estimate[0]     = lufira_gcr_tb.dut.u_ch0.u_place.apply_estimate;
  assign apply_host[0]         = lufira_gcr_tb.dut.u_ch0.u_place.apply_host;
  assign held[0]               = lufira_gcr_tb.dut.u_ch0.u_place.held_q;
  assign sync_start[0]         = lufira_gcr_tb.dut.u_ch0.u_sync.start;
  assign sync_real_next[0]     = lufira_gcr_tb.dut.u_ch0.u_sync.real_next;
  assign sync_eligible_next[0] = lufira_gcr_tb.dut.u_ch0.u_sync.eligible_next;
  assign sync_line_real[0]     = lufira_gcr_tb.dut.u_ch0.u_sync.line_real;
  assign sync_eligible[0]      = lufira_gcr_tb.dut.u_ch0.u_sync.eligible;
  assign sync_line_broad[0]    = lufira_gcr_tb.dut.u_ch0.u_sync.line_broad;
  assign sync_period[0]        = lufira_gcr_tb.dut.u_ch0.u_sync.period;

  assign en_q[1]               = lufira_gcr_tb.dut.u_ch1.en_q;
  assign x_q[1]                = lufira_gcr_tb.dut.u_ch1.x_q;
  assign est_write[1]          = lufira_gcr_tb.dut.u_ch1.u_est.wr_en_q;
  assign est_read[1]           = lufira_gcr_tb.dut.u_ch1.u_est.ram_rd_en;
  assign est_issue_read[1]     = lufira_gcr_tb.dut.u_ch1.u_est.issue_read;
  assign est_sel_read[1]       = lufira_gcr_tb.dut.u_ch1.u_est.sel_rd_en;
  assign est_host_read[1]      = lufira_gcr_tb.dut.u_ch1.u_est.host_go;
  assign est_line_start[1]     = lufira_gcr_tb.dut.u_ch1.u_est.line_start;
  assign est_eligible[1]       = lufira_gcr_tb.dut.u_ch1.u_est.eligible;
  assign est_abandon[1]        = lufira_gcr_tb.dut.u_ch1.u_est.abandon;
  assign est_pass_end[1]       = lufira_gcr_tb.dut.u_ch1.u_est.pass_end;
  assign near_step[1]          = lufira_gcr_tb.dut.u_ch1.u_lms.near_step;
  assign group_step[1][0]      = lufira_gcr_tb.dut.u_ch1.u_lms.g_far[0].group_step;
  assign group_step[1][1]      = lufira_gcr_tb.dut.u_ch1.u_lms.g_far[1].group_step;
  assign group_step[1][2]      = lufira_gcr_tb.dut.u_ch1.u_lms.g_far[2].group_step;
  assign far_load[1]           = lufira_gcr_tb.dut.u_ch1.u_lms.far_load;
  assign far_clear[1]          = lufira_gcr_tb.dut.u_ch1.u_lms.far_clear;
  assign estimate_step[1]      = lufira_gcr_tb.dut.u_ch1.u_place.estimate_step;
  assign apply_estimate[1]     = lufira_gcr_tb.dut.u_ch1.u_place.apply_estimate;
  assign apply_host[1]         = lufira_gcr_tb.dut.u_ch1.u_place.apply_host;
  assign held[1]               = lufira_gcr_tb.dut.u_ch1.u_place.held_q;
  assign sync_start[1]         = lufira_gcr_tb.dut.u_ch1.u_sync.start;
  assign sync_real_next[1]     = lufira_gcr_tb.dut.u_ch1.u_sync.real_next;
  assign sync_eligible_next[1] = lufira_gcr_tb.dut.u_ch1.u_sync.eligible_next;
  assign sync_line_real[1]     = lufira_gcr_tb.dut.u_ch1.u_sync.line_real;
  assign sync_eligible[1]      = lufira_gcr_tb.dut.u_ch1.u_sync.eligible;
  assign sync_line_broad[1]    = lufira_gcr_tb.dut.u_ch1.u_sync.line_broad;
  assign sync_period[1]        = lufira_gcr_tb.dut.u_ch1.u_sync.period;

  // ==========================================================================
  // Window
  // ==========================================================================

  // The bench stores the falling edge that drives the first sample of field
  // 1, and one period after the falling edge that drives its last sample.
  // Both are written at a falling edge, so every rising edge sees the bounds
  // that apply to it.
  function automatic bit in_window();
    if (!lufira_gcr_tb.field_start_ns.exists(1))
      return 0;
    if ($realtime < lufira_gcr_tb.field_start_ns[1])
      return 0;
    if (lufira_gcr_tb.field_end_ns.exists(1) && $realtime >= lufira_gcr_tb.field_end_ns[1])
      return 0;
    return 1;
  endfunction

  realtime first_edge;
  realtime last_edge;
  realtime previous_edge;
  realtime period;
  bit      window_seen;
  int      edges;

  // ==========================================================================
  // Lines
  // ==========================================================================

  // Each line is followed from the detector's line start to the next one.
  // The LMS steps of a line fall between the two, because its window ends
  // at BLANK_END, long before the next line start. A line still open when
  // the run ends is closed there with the samples it has.
  typedef struct {
    realtime start_ns;
    bit      in_window;
    bit      is_real;
    bit      is_eligible;
    int      samples;
    longint  near;
    longint  far;
    longint  level_sum;
    int      level_count;
  } line_t;

  bit    line_open [2];
  line_t line      [2];
  string line_records [$];

  function automatic string line_kind(input int channel);
    if (sync_line_broad[channel])
      return "broad";
    if (line[channel].level_count > 0 && line[channel].level_sum > longint'(PICTURE_LEVEL) * line[channel].level_count)
      return "picture";
    return "blank";
  endfunction

  function automatic void add_line_count(input int channel, input int index, input bit windowed);
    ch_run[channel][index]++;
    if (windowed)
      ch_window[channel][index]++;
  endfunction

  function automatic void close_line(input int channel, input string closed_by);
    if (sync_line_broad[channel])
      add_line_count(channel, LINE_BROAD, line[channel].in_window);
    line_records.push_back($sformatf("MONITOR line ch%0d start_ns %0.3f window %0d kind %s real %0d eligible %0d samples %0d near %0d far %0d closed %s",
                                     channel, line[channel].start_ns, line[channel].in_window, line_kind(channel),
                                     line[channel].is_real, line[channel].is_eligible, line[channel].samples,
                                     line[channel].near, line[channel].far, closed_by));
    line_open[channel] = 0;
  endfunction

  function automatic void open_line(input int channel, input bit windowed);
    line[channel].start_ns    = $realtime;
    line[channel].in_window   = windowed;
    line[channel].is_real     = sync_real_next[channel];
    line[channel].is_eligible = sync_eligible_next[channel];
    line[channel].samples     = 0;
    line[channel].near        = 0;
    line[channel].far         = 0;
    line[channel].level_sum   = 0;
    line[channel].level_count = 0;
    line_open[channel]        = 1;
    add_line_count(channel, LINE_STARTS, windowed);
    if (sync_real_next[channel])
      add_line_count(channel, LINE_REAL, windowed);
    if (sync_eligible_next[channel])
      add_line_count(channel, LINE_ELIGIBLE, windowed);
  endfunction

  // ==========================================================================
  // Counting
  // ==========================================================================

  function automatic void tally_core(input int index, input bit condition, input bit windowed);
    if (!condition)
      return;
    core_run[index]++;
    if (windowed)
      core_window[index]++;
  endfunction

  function automatic void tally_channel(input int channel, input int index, input bit condition, input bit windowed);
    if (!condition)
      return;
    ch_run[channel][index]++;
    if (windowed)
      ch_window[channel][index]++;
  endfunction

  // Every probe is read before the edge's register updates land, which is
  // the value that the registers sample at this edge.
  always @(posedge core_clk) begin
    bit windowed;
    bit working;
    windowed = in_window();

    if (edges == 1)
      period = $realtime - previous_edge;
    previous_edge = $realtime;
    edges++;
    if (windowed) begin
      if (!window_seen)
        first_edge = $realtime;
      window_seen = 1;
      last_edge   = $realtime;
    end

    // core and shared selector, state codes in the order of its state_t
    working = (sel_state != 3'd0);
    tally_core(CORE_CYCLES, 1'b1, windowed);
    tally_core(CORE_SAMPLE_EN, sample_en === 1'b1, windowed);
    tally_core(SEL_WORKING, working, windowed);
    tally_core(SEL_READ, sel_state == 3'd1, windowed);
    tally_core(SEL_DRAIN, sel_state == 3'd2, windowed);
    tally_core(SEL_SORT, sel_state == 3'd3, windowed);
    tally_core(SEL_SEARCH, sel_state == 3'd4, windowed);
    tally_core(SEL_SEARCH_DRAIN, sel_state == 3'd5, windowed);
    tally_core(SEL_DIVIDE, sel_state == 3'd6, windowed);
    tally_core(SEL_DONE, sel_state == 3'd7, windowed);
    tally_core(REG_REQUESTS, reg_start === 1'b1, windowed);
    tally_core(REG_ACCESS, reg_busy === 1'b1, windowed);

    for (int c = 0; c < 2; c++) begin
      bit far_any;

      // estimator
      tally_channel(c, EST_WRITE, est_write[c] === 1'b1, windowed);
      tally_channel(c, EST_READ, est_read[c] === 1'b1, windowed);
      tally_channel(c, EST_READ_SELECTOR, est_sel_read[c] === 1'b1, windowed);
      tally_channel(c, EST_READ_ACCUMULATE, est_sel_read[c] !== 1'b1 && est_issue_read[c] === 1'b1, windowed);
      tally_channel(c, EST_READ_HOST, est_host_read[c] === 1'b1, windowed);
      tally_channel(c, EST_ACCUMULATE_LINES, en_q[c] && est_line_start[c] && est_eligible[c] && !est_abandon[c] && !est_pass_end[c], windowed);

      // selector, for the channel it serves
      tally_channel(c, CH_SEL_WORKING, working && sel_channel == 1'(c), windowed);
      tally_channel(c, CH_SEL_SERVICES, sel_done[c] === 1'b1, windowed);
      tally_channel(c, CH_SEL_ESTIMATES, sel_result[c] === 1'b1, windowed);

      // LMS tracker and placement
      far_any = |group_step[c];
      tally_channel(c, LMS_NEAR_STEP, near_step[c] === 1'b1, windowed);
      tally_channel(c, LMS_FAR_STEP, far_any, windowed);
      tally_channel(c, LMS_LOAD_CLEAR, |far_load[c] || |far_clear[c], windowed);
      tally_channel(c, PLACE_ESTIMATE_STEP, estimate_step[c] === 1'b1, windowed);
      tally_channel(c, PLACE_APPLY_ESTIMATE, apply_estimate[c] === 1'b1, windowed);
      tally_channel(c, PLACE_APPLY_HOST, apply_host[c] === 1'b1, windowed);
      tally_channel(c, PLACE_HELD, |held[c], windowed);

      // lines, where a sample that starts no line has the period as its lag
      if (en_q[c] && sync_start[c]) begin
        if (line_open[c])
          close_line(c, "start");
        open_line(c, windowed);
      end else if (en_q[c] && line_open[c] && sync_period[c] >= 12'(PICTURE_FIRST) && sync_period[c] <= 12'(PICTURE_LAST)) begin
        line[c].level_sum += longint'($signed(x_q[c]));
        line[c].level_count++;
      end
      if (line_open[c]) begin
        line[c].samples += (en_q[c] === 1'b1);
        line[c].near    += (near_step[c] === 1'b1);
        line[c].far     += far_any;
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  final begin
    int count_lines;
    for (int c = 0; c < 2; c++)
      if (line_open[c])
        close_line(c, "end");
    if (window_seen)
      $display("MONITOR window first_edge_ns %0.3f last_edge_ns %0.3f period_ns %0.3f", first_edge, last_edge, period);
    else
      $display("MONITOR window none");
    count_lines = 0;
    for (int i = 0; i < CORE_EVENTS; i++) begin
      $display("MONITOR count %s window %0d run %0d", core_name(i), core_window[i], core_run[i]);
      count_lines++;
    end
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < CHANNEL_EVENTS; i++) begin
        $display("MONITOR count %s window %0d run %0d", channel_name(c, i), ch_window[c][i], ch_run[c][i]);
        count_lines++;
      end
    end
    foreach (line_records[i])
      $display("%s", line_records[i]);
    $display("MONITOR end counts %0d lines %0d", count_lines, line_records.size());
  end

endmodule
