// ============================================================================
// lufira_gcr_tb.sv : self-checking top-level testbench of the canceller
// ============================================================================

module lufira_gcr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gcr_model_pkg::*;
  import gcr_tb_pkg::*;

  localparam int TAPS = 9;

  typedef gcr_model #(TAPS) model_t;

  // expected output of one accepted sample
  typedef struct packed {
    logic [31:0] index;
    logic [15:0] line;
    logic [15:0] lag;
    logic [9:0]  x0;
    logic [9:0]  x1;
    logic [9:0]  v0;
    logic [9:0]  v1;
    logic [9:0]  clean0;
    logic [9:0]  clean1;
  } sample_t;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        sample_en;
  logic [9:0]  sample_ch0;
  logic [9:0]  sample_ch1;
  wire         video_valid;
  wire  [9:0]  video_ch0;
  wire  [9:0]  video_ch1;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  wire         reg_ack;
  wire  [15:0] reg_rdata;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  lufira_gcr dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sample_en   (sample_en),
    .sample_ch0  (sample_ch0),
    .sample_ch1  (sample_ch1),
    .video_valid (video_valid),
    .video_ch0   (video_ch0),
    .video_ch1   (video_ch1),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real REG_PERIOD_NS = 37.037;
  localparam real RESET_MIN_NS  = 4.0 * REG_PERIOD_NS;

  localparam int GAP_NONE     = 0;
  localparam int GAP_WORKLOAD = 1;
  localparam int GAP_RANDOM   = 2;

  localparam int ACK_TIMEOUT  = 400;

  string       test_name;
  int          test_case;
  int unsigned seed;
  real         core_period_ns;
  real         reg_phase_ns;
  real         watchdog_us;

  model_t      model;
  gcr_random   random;
  gcr_video    video [2];

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // traffic
  bit          traffic;
  int          gap_mode;
  int          stop_count;
  int          stop_before;
  int          idle_cycles;
  int          holdoff;
  bit          reset_noise;
  bit          period_mask [320];
  int          period_cycle;
  int          period_count;
  int          random_burst;

  // checking
  bit          checking;
  logic [4:0]  enable_history;
  bit          sample_issued;
  sample_t     expected [$];
  bit          recording;
  bit          replaying;
  logic [19:0] recorded [$];
  int          replay_index;
  bit          clean_check [2];
  int          outputs_seen;
  int          ghost_channel;
  longint      edge_ghost [int];

  // throughput window, in cycles counted at the rising edges
  int          cycle_count;
  bit          window_request;
  bit          window_done;
  int          window_first;
  int          window_cycles;
  int          window_valids;
  int          window_enables;
  realtime     window_start;
  realtime     window_end;

  // steady power window, whole fields of the workload
  realtime     field_start_ns [int];
  realtime     field_end_ns [int];

  // register host
  bit          host_waiting;
  bit          host_abort;
  int          ack_rises;
  realtime     ack_rise_time;
  realtime     req_rise_time;
  event        req_raised;
  bit          ack_seen_before_abort;
  int          host_hold_max;
  realtime     core_reset_time;
  string       step_note;

  // ==========================================================================
  // Failure report
  // ==========================================================================

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (t = %0.3f ns)", message, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk  = 1'b0;
    reg_clk   = 1'b0;
    core_period_ns = 6.25;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns <= 0.0)
        core_period_ns = 6.25;
    end
    #(0.5);
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        // the register clock is asynchronous, its phase is drawn per seed
        wait (reg_phase_ns > 0.0);
        #(reg_phase_ns);
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
      end
    join
  end

  // ==========================================================================
  // Sample driver
  // ==========================================================================

  function automatic bit next_enable();
    case (gap_mode)
      GAP_WORKLOAD: begin
        bit enable;
        if (period_cycle == 0)
          draw_period();
        enable = period_mask[period_cycle];
        period_cycle = (period_cycle + 1) % 320;
        return enable;
      end
      GAP_RANDOM: begin
        if (random_burst > 0) begin
          random_burst--;
          return 0;
        end
        if (random.chance(3)) begin
          random_burst = random.range(1, 40);
          return 0;
        end
        return random.chance(65);
      end
      default: return 1;
    endcase
  endfunction

  // 297 enables in every 320 cycles, gaps drawn afresh for each period
  function automatic void draw_period();
    int placed;
    foreach (period_mask[i])
      period_mask[i] = 1;
    placed = 0;
    while (placed < 23) begin
      int position;
      position = random.range(0, 319);
      if (period_mask[position]) begin
        period_mask[position] = 0;
        placed++;
      end
    end
    period_count++;
  endfunction

  // field whose first line this is, else -1
  function automatic int field_of_line(input int line);
    int position;
    position = line - video[0].lead_lines;
    if (position < 0 || position % video[0].field_lines() != 0)
      return -1;
    return position / video[0].field_lines();
  endfunction

  task automatic drive_cycle();
    bit      enable;
    int      x0;
    int      x1;
    int      v0;
    int      v1;
    sample_t entry;
    bit      drawn;

    enable = 0;
    drawn  = 0;
    if (core_rst_n !== 1'b1) begin
      // ignored during a core reset, so the enable toggles at random
      sample_en  = reset_noise ? random.chance(50) : 1'b0;
      sample_issued = 0;
      sample_ch0 = 10'(random.next());
      sample_ch1 = 10'(random.next());
      idle_cycles++;
      return;
    end

    if (holdoff > 0)
      holdoff--;
    else if (traffic && stop_count == 0 && (stop_before < 0 || model.samples() < stop_before)) begin
      enable = next_enable();
      drawn  = 1;
    end
    idle_cycles = enable ? 0 : idle_cycles + 1;

    if (enable) begin
      entry.line = 16'(video[0].line);
      entry.lag  = 16'(video[0].lag);
      x0 = video[0].next();
      x1 = video[1].next();
      if (video[0].lag == 0 && field_of_line(video[0].line) > 0)
        field_end_ns[field_of_line(video[0].line) - 1] = $realtime + core_period_ns;
      entry.index = 32'(model.samples());
      if (entry.lag == 0 && field_of_line(int'(entry.line)) >= 0)
        field_start_ns[field_of_line(int'(entry.line))] = $realtime;
      model.step(x0, x1, v0, v1);
      entry.x0 = 10'(x0);
      entry.x1 = 10'(x1);
      entry.v0 = 10'(v0);
      entry.v1 = 10'(v1);
      entry.clean0 = 10'(video[0].clean_at(video[0].sample - 1));
      entry.clean1 = 10'(video[1].clean_at(video[1].sample - 1));
      expected.push_back(entry);
      sample_ch0 = 10'(x0);
      sample_ch1 = 10'(x1);
    end else begin
      sample_ch0 = 10'(random.next());
      sample_ch1 = 10'(random.next());
    end
    sample_en     = enable;
    sample_issued = enable;

    // the window opens where a period of the enable pattern begins
    if (window_request && window_first < 0 && drawn && gap_mode == GAP_WORKLOAD && period_cycle == 1)
      window_first = cycle_count + 1;
    if (window_first >= 0 && cycle_count + 1 >= window_first && cycle_count + 1 < window_first + window_cycles && enable)
      window_enables++;
  endtask

  always @(negedge core_clk)
    drive_cycle();

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  task automatic check_output();
    sample_t entry;
    cycle_count++;
    if (window_first >= 0) begin
      if (cycle_count == window_first + 5)
        window_start = $realtime;
      if (cycle_count == window_first + 5 + window_cycles) begin
        window_end  = $realtime;
        window_done = 1;
      end
    end
    if (!checking)
      return;
    if (core_rst_n !== 1'b1) begin
      if (video_valid !== 1'b0)
        fail("video_valid is not low during the core reset");
      enable_history = '0;
      return;
    end

    if (video_valid !== enable_history[4])
      fail($sformatf("video_valid is %b, sample_en five cycles earlier was %b", video_valid, enable_history[4]));
    enable_history = {enable_history[3:0], sample_issued};

    if (video_valid === 1'b1) begin
      if (window_first >= 0 && cycle_count >= window_first + 5 && cycle_count < window_first + 5 + window_cycles)
        window_valids++;
      if (expected.size() == 0)
        fail("video_valid with no sample outstanding");
      entry = expected.pop_front();
      outputs_seen++;
      if (video_ch0 !== entry.v0)
        fail($sformatf("sample %0d (line %0d, lag %0d): video_ch0 expected %0d, actual %0d (input %0d)",
                       entry.index, entry.line, entry.lag, $signed(entry.v0), $signed(video_ch0), $signed(entry.x0)));
      if (video_ch1 !== entry.v1)
        fail($sformatf("sample %0d (line %0d, lag %0d): video_ch1 expected %0d, actual %0d (input %0d)",
                       entry.index, entry.line, entry.lag, $signed(entry.v1), $signed(video_ch1), $signed(entry.x1)));
      if (clean_check[0] && video_ch0 !== entry.x0)
        fail($sformatf("sample %0d: clean channel 0 video %0d differs from input %0d", entry.index, $signed(video_ch0), $signed(entry.x0)));
      if (clean_check[1] && video_ch1 !== entry.x1)
        fail($sformatf("sample %0d: clean channel 1 video %0d differs from input %0d", entry.index, $signed(video_ch1), $signed(entry.x1)));
      if (ghost_channel >= 0)
        add_edge_ghost(entry, (ghost_channel == 0) ? video_ch0 : video_ch1);
      if (recording)
        recorded.push_back({video_ch1, video_ch0});
      if (replaying) begin
        if (replay_index >= recorded.size())
          fail("gapped run has more outputs than the gap-free run");
        if ({video_ch1, video_ch0} !== recorded[replay_index])
          fail($sformatf("sample %0d: gapped output %h differs from gap-free output %h",
                         replay_index, {video_ch1, video_ch0}, recorded[replay_index]));
        replay_index++;
      end
    end
  endtask

  always @(posedge core_clk)
    check_output();

  // Ghost energy per blank line, summed over the 16 samples after each sync
  // edge, from the video output against the clean source.
  function automatic void add_edge_ghost(input sample_t entry, input logic [9:0] video_out);
    int     line;
    int     lag;
    int     width;
    longint error;
    line  = int'(entry.line);
    lag   = int'(entry.lag);
    width = video[ghost_channel].sync_width;
    if (video[ghost_channel].line_kind(line) != KIND_BLANK)
      return;
    if (!(lag < 16 || (lag >= width && lag < width + 16)))
      return;
    error = longint'($signed(video_out)) - longint'($signed((ghost_channel == 0) ? entry.clean0 : entry.clean1));
    if (!edge_ghost.exists(line))
      edge_ghost[line] = 0;
    edge_ghost[line] += error * error;
  endfunction

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  always @(posedge reg_ack) begin
    if (checking && reg_rst_n === 1'b1) begin
      ack_rises++;
      ack_rise_time = $realtime;
      if (core_rst_n !== 1'b1)
        fail($sformatf("reg_ack rose while the core is in reset, %0.3f ns after it was asserted and %0.3f ns after the request%s",
                       $realtime - core_reset_time, $realtime - req_rise_time, step_note));
      if (!host_waiting)
        fail("reg_ack rose with no request waiting");
    end
  end

  always @(posedge reg_clk) begin
    if (checking && reg_rst_n === 1'b0) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack is not low during the register reset");
      if (reg_rdata !== 16'h0000)
        fail($sformatf("reg_rdata is %h during the register reset", reg_rdata));
    end
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  // One four-phase transfer. With traffic running the samples are stopped
  // around it, so that the model sees the access between two known samples.
  // The transfer runs in its own thread, which keeps one copy of it.
  bit cmd_pending;
  bit cmd_write;
  int cmd_address;
  int cmd_data;
  bit cmd_synchronize;
  int cmd_rdata;
  bit cmd_completed;

  initial begin : host
    cmd_pending = 0;
    forever begin
      wait (cmd_pending);
      host_transfer_body();
      cmd_pending = 0;
    end
  end

  task automatic host_transfer(input  bit  write,
                               input  int  address,
                               input  int  data,
                               output int  rdata,
                               output bit  completed,
                               input  bit  synchronize = 1);
    cmd_write       = write;
    cmd_address     = address;
    cmd_data        = data;
    cmd_synchronize = synchronize;
    cmd_pending     = 1;
    wait (!cmd_pending);
    rdata     = cmd_rdata;
    completed = cmd_completed;
  endtask

  task automatic host_transfer_body();
    int  wait_cycles;
    bit  stopped;
    int  rises_before;
    bit  write;
    int  address;
    int  data;

    write         = cmd_write;
    address       = cmd_address;
    data          = cmd_data;
    cmd_completed = 0;
    cmd_rdata     = 0;
    stopped       = 0;
    if (traffic && cmd_synchronize) begin
      stop_count++;
      stopped = 1;
      while (idle_cycles < 8)
        @(negedge core_clk);
    end

    @(negedge reg_clk);
    reg_write     = write;
    reg_addr      = 8'(address);
    reg_wdata     = 16'(data);
    reg_req       = 1'b1;
    host_waiting  = 1;
    rises_before  = ack_rises;
    req_rise_time = $realtime;
    ->req_raised;

    wait_cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (host_abort)
        break;
      if (reg_ack === 1'b1)
        break;
      wait_cycles++;
      if (wait_cycles > ACK_TIMEOUT)
        fail($sformatf("no reg_ack for the %s of address %02h", write ? "write" : "read", address));
    end

    if (!host_abort) begin
      cmd_rdata    = int'(reg_rdata);
      host_waiting = 0;
      if (ack_rises != rises_before + 1)
        fail($sformatf("%0d acknowledges for one request to address %02h", ack_rises - rises_before, address));
      if (write && reg_rdata !== 16'h0000)
        fail($sformatf("reg_rdata is %h on a write acknowledge", reg_rdata));
      if (write)
        model.write(address, data);
      cmd_completed = 1;

      // a host may hold the request for a while after the acknowledge
      repeat (random.range(0, host_hold_max))
        @(negedge reg_clk);
      @(negedge reg_clk);
      reg_req = 1'b0;
      wait_cycles = 0;
      forever begin
        @(posedge reg_clk);
        if (host_abort || reg_ack === 1'b0)
          break;
        wait_cycles++;
        if (wait_cycles > ACK_TIMEOUT)
          fail($sformatf("reg_ack stays high after the request to %02h was dropped", address));
      end
    end
    if (stopped)
      stop_count--;
  endtask

  task automatic reg_write_value(input int address, input int data);
    int rdata;
    bit completed;
    host_transfer(1, address, data, rdata, completed);
  endtask

  task automatic reg_read_value(input int address, output int data, input bit synchronize = 1);
    bit completed;
    host_transfer(0, address, 0, data, completed, synchronize);
  endtask

  // read and compare with the model at the same sample
  task automatic reg_check(input int address);
    int      actual;
    int      wanted;
    bit      unknown;
    bit      completed;
    bit      stopped;
    stopped = 0;
    if (traffic) begin
      stop_count++;
      stopped = 1;
    end
    unknown = model.read_is_unknown(address);
    host_transfer(0, address, 0, actual, completed);
    wanted = model.read(address);
    if (stopped)
      stop_count--;
    if (!unknown && actual != wanted)
      fail($sformatf("register %02h reads %04h, expected %04h", address, actual, wanted));
  endtask

  task automatic reg_expect(input int address, input int wanted, input string what);
    int actual;
    reg_read_value(address, actual);
    if (actual != wanted)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, actual, wanted));
  endtask

  // several accesses between the same two samples
  task automatic stop_traffic();
    stop_count++;
    while (idle_cycles < 8)
      @(negedge core_clk);
  endtask

  task automatic resume_traffic();
    stop_count--;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    expected.delete();
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    model.reset();
    holdoff = 12;
  endtask

  // The enable is held low for the last cycles of a reset, where the release
  // of the core's reset synchronizer decides whether a sample is taken.
  task automatic core_reset_pulse(input real length_ns);
    bit noise;
    noise = reset_noise;
    core_reset_assert();
    #(length_ns - 20.0);
    reset_noise = 0;
    #(20.0);
    core_reset_release();
    reset_noise = noise;
  endtask

  task automatic start_simulation();
    core_rst_n   = 1'b1;
    reg_rst_n    = 1'b1;
    sample_en    = 1'b0;
    sample_ch0   = '0;
    sample_ch1   = '0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    scan_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    #(1.0);
    core_rst_n   = 1'b0;
    reg_rst_n    = 1'b0;
    #(RESET_MIN_NS + 50.0);
    reg_rst_n    = 1'b1;
    #(13.0);
    core_reset_release();
    repeat (16)
      @(posedge core_clk);
    checking = 1;
  endtask

  // ==========================================================================
  // Video setup
  // ==========================================================================

  task automatic new_video(input int blank_lines, input int picture_lines);
    for (int c = 0; c < 2; c++) begin
      video[c] = new(seed * 2 + unsigned'(c) + 1);
      video[c].blank_lines   = blank_lines;
      video[c].picture_lines = picture_lines;
      video[c].noise         = 1;
      video[c].restart();
    end
  endtask

  task automatic set_echo(input int channel, input int delays [$], input int gains [$]);
    video[channel].set_echoes(delays, gains);
  endtask

  // estimator and LMS settings used by the video runs
  task automatic configure_channels(input int lines_per_pass, input int vi_count, input int ctrl0, input int ctrl1);
    for (int c = 0; c < 2; c++) begin
      int base;
      base = (c == 0) ? CH_BASE_0 : CH_BASE_1;
      reg_write_value(base + REG_SYNC_THRESH, -150 & 'hFFFF);
      reg_write_value(base + REG_BLANK_END, 196);
      reg_write_value(base + REG_LINES_PER_PASS, lines_per_pass);
      reg_write_value(base + REG_VI_START, 1);
      reg_write_value(base + REG_VI_COUNT, vi_count);
      reg_write_value(base + REG_CTRL, (c == 0) ? ctrl0 : ctrl1);
    end
  endtask

  task automatic wait_samples(input int count);
    int target;
    target = model.samples() + count;
    while (model.samples() < target)
      @(negedge core_clk);
  endtask

  task automatic wait_position(input int line, input int lag);
    while (video[0].line < line || (video[0].line == line && video[0].lag < lag))
      @(negedge core_clk);
  endtask

  // waits for a line of the estimator schedule of one channel
  task automatic wait_schedule(input int channel, input int stage, input int line, input int lag);
    int guard;
    guard = 0;
    forever begin
      @(negedge core_clk);
      if (model.channel[channel].schedule_stage() == stage &&
          model.channel[channel].line_in_stage() == line &&
          model.channel[channel].line_scheduled &&
          model.channel[channel].lag >= lag)
        break;
      guard++;
      if (guard > 400000)
        fail($sformatf("channel %0d never reached stage %0d line %0d", channel, stage, line));
    end
  endtask

  task automatic drain_outputs();
    int guard;
    stop_count++;
    guard = 0;
    while (expected.size() > 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > 100)
        fail("outputs missing at the end of traffic");
    end
    stop_count--;
  endtask

  // ==========================================================================
  // Placement checks
  // ==========================================================================

  function automatic int channel_base(input int channel);
    return (channel == 0) ? CH_BASE_0 : CH_BASE_1;
  endfunction

  function automatic int coef_address(input int channel, input int group, input int tap);
    return COEF_BASE + 'h40 * channel + 'h10 * group + tap;
  endfunction

  // placed lengths against the model and the echoes of the channel
  // The expected lengths in the runs follow the placement rule: a used group
  // starts two samples before its echo and an unused one takes length 255,
  // so each length is an echo delay less 2 and the bases ahead of it.
  task automatic check_placement(input int channel, input int lengths [3], input int used_bits);
    int base;
    int start;
    int length [3];
    int actual_use;
    base = channel_base(channel);
    for (int g = 0; g < 3; g++) begin
      reg_check(base + REG_SEL_LEN_A + g);
      reg_check(base + REG_PLACE_LEN_A + g);
      reg_read_value(base + REG_PLACE_LEN_A + g, length[g]);
      if (length[g] > 255)
        fail($sformatf("channel %0d: segment %0d length %0d above 255", channel, g, length[g]));
    end
    reg_check(base + REG_SEL_USE);
    reg_check(base + REG_PLACE_USE);
    reg_read_value(base + REG_PLACE_USE, actual_use);
    if (lengths[0] >= 0) begin
      if (length[0] != lengths[0] || length[1] != lengths[1] || length[2] != lengths[2] || actual_use != used_bits)
        fail($sformatf("channel %0d placed %0d %0d %0d use %03b, expected %0d %0d %0d use %03b", channel,
                       length[0], length[1], length[2], actual_use, lengths[0], lengths[1], lengths[2], used_bits));
    end

    // every used group on an echo, every other group at zero
    start = TAPS + 2 + length[0];
    for (int g = 0; g < 3; g++) begin
      if (g > 0)
        start = start + TAPS + length[g];
      if (actual_use[g]) begin
        bit on_peak;
        int peak;
        on_peak = 0;
        foreach (video[channel].echo_delay[k]) begin
          if (video[channel].echo_delay[k] >= start && video[channel].echo_delay[k] < start + TAPS)
            on_peak = 1;
        end
        if (!on_peak)
          fail($sformatf("channel %0d: group %0d at delay %0d covers no echo", channel, g, start));
        peak = model.channel[channel].result.start[g] + model.channel[channel].result.tap[g];
        if (!echo_near(channel, peak, model.channel[channel].result.coef[g]))
          fail($sformatf("channel %0d: group %0d loaded at delay %0d, which is no echo", channel, g, peak));
      end else begin
        for (int t = 0; t < TAPS; t++)
          reg_expect(coef_address(channel, g + 1, t), 0, $sformatf("channel %0d unused group %0d", channel, g));
      end
    end
    $display("channel %0d: segments %0d %0d %0d, use %03b", channel, length[0], length[1], length[2], actual_use);
  endtask

  // An echo of the channel lies within two samples of the delay, with the
  // sign of the value given.
  function automatic bit echo_near(input int channel, input int delay, input longint value);
    foreach (video[channel].echo_delay[k]) begin
      if (video[channel].echo_delay[k] >= delay - 2 && video[channel].echo_delay[k] <= delay + 2 &&
          sgn(value) == sgn(video[channel].echo_gain[k]))
        return 1;
    end
    return 0;
  endfunction

  // Every peak ranked by the last estimate is an echo, so no trailing edge
  // or noise peak competes for a group.
  task automatic check_ranked(input int channel);
    gcr_estimate #(TAPS) result;
    string               ranks;
    result = model.channel[channel].result;
    ranks  = "";
    for (int i = 0; i < result.ranked; i++) begin
      int delay;
      int width;
      delay = result.rank_lag[i] - result.main_lag;
      width = video[channel].sync_width;
      ranks = {ranks, $sformatf(" %0d (%0.3f)", delay, real'(result.rank_u[i]) / real'(result.main_peak))};
      if (!echo_near(channel, delay, result.rank_u[i])) begin
        if (delay >= width - 2 && delay <= width + 2)
          fail($sformatf("channel %0d: the trailing edge of the sync ranks at delay %0d", channel, delay));
        fail($sformatf("channel %0d: peak at delay %0d ranks and is no echo", channel, delay));
      end
    end
    $display("channel %0d: W %0d, ranked delays:%s", channel, model.channel[channel].w_latched, ranks);
  endtask

  task automatic check_coefficients(input int channel);
    for (int g = 0; g < 4; g++)
      for (int t = 0; t < TAPS; t++)
        reg_check(coef_address(channel, g, t));
  endtask

  task automatic check_status(input int channel);
    int base;
    base = channel_base(channel);
    reg_check(base + REG_STATUS);
    reg_check(base + REG_LINE_LEN);
    reg_check(base + REG_SYNC_WIDTH);
    reg_check(base + REG_ECC_CORR);
    reg_check(base + REG_ECC_UNCORR);
    reg_check(base + REG_EST_DONE);
    reg_check(base + REG_EST_FAILED);
    reg_check(base + REG_MAIN_PEAK);
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  // The channel carries a near echo of gain / 256. On the flat sync tip every
  // regressor has the same sign, so the tracker brings the sum of the near
  // coefficients to the echo's gain, within 10%. The window leaves out the
  // samples next to each sync edge, which is where the taps differ, so the
  // tap at the echo's delay is not expected to stand out. The taps must
  // still differ, and the ghost after the sync edges must fall to a quarter.
  task automatic check_near_echo(input int channel, input int gain, input int fields);
    int     total;
    int     high;
    int     low;
    int     target;
    string  taps;
    longint early;
    longint late;
    int     first;
    int     last;

    total = 0;
    high  = -4096;
    low   = 4096;
    taps  = "";
    for (int t = 0; t < TAPS; t++) begin
      int value;
      reg_read_value(coef_address(channel, 0, t), value);
      value = int'($signed(16'(value)));
      total += value;
      high   = (value > high) ? value : high;
      low    = (value < low) ? value : low;
      taps   = {taps, $sformatf(" %0d", value)};
    end
    target = gain * 8;
    $display("channel %0d: near coefficients (delays 2 to %0d):%s, sum %0d for a gain of %0d", channel, TAPS + 1, taps, total, target);
    if (total < target - target / 10 || total > target + target / 10)
      fail($sformatf("channel %0d: near coefficients sum to %0d, expected %0d within 10%%", channel, total, target));
    if (high - low < 8)
      fail($sformatf("channel %0d: near coefficients %0d to %0d took the same steps", channel, low, high));

    // ghost on the first three blank lines against the last three
    first = video[channel].field_line(0) + video[channel].broad_lines;
    last  = video[channel].field_line(fields - 1) + video[channel].broad_lines + video[channel].blank_lines - 1;
    early = 0;
    late  = 0;
    for (int i = 0; i < 3; i++) begin
      if (!edge_ghost.exists(first + i) || !edge_ghost.exists(last - i))
        fail($sformatf("channel %0d: no ghost measured on line %0d or %0d", channel, first + i, last - i));
      early += edge_ghost[first + i];
      late  += edge_ghost[last - i];
    end
    $display("channel %0d: ghost energy after the sync edges %0d on lines %0d to %0d, %0d on lines %0d to %0d",
             channel, early, first, first + 2, late, last - 2, last);
    if (late * 4 > early)
      fail($sformatf("channel %0d: ghost after the sync edges fell from %0d only to %0d", channel, early, late));
  endtask

  task automatic run_workload();
    int  fields;
    int  periods;
    real rate;
    new_video(10, 5);
    set_echo(0, '{40, 250, 520}, '{31, -26, 15});
    set_echo(1, '{5, 90, 330}, '{61, 38, 26});
    ghost_channel = 1;
    configure_channels(2, 9, 7, 7);
    gap_mode = GAP_WORKLOAD;
    traffic  = 1;

    // rate over whole periods of the second field, with no register access
    fields = 2;
    wait_position(video[0].field_line(1) + 2, 0);
    periods        = 40;
    window_cycles  = periods * 320;
    window_request = 1;
    wait (window_done);
    if (window_enables != 297 * periods)
      fail($sformatf("%0d enables in %0d periods", window_enables, periods));
    rate = real'(window_valids) * 1.0e6 / (window_end - window_start);
    $display("FIGURE throughput_ksps %0d", $rtoi(rate + 1.0e-6));

    wait_position(video[0].field_line(fields), 0);
    for (int c = 0; c < 2; c++) begin
      check_status(c);
      check_coefficients(c);
      for (int g = 0; g < 3; g++)
        reg_check(channel_base(c) + REG_PLACE_LEN_A + g);
      reg_check(channel_base(c) + REG_PLACE_USE);
    end
    check_near_echo(1, 61, fields);
    drain_outputs();

    // Field 0 holds the register set-up and the lock, so the steady window
    // is field 1. It opens at the falling edge that drives the field's first
    // sample and closes one cycle after the edge that drives its last one.
    if (!field_start_ns.exists(1) || !field_end_ns.exists(1))
      fail("no start or end time of field 1");
    $display("FIGURE steady_from_ns %0.3f", field_start_ns[1]);
    $display("FIGURE steady_to_ns %0.3f", field_end_ns[1]);
  endtask

  // ==========================================================================
  // Run: enable gaps against the gap-free output
  // ==========================================================================

  task automatic gaps_half(input int mode);
    new_video(10, 3);
    set_echo(0, '{60, 310}, '{38, -26});
    set_echo(1, '{25, 200, 430}, '{-31, 26, 20});
    configure_channels(2, 9, 7, 7);
    gap_mode = mode;
    traffic  = 1;

    // coefficient writes at a fixed sample
    wait_samples(3000);
    stop_traffic();
    reg_write_value(coef_address(0, 0, 1), 'h040);
    reg_write_value(coef_address(1, 0, 0), 'hFC0);
    resume_traffic();
    wait_position(video[0].field_line(1) - 1, 400);
    drain_outputs();
    traffic = 0;
  endtask

  task automatic run_gaps();
    recording = 1;
    gaps_half(GAP_NONE);
    recording = 0;
    $display("gap-free pass: %0d outputs", recorded.size());

    core_reset_pulse(RESET_MIN_NS);
    repeat (20)
      @(posedge core_clk);

    replaying    = 1;
    replay_index = 0;
    gaps_half(GAP_RANDOM);
    replaying = 0;
    if (replay_index != recorded.size())
      fail($sformatf("gapped run gave %0d outputs, gap-free run %0d", replay_index, recorded.size()));
    $display("gapped pass: %0d outputs equal", replay_index);
  endtask

  // ==========================================================================
  // Run: resets in mid-traffic
  // ==========================================================================

  task automatic check_reset_values();
    for (int address = 0; address < 'h60; address++) begin
      if (address == CH_BASE_0 + REG_EST_RD_LO || address == CH_BASE_1 + REG_EST_RD_LO)
        continue;
      reg_check(address);
    end
    reg_check(coef_address(0, 0, 0));
    reg_check(coef_address(1, 3, TAPS - 1));
  endtask

  task automatic resets_traffic();
    new_video(18, 4);
    set_echo(0, '{80}, '{26});
    set_echo(1, '{30, 400}, '{-20, 20});
    traffic  = 1;
    gap_mode = GAP_WORKLOAD;
  endtask

  task automatic run_resets();
    int value;
    reset_noise = 1;
    resets_traffic();
    reg_write_value(REG_SCRATCH, 'hA5C3);
    reg_write_value(CH_BASE_0 + REG_LMS_MU, 24);
    wait_position(3, 500);

    // core reset alone, register access in the first cycle after it
    @(negedge reg_clk);
    #(3.1);
    core_reset_pulse(RESET_MIN_NS);
    resets_traffic();
    reg_read_value(REG_SCRATCH, value, 0);
    if (value != 0)
      fail($sformatf("SCRATCH reads %04h after the core reset", value));
    check_reset_values();
    wait_position(4, 300);

    // register reset alone, core and traffic carry on
    reg_write_value(REG_SCRATCH, 'h3C5A);
    @(posedge core_clk);
    #(1.7);
    reg_rst_n = 1'b0;
    #(RESET_MIN_NS);
    reg_rst_n = 1'b1;
    reg_read_value(REG_SCRATCH, value, 0);
    if (value != 'h3C5A)
      fail($sformatf("SCRATCH reads %04h after the register reset, expected 3c5a", value));
    reg_check(CH_BASE_0 + REG_STATUS);
    wait_position(5, 900);

    // both together
    reg_write_value(CH_BASE_1 + REG_VI_COUNT, 5);
    @(negedge core_clk);
    #(0.9);
    fork
      core_reset_pulse(RESET_MIN_NS);
      begin
        reg_rst_n = 1'b0;
        #(RESET_MIN_NS);
        reg_rst_n = 1'b1;
      end
    join
    resets_traffic();
    reg_read_value(CH_BASE_1 + REG_VI_COUNT, value, 0);
    if (value != 16)
      fail($sformatf("VI_COUNT reads %0d after both resets, expected 16", value));
    check_reset_values();

    // traffic after the resets, compared with a restarted model
    wait_position(video[0].field_line(1) + 1, 0);
    check_status(0);
    check_status(1);
    drain_outputs();
    traffic = 0;
  endtask

  // ==========================================================================
  // Run: resets swept over register transfers
  // ==========================================================================

  int early_count;
  int late_count;

  // a core reset at every core cycle of a read and of a write
  task automatic sweep_core_reset(input bit write, input int span);
    for (int offset = 0; offset < span; offset++) begin
      int      value;
      int      rdata;
      bit      completed;
      bit      early;
      realtime reset_time;
      int      old_value;
      int      new_value;

      old_value = 'h1200 + offset;
      new_value = 'h5A00 + offset;
      step_note = $sformatf(", core reset %0d cycles into a %s", offset, write ? "write" : "read");
      reg_write_value(REG_SCRATCH, old_value);
      reg_write_value(REG_ECC_INJ_MASK_LO, 'h0F0F);
      ack_rise_time = 0;

      fork
        host_transfer(write, REG_SCRATCH, new_value, rdata, completed);
        begin
          @(req_raised);
          #(offset * core_period_ns + 0.37);
          reset_time = $realtime;
          core_reset_pulse(RESET_MIN_NS);
        end
      join

      // the acknowledge decides which side of the reset served the request
      early = (ack_rise_time > 0) && (ack_rise_time < reset_time);
      if (early)
        early_count++;
      else
        late_count++;
      if (!write) begin
        if (early && rdata != old_value)
          fail($sformatf("offset %0d: read completed before the core reset returned %04h, expected %04h", offset, rdata, old_value));
        if (!early && rdata != 0)
          fail($sformatf("offset %0d: read served after the core reset returned %04h, expected 0", offset, rdata));
      end
      repeat (16)
        @(posedge core_clk);
      reg_read_value(REG_SCRATCH, value);
      if (value != model.read(REG_SCRATCH))
        fail($sformatf("offset %0d: SCRATCH reads %04h after the %s, expected %04h (acknowledge %s the reset)",
                       offset, value, write ? "write" : "read", model.read(REG_SCRATCH), early ? "before" : "after"));
      reg_expect(REG_ECC_INJ_MASK_LO, 0, $sformatf("offset %0d", offset));
      reg_expect(REG_ID, ID_VALUE, $sformatf("offset %0d", offset));
    end
  endtask

  // a register reset at every register cycle of a transfer
  task automatic sweep_register_reset(input bit write, input int span);
    for (int offset = 0; offset < span; offset++) begin
      int  value;
      int  rdata;
      bit  completed;
      int  old_value;
      int  new_value;
      int  acks_before;

      old_value = 'h2400 + offset;
      new_value = 'h6B00 + offset;
      step_note = $sformatf(", register reset %0d cycles into a %s", offset, write ? "write" : "read");
      reg_write_value(REG_SCRATCH, old_value);
      acks_before = ack_rises;
      ack_seen_before_abort = 0;

      fork
        host_transfer(write, REG_SCRATCH, new_value, rdata, completed);
        begin
          @(req_raised);
          #(offset * REG_PERIOD_NS + 5.3);
          ack_seen_before_abort = (ack_rises != acks_before);
          reg_rst_n  = 1'b0;
          host_abort = 1;
          reg_req    = 1'b0;
          host_waiting = 0;
          #(RESET_MIN_NS);
          reg_rst_n  = 1'b1;
        end
      join
      host_abort = 0;

      // first cycle after the reset: a fresh request must be served once
      reg_expect(REG_ID, ID_VALUE, $sformatf("offset %0d, first read after the register reset", offset));
      reg_read_value(REG_SCRATCH, value);
      if (write) begin
        if (value != old_value && value != new_value)
          fail($sformatf("offset %0d: SCRATCH reads %04h, expected %04h or %04h", offset, value, old_value, new_value));
        if (ack_seen_before_abort && value != new_value)
          fail($sformatf("offset %0d: acknowledged write lost by the register reset", offset));
        if (value == new_value)
          model.write(REG_SCRATCH, new_value);
      end else if (value != old_value) begin
        fail($sformatf("offset %0d: SCRATCH reads %04h after an interrupted read", offset, value));
      end
    end
  endtask

  // ID read, request to acknowledge in reg_clk cycles
  task automatic timed_read(output int cycles);
    int rdata;
    bit completed;
    host_transfer(0, REG_ID, 0, rdata, completed);
    if (rdata != ID_VALUE)
      fail($sformatf("ID reads %04h in a timed read", rdata));
    cycles = $rtoi((ack_rise_time - req_rise_time) / REG_PERIOD_NS + 0.5);
  endtask

  // The register side leaves reset two reg_clk cycles after reg_rst_n rises,
  // so a request raised at the release is acknowledged at least two cycles
  // later than on an idle port. The idle reference is raised 26 cycles
  // earlier, because 27 reg_clk cycles are 160 core_clk cycles to within
  // 30 ps. Its request level then crosses at the core_clk phase of a
  // request taken two cycles early, which keeps the crossing's one-cycle
  // spread out of the bound.
  task automatic check_register_release();
    int      reference;
    int      released;
    realtime request_time;

    @(negedge reg_clk);
    timed_read(reference);
    request_time = req_rise_time;

    while ($realtime < request_time + 13.5 * REG_PERIOD_NS)
      @(negedge reg_clk);
    reg_rst_n = 1'b0;
    while ($realtime < request_time + 24.5 * REG_PERIOD_NS)
      @(negedge reg_clk);
    #(0.75 * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    timed_read(released);

    $display("register reset release: acknowledge after %0d reg_clk cycles, %0d on the idle port",
             released, reference);
    if (req_rise_time < request_time + 25.5 * REG_PERIOD_NS || req_rise_time > request_time + 26.5 * REG_PERIOD_NS)
      fail("the request after the register reset missed its reg_clk edge");
    if (released < reference + 2)
      fail($sformatf("request raised at the release of reg_rst_n acknowledged after %0d reg_clk cycles, %0d on an idle port",
                     released, reference));
  endtask

  task automatic run_regsweep();
    int      rdata;
    bit      completed;
    realtime begin_time;
    int      core_span;
    int      reg_span;

    // length of an undisturbed transfer
    reg_write_value(REG_SCRATCH, 'h0001);
    @(negedge reg_clk);
    begin_time = $realtime;
    host_transfer(0, REG_SCRATCH, 0, rdata, completed);
    core_span = int'(($realtime - begin_time) / core_period_ns) + 8;
    reg_span  = int'(($realtime - begin_time) / REG_PERIOD_NS) + 3;
    $display("transfer takes %0.1f ns: %0d core cycles swept, %0d register cycles swept",
             $realtime - begin_time, core_span, reg_span);

    early_count   = 0;
    late_count    = 0;
    host_hold_max = 6;
    sweep_core_reset(0, core_span);
    sweep_core_reset(1, core_span);
    $display("core reset sweep: %0d transfers acknowledged before the reset, %0d after", early_count, late_count);
    sweep_register_reset(1, reg_span);
    sweep_register_reset(0, reg_span);
    step_note = "";

    // short holds, so that each reference read ends before its reset
    host_hold_max = 1;
    repeat (3)
      check_register_release();
  endtask

  // ==========================================================================
  // Run: register map
  // ==========================================================================

  function automatic bit is_read_write(input int address);
    int offset;
    if (address == REG_SCRATCH || address == REG_ECC_INJ_MASK_LO ||
        address == REG_ECC_INJ_MASK_HI || address == REG_ECC_INJ_CTRL)
      return 1;
    if (address >= COEF_BASE)
      return 1;
    if (address < CH_BASE_0 || address >= CH_BASE_1 + 'h20)
      return 0;
    offset = address & 'h1F;
    return offset <= REG_PLACE_USE || offset == REG_EST_RD_ADDR;
  endfunction

  task automatic check_all_registers();
    for (int address = 0; address < 256; address++) begin
      if (address == CH_BASE_0 + REG_EST_RD_LO || address == CH_BASE_1 + REG_EST_RD_LO)
        continue;
      reg_check(address);
    end
  endtask

  task automatic run_regs();
    int patterns [6];
    int value;

    // reset values of the whole map
    check_all_registers();

    // every writable register with wide and signed patterns
    patterns = '{'hFFFF, 'h0000, 'h5AA5, 'hA55A, 'h8001, 'h7FFE};
    for (int address = 0; address < COEF_BASE; address++) begin
      if (!is_read_write(address))
        continue;
      for (int p = 0; p < 3; p++) begin
        reg_write_value(address, patterns[(p + address) % 6]);
        reg_check(address);
      end
    end

    // one value into every coefficient address, taps at and above TAPS read 0
    for (int address = COEF_BASE; address < 256; address++)
      reg_write_value(address, ((address & 'hF) < TAPS) ? int'(random.next() & 'hFFFF) : 'hFFFF);
    for (int address = COEF_BASE; address < 256; address++)
      reg_check(address);

    // clamps and floors
    begin
      int counts [9];
      counts = '{0, 1, 2, 17, 32, 33, 63, 'h8000, 'hFFFF};
      foreach (counts[i]) begin
        reg_write_value(CH_BASE_0 + REG_LINES_PER_PASS, counts[i]);
        reg_check(CH_BASE_0 + REG_LINES_PER_PASS);
        reg_write_value(CH_BASE_1 + REG_LINES_PER_PASS, counts[i]);
        reg_check(CH_BASE_1 + REG_LINES_PER_PASS);
      end
    end
    begin
      int starts [4];
      starts = '{0, 'h100, 1, 'h1FF};
      foreach (starts[i]) begin
        reg_write_value(CH_BASE_0 + REG_VI_START, starts[i]);
        reg_check(CH_BASE_0 + REG_VI_START);
        reg_write_value(CH_BASE_1 + REG_VI_START, starts[i]);
        reg_check(CH_BASE_1 + REG_VI_START);
      end
    end

    // sign extension of the signed fields
    reg_write_value(CH_BASE_0 + REG_SYNC_THRESH, 'h0200);
    reg_expect(CH_BASE_0 + REG_SYNC_THRESH, 'hFE00, "SYNC_THRESH bit 9");
    reg_write_value(CH_BASE_0 + REG_SYNC_THRESH, 'hFDFF);
    reg_expect(CH_BASE_0 + REG_SYNC_THRESH, 'h01FF, "SYNC_THRESH bits 15:10 ignored");
    reg_write_value(CH_BASE_1 + REG_SYNC_TIP, 'h0800);
    reg_expect(CH_BASE_1 + REG_SYNC_TIP, 'hF800, "SYNC_TIP bit 11");
    reg_write_value(coef_address(0, 2, 3), 'h0800);
    reg_expect(coef_address(0, 2, 3), 'hF800, "coefficient bit 11");
    reg_write_value(coef_address(1, 0, 7), 'hF7FF);
    reg_expect(coef_address(1, 0, 7), 'h07FF, "coefficient bits 15:12 ignored");

    // unmapped and read-only addresses ignore writes
    for (int address = 0; address < COEF_BASE; address++) begin
      if (is_read_write(address) || (address & 'h1F) == REG_PLACE_CMD)
        continue;
      if (address == CH_BASE_0 + REG_EST_RD_LO || address == CH_BASE_1 + REG_EST_RD_LO)
        continue;
      reg_write_value(address, 'hFFFF);
    end
    for (int address = 0; address < COEF_BASE; address++) begin
      if (address == CH_BASE_0 + REG_EST_RD_LO || address == CH_BASE_1 + REG_EST_RD_LO)
        continue;
      reg_check(address);
    end
    reg_check(coef_address(0, 1, 0));
    reg_check(coef_address(1, 3, TAPS - 1));

    // injection arm bit reads back and is cleared by a write of zero
    reg_write_value(REG_ECC_INJ_CTRL, 'h81FE);
    reg_expect(REG_ECC_INJ_CTRL, 'h81FE, "ECC_INJ_CTRL armed");
    reg_write_value(REG_ECC_INJ_CTRL, 'h01FE);
    reg_expect(REG_ECC_INJ_CTRL, 'h01FE, "ECC_INJ_CTRL disarmed");
    reg_write_value(REG_ECC_INJ_CTRL, 'h0000);

    // placement registers read the placement in effect
    core_reset_pulse(RESET_MIN_NS);
    repeat (20)
      @(posedge core_clk);
    new_video(10, 2);
    reg_write_value(CH_BASE_0 + REG_CTRL, 0);
    reg_write_value(CH_BASE_1 + REG_CTRL, 0);
    reg_write_value(CH_BASE_0 + REG_PLACE_LEN_A, 5);
    reg_write_value(CH_BASE_0 + REG_PLACE_LEN_B, 'h1FE);
    reg_write_value(CH_BASE_0 + REG_PLACE_USE, 'hFF);
    reg_expect(CH_BASE_0 + REG_PLACE_LEN_A, 255, "PLACE_LEN_A before PLACE_CMD");
    reg_expect(CH_BASE_0 + REG_PLACE_USE, 0, "PLACE_USE before PLACE_CMD");
    reg_write_value(CH_BASE_0 + REG_PLACE_CMD, 'h1234);
    gap_mode = GAP_NONE;
    traffic  = 1;
    wait_samples(40);
    reg_expect(CH_BASE_0 + REG_PLACE_LEN_A, 5, "PLACE_LEN_A after PLACE_CMD");
    reg_expect(CH_BASE_0 + REG_PLACE_LEN_B, 'hFE, "PLACE_LEN_B after PLACE_CMD");
    reg_expect(CH_BASE_0 + REG_PLACE_USE, 7, "PLACE_USE after PLACE_CMD");
    reg_expect(CH_BASE_1 + REG_PLACE_USE, 0, "PLACE_USE of the other channel");
    reg_check(CH_BASE_0 + REG_STATUS);
    reg_check(CH_BASE_0 + REG_PLACE_CMD);
    wait_samples(2000);
    reg_check(CH_BASE_0 + REG_STATUS);
    reg_check(CH_BASE_1 + REG_STATUS);
    lms_ceiling();
    drain_outputs();
    traffic = 0;
  endtask

  // Channel 1 gets the largest coefficient on its delay-10 tap just before
  // the first line with a sync window. That tap cancels the sync from lag 10
  // on, and with a positive sync tip reference every window sample from there
  // steps it up. Channel 0 gets the smallest coefficient but one during a
  // picture line, which it integrates to a positive level, so the first
  // window samples of the next line step it down. Steps of 64 and 60 cannot
  // land on either end of the range, so an accumulator found there has
  // saturated.
  task automatic lms_ceiling();
    int base;
    int value;
    base = channel_base(1);
    wait_position(3, 1000);
    stop_traffic();
    reg_write_value(base + REG_LMS_MU, 64);
    reg_write_value(base + REG_SYNC_TIP, 400);
    reg_write_value(base + REG_BLANK_END, 0);
    reg_write_value(base + REG_CTRL, 2);
    reg_write_value(coef_address(1, 0, TAPS - 1), 'h7FF);
    resume_traffic();

    wait_position(4, 60);
    stop_traffic();
    value = model.channel[1].acc[0][TAPS - 1];
    if (value != (1 << 19) - 1)
      fail($sformatf("channel 1: accumulator of tap %0d is %0d after the sync window, the phase needs the ceiling %0d",
                     TAPS - 1, value, (1 << 19) - 1));
    reg_expect(coef_address(1, 0, TAPS - 1), 'h7FF, "channel 1 coefficient at the accumulator ceiling");
    check_coefficients(1);
    reg_check(base + REG_STATUS);
    reg_write_value(base + REG_CTRL, 0);
    resume_traffic();

    // floor, on channel 0
    base = channel_base(0);
    wait_position(video[0].field_line(0) + video[0].broad_lines + video[0].blank_lines, 600);
    stop_traffic();
    reg_write_value(base + REG_LMS_MU, 60);
    reg_write_value(base + REG_SYNC_TIP, 'h7FF);
    reg_write_value(base + REG_BLANK_END, 0);
    reg_write_value(base + REG_CTRL, 2);
    reg_write_value(coef_address(0, 0, TAPS - 1), 'h801);
    resume_traffic();

    wait_position(video[0].field_line(0) + video[0].broad_lines + video[0].blank_lines + 1, 25);
    stop_traffic();
    value = model.channel[0].acc[0][TAPS - 1];
    if (value != -(1 << 19))
      fail($sformatf("channel 0: accumulator of tap %0d is %0d after the sync window, the phase needs the floor %0d",
                     TAPS - 1, value, -(1 << 19)));
    reg_expect(coef_address(0, 0, TAPS - 1), 'hF800, "channel 0 coefficient at the accumulator floor");
    check_coefficients(0);
    reg_check(base + REG_STATUS);
    resume_traffic();
  endtask

  // ==========================================================================
  // Run: error injection
  // ==========================================================================

  // arms one injection in the line before the target line of the schedule
  task automatic inject(input int channel, input int stage, input int line, input int word, input int mask);
    wait_schedule(channel, stage, line - 1, 900);
    stop_traffic();
    reg_write_value(REG_ECC_INJ_MASK_LO, mask & 'hFFFF);
    reg_write_value(REG_ECC_INJ_MASK_HI, (mask >> 16) & 'h3FFF);
    reg_write_value(REG_ECC_INJ_CTRL, 'h8000 | (channel << 8) | word);
    reg_check(REG_ECC_INJ_CTRL);
    resume_traffic();
  endtask

  task automatic check_raw_words(input int channel, input int words [$]);
    foreach (words[i]) begin
      reg_write_value(channel_base(channel) + REG_EST_RD_ADDR, words[i]);
      reg_check(channel_base(channel) + REG_EST_RD_LO);
      reg_check(channel_base(channel) + REG_EST_RD_HI);
    end
  endtask

  task automatic run_ecc();
    int lengths [2][3];
    int coef [2][3];
    new_video(13, 3);
    set_echo(0, '{70, 320}, '{38, 26});
    set_echo(1, '{120}, '{45});
    for (int c = 0; c < 2; c++)
      video[c].noise = 2;
    configure_channels(3, 12, 5, 5);
    gap_mode = GAP_NONE;
    traffic  = 1;

    // field 1: single errors, in a middle line and in a last line
    inject(0, 0, 1, 40, 1 << 5);
    wait_schedule(0, 2, 0, 950);
    stop_traffic();
    reg_write_value(REG_ECC_INJ_MASK_LO, 'h0003);
    reg_write_value(REG_ECC_INJ_CTRL, 'h80FA);
    reg_write_value(REG_ECC_INJ_CTRL, 'h00FA);
    reg_check(REG_ECC_INJ_CTRL);
    resume_traffic();
    inject(1, 2, 2, 100, 1 << 29);
    wait_position(video[0].field_line(0) + video[0].broad_lines + video[0].blank_lines + 2, 0);
    for (int c = 0; c < 2; c++) begin
      check_status(c);
      check_coefficients(c);
      reg_expect(channel_base(c) + REG_ECC_CORR, 1, $sformatf("channel %0d corrected words", c));
      reg_expect(channel_base(c) + REG_ECC_UNCORR, 0, $sformatf("channel %0d uncorrectable words", c));
      reg_expect(channel_base(c) + REG_EST_DONE, 1, $sformatf("channel %0d estimates", c));
      for (int g = 0; g < 3; g++) begin
        reg_read_value(channel_base(c) + REG_PLACE_LEN_A + g, lengths[c][g]);
        reg_read_value(coef_address(c, g + 1, 2), coef[c][g]);
      end
    end
    check_raw_words(0, '{0, 40, 255});
    check_raw_words(1, '{100, 101});

    // field 2: echoes move, double and triple errors fail the estimates
    wait_position(video[0].field_line(1), 0);
    set_echo(0, '{90, 350}, '{38, 26});
    set_echo(1, '{160}, '{45});
    inject(1, 0, 1, 10, (1 << 0) | (1 << 22));
    inject(1, 2, 1, 20, (1 << 29) | (1 << 23) | (1 << 0));
    inject(0, 4, 2, 200, (1 << 3) | (1 << 17));
    wait_position(video[0].field_line(1) + video[0].broad_lines + video[0].blank_lines + 2, 0);
    for (int c = 0; c < 2; c++) begin
      check_status(c);
      check_coefficients(c);
      reg_expect(channel_base(c) + REG_EST_FAILED, 1, $sformatf("channel %0d failed estimates", c));
      reg_expect(channel_base(c) + REG_ECC_UNCORR, c == 0 ? 1 : 2, $sformatf("channel %0d uncorrectable words", c));
      reg_expect(channel_base(c) + REG_STATUS, model.read(channel_base(c) + REG_STATUS), "status after a failed estimate");
      for (int g = 0; g < 3; g++) begin
        int value;
        reg_read_value(channel_base(c) + REG_PLACE_LEN_A + g, value);
        if (value != lengths[c][g])
          fail($sformatf("channel %0d: segment %0d moved to %0d after a failed estimate", c, g, value));
        reg_read_value(coef_address(c, g + 1, 2), value);
        if (value != coef[c][g])
          fail($sformatf("channel %0d: coefficient of group %0d changed after a failed estimate", c, g));
      end
    end
    check_raw_words(0, '{200, 199, 201, 0});
    check_raw_words(1, '{10, 20, 128});
    unusual_main_peaks(lengths);
    estimator_ceiling();
    drain_outputs();
    traffic = 0;
  endtask

  // Field 4. An uncorrectable error that sets data bits 22 down to k of the
  // main-peak word on the first line of pass 0 leaves it within the first
  // line's r of the ceiling, and the next lines of the pass add r to it, so
  // the sum must hold at +2^23 - 1. k is the lowest bit above 5/4 of one
  // line's r, so the first line stays below 2^k and three lines reach it.
  task automatic estimator_ceiling();
    int          word;
    longint      per_line;
    int          low_bit;
    logic [29:0] mask;
    logic [23:0] data;
    int          outcome;
    int          low;
    int          high;
    int          uncorrectable;

    word     = model.channel[0].result.main_lag;
    per_line = model.channel[0].result.main_peak / model.channel[0].n_latched;
    low_bit  = 0;
    while ((longint'(1) << low_bit) * 4 <= per_line * 5)
      low_bit++;
    if (low_bit > 22)
      fail($sformatf("channel 0: main peak of %0d a line leaves no data bit to set", per_line));
    mask = '0;
    for (int b = low_bit; b <= 22; b++)
      mask[b] = 1'b1;
    if ((23 - low_bit) % 2 == 1)
      mask[29] = 1'b1;
    ecc_decode(ecc_encode(24'(per_line)) ^ {2'b00, mask}, data, outcome);
    if (outcome != ECC_UNCORRECTABLE)
      fail($sformatf("injection mask %08h is not uncorrectable, outcome %0d", mask, outcome));
    $display("channel 0: main peak word %0d, %0d a line, injection mask %08h", word, per_line, mask);

    stop_traffic();
    reg_read_value(CH_BASE_0 + REG_ECC_UNCORR, uncorrectable);
    reg_write_value(REG_ECC_INJ_MASK_LO, int'(mask[15:0]));
    reg_write_value(REG_ECC_INJ_MASK_HI, int'(mask[29:16]));
    reg_write_value(REG_ECC_INJ_CTRL, 'h8000 | word);
    reg_check(REG_ECC_INJ_CTRL);
    resume_traffic();

    // the word after pass 0, read during the skip line
    wait_schedule(0, 1, 0, 100);
    reg_write_value(CH_BASE_0 + REG_EST_RD_ADDR, word);
    reg_check(CH_BASE_0 + REG_EST_RD_LO);
    reg_check(CH_BASE_0 + REG_EST_RD_HI);
    reg_read_value(CH_BASE_0 + REG_EST_RD_LO, low);
    reg_read_value(CH_BASE_0 + REG_EST_RD_HI, high);
    if (((high & 'hFF) << 16 | low) != 'h7FFFFF)
      fail($sformatf("channel 0: estimator word %0d holds %06h after pass 0, expected the ceiling 7fffff",
                     word, (high & 'hFF) << 16 | low));
    reg_expect(CH_BASE_0 + REG_ECC_UNCORR, uncorrectable + 1, "channel 0 uncorrectable words after the injection");

    wait_position(video[0].field_line(3) + video[0].broad_lines + video[0].blank_lines + 2, 0);
    check_status(0);
    check_coefficients(0);
  endtask

  // Field 3. On channel 0 an echo of +0.4 at delay 2 and a slicer level that
  // only the echo reaches make each sync fall in two steps, and the line
  // starts at the second, so the main peak lies at lag 0. On channel 1 an
  // echo of -2 at delay 1 leaves a one-sample sync and a positive pulse, so
  // the estimate fails on its main peak with no code error. That channel
  // then has no broad pulses, and VI_COUNT = 255 keeps its lines eligible.
  task automatic unusual_main_peaks(input int lengths [2][3]);
    int coef [3];
    int peak;
    for (int g = 0; g < 3; g++)
      reg_read_value(coef_address(1, g + 1, 2), coef[g]);
    reg_read_value(CH_BASE_1 + REG_MAIN_PEAK, peak);

    stop_traffic();
    set_echo(0, '{2, 90, 340}, '{102, 38, 31});
    set_echo(1, '{1}, '{-512});
    reg_write_value(CH_BASE_0 + REG_SYNC_THRESH, -360 & 'hFFFF);
    reg_write_value(CH_BASE_1 + REG_VI_COUNT, 255);
    resume_traffic();

    // placement from a main peak at lag 0
    wait_position(video[0].field_line(2) + video[0].broad_lines + video[0].blank_lines + 2, 0);
    if (model.channel[0].result.main_lag != 0)
      fail($sformatf("channel 0: main peak at lag %0d, the case needs lag 0", model.channel[0].result.main_lag));
    if (model.channel[1].result.main_peak > 0)
      fail("channel 1: the estimate found a positive main peak, the case needs none");
    check_status(0);
    check_placement(0, '{86 - TAPS, 250 - TAPS, 255}, 3'b011);
    check_coefficients(0);

    // a failed estimate leaves the placement and the results alone
    check_status(1);
    reg_expect(CH_BASE_1 + REG_EST_DONE, 1, "channel 1 estimates after a failed one");
    reg_expect(CH_BASE_1 + REG_EST_FAILED, 2, "channel 1 failed estimates");
    reg_expect(CH_BASE_1 + REG_MAIN_PEAK, peak, "channel 1 main peak after a failed estimate");
    for (int g = 0; g < 3; g++) begin
      int value;
      reg_read_value(CH_BASE_1 + REG_PLACE_LEN_A + g, value);
      if (value != lengths[1][g])
        fail($sformatf("channel 1: segment %0d moved to %0d after a failed estimate", g, value));
      reg_read_value(coef_address(1, g + 1, 2), value);
      if (value != coef[g])
        fail($sformatf("channel 1: coefficient of group %0d changed after a failed estimate", g));
    end
    check_coefficients(1);
  endtask

  // ==========================================================================
  // Run: host placement with short and long segments
  // ==========================================================================

  task automatic host_place(input int channel, input int a, input int b, input int c, input int used_bits);
    int base;
    base = channel_base(channel);
    reg_write_value(base + REG_PLACE_LEN_A, a);
    reg_write_value(base + REG_PLACE_LEN_B, b);
    reg_write_value(base + REG_PLACE_LEN_C, c);
    reg_write_value(base + REG_PLACE_USE, used_bits);
    reg_write_value(base + REG_PLACE_CMD, 1);
  endtask

  task automatic write_coefficients(input int channel);
    int taps [4];
    taps = '{0, 1, 2, TAPS - 1};
    for (int g = 0; g < 4; g++) begin
      foreach (taps[i]) begin
        int value;
        value = random.range(-160, 160);
        if (g == 0)
          value = value / 2;
        reg_write_value(coef_address(channel, g, taps[i]), value & 'hFFF);
      end
    end
  endtask

  task automatic group_loaded(input int channel, input int group, output bit loaded);
    loaded = 0;
    for (int t = 0; t < TAPS; t++) begin
      int value;
      reg_read_value(coef_address(channel, group, t), value);
      if (value != 0)
        loaded = 1;
    end
  endtask

  task automatic run_segments();
    int plans [5][2][4];
    int cleared [2];
    new_video(10, 2);
    for (int c = 0; c < 2; c++) begin
      video[c].picture_mode = PICTURE_RANDOM;
      video[c].random_low   = -200;
      video[c].random_high  = 200;
    end
    for (int c = 0; c < 2; c++) begin
      reg_write_value(channel_base(c) + REG_CTRL, 0);
      reg_write_value(channel_base(c) + REG_SYNC_THRESH, -150 & 'hFFFF);
    end
    plans = '{'{'{0, 1, 2, 7},       '{255, 254, 0, 7}},
              '{'{254, 255, 1, 7},   '{1, 2, 255, 5}},
              '{'{2, 0, 254, 3},     '{0, 0, 0, 7}},
              '{'{255, 255, 255, 7}, '{254, 1, 2, 6}},
              '{'{1, 254, 0, 5},     '{2, 255, 1, 1}}};
    cleared = '{0, 0};
    gap_mode = GAP_RANDOM;
    traffic  = 1;
    wait_samples(1200);

    for (int p = 0; p < 5; p++) begin
      bit loaded [2][3];
      stop_traffic();
      for (int c = 0; c < 2; c++)
        for (int g = 0; g < 3; g++)
          if (!plans[p][c][3][g])
            group_loaded(c, g + 1, loaded[c][g]);
      for (int c = 0; c < 2; c++)
        host_place(c, plans[p][c][0], plans[p][c][1], plans[p][c][2], plans[p][c][3]);
      resume_traffic();
      wait_samples(100);

      // groups left unused are cleared
      stop_traffic();
      for (int c = 0; c < 2; c++) begin
        for (int g = 0; g < 3; g++) begin
          if (plans[p][c][3][g])
            continue;
          for (int t = 0; t < TAPS; t++)
            reg_expect(coef_address(c, g + 1, t), 0,
                       $sformatf("plan %0d, channel %0d, group %0d left unused by the host", p, c, g));
          if (loaded[c][g])
            cleared[c]++;
        end
      end

      // coefficients written while the groups are held
      for (int c = 0; c < 2; c++) begin
        reg_check(channel_base(c) + REG_STATUS);
        reg_check(channel_base(c) + REG_PLACE_LEN_A);
        reg_check(channel_base(c) + REG_PLACE_LEN_B);
        reg_check(channel_base(c) + REG_PLACE_LEN_C);
        reg_check(channel_base(c) + REG_PLACE_USE);
        write_coefficients(c);
      end
      resume_traffic();
      wait_samples(HOLD_LEN + 1100);
      for (int c = 0; c < 2; c++) begin
        reg_check(channel_base(c) + REG_STATUS);
        check_coefficients(c);
      end
    end
    for (int c = 0; c < 2; c++)
      if (cleared[c] == 0)
        fail($sformatf("channel %0d: no host placement left a loaded group unused", c));
    vline_ceiling();
    drain_outputs();
    traffic = 0;
  endtask

  // Blank lines of 1024 samples take the vertical line count to 255. With
  // VI_START = 254 and VI_COUNT = 2 only the lines from there on are
  // eligible, so an estimate can end only if the count holds at 255. The far
  // groups are left unused and the noise off to keep the run short.
  task automatic vline_ceiling();
    int finished [2];
    int guard;
    stop_traffic();
    for (int c = 0; c < 2; c++) begin
      video[c].picture_mode  = PICTURE_SEGMENTS;
      video[c].line_length   = 1024;
      video[c].broad_lines   = 0;
      video[c].picture_lines = 0;
      video[c].noise         = 0;
      host_place(c, 255, 255, 255, 3'b000);
      reg_write_value(channel_base(c) + REG_LINES_PER_PASS, 2);
      reg_write_value(channel_base(c) + REG_VI_START, 254);
      reg_write_value(channel_base(c) + REG_VI_COUNT, 2);
      reg_write_value(channel_base(c) + REG_CTRL, 1);
      reg_read_value(channel_base(c) + REG_EST_DONE, finished[c]);
    end
    gap_mode = GAP_NONE;
    resume_traffic();

    guard = 0;
    while (model.channel[0].vline < 254 || model.channel[1].vline < 254) begin
      @(negedge core_clk);
      guard++;
      if (guard > 300 * 1100)
        fail($sformatf("vline reached only %0d and %0d", model.channel[0].vline, model.channel[1].vline));
    end
    // Read mid-line. Right after a line start the pass field of STATUS
    // changes one sample later in the design than in the model, which the
    // status run shows.
    wait_samples(10 * 1024 + 300);
    for (int c = 0; c < 2; c++) begin
      if (model.channel[c].vline != 255 || !model.channel[c].locked)
        fail($sformatf("channel %0d: vline %0d, locked %0b, the phase needs a locked count of 255",
                       c, model.channel[c].vline, model.channel[c].locked));
      check_status(c);
      reg_expect(channel_base(c) + REG_EST_DONE, finished[c] + 1,
                 $sformatf("channel %0d estimates on lines at vline 255", c));
    end
  endtask

  // ==========================================================================
  // Runs: estimator placement cases
  // ==========================================================================

  // Channel 0 runs with a 100-sample sync from field 1 on: three fields with
  // no echo and more noise, then an echo of +0.3 at a delay of exactly W.
  task automatic wide_sync_fields();
    int none [$];
    for (int field = 1; field < 5; field++) begin
      wait_position(video[0].field_line(field), 0);
      video[0].sync_width = 100;
      video[0].noise      = 3;
      if (field == 4)
        set_echo(0, '{100}, '{77});
      else
        set_echo(0, none, none);
      wait_position(video[0].field_line(field) + video[0].broad_lines + video[0].blank_lines + 2, 0);
      check_ranked(0);
      if (field == 4)
        check_placement(0, '{96 - TAPS, 255, 255}, 3'b001);
      else
        check_placement(0, '{255, 255, 255}, 3'b000);
      reg_expect(CH_BASE_0 + REG_EST_DONE, field + 1, "channel 0 estimates");
      check_status(0);
    end
  endtask

  task automatic run_place();
    int none [$];
    int fields;
    new_video(10, 4);
    fields = 1;
    case (test_case)
      1: begin
        set_echo(0, '{12, 300, 600}, '{38, 31, 20});
        set_echo(1, '{50, 700}, '{38, 51});
        configure_channels(2, 9, 7, 7);
      end
      2: begin
        set_echo(0, '{150, 400, 700}, '{38, 31, 20});
        set_echo(1, none, none);
        video[1].noise = 0;
        clean_check[1] = 1;
        configure_channels(2, 9, 7, 7);
        fields = 5;
      end
      default: begin
        video[0].picture_mode = PICTURE_EDGE;
        video[0].edge_lag     = 450;
        set_echo(0, '{200}, '{64});
        set_echo(1, '{100, 300}, '{38, 31});
        configure_channels(2, 9, 7, 7);
        fields = 2;
      end
    endcase
    gap_mode = GAP_WORKLOAD;
    traffic  = 1;

    wait_position(video[0].field_line(0) + video[0].broad_lines + video[0].blank_lines + 2, 0);
    case (test_case)
      1: begin
        check_placement(0, '{0, 255, 41 - 3 * TAPS}, 3'b101);
        check_placement(1, '{255, 255, 186 - 3 * TAPS}, 3'b100);
        check_ranked(0);
        check_ranked(1);
      end
      2: begin
        check_placement(0, '{146 - TAPS, 250 - TAPS, 255}, 3'b011);
        check_placement(1, '{255, 255, 255}, 3'b000);
        check_ranked(0);
        check_ranked(1);
      end
      default: begin
        check_placement(0, '{196 - TAPS, 255, 255}, 3'b001);
        check_placement(1, '{96 - TAPS, 200 - TAPS, 255}, 3'b011);
      end
    endcase
    for (int c = 0; c < 2; c++) begin
      check_status(c);
      check_coefficients(c);
    end

    if (test_case == 2)
      wide_sync_fields();

    // group A moves, group B keeps its delay
    if (test_case == 3) begin
      int start_b;
      start_b = model.channel[1].group_start(1);
      wait_position(video[0].field_line(1), 0);
      set_echo(1, '{110, 300}, '{38, 31});
      wait_position(video[0].field_line(1) + video[0].broad_lines + video[0].blank_lines, 10);
      reg_check(channel_base(1) + REG_STATUS);
      if (model.channel[1].group_start(1) != start_b)
        fail("group B moved with group A");
      wait_position(video[0].field_line(1) + video[0].broad_lines + video[0].blank_lines + 2, 0);
      check_placement(1, '{106 - TAPS, 190 - TAPS, 255}, 3'b011);
      check_status(1);
      check_coefficients(1);
    end
    wait_position(video[0].field_line(fields), 0);
    for (int c = 0; c < 2; c++)
      check_coefficients(c);

    // A clean channel with LMS on meets both references exactly, so no
    // coefficient ever moves and the video equals the input.
    if (test_case == 2) begin
      for (int g = 0; g < 4; g++)
        for (int t = 0; t < TAPS; t++)
          reg_expect(coef_address(1, g, t), 0, $sformatf("clean channel 1, group %0d tap %0d", g, t));
      reg_expect(CH_BASE_1 + REG_EST_DONE, fields, "clean channel 1 estimates");
      zero_regressor_group();
    end
    if (test_case == 1)
      porch_fields();
    drain_outputs();
    traffic = 0;
  endtask

  // Channel 0 gets a sync of -100 with an echo of 1.5 at delay 6 and a back
  // porch at 80, so the line starts on the small direct edge and the sync run
  // still ends at lag 44. The main peak then lies at lag 7 and a local peak
  // follows at lag 8, inside the Lm + 3 bound. The echo's rising edge peaks
  // at lag 52 and must take its remainder from the main peak, which sets the
  // starting coefficient of the group placed on it.
  // Channel 1 runs clean with LMS alone and a back porch at 130 codes. Its
  // output of 516 to 524 quarter codes there regresses the blanking window,
  // so the near taps climb until the porch falls below 512.
  task automatic porch_fields();
    int none [$];
    int moved;
    string taps;

    stop_traffic();
    reg_write_value(CH_BASE_0 + REG_SYNC_THRESH, -90 & 'hFFFF);
    video[0].sync_level  = -100;
    video[0].porch_level = 80;
    set_echo(0, '{6}, '{384});
    reg_write_value(CH_BASE_1 + REG_CTRL, 2);
    host_place(1, 255, 255, 255, 3'b000);
    for (int t = 0; t < TAPS; t++)
      reg_write_value(coef_address(1, 0, t), 0);
    video[1].porch_level = 130;
    set_echo(1, none, none);
    resume_traffic();

    // estimate of the next field
    wait_position(video[0].field_line(2) + video[0].broad_lines + video[0].blank_lines + 2, 0);
    if (model.channel[0].result.main_lag != 7)
      fail($sformatf("channel 0: main peak at lag %0d, the case needs lag 7", model.channel[0].result.main_lag));
    check_status(0);
    for (int g = 0; g < 3; g++) begin
      reg_check(CH_BASE_0 + REG_SEL_LEN_A + g);
      reg_check(CH_BASE_0 + REG_PLACE_LEN_A + g);
    end
    reg_check(CH_BASE_0 + REG_SEL_USE);
    reg_check(CH_BASE_0 + REG_PLACE_USE);
    check_coefficients(0);
    $display("channel 0: main peak %0d at lag 7, %0d ranked, first at delay %0d (%0d)",
             model.channel[0].result.main_peak, model.channel[0].result.ranked,
             model.channel[0].result.rank_lag[0] - 7, model.channel[0].result.rank_u[0]);

    // porch regressors
    moved = 0;
    taps  = "";
    for (int t = 0; t < TAPS; t++) begin
      int value;
      reg_read_value(coef_address(1, 0, t), value);
      if (value != 0)
        moved++;
      taps = {taps, $sformatf(" %0d", $signed(12'(value)))};
    end
    $display("channel 1: near coefficients after the porch fields:%s", taps);
    if (moved == 0)
      fail("channel 1: no near coefficient moved on the back porch");
    check_coefficients(1);
  endtask

  // Group C of the clean channel 1 sits at delay 100, so its taps look from
  // the sync window into the quiet end of the line before, where the picture
  // now stops at lag 900. Every regressor is zero and the group must stay at
  // 0, while a sync tip reference off the signal gives every window sample
  // an error that moves the near group.
  task automatic zero_regressor_group();
    int base;
    int near_moved;
    base = channel_base(1);
    clean_check[1]       = 0;
    video[1].picture_end = 900;
    stop_traffic();
    reg_write_value(base + REG_CTRL, 2);
    reg_write_value(base + REG_BLANK_END, 0);
    reg_write_value(base + REG_SYNC_TIP, -1000 & 'hFFF);
    host_place(1, 0, 0, 100 - 3 * TAPS - 2, 3'b100);
    resume_traffic();

    // eight lines of updates after the hold
    wait_samples(HOLD_LEN + 8 * video[1].line_length);
    stop_traffic();
    reg_check(base + REG_STATUS);
    reg_expect(base + REG_PLACE_USE, 3'b100, "channel 1 group C in use");
    near_moved = 0;
    for (int t = 0; t < TAPS; t++) begin
      int value;
      reg_read_value(coef_address(1, 0, t), value);
      if (value != 0)
        near_moved++;
      reg_expect(coef_address(1, 3, t), 0, $sformatf("channel 1 group C tap %0d, zero regressor", t));
    end
    if (near_moved == 0)
      fail("channel 1: no near coefficient moved, so the window had no error");
    check_coefficients(1);
    resume_traffic();
  endtask

  // ==========================================================================
  // Run: STATUS read at a line start
  // ==========================================================================

  // Traffic stops after the first and after the second sample of each line
  // from before the lock to the end of the first estimate, and STATUS of
  // both channels is read there. Every mismatch is listed before the run
  // fails.
  task automatic run_status();
    int    actual;
    int    wanted;
    int    misses;
    string report;

    new_video(10, 5);
    configure_channels(2, 9, 1, 1);
    gap_mode = GAP_WORKLOAD;
    traffic  = 1;
    misses   = 0;
    report   = "";
    for (int line = 1; line <= video[0].field_line(1) + 1; line++) begin
      for (int lag = 0; lag < 2; lag++) begin
        stop_before = line * video[0].line_length + lag + 1;
        while (model.samples() < stop_before || idle_cycles < 8)
          @(negedge core_clk);
        stop_traffic();
        stop_before = -1;
        for (int c = 0; c < 2; c++) begin
          if (model.channel[c].locked && model.channel[c].lag != lag)
            fail($sformatf("channel %0d: lag %0d after sample %0d of line %0d", c, model.channel[c].lag, lag, line));
          reg_read_value(channel_base(c) + REG_STATUS, actual);
          wanted = model.read(channel_base(c) + REG_STATUS);
          if (actual != wanted) begin
            misses++;
            report = {report, $sformatf(" %0d/%0d/%0d %02h %02h", line, lag, c, actual, wanted)};
          end
        end
        resume_traffic();
      end
    end
    if (misses > 0)
      fail($sformatf("STATUS differs from the model in %0d reads (line/lag/channel, read, model):%s", misses, report));
  endtask

  // ==========================================================================
  // Run: lost sync, flywheel, unlock and relock
  // ==========================================================================

  task automatic run_sync();
    int base;
    new_video(10, 8);
    for (int c = 0; c < 2; c++) begin
      video[c].glitch_lag   = 600;
      video[c].nosync_first = 15;
      video[c].nosync_last  = 16;
      video[c].other_first  = 18;
      video[c].other_last   = 18;
    end
    set_echo(0, '{45, 260}, '{31, -20});
    set_echo(1, '{140}, '{38});
    configure_channels(2, 9, 7, 3);
    reg_write_value(CH_BASE_1 + REG_PEAK_SHIFT, 2);
    gap_mode = GAP_RANDOM;
    traffic  = 1;

    // two missing sync pulses, then one shorter line
    wait_position(16, 600);
    if (model.channel[0].miss != 2 || !model.channel[0].locked)
      fail("two missing sync pulses did not give two flywheel starts");
    check_status(0);
    wait_position(18, 600);
    check_status(1);
    wait_position(20, 100);
    for (int c = 0; c < 2; c++) begin
      check_status(c);
      for (int g = 0; g < 3; g++) begin
        reg_check(channel_base(c) + REG_SEL_LEN_A + g);
        reg_check(channel_base(c) + REG_PLACE_LEN_A + g);
      end
      reg_check(channel_base(c) + REG_SEL_USE);
      reg_check(channel_base(c) + REG_PLACE_USE);
    end

    // an estimate abandoned in its second pass, and restarted
    for (int c = 0; c < 2; c++) begin
      video[c].nosync_first = video[0].field_line(1) + 13;
      video[c].nosync_last  = video[0].field_line(1) + 20;
    end
    wait_schedule(0, 2, 0, 500);
    base = channel_base(0);
    reg_write_value(base + REG_CTRL, 6);
    wait_samples(200);
    if (model.channel[0].running)
      fail("clearing EST_EN left the estimate running");
    check_status(0);
    reg_write_value(base + REG_CTRL, 7);
    check_status(0);

    // eight missing sync pulses unlock both channels, the next field relocks
    wait_position(video[0].field_line(1) + 20, 1000);
    if (model.channel[0].locked || model.channel[1].locked)
      fail("eight missing sync pulses left a channel locked");
    check_status(0);
    check_status(1);
    wait_position(video[0].field_line(2) + 1, 500);
    check_status(0);
    check_status(1);
    wait_position(video[0].field_line(2) + 16, 0);
    if (!model.channel[0].locked || !model.channel[1].locked)
      fail("the channels did not lock again");
    for (int c = 0; c < 2; c++) begin
      check_status(c);
      check_coefficients(c);
    end
  endtask

  // ==========================================================================
  // Run: requests that meet on one resource
  // ==========================================================================

  task automatic run_concurrent();
    int line_start;
    int step;
    new_video(10, 4);
    set_echo(0, '{75, 330}, '{38, 26});
    set_echo(1, '{30, 180}, '{-31, 31});
    configure_channels(2, 9, 7, 7);
    gap_mode = GAP_WORKLOAD;
    traffic  = 1;

    // host reads of the estimator SRAM while the accumulate and the selector use it
    wait_schedule(0, 2, 0, 300);
    reg_write_value(CH_BASE_0 + REG_EST_RD_ADDR, 30);
    reg_check(CH_BASE_0 + REG_EST_RD_LO);
    reg_check(CH_BASE_0 + REG_EST_RD_HI);

    // a new line count during an estimate is used from the next pass 0
    wait_schedule(0, 2, 1, 900);
    reg_write_value(CH_BASE_0 + REG_LINES_PER_PASS, 3);
    if (model.channel[0].n_latched != 2)
      fail("the running estimate took the new line count");

    wait_schedule(1, 3, 0, 40);
    reg_write_value(CH_BASE_1 + REG_EST_RD_ADDR, 200);
    reg_check(CH_BASE_1 + REG_EST_RD_LO);
    reg_check(CH_BASE_1 + REG_EST_RD_HI);

    // a host placement during an estimate
    wait_schedule(1, 4, 0, 900);
    stop_traffic();
    host_place(1, 40, 200, 3, 3'b011);
    resume_traffic();
    wait_samples(50);
    check_status(1);

    // a host placement at the very sample of the estimate's placement
    wait_schedule(1, 5, 0, 20);
    line_start = model.samples() - 1 - model.channel[1].lag;
    step       = line_start + video[0].line_length + 1;
    stop_before = step;
    while (model.samples() < step || idle_cycles < 8)
      @(negedge core_clk);
    stop_traffic();
    stop_before = -1;
    if (model.channel[1].apply_step != step)
      fail($sformatf("estimate placement expected at sample %0d, model has %0d", step, model.channel[1].apply_step));
    host_place(1, 10, 20, 30, 3'b111);
    resume_traffic();
    wait_samples(20);
    for (int c = 0; c < 2; c++) begin
      check_status(c);
      for (int g = 0; g < 3; g++)
        reg_check(channel_base(c) + REG_PLACE_LEN_A + g);
      reg_check(channel_base(c) + REG_PLACE_USE);
      check_coefficients(c);
    end

    // the second field runs with the new line count on channel 0
    wait_position(video[0].field_line(1) + video[0].broad_lines + 3, 0);
    if (model.channel[0].n_latched != 3)
      fail("the next estimate did not take the new line count");
    wait_position(video[0].field_line(2), 0);
    for (int c = 0; c < 2; c++) begin
      check_status(c);
      check_coefficients(c);
    end
  endtask

  // ==========================================================================
  // Run: ghost residual and settling through a known echo channel
  // ==========================================================================

  // one accepted sample, as the residual measurement needs it
  typedef struct {
    int line      [2];
    int lag       [2];
    int kind      [2];
    int x         [2];
    int reference [2];
  } ghost_sample_t;

  int            ghost_lines;
  int            ghost_mu       [2];
  int            ghost_settle   [2];
  real           ghost_residual [2];
  int            ghost_delay    [2][$];
  int            ghost_gain     [2][$];
  int            ghost_lock     [2];
  bit            ghost_monitor;
  ghost_sample_t ghost_pending  [$];
  longint        ghost_in       [2][int];
  longint        ghost_out      [2][int];

  localparam real GHOST_FLOOR_DB = -60.0;
  localparam int  GHOST_TAIL     = 40;
  localparam int  GHOST_WINDOW   = 8;

  // Case file: one setting a line, '#' starts a comment. "channel N" selects
  // the channel that the later echo, mu, residual and settle lines set.
  task automatic read_ghost_case(input string path);
    int    file;
    int    channel;
    int    first;
    int    second;
    int    third;
    int    fourth;
    real   level;
    string text;
    string key;

    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("ghost case file %s not found", path));
    channel = -1;
    ghost_lines = 0;
    for (int c = 0; c < 2; c++) begin
      ghost_mu[c]       = 16;
      ghost_settle[c]   = -1;
      ghost_residual[c] = 0.0;
      ghost_delay[c].delete();
      ghost_gain[c].delete();
    end

    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%s", key) != 1 || key.substr(0, 0) == "#")
        continue;
      if (key inside {"mu", "echo", "residual", "settle"} && channel < 0)
        fail($sformatf("%s: %s comes before any channel line", path, key));
      case (key)
        "lines":
          void'($sscanf(text, "%s %d", key, ghost_lines));
        "field": begin
          if ($sscanf(text, "%s %d %d %d", key, first, second, third) != 4)
            fail($sformatf("%s: field needs broad, blank and picture lines: %s", path, text));
          foreach (video[c]) begin
            video[c].broad_lines   = first;
            video[c].blank_lines   = second;
            video[c].picture_lines = third;
          end
        end
        "bars": begin
          if ($sscanf(text, "%s %d %d %d %d", key, first, second, third, fourth) != 5)
            fail($sformatf("%s: bars needs low, high, period and width: %s", path, text));
          foreach (video[c]) begin
            video[c].picture_mode = PICTURE_BARS;
            video[c].edge_low     = first;
            video[c].edge_high    = second;
            video[c].bar_period   = third;
            video[c].bar_width    = fourth;
          end
        end
        "noise": begin
          void'($sscanf(text, "%s %d", key, first));
          foreach (video[c])
            if (channel < 0 || channel == c)
              video[c].noise = first;
        end
        "channel": begin
          if ($sscanf(text, "%s %d", key, channel) != 2 || channel < 0 || channel > 1)
            fail($sformatf("%s: no channel 0 or 1 in: %s", path, text));
        end
        "mu":
          void'($sscanf(text, "%s %d", key, ghost_mu[channel]));
        "echo": begin
          if ($sscanf(text, "%s %d %d", key, first, second) != 3)
            fail($sformatf("%s: echo needs a delay and a gain: %s", path, text));
          ghost_delay[channel].push_back(first);
          ghost_gain[channel].push_back(second);
        end
        "residual": begin
          void'($sscanf(text, "%s %f", key, level));
          ghost_residual[channel] = level;
        end
        "settle":
          void'($sscanf(text, "%s %d", key, ghost_settle[channel]));
        default:
          fail($sformatf("%s: unknown setting %s", path, key));
      endcase
    end
    $fclose(file);

    if (ghost_lines <= 0)
      fail($sformatf("%s: no line count", path));
    for (int c = 0; c < 2; c++) begin
      if (ghost_delay[c].size() == 0 || ghost_settle[c] < 0 || ghost_residual[c] >= 0.0)
        fail($sformatf("%s: channel %0d needs echoes, a residual limit below 0 dB and a settle limit", path, c));
    end
  endtask

  // Outputs are matched to the samples in order, as the output monitor does,
  // and the residual is read from the ports.
  task automatic ghost_watch();
    ghost_sample_t entry;
    ghost_sample_t drawn;
    logic [9:0]    video_out [2];
    while (ghost_monitor) begin
      @(posedge core_clk);
      if (core_rst_n !== 1'b1)
        continue;
      if (video_valid === 1'b1) begin
        if (ghost_pending.size() == 0)
          fail("ghost run: video_valid with no sample recorded");
        entry = ghost_pending.pop_front();
        video_out[0] = video_ch0;
        video_out[1] = video_ch1;
        for (int c = 0; c < 2; c++)
          ghost_account(c, entry, int'($signed(video_out[c])));
      end
      if (sample_en === 1'b1) begin
        for (int c = 0; c < 2; c++) begin
          drawn.line[c]      = video[c].drawn_line;
          drawn.lag[c]       = video[c].drawn_lag;
          drawn.kind[c]      = video[c].drawn_kind;
          drawn.x[c]         = int'($signed(c == 0 ? sample_ch0 : sample_ch1));
          drawn.reference[c] = video[c].clean_at(video[c].sample - 1) + video[c].drawn_noise;
          if (ghost_lock[c] < 0 && model.channel[c].locked)
            ghost_lock[c] = video[c].drawn_line;
        end
        ghost_pending.push_back(drawn);
      end
    end
  endtask

  // Ghost energy of the input and of the output on the active picture, each
  // against the clean picture plus the channel's own noise.
  function automatic void ghost_account(input int channel, input ghost_sample_t entry, input int video_out);
    longint input_error;
    longint output_error;
    int     line;
    if (entry.kind[channel] != KIND_PICTURE)
      return;
    if (entry.lag[channel] < video[channel].picture_start || entry.lag[channel] >= video[channel].picture_end)
      return;
    line   = entry.line[channel];
    input_error  = longint'(entry.x[channel] - entry.reference[channel]);
    output_error = longint'(video_out - entry.reference[channel]);
    if (!ghost_in[channel].exists(line)) begin
      ghost_in[channel][line]  = 0;
      ghost_out[channel][line] = 0;
    end
    ghost_in[channel][line]  += input_error * input_error;
    ghost_out[channel][line] += output_error * output_error;
  endfunction

  function automatic real ghost_db(input longint output_energy, input longint input_energy);
    real ratio;
    if (input_energy <= 0)
      return 0.0;
    ratio = real'(output_energy) / real'(input_energy);
    if (ratio < 10.0 ** (GHOST_FLOOR_DB / 10.0))
      return GHOST_FLOOR_DB;
    return 10.0 * $log10(ratio);
  endfunction

  // Residual over the last GHOST_TAIL picture lines. Settling is read on
  // windows of GHOST_WINDOW picture lines, since single lines scatter by a
  // few dB: a channel has settled at the last line of the first window
  // after which no window misses the residual limit, counted in lines from
  // the line on which it locked.
  task automatic ghost_figures(input int channel, output real residual, output int settle);
    int     lines [$];
    longint input_energy;
    longint output_energy;
    int     first;
    string  name;
    name = $sformatf("ghost_ch%0d", channel);
    foreach (ghost_in[channel][line])
      lines.push_back(line);
    if (lines.size() < GHOST_TAIL)
      fail($sformatf("%s: %0d picture lines measured, %0d needed", name, lines.size(), GHOST_TAIL));
    if (ghost_lock[channel] < 0)
      fail($sformatf("%s: the channel never locked", name));

    input_energy  = 0;
    output_energy = 0;
    for (int i = lines.size() - GHOST_TAIL; i < lines.size(); i++) begin
      input_energy  += ghost_in[channel][lines[i]];
      output_energy += ghost_out[channel][lines[i]];
    end
    residual = ghost_db(output_energy, input_energy);

    first = -1;
    for (int i = lines.size() - 1; i >= GHOST_WINDOW - 1; i--) begin
      input_energy  = 0;
      output_energy = 0;
      for (int j = i - GHOST_WINDOW + 1; j <= i; j++) begin
        input_energy  += ghost_in[channel][lines[j]];
        output_energy += ghost_out[channel][lines[j]];
      end
      if (ghost_db(output_energy, input_energy) > ghost_residual[channel])
        break;
      first = lines[i];
    end
    settle = (first < 0) ? -1 : first - ghost_lock[channel];

    // one line a field for the record
    foreach (lines[i]) begin
      if (i == 0 || video[channel].line_kind(lines[i] - 1) != KIND_PICTURE)
        $display("%s line %0d: input ghost %0d, output ghost %0d, residual %0.1f dB", name, lines[i],
                 ghost_in[channel][lines[i]], ghost_out[channel][lines[i]],
                 ghost_db(ghost_out[channel][lines[i]], ghost_in[channel][lines[i]]));
    end
  endtask

  task automatic ghost_coefficients(input int channel);
    string taps;
    for (int g = 0; g < 4; g++) begin
      taps = "";
      for (int t = 0; t < TAPS; t++)
        taps = {taps, $sformatf(" %0d", model.channel[channel].coefficient(g, t))};
      if (g == 0)
        $display("channel %0d near group:%s", channel, taps);
      else if (model.channel[channel].cur_use[g - 1])
        $display("channel %0d group %0d at delay %0d:%s", channel, g, model.channel[channel].group_start(g - 1), taps);
    end
  endtask

  task automatic run_ghost();
    string path;
    real   residual [2];
    int    settle   [2];
    string misses;

    path = $sformatf("tests/cases/ghost_%0d.txt", test_case);
    new_video(10, 40);
    for (int c = 0; c < 2; c++)
      video[c].noise = 0;
    read_ghost_case(path);
    for (int c = 0; c < 2; c++) begin
      string echoes;
      video[c].restart();
      set_echo(c, ghost_delay[c], ghost_gain[c]);
      echoes = "";
      foreach (ghost_delay[c][k])
        echoes = {echoes, $sformatf(" %0d:%0d/256", ghost_delay[c][k], ghost_gain[c][k])};
      $display("channel %0d: echoes%s, MU %0d, noise %0d, limits %0.1f dB and %0d lines", c, echoes,
               ghost_mu[c], video[c].noise, ghost_residual[c], ghost_settle[c]);
    end
    configure_channels(2, 9, 7, 7);
    for (int c = 0; c < 2; c++)
      reg_write_value(channel_base(c) + REG_LMS_MU, ghost_mu[c]);

    ghost_lock    = '{-1, -1};
    ghost_monitor = 1;
    fork
      ghost_watch();
    join_none
    gap_mode = GAP_NONE;
    traffic  = 1;
    wait_position(ghost_lines, 0);
    traffic = 0;
    drain_outputs();
    repeat (8)
      @(posedge core_clk);
    ghost_monitor = 0;

    misses = "";
    for (int c = 0; c < 2; c++) begin
      ghost_coefficients(c);
      check_coefficients(c);
      ghost_figures(c, residual[c], settle[c]);
      $display("channel %0d locked on line %0d", c, ghost_lock[c]);
      $display("FIGURE ghost_ch%0d_residual_db %0.1f", c, residual[c]);
      $display("FIGURE ghost_ch%0d_settle_lines %0d", c, settle[c]);
      if (residual[c] > ghost_residual[c])
        misses = {misses, $sformatf(" channel %0d residual %0.1f dB above %0.1f dB;", c, residual[c], ghost_residual[c])};
      if (settle[c] < 0)
        misses = {misses, $sformatf(" channel %0d never settled;", c)};
      else if (settle[c] > ghost_settle[c])
        misses = {misses, $sformatf(" channel %0d settled in %0d lines, limit %0d;", c, settle[c], ghost_settle[c])};
    end
    if (misses != "")
      fail($sformatf("ghost case %0d:%s", test_case, misses));
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    watchdog_us = 3000.0;
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) begin
    end
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s did not end within %0.0f us", test_name, watchdog_us));
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int unsigned phase;

    checking       = 0;
    traffic        = 0;
    gap_mode       = GAP_NONE;
    stop_count     = 0;
    stop_before    = -1;
    idle_cycles    = 0;
    holdoff        = 0;
    reset_noise    = 0;
    period_cycle   = 0;
    period_count   = 0;
    random_burst   = 0;
    enable_history = '0;
    sample_issued  = 0;
    recording      = 0;
    replaying      = 0;
    replay_index   = 0;
    clean_check    = '{0, 0};
    outputs_seen   = 0;
    ghost_channel  = -1;
    cycle_count    = 0;
    window_request = 0;
    window_done    = 0;
    window_first   = -1;
    window_cycles  = 0;
    window_valids  = 0;
    window_enables = 0;
    host_waiting   = 0;
    host_abort     = 0;
    host_hold_max  = 1;
    core_reset_time = 0;
    step_note      = "";
    ack_rises      = 0;
    ack_rise_time  = 0;
    req_rise_time  = 0;
    reg_phase_ns   = 0.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%d", test_case))
      test_case = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = $urandom;
    random = new(seed);
    phase  = random.next() % 37000;
    reg_phase_ns = 0.001 * real'(phase + 1);
    model = new();
    new_video(10, 4);
    $display("run %s case %0d seed %0d, core period %0.3f ns, register clock phase %0.3f ns",
             test_name, test_case, seed, core_period_ns, reg_phase_ns);

    start_simulation();
    case (test_name)
      "workload":  run_workload();
      "gaps":      run_gaps();
      "resets":    run_resets();
      "regsweep":  run_regsweep();
      "regs":      run_regs();
      "ecc":       run_ecc();
      "segments":  run_segments();
      "place":     run_place();
      "sync":      run_sync();
      "concurrent": run_concurrent();
      "ghost":     run_ghost();
      "status":    run_status();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    traffic = 0;
    drain_outputs();
    repeat (10)
      @(posedge core_clk);
    if (expected.size() != 0)
      fail($sformatf("%0d samples never reached the output", expected.size()));
    $display("%0d samples compared, %0d register acknowledges", outputs_seen, ack_rises);
    $display("BENCH PASS");
    $finish;
  end

endmodule
