// ============================================================================
// lufira_gcr_tb.sv : self-checking top-level testbench of the canceller
// ============================================================================

module lufira_gcr_tb #(
  parameter int TAPS = 9
);

  timeunit 1ns;
  timeprecision 1ps;

  import gcr_model_pkg::*;
  import gcr_tb_pkg::*;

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

  // A netlist has the delivered TAPS built in and takes no parameter, so
  // the bench passes its own only where GCR_TB_SET_TAPS is defined.
`ifdef GCR_TB_SET_TAPS
  lufira_gcr #(
    .TAPS (TAPS)
  ) dut (
`else
  lufira_gcr dut (
`endif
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
  // Video between two samples
  // ==========================================================================

  // The package's source draws whole samples. With half_pulse set, the
  // last sample of every sync pulse is drawn at half the sync level, so the
  // pulse is sync_width - 0.5 samples wide. A half echo is the mean of the
  // picture at its delay and at the delay after it.
  class bench_video extends gcr_video;
    bit half_pulse;
    int tip_level = -300;
    int half_delay [$];
    int half_gain  [$];

    function new(input int unsigned seed);
      super.new(seed);
    endfunction

    // width in half samples
    function void set_pulse(input int half_samples);
      sync_width = (half_samples + 1) / 2;
      half_pulse = half_samples % 2;
    endfunction

    function int next();
      int     x;
      int     index;
      longint total;
      if (half_pulse)
        sync_level = (kind != KIND_BROAD && lag == sync_width - 1) ? tip_level / 2 : tip_level;
      x = super.next();
      if (half_delay.size() == 0)
        return x;

      // drawn again in 1/512 of a code, which holds half of an odd gain
      index = sample - 1;
      total = longint'(clean_at(index)) * 512;
      foreach (echo_delay[k])
        if (index >= echo_delay[k])
          total += 2 * longint'(echo_gain[k]) * clean_at(index - echo_delay[k]);
      foreach (half_delay[k])
        for (int t = 0; t < 2; t++)
          if (index >= half_delay[k] + t)
            total += longint'(half_gain[k]) * clean_at(index - half_delay[k] - t);
      x = int'((total + 256) >>> 9) + drawn_noise;
      return (x > 511) ? 511 : (x < -512) ? -512 : x;
    endfunction
  endclass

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
  bench_video  video [2];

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

  // reg_clk edges since core_rst_n fell
  int reset_edges;

  always @(posedge reg_clk)
    if (core_rst_n !== 1'b1)
      reset_edges++;

  // The register side learns of a core reset through a synchronizer, so an
  // acknowledge may still rise at the first two reg_clk edges of the reset.
  always @(posedge reg_ack) begin
    if (checking && reg_rst_n === 1'b1) begin
      ack_rises++;
      ack_rise_time = $realtime;
      if (core_rst_n !== 1'b1 && reset_edges > 2)
        fail($sformatf("reg_ack rose at reg_clk edge %0d of the core reset, %0.3f ns after it was asserted and %0.3f ns after the request%s",
                       reset_edges, $realtime - core_reset_time, $realtime - req_rise_time, step_note));
      if (!host_waiting)
        fail({"reg_ack rose with no request waiting", step_note});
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
  bit cmd_update_model;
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
                               input  bit  synchronize = 1,
                               input  bit  update_model = 1);
    cmd_write        = write;
    cmd_address      = address;
    cmd_data         = data;
    cmd_synchronize  = synchronize;
    cmd_update_model = update_model;
    cmd_pending      = 1;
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
    bit  update_model;

    write         = cmd_write;
    address       = cmd_address;
    data          = cmd_data;
    update_model  = cmd_update_model;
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
      if (write && update_model)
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
    reset_edges = 0;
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

      // the acknowledge decides which side of the reset served the request,
      // and one taken during the reset was served before it
      early = (ack_rise_time > 0) && (ack_rise_time < reset_time + RESET_MIN_NS);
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
                       offset, value, write ? "write" : "read", model.read(REG_SCRATCH), early ? "before the end of" : "after"));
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
    $display("core reset sweep: %0d transfers served before the reset, %0d after", early_count, late_count);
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
    if (test_case == 1) begin
      porch_fields();
      flank_peak_field();
    end
    if (test_case == 3)
      tie_and_porch_field();
    drain_outputs();
    traffic = 0;
  endtask

  // Channel 0 gets a sync of -100 with an echo of 1.5 at delay 6 and a back
  // porch at 80, so the line starts on the small direct edge and the sync run
  // still ends at lag 44. The main peak then lies at lag 7 and a local peak
  // follows at lag 8, inside the Lm + 3 bound. The echo's rising edge peaks
  // at lag 52, where the selector finds the sync trailing edge, so it takes
  // the main peak's remainder and no group is placed on it.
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

  task automatic check_selection(input int channel);
    int base;
    base = channel_base(channel);
    check_status(channel);
    for (int g = 0; g < 3; g++) begin
      reg_check(base + REG_SEL_LEN_A + g);
      reg_check(base + REG_PLACE_LEN_A + g);
    end
    reg_check(base + REG_SEL_USE);
    reg_check(base + REG_PLACE_USE);
    check_coefficients(channel);
  endtask

  // first line of the next field, where a new channel set-up is safe
  task automatic wait_next_field(output int field);
    field = (video[0].line - video[0].lead_lines) / video[0].field_lines() + 1;
    wait_position(video[0].field_line(field), 0);
  endtask

  function automatic bit ranks_delay(input int channel, input int delay, output longint u);
    gcr_estimate #(TAPS) result;
    result = model.channel[channel].result;
    for (int i = 0; i < result.ranked; i++) begin
      if (result.rank_lag[i] - result.main_lag == delay) begin
        u = result.rank_u[i];
        return 1;
      end
    end
    return 0;
  endfunction

  // Channel 0 gets a sync of -215 under a slicer level of -211, an echo of
  // 1.21 at delay 7 and one of -0.54 at delay 48. The largest word of lags
  // 0 to 7 lies at lag 7 on the rising flank of the echo, whose own peak at
  // lag 9 is larger, so the main peak lies beyond the lags searched and the
  // estimate fails. Noise is off so that the sums are exact.
  task automatic flank_peak_field();
    int     field;

    wait_next_field(field);
    stop_traffic();
    reg_write_value(CH_BASE_0 + REG_SYNC_THRESH, -211 & 'hFFFF);
    video[0].sync_level  = -215;
    video[0].porch_level = 8;
    video[0].noise       = 0;
    set_echo(0, '{7, 48}, '{310, -139});
    resume_traffic();

    wait_position(video[0].field_line(field) + video[0].broad_lines + video[0].blank_lines + 2, 0);
    if (model.channel[0].result.main_lag != 7)
      fail($sformatf("channel 0: main peak at lag %0d, the case needs lag 7", model.channel[0].result.main_lag));
    if (model.channel[0].result.success)
      fail("channel 0: a word at lag 8 above the main peak at lag 7 must fail the estimate");
    $display("channel 0: main peak %0d at lag 7, estimate failed", model.channel[0].result.main_peak);
    check_selection(0);
  endtask

  // Channel 0 gets a back porch of -160 under a slicer level of -250. The
  // sync's rise to the porch gives only -0.47 M, so no trailing edge is
  // found up to Lm + W + 8 and the estimate fails.
  // Channel 1 carries a ringing echo, +0.375 at delay 95 and -0.375 at 98
  // with -0.125 at 93 and +0.125 at 100. It is symmetric about delay 96.5,
  // so the peaks at delays 95 and 98 have exactly equal |u|. They lie too
  // close for two groups, and the tie goes to the lower lag. Noise is off on
  // both channels so that the sums are exact.
  task automatic tie_and_porch_field();
    int     field;
    longint u;
    longint v;
    int     none [$];

    wait_next_field(field);
    stop_traffic();
    reg_write_value(CH_BASE_0 + REG_SYNC_THRESH, -250 & 'hFFFF);
    video[0].porch_level = -160;
    set_echo(0, none, none);
    set_echo(1, '{93, 95, 98, 100}, '{-32, 96, -96, 32});
    for (int c = 0; c < 2; c++)
      video[c].noise = 0;
    resume_traffic();

    wait_position(video[0].field_line(field) + video[0].broad_lines + video[0].blank_lines + 2, 0);
    if (model.channel[0].w_latched != 44 || model.channel[0].result.success)
      fail($sformatf("channel 0: W %0d, with no sync trailing edge up to Lm + W + 8 the estimate must fail",
                     model.channel[0].w_latched));
    check_selection(0);

    if (!ranks_delay(1, 95, u) || !ranks_delay(1, 98, v) || u != -v)
      fail("channel 1: the peaks at delays 95 and 98 do not rank with equal |u|");
    check_placement(1, '{(TAPS >= 6) ? 91 - TAPS : -1, 255, 255}, 3'b001);
    check_selection(1);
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
  // Run: status registers read at a line start
  // ==========================================================================

  // Traffic stops after the first and after the second sample of each line
  // from before the lock to the end of the first estimate, and every status
  // and placement register of both channels is read there. Every mismatch
  // is listed before the run fails.
  task automatic run_status();
    int    addresses [$];
    int    actual;
    int    wanted;
    int    reads;
    int    misses;
    string report;

    addresses = '{REG_PLACE_LEN_A, REG_PLACE_LEN_B, REG_PLACE_LEN_C, REG_PLACE_USE,
                  REG_STATUS, REG_LINE_LEN, REG_SYNC_WIDTH, REG_ECC_CORR, REG_ECC_UNCORR,
                  REG_EST_DONE, REG_EST_FAILED, REG_MAIN_PEAK,
                  REG_SEL_LEN_A, REG_SEL_LEN_B, REG_SEL_LEN_C, REG_SEL_USE};
    new_video(10, 5);
    configure_channels(2, 9, 5, 5);
    gap_mode = GAP_WORKLOAD;
    traffic  = 1;
    reads    = 0;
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
          foreach (addresses[i]) begin
            reg_read_value(channel_base(c) + addresses[i], actual);
            wanted = model.read(channel_base(c) + addresses[i]);
            reads++;
            if (actual != wanted) begin
              misses++;
              report = {report, $sformatf(" %0d/%0d/%0d/%02h %04h %04h", line, lag, c, addresses[i], actual, wanted)};
            end
          end
        end
        resume_traffic();
      end
    end
    $display("%0d status register reads, %0d differ", reads, misses);
    if (misses > 0)
      fail($sformatf("status registers differ from the model in %0d of %0d reads (line/lag/channel/address, read, model):%s",
                     misses, reads, report));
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
  // Runs: sync runs and line timing through flywheel starts
  // ==========================================================================

  // Both channels carry sync pulses on blanking, without noise. Line
  // low_line, unless negative, stays at the sync level throughout.
  task automatic pulse_video(input int width, input int low_line);
    new_video(1000, 0);
    for (int c = 0; c < 2; c++) begin
      video[c].sync_width   = width;
      video[c].noise        = 0;
      video[c].picture_mode = PICTURE_EDGE;
      video[c].edge_low     = 0;
      video[c].edge_high    = 0;
      video[c].broad_lines  = 0;
      if (low_line >= 0) begin
        video[c].lead_lines  = low_line;
        video[c].broad_lines = 1;
        video[c].broad_low   = video[c].line_length;
      end
      video[c].restart();
    end
  endtask

  task automatic sync_registers(input int broad_min, input int ctrl);
    for (int c = 0; c < 2; c++) begin
      reg_write_value(channel_base(c) + REG_SYNC_THRESH, -150 & 'hFFFF);
      reg_write_value(channel_base(c) + REG_BROAD_MIN, broad_min);
      reg_write_value(channel_base(c) + REG_CTRL, ctrl);
    end
  endtask

  // STATUS of both channels is read at lag 600 of every line from first to
  // last. An unlocked read fails the run ahead of any other difference from
  // the model.
  task automatic watch_lock(input int first, input int last);
    int    actual;
    int    wanted;
    string unlocked;
    string differ;
    unlocked = "";
    differ   = "";
    for (int line = first; line <= last; line++) begin
      wait_position(line, 600);
      stop_traffic();
      for (int c = 0; c < 2; c++) begin
        reg_read_value(channel_base(c) + REG_STATUS, actual);
        wanted = model.read(channel_base(c) + REG_STATUS);
        if (!actual[0])
          unlocked = {unlocked, $sformatf(" %0d/%0d", line, c)};
        if (actual != wanted)
          differ = {differ, $sformatf(" %0d/%0d %04h %04h", line, c, actual, wanted)};
      end
      resume_traffic();
    end
    if (unlocked != "")
      fail($sformatf("unlocked, STATUS[0] = 0 (line/channel):%s", unlocked));
    if (differ != "")
      fail($sformatf("STATUS differs from the model (line/channel, read, model):%s", differ));
  endtask

  // Line 8 stays low, so the run that begins at its start goes on through
  // the flywheel start of line 9 (q = LEN + 4) and ends there at 1104
  // samples, too short for a broad line.
  task automatic run_flywheel_width();
    pulse_video(40, 8);
    sync_registers(4095, 0);
    gap_mode = GAP_NONE;
    traffic  = 1;

    wait_position(9, 15);
    reg_expect(CH_BASE_0 + REG_SYNC_WIDTH, 'hFF, "line 9, a run of 1104 ended by the flywheel start");
    check_status(0);
    check_status(1);

    wait_position(10, 100);
    reg_expect(CH_BASE_0 + REG_SYNC_WIDTH, 40, "line 10");
    reg_expect(CH_BASE_0 + REG_LINE_LEN, 1100, "line 10, after a flywheel start");
    check_status(0);
    check_status(1);
  endtask

  // With BROAD_MIN 512 the same run of 1104 marks line 8 as broad. Line 10
  // then has vline 1, the one eligible value, and starts an estimate.
  task automatic run_flywheel_broad();
    pulse_video(40, 8);
    for (int c = 0; c < 2; c++) begin
      reg_write_value(channel_base(c) + REG_LINES_PER_PASS, 2);
      reg_write_value(channel_base(c) + REG_VI_START, 1);
      reg_write_value(channel_base(c) + REG_VI_COUNT, 1);
    end
    sync_registers(512, 7);
    gap_mode = GAP_NONE;
    traffic  = 1;

    wait_position(10, 100);
    reg_expect(CH_BASE_0 + REG_STATUS, 'h0003, "line 10, two lines after the broad line 8");
    check_status(0);
    check_status(1);
  endtask

  // Lines 10 and 11 carry no sync pulse, and the pulses return on the same
  // grid from line 12 on.
  task automatic run_flywheel_grid();
    pulse_video(44, -1);
    for (int c = 0; c < 2; c++) begin
      video[c].nosync_first = 10;
      video[c].nosync_last  = 11;
    end
    sync_registers(512, 0);
    gap_mode = GAP_NONE;
    traffic  = 1;

    watch_lock(2, 24);
    reg_expect(CH_BASE_0 + REG_LINE_LEN, 1100, "line 24");
    check_status(0);
    check_status(1);
  endtask

  // The test picture with an echo of 141/256 at delay 200 on channel 0. The
  // echo of the broad pulses holds the input low through the next three line
  // starts of every field, up to the sync of the first blank line. The run
  // begins with ten picture lines, so that the detector locks to the sync
  // edges rather than to their echoes. The tracker and the placement are
  // off, so the output does not depend on the line timing.
  task automatic run_flywheel_echo();
    new_video(10, 40);
    for (int c = 0; c < 2; c++) begin
      video[c].lead_lines   = 10;
      video[c].noise        = 0;
      video[c].picture_mode = PICTURE_BARS;
      video[c].edge_low     = 0;
      video[c].edge_high    = 300;
      video[c].bar_period   = 128;
      video[c].bar_width    = 16;
      video[c].restart();
    end
    set_echo(0, '{200}, '{141});
    configure_channels(2, 9, 1, 1);
    gap_mode = GAP_NONE;
    traffic  = 1;

    watch_lock(2, video[0].field_line(1) + 12);
    reg_expect(CH_BASE_0 + REG_LINE_LEN, 1100, "channel 0 after two fields");
    check_status(0);
    check_status(1);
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
  // Run: error counter clears
  // ==========================================================================

  // Errors are planted in eight words of each accumulate line, 32 lags apart,
  // and counted when the next line of the pass reads them. A slot of a
  // counting line either lets its count happen, reads its counter, or clears
  // a counter, the last two timed against the counting sample.
  localparam int SLOTS        = 8;
  localparam int SLOT_FIRST   = 16;
  localparam int SLOT_SPACING = 32;
  localparam int MASK_CORR    = 1 << 3;
  localparam int MASK_UNCORR  = (1 << 2) | (1 << 9);

  localparam int SLOT_NONE    = 0;
  localparam int SLOT_COUNT   = 1;
  localparam int SLOT_READ    = 2;
  localparam int SLOT_CLEAR   = 3;

  localparam int KIND_CORR    = 0;
  localparam int KIND_UNCORR  = 1;

  // The estimator runs two samples behind the model's step, so the count of
  // the word at sample S pulses when sample S + 2 is taken. Each slot lets
  // S to S + 2 go in consecutive cycles.
  localparam int SLOT_RELEASE = 3;

  typedef struct {
    int action;
    int channel;
    int kind;
    int delay;
    int target;
    int target_kind;
  } clear_slot_t;

  realtime core_rise_time;
  int      aligned_delay;
  int      sweep_result [12];
  string   sweep_text;

  always @(posedge core_clk)
    core_rise_time = $realtime;

  function automatic int counter_address(input int channel, input int kind);
    return channel_base(channel) + ((kind == KIND_CORR) ? REG_ECC_CORR : REG_ECC_UNCORR);
  endfunction

  function automatic int counter_value(input int channel, input int kind);
    return (kind == KIND_CORR) ? model.channel[channel].ecc_corr : model.channel[channel].ecc_uncorr;
  endfunction

  function automatic string counter_name(input int channel, input int kind);
    return $sformatf("channel %0d %s", channel, (kind == KIND_CORR) ? "ECC_CORR" : "ECC_UNCORR");
  endfunction

  // Counting lines 0 to 5 are lines 1 and 2 of passes 0, 1 and 2. A READ
  // delay is absolute, a CLEAR delay is relative to the aligned one.
  function automatic clear_slot_t clear_plan(input int line, input int slot);
    clear_slot_t plan;
    plan = '{SLOT_NONE, 0, KIND_CORR, 0, 0, KIND_CORR};
    case (line)
      // delay sweep on channel 0 ECC_CORR
      0: plan = '{SLOT_READ, 0, KIND_CORR, slot, 0, KIND_CORR};
      1: begin
        case (slot)
          0, 1, 2, 3: plan = '{SLOT_READ, 0, KIND_CORR, slot + 8, 0, KIND_CORR};
          4, 7:       plan = '{SLOT_COUNT, 0, KIND_UNCORR, 0, 0, KIND_CORR};
          5:          plan = '{SLOT_COUNT, 1, KIND_CORR, 0, 0, KIND_CORR};
          6:          plan = '{SLOT_COUNT, 1, KIND_UNCORR, 0, 0, KIND_CORR};
          default: ;
        endcase
      end

      // counts for the clears in mid-count
      2: begin
        case (slot)
          0, 2: plan = '{SLOT_COUNT, 1, KIND_CORR, 0, 0, KIND_CORR};
          1, 3: plan = '{SLOT_COUNT, 1, KIND_UNCORR, 0, 0, KIND_CORR};
          4:    plan = '{SLOT_COUNT, 0, KIND_UNCORR, 0, 0, KIND_CORR};
          default: ;
        endcase
      end
      3: begin
        if (slot == 0)
          plan = '{SLOT_COUNT, 1, KIND_CORR, 0, 0, KIND_CORR};
      end

      // two counts on each counter after the clears
      4: plan = '{SLOT_COUNT, slot / 4, slot / 2 % 2, 0, 0, KIND_CORR};

      // clears in the cycle of a count, of the same and of the other channel
      5: begin
        case (slot)
          0: plan = '{SLOT_CLEAR, 0, KIND_CORR,   0,  0, KIND_CORR};
          1: plan = '{SLOT_CLEAR, 0, KIND_UNCORR, 0,  0, KIND_UNCORR};
          2: plan = '{SLOT_CLEAR, 1, KIND_CORR,   0,  1, KIND_CORR};
          3: plan = '{SLOT_CLEAR, 1, KIND_UNCORR, 0,  1, KIND_UNCORR};
          4: plan = '{SLOT_CLEAR, 1, KIND_CORR,   0,  0, KIND_CORR};
          5: plan = '{SLOT_CLEAR, 0, KIND_UNCORR, 0,  1, KIND_UNCORR};
          6: plan = '{SLOT_CLEAR, 0, KIND_CORR,   -1, 0, KIND_CORR};
          7: plan = '{SLOT_CLEAR, 0, KIND_CORR,   1,  0, KIND_CORR};
          default: ;
        endcase
      end
      default: ;
    endcase
    return plan;
  endfunction

  task automatic check_counters();
    reg_check(REG_CONFIG);
    for (int c = 0; c < 2; c++)
      for (int offset = REG_ECC_CORR; offset <= REG_EST_FAILED; offset++)
        reg_check(channel_base(c) + offset);
  endtask

  // Stops the samples before the one at lag of the schedule line, with both
  // channels on the same line.
  task automatic stop_at_lag(input int stage, input int line, input int lag);
    int now;
    wait_schedule(0, stage, line, lag - 16);
    @(posedge core_clk);
    now = model.channel[0].lag;
    if (now >= lag)
      fail($sformatf("stage %0d line %0d: lag %0d already passed", stage, line, lag));
    stop_before = model.samples() + lag - 1 - now;
    while (model.samples() < stop_before || idle_cycles < 8)
      @(negedge core_clk);
    if (model.channel[0].lag != lag - 1 || model.channel[1].lag != lag - 1)
      fail($sformatf("stopped at lags %0d and %0d, expected %0d",
                     model.channel[0].lag, model.channel[1].lag, lag - 1));
  endtask

  task automatic plant_error(input int channel, input int word, input int kind);
    int mask;
    mask = (kind == KIND_CORR) ? MASK_CORR : MASK_UNCORR;
    reg_write_value(REG_ECC_INJ_MASK_LO, mask & 'hFFFF);
    reg_write_value(REG_ECC_INJ_MASK_HI, (mask >> 16) & 'h3FFF);
    reg_write_value(REG_ECC_INJ_CTRL, 'h8000 | (channel << 8) | word);
  endtask

  // Register clock edges at the same core clock phase give the request the
  // same core cycle, so a release delay counted from such an edge puts the
  // counting pulse at a fixed cycle of the access. The window keeps the
  // register clock edges clear of the core clock edges.
  task automatic wait_reg_phase();
    int  guard;
    real phase;
    guard = 0;
    forever begin
      @(posedge reg_clk);
      phase = ($realtime - core_rise_time) / core_period_ns;
      if (phase >= 0.40 && phase <= 0.56)
        break;
      guard++;
      if (guard > 64)
        fail("no register clock edge in the phase window");
    end
  endtask

  // One access with the stopped sample released delay core cycles after the
  // phase edge. A clear goes into the model ahead of that sample when it
  // takes effect in or before the counting cycle.
  task automatic aligned_access(input  bit write,
                                input  int address,
                                input  int data,
                                input  int delay,
                                input  bit model_first,
                                output int old_count,
                                output int new_count,
                                output int rdata);
    int held;
    bit completed;
    held = stop_before;
    wait_reg_phase();
    fork
      host_transfer(write, address, data, rdata, completed, 0, 0);
      begin
        repeat (delay)
          @(posedge core_clk);
        if (write && model_first)
          model.write(address, data);
        old_count = model.read(address);
        stop_before = held + SLOT_RELEASE;
        while (model.samples() < held + SLOT_RELEASE)
          @(posedge core_clk);
        new_count = model.read(address);
      end
    join
    if (write && !model_first)
      model.write(address, data);
    while (idle_cycles < 8)
      @(negedge core_clk);
  endtask

  task automatic counting_slot(input clear_slot_t plan, input int index);
    int counted;
    int old_count;
    int new_count;
    int rdata;
    int wanted;
    int delay;
    bit model_first;

    counted = counter_value(plan.channel, plan.kind);
    case (plan.action)
      SLOT_COUNT: begin
        stop_before = stop_before + SLOT_RELEASE;
        while (model.samples() < stop_before || idle_cycles < 8)
          @(negedge core_clk);
      end

      SLOT_READ: begin
        aligned_access(0, counter_address(plan.channel, plan.kind), 0, plan.delay, 0, old_count, new_count, rdata);
        if (old_count == new_count)
          fail($sformatf("slot %0d: no count on %s", index, counter_name(plan.channel, plan.kind)));
        if (rdata == old_count)
          sweep_result[plan.delay] = 1;
        else if (rdata == new_count)
          sweep_result[plan.delay] = 0;
        else
          fail($sformatf("delay %0d: %s reads %04h, expected %04h or %04h",
                         plan.delay, counter_name(plan.channel, plan.kind), rdata, old_count, new_count));
      end

      SLOT_CLEAR: begin
        delay       = aligned_delay + plan.delay;
        model_first = (plan.delay >= 0);
        aligned_access(1, counter_address(plan.target, plan.target_kind), int'(random.next() & 'hFFFF),
                       delay, model_first, old_count, new_count, rdata);
        wanted = (plan.target == plan.channel && plan.target_kind == plan.kind && model_first) ? 1 : 0;
        if (counter_value(plan.target, plan.target_kind) != wanted)
          fail($sformatf("slot %0d: model holds %0d in %s after the clear, expected %0d",
                         index, counter_value(plan.target, plan.target_kind),
                         counter_name(plan.target, plan.target_kind), wanted));
        reg_expect(counter_address(plan.target, plan.target_kind), wanted,
                   $sformatf("%s cleared %0d cycles from a count on %s", counter_name(plan.target, plan.target_kind),
                             plan.delay, counter_name(plan.channel, plan.kind)));
      end
      default: ;
    endcase

    if (!(plan.action == SLOT_CLEAR && plan.target == plan.channel && plan.target_kind == plan.kind) &&
        counter_value(plan.channel, plan.kind) != counted + 1)
      fail($sformatf("slot %0d: %s went from %0d to %0d, expected one count", index,
                     counter_name(plan.channel, plan.kind), counted, counter_value(plan.channel, plan.kind)));
    check_counters();
  endtask

  // The delay of the first read that misses its count is the one whose
  // request shares the cycle of the counting pulse.
  task automatic find_aligned_delay();
    aligned_delay = -1;
    sweep_text    = "";
    foreach (sweep_result[k]) begin
      sweep_text = {sweep_text, (sweep_result[k] == 1) ? " old" : " new"};
      if (sweep_result[k] < 0)
        fail($sformatf("no read at release delay %0d", k));
      if (aligned_delay < 0 && sweep_result[k] == 1)
        aligned_delay = k;
      if (aligned_delay >= 0 && sweep_result[k] == 0)
        fail($sformatf("read at delay %0d sees a count that delay %0d missed", k, aligned_delay));
    end
    $display("counter reads at release delays 0 to 11:%s", sweep_text);
    if (aligned_delay < 1)
      fail($sformatf("no count seen by a read before the aligned delay (found %0d)", aligned_delay));
    $display("aligned release delay: %0d core cycles", aligned_delay);
  endtask

  task automatic clear_mid_count();
    int values [4];
    values = '{'h0000, 'hFFFF, 'h8001, 'h0013};
    stop_traffic();
    check_counters();
    for (int c = 0; c < 2; c++) begin
      for (int kind = KIND_CORR; kind <= KIND_UNCORR; kind++) begin
        if (counter_value(c, kind) < 2)
          fail($sformatf("%s holds %0d before its clear in mid-count", counter_name(c, kind), counter_value(c, kind)));
        reg_write_value(counter_address(c, kind), values[2 * c + kind]);
        reg_expect(counter_address(c, kind), 0, $sformatf("%s after a clear in mid-count", counter_name(c, kind)));
        check_counters();
      end
    end
    resume_traffic();
  endtask

  task automatic run_counter_clear();
    clear_slot_t here;
    clear_slot_t next;
    foreach (sweep_result[k])
      sweep_result[k] = -1;
    new_video(13, 3);
    set_echo(0, '{70, 320}, '{38, 26});
    set_echo(1, '{120}, '{45});
    configure_channels(3, 12, 5, 5);
    gap_mode = GAP_NONE;
    traffic  = 1;

    // map revision and counters before any error
    if (model.read(REG_CONFIG) != 'h0200 + TAPS)
      fail($sformatf("model CONFIG is %04h", model.read(REG_CONFIG)));
    stop_traffic();
    check_counters();
    resume_traffic();

    // lines 0 to 2 of the three passes of field 0
    for (int schedule = 0; schedule < 9; schedule++) begin
      int pass;
      int line;
      pass = schedule / 3;
      line = schedule % 3;
      for (int slot = 0; slot < SLOTS; slot++) begin
        int word;
        here = clear_plan((line > 0) ? 2 * pass + line - 1 : -1, slot);
        next = clear_plan((line < 2) ? 2 * pass + line : -1, slot);
        if (here.action == SLOT_NONE && next.action == SLOT_NONE)
          continue;
        word = SLOT_FIRST + slot * SLOT_SPACING;
        stop_at_lag(2 * pass, line, 256 * pass + word + EST_OFFSET);
        if (next.action != SLOT_NONE)
          plant_error(next.channel, word, next.kind);
        if (here.action != SLOT_NONE)
          counting_slot(here, SLOTS * (2 * pass + line - 1) + slot);
        stop_before = -1;
      end
      if (schedule == 2)
        find_aligned_delay();
      if (schedule == 5) begin
        wait_schedule(0, 3, 0, 600);
        clear_mid_count();
      end
    end

    // writes to the other read-only counters after the failed estimate
    wait_position(video[0].field_line(0) + video[0].broad_lines + video[0].blank_lines + 2, 0);
    stop_traffic();
    for (int c = 0; c < 2; c++) begin
      if (model.channel[c].est_failed == 0)
        fail($sformatf("channel %0d: no failed estimate to keep", c));
      reg_write_value(channel_base(c) + REG_EST_DONE, 'hFFFF);
      reg_write_value(channel_base(c) + REG_EST_FAILED, 'hFFFF);
      reg_write_value(channel_base(c) + REG_STATUS, 'hFFFF);
      reg_check(channel_base(c) + REG_STATUS);
    end
    check_counters();
    check_all_registers();
    resume_traffic();
    drain_outputs();
    traffic = 0;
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
  int            ghost_half_delay [2][$];
  int            ghost_half_gain  [2][$];
  int            ghost_pulse;
  bit            ghost_derived;
  string         ghost_groups   [2];

  localparam real GHOST_FLOOR_DB = -60.0;
  localparam int  GHOST_TAIL     = 40;
  localparam int  GHOST_WINDOW   = 8;

  int            ghost_tail = GHOST_TAIL;

  // Case file: one setting a line, '#' starts a comment. "channel N" selects
  // the channel that the later echo, mu, residual and settle lines set. An
  // echo at a delay of a whole sample and a half is the mean of the two
  // samples around it. Where ghost_derived is set, the run derives its own
  // limits and checks the echoes itself.
  task automatic read_ghost_case(input string path);
    int    file;
    int    channel;
    int    first;
    int    second;
    int    third;
    int    fourth;
    real   level;
    real   delay;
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
      ghost_half_delay[c].delete();
      ghost_half_gain[c].delete();
      ghost_groups[c] = "";
    end
    ghost_pulse = 88;

    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%s", key) != 1 || key.substr(0, 0) == "#")
        continue;
      if (key inside {"mu", "echo", "residual", "settle", "groups"} && channel < 0)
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
          if ($sscanf(text, "%s %f %d", key, delay, second) != 3)
            fail($sformatf("%s: echo needs a delay and a gain: %s", path, text));
          first = $rtoi(delay);
          if (delay == real'(first)) begin
            ghost_delay[channel].push_back(first);
            ghost_gain[channel].push_back(second);
          end else if (delay == real'(first) + 0.5) begin
            ghost_half_delay[channel].push_back(first);
            ghost_half_gain[channel].push_back(second);
          end else
            fail($sformatf("%s: echo delays are whole or half samples: %s", path, text));
        end
        "sync": begin
          if ($sscanf(text, "%s %f", key, delay) != 2 || delay * 2.0 != real'($rtoi(delay * 2.0)))
            fail($sformatf("%s: sync needs a width of whole or half samples: %s", path, text));
          ghost_pulse = $rtoi(delay * 2.0);
        end
        "taps": begin
          if ($sscanf(text, "%s %d", key, first) != 2 || first != TAPS)
            fail($sformatf("%s needs the design built with TAPS = %0d, not %0d", path, first, TAPS));
        end
        "residual": begin
          void'($sscanf(text, "%s %f", key, level));
          ghost_residual[channel] = level;
        end
        "settle":
          void'($sscanf(text, "%s %d", key, ghost_settle[channel]));
        // the groups as read_groups prints them, less the leading space
        "groups": begin
          int from;
          from = 0;
          while (from < text.len() && text[from] inside {" ", "\t"})
            from++;
          from += 6;
          while (from < text.len() && text[from] inside {" ", "\t"})
            from++;
          ghost_groups[channel] = text.substr(from, text.len() - 1);
          while (ghost_groups[channel].len() > 0 &&
                 ghost_groups[channel][ghost_groups[channel].len() - 1] inside {" ", "\t", "\n", "\r"})
            ghost_groups[channel] = ghost_groups[channel].substr(0, ghost_groups[channel].len() - 2);
          if (ghost_groups[channel] == "")
            fail($sformatf("%s: groups needs the groups' text: %s", path, text));
        end
        default:
          fail($sformatf("%s: unknown setting %s", path, key));
      endcase
    end
    $fclose(file);

    if (ghost_lines <= 0)
      fail($sformatf("%s: no line count", path));
    for (int c = 0; c < 2 && !ghost_derived; c++) begin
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

  // Residual over the last ghost_tail picture lines. Settling is read on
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
    if (lines.size() < ghost_tail)
      fail($sformatf("%s: %0d picture lines measured, %0d needed", name, lines.size(), ghost_tail));
    if (ghost_lock[channel] < 0)
      fail($sformatf("%s: the channel never locked", name));

    input_energy  = 0;
    output_energy = 0;
    for (int i = lines.size() - ghost_tail; i < lines.size(); i++) begin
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
  // Runs: EST_EN cleared during an estimate
  // ==========================================================================

  // Channel 0 sees plain blank lines with no broad sync, so every real line
  // is eligible. Channel 1 keeps its reset values.
  task automatic est_clear_start(input bit echo);
    int base;
    new_video(1, 0);
    for (int c = 0; c < 2; c++) begin
      video[c].broad_lines = 0;
      video[c].restart();
    end
    if (echo)
      set_echo(0, '{100}, '{51});
    base = channel_base(0);
    reg_write_value(base + REG_SYNC_THRESH, -150 & 'hFFFF);
    reg_write_value(base + REG_LINES_PER_PASS, 2);
    reg_write_value(base + REG_VI_START, 1);
    reg_write_value(base + REG_VI_COUNT, 255);
    reg_write_value(base + REG_CTRL, 7);
    traffic = 1;
  endtask

  // lets count samples through while traffic is stopped, and stops again
  task automatic release_samples(input int count);
    stop_before = model.samples() + count;
    resume_traffic();
    while (model.samples() < stop_before || idle_cycles < 8)
      @(negedge core_clk);
    stop_traffic();
    stop_before = -1;
  endtask

  // Cleared in pass 0 past lag 300, read after one more sample.
  task automatic run_est_clear_a();
    int base;
    base = channel_base(0);
    est_clear_start(0);
    wait_schedule(0, 0, 0, 300);
    stop_traffic();
    reg_expect(base + REG_STATUS, 'h0003, "estimate before the clear");
    reg_write_value(base + REG_CTRL, 6);
    release_samples(1);
    reg_expect(base + REG_STATUS, 'h0001, "STATUS one sample after EST_EN was cleared");
    check_status(0);
    resume_traffic();
    wait_samples(2 * video[0].line_length);
    check_status(0);
  endtask

  // Cleared and set again between two samples of the skip line after pass 0.
  task automatic run_est_clear_b();
    int base;
    int skip_line;
    base = channel_base(0);
    est_clear_start(0);
    wait_schedule(0, 1, 0, 300);
    stop_traffic();
    skip_line = video[0].line;
    reg_expect(base + REG_STATUS, 'h0003, "skip line before the clear");
    reg_write_value(base + REG_CTRL, 6);
    reg_write_value(base + REG_CTRL, 7);
    release_samples(video[0].line_length - video[0].lag + 100);
    if (video[0].line != skip_line + 1)
      fail($sformatf("stopped on line %0d, expected %0d", video[0].line, skip_line + 1));
    reg_expect(base + REG_STATUS, 'h0003, "STATUS on the line after EST_EN was cleared and set again");
    check_status(0);
    resume_traffic();

    // the new estimate ends with step p on the tenth line after the skip line
    wait_position(skip_line + 7, 100);
    reg_expect(base + REG_EST_DONE, 0, "EST_DONE where the abandoned estimate would have ended");
    wait_position(skip_line + 10, 100);
    reg_expect(base + REG_EST_DONE, 1, "EST_DONE after the new estimate");
    check_status(0);
  endtask

  // Cleared one sample before step p of an estimate that places group A.
  task automatic run_est_clear_c();
    int base;
    base = channel_base(0);
    est_clear_start(1);
    wait_schedule(0, 5, 0, 300);
    stop_traffic();
    release_samples(video[0].line_length - model.channel[0].lag);
    if (model.channel[0].lag != 0 || model.channel[0].apply_step != model.samples())
      fail($sformatf("stopped at lag %0d, not one sample before step p", model.channel[0].lag));
    if (!model.channel[0].result.success || !model.channel[0].result.used[0])
      fail("the estimate places no group on the echo at delay 100");
    reg_write_value(base + REG_CTRL, 6);
    release_samples(10);
    reg_expect(base + REG_EST_DONE, 0, "EST_DONE after EST_EN was cleared one sample before step p");
    reg_expect(base + REG_PLACE_USE, 0, "PLACE_USE after EST_EN was cleared one sample before step p");
    check_status(0);
    check_placement(0, '{255, 255, 255}, 0);
    resume_traffic();
  endtask

  // ==========================================================================
  // Run: core reset against an acknowledge on its way
  // ==========================================================================

  realtime reg_period_seen;
  realtime core_period_seen;
  realtime core_edge_origin;
  int      repeat_edges;
  realtime repeat_shift;

  // Clock periods as simulated, and the shortest repeat of a transfer that
  // meets core_clk at the same phase to within 30 ps.
  task automatic measure_clocks();
    realtime first;
    @(posedge reg_clk);
    first = $realtime;
    @(posedge reg_clk);
    reg_period_seen = $realtime - first;
    @(posedge core_clk);
    core_edge_origin = $realtime;
    @(posedge core_clk);
    core_period_seen = $realtime - core_edge_origin;

    repeat_edges = 0;
    for (int k = 20; k <= 2000; k++) begin
      realtime span;
      span = k * reg_period_seen;
      repeat_shift = span - $floor(span / core_period_seen + 0.5) * core_period_seen;
      if (repeat_shift < 0.030 && repeat_shift > -0.030) begin
        repeat_edges = k;
        break;
      end
    end
    if (repeat_edges == 0)
      fail("no transfer repeat meets core_clk at the same phase");
    $display("reg_clk %0.3f ns, core_clk %0.3f ns: transfers repeat after %0d reg_clk cycles, %0.3f ns off phase",
             reg_period_seen, core_period_seen, repeat_edges, repeat_shift);
  endtask

  // A repeat keeps the order of every reg_clk edge of the transfer and the
  // nearest core_clk edge only if none of them lies within the phase error.
  function automatic bit repeat_is_exact(input realtime request_time, input realtime ack_time);
    realtime half;
    half = core_period_seen / 2.0;
    for (realtime edge_time = request_time + reg_period_seen / 2.0; edge_time < ack_time + 0.001;
         edge_time += reg_period_seen) begin
      real     position;
      realtime distance;
      position = (edge_time - core_edge_origin) / half;
      position = position - $floor(position);
      distance = ((position < 0.5) ? position : 1.0 - position) * half;
      if (distance < (repeat_shift < 0 ? -repeat_shift : repeat_shift) + 0.002)
        return 0;
    end
    return 1;
  endfunction

  // A reference transfer gives the reg_clk edge that takes the acknowledge.
  // The same transfer repeated at the same phase has core_rst_n fall lead
  // ns before that edge. An acknowledge due at the first two reg_clk edges
  // of the reset must be taken at that edge, and any other request must be
  // served again after the reset.
  task automatic transfer_under_reset(input bit write, input real lead, input int step);
    int      first_value;
    int      sent_value;
    int      next_value;
    int      rdata;
    int      value;
    bit      completed;
    int      tries;
    realtime request_time;
    realtime due_time;
    realtime reset_time;
    realtime release_time;
    int      due_edge;
    bit      due_in_reset;
    string   what;

    first_value = (step == 0) ? 'h1111 : 'h1100 + step;
    sent_value  = 'h3300 + step;
    next_value  = (step == 0) ? 'h2222 : 'h2200 + step;
    what = $sformatf("%s with core_rst_n %0.3f ns before the acknowledge's reg_clk edge", write ? "write" : "read", lead);
    step_note = $sformatf(", %s", what);
    reg_write_value(REG_SCRATCH, first_value);

    // reference
    tries = 0;
    forever begin
      @(negedge reg_clk);
      host_transfer(write, REG_SCRATCH, first_value, rdata, completed);
      request_time = req_rise_time;
      due_time     = ack_rise_time + repeat_edges * reg_period_seen;
      if (!write && rdata != first_value)
        fail($sformatf("reference read of SCRATCH returned %04h, expected %04h", rdata, first_value));
      if (repeat_is_exact(request_time, ack_rise_time))
        break;
      tries++;
      if (tries > 8)
        fail("no reference transfer clear of the core_clk edges");
      repeat (tries)
        @(negedge reg_clk);
    end
    if ($realtime > request_time + (repeat_edges - 1.5) * reg_period_seen)
      fail($sformatf("reference transfer ends after the repeat at %0d reg_clk cycles", repeat_edges));

    reset_time = due_time - lead;
    due_edge   = $rtoi($ceil(lead / reg_period_seen - 0.000001));
    due_in_reset = (due_edge <= 2);

    // the same transfer, with the reset
    while ($realtime < request_time + (repeat_edges - 1) * reg_period_seen - 0.001)
      @(negedge reg_clk);
    ack_rise_time = 0;
    fork
      host_transfer(write, REG_SCRATCH, sent_value, rdata, completed);
      begin
        #(reset_time - $realtime);
        core_reset_pulse(200.0);
        release_time = $realtime;
      end
    join
    if (req_rise_time < request_time + repeat_edges * reg_period_seen - 0.001 ||
        req_rise_time > request_time + repeat_edges * reg_period_seen + 0.001)
      fail("the repeated request missed its reg_clk edge");
    if (reset_time < req_rise_time)
      fail("core_rst_n falls before the repeated request");

    if (due_in_reset) begin
      if (ack_rise_time > release_time)
        fail($sformatf("%s, due at edge %0d of the reset: acknowledged %0.3f ns after the reset with %04h, expected at that edge",
                       what, due_edge, ack_rise_time - release_time, rdata));
      if (ack_rise_time < due_time - 0.001 || ack_rise_time > due_time + 0.001)
        fail($sformatf("%s: acknowledged %0.3f ns from the edge it was due at", what, ack_rise_time - due_time));
      if (!write && rdata != first_value)
        fail($sformatf("%s: read returned %04h, expected %04h from before the reset", what, rdata, first_value));
    end else begin
      if (ack_rise_time < release_time)
        fail($sformatf("%s, due at edge %0d of the reset: acknowledged during the reset", what, due_edge));
      if (!write && rdata != 0)
        fail($sformatf("%s: read served after the reset returned %04h, expected 0", what, rdata));
    end

    // A request served twice would now raise reg_ack with none waiting.
    repeat (12)
      @(posedge reg_clk);

    // the register holds what was last acknowledged as written, and the
    // next transfers are served once each
    value = (write && !due_in_reset) ? sent_value : 0;
    if (model.read(REG_SCRATCH) != value)
      fail($sformatf("%s: the model holds %04h in SCRATCH, expected %04h", what, model.read(REG_SCRATCH), value));
    reg_expect(REG_SCRATCH, value, what);
    reg_write_value(REG_SCRATCH, next_value);
    reg_expect(REG_SCRATCH, next_value, $sformatf("write after the %s", what));
  endtask

  // Leads of 20 ps either side of each reg_clk edge, and across the cycle
  // in steps of a seventh, up to three and a half cycles.
  task automatic run_reset_transfer();
    real leads [$];
    int  step;
    int  served_in_reset;

    measure_clocks();
    for (int edge_index = 0; edge_index <= 3; edge_index++) begin
      leads.push_back(edge_index * reg_period_seen + 0.020);
      if (edge_index > 0)
        leads.push_back(edge_index * reg_period_seen - 0.020);
    end
    for (int part = 1; part < 25; part++)
      leads.push_back(part * reg_period_seen / 7.0 + 0.013);

    step = 0;
    served_in_reset = 0;
    for (int kind = 0; kind < 2; kind++) begin
      foreach (leads[i]) begin
        transfer_under_reset(kind == 1, leads[i], step);
        if (leads[i] < 2.0 * reg_period_seen)
          served_in_reset++;
        step++;
      end
    end
    step_note = "";
    $display("reset_transfer: %0d transfers, %0d of them acknowledged in the first two reg_clk edges of a core reset",
             step, served_in_reset);
  endtask

  // ==========================================================================
  // Runs: echoes that the peak analysis must place
  // ==========================================================================

  // Both channels read a case file as the ghost run does. sel_near needs
  // the design built with TAPS of 7 or less, so that echoes at delays
  // TAPS + 2 to 9 lie on the main peak's flank.
  int slope_ramp;

  // Sync level of a sloped edge at one lag of the pulse: the falling edge
  // takes -300 (k + 1) / (ramp + 1) for k = 0 to ramp - 1, and the rising
  // edge after the low_length samples of the pulse is its mirror image.
  function automatic int slope_level(input int lag, input int low_length);
    int step;
    if (lag < slope_ramp)
      step = lag + 1;
    else if (lag < low_length)
      step = slope_ramp + 1;
    else
      step = slope_ramp - (lag - low_length);
    return -((600 * step + slope_ramp + 1) / (2 * (slope_ramp + 1)));
  endfunction

  // The level is set between two draws, for the lag that comes next.
  task automatic slope_watch();
    foreach (video[c]) begin
      video[c].sync_width = 44 + slope_ramp;
      video[c].broad_low  = 900 + slope_ramp;
    end
    forever begin
      foreach (video[c])
        video[c].sync_level = slope_level(video[c].lag, (video[c].kind == KIND_BROAD) ? 900 : 44);
      @(posedge core_clk);
    end
  endtask

  // Read while the placed groups are still held, so that each far group
  // holds the estimator's coefficient at its peak alone.
  task automatic read_groups(input  int    channel,
                             output int    used,
                             output int    loaded [3],
                             output int    value  [3],
                             output bit    paired [3],
                             output string placed);
    int base;
    int length [3];
    int start;

    base = channel_base(channel);
    reg_read_value(base + REG_SEL_USE, used);
    for (int g = 0; g < 3; g++)
      reg_read_value(base + REG_SEL_LEN_A + g, length[g]);

    placed = "";
    start  = 2;
    for (int g = 0; g < 3; g++) begin
      start     = start + TAPS + length[g];
      loaded[g] = -1;
      value[g]  = 0;
      paired[g] = 0;
      if (!used[g])
        continue;
      // A peak between two lags loads two neighbouring taps alike.
      for (int t = 0; t < TAPS; t++) begin
        int coef;
        reg_read_value(coef_address(channel, g + 1, t), coef);
        coef = int'($signed(16'(coef)));
        if (coef != 0) begin
          if (loaded[g] >= 0 && (paired[g] || start + t != loaded[g] + 1 || coef != value[g]))
            fail($sformatf("channel %0d: group %0d holds two loaded taps", channel, g));
          if (loaded[g] >= 0) begin
            paired[g] = 1;
          end else begin
            loaded[g] = start + t;
            value[g]  = coef;
          end
        end
      end
      placed = {placed, $sformatf(" %s from %0d with %0d at %0d%s;", g == 0 ? "A" : g == 1 ? "B" : "C",
                                  start, value[g], loaded[g], paired[g] ? $sformatf(" and %0d", loaded[g] + 1) : "")};
    end
    if (placed == "")
      placed = " none";
  endtask

  // An echo of a whole sample must be loaded at its delay alone. One
  // between two samples may be loaded at either of them, or at both.
  task automatic check_echo_groups(input int channel);
    int    base;
    int    used;
    int    loaded [3];
    int    value  [3];
    bit    paired [3];
    string placed;

    base = channel_base(channel);
    read_groups(channel, used, loaded, value, paired, placed);
    $display("channel %0d: groups%s", channel, placed);

    foreach (video[channel].echo_delay[k]) begin
      bit found;
      if (video[channel].echo_delay[k] < TAPS + 2)
        continue;
      found = 0;
      for (int g = 0; g < 3; g++)
        if (loaded[g] == video[channel].echo_delay[k] && !paired[g] && sgn(value[g]) == sgn(video[channel].echo_gain[k]))
          found = 1;
      if (!found)
        fail($sformatf("channel %0d: the echo at delay %0d (%0d/256) has no group loaded at its delay, groups:%s",
                       channel, video[channel].echo_delay[k], video[channel].echo_gain[k], placed));
    end
    foreach (video[channel].half_delay[k]) begin
      bit found;
      found = 0;
      for (int g = 0; g < 3; g++)
        if ((loaded[g] == video[channel].half_delay[k] || (loaded[g] == video[channel].half_delay[k] + 1 && !paired[g])) &&
            sgn(value[g]) == sgn(video[channel].half_gain[k]))
          found = 1;
      if (!found)
        fail($sformatf("channel %0d: the echo at delay %0d.5 (%0d/256) has no group loaded at %0d or %0d, groups:%s",
                       channel, video[channel].half_delay[k], video[channel].half_gain[k],
                       video[channel].half_delay[k], video[channel].half_delay[k] + 1, placed));
    end
    for (int g = 0; g < 3; g++) begin
      bit on_echo;
      if (!used[g])
        continue;
      on_echo = 0;
      foreach (video[channel].echo_delay[k])
        if (video[channel].echo_delay[k] == loaded[g] && !paired[g])
          on_echo = 1;
      foreach (video[channel].half_delay[k])
        if (loaded[g] == video[channel].half_delay[k] || (loaded[g] == video[channel].half_delay[k] + 1 && !paired[g]))
          on_echo = 1;
      if (!on_echo)
        fail($sformatf("channel %0d: group %0d is loaded at delay %0d, where no echo lies, groups:%s",
                       channel, g, loaded[g], placed));
    end

    for (int g = 0; g < 3; g++) begin
      reg_check(base + REG_SEL_LEN_A + g);
      reg_check(base + REG_PLACE_LEN_A + g);
    end
    reg_check(base + REG_SEL_USE);
    reg_check(base + REG_PLACE_USE);
    reg_check(base + REG_MAIN_PEAK);
    check_coefficients(channel);
  endtask

  // The first estimate is checked at the ports while its groups are held,
  // and the residual of the case file at the end of the run.
  task automatic run_selector_case(input string path, input int ramp);
    real residual [2];
    int  settle   [2];
    string misses;

    new_video(10, 40);
    for (int c = 0; c < 2; c++)
      video[c].noise = 0;
    read_ghost_case(path);
    for (int c = 0; c < 2; c++) begin
      video[c].restart();
      set_echo(c, ghost_delay[c], ghost_gain[c]);
    end
    slope_ramp = ramp;
    if (ramp > 0)
      fork
        slope_watch();
      join_none
    configure_channels(2, 9, 7, 7);
    for (int c = 0; c < 2; c++)
      reg_write_value(channel_base(c) + REG_LMS_MU, ghost_mu[c]);
    $display("%s: TAPS %0d, sync edges of %0d samples", path, TAPS, ramp);

    ghost_lock    = '{-1, -1};
    ghost_monitor = 1;
    fork
      ghost_watch();
    join_none
    gap_mode = GAP_NONE;
    traffic  = 1;
    wait_position(video[0].field_line(0) + video[0].broad_lines + video[0].blank_lines, 100);
    for (int c = 0; c < 2; c++)
      check_echo_groups(c);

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
      $display("FIGURE selector_ch%0d_residual_db %0.1f", c, residual[c]);
      $display("FIGURE selector_ch%0d_settle_lines %0d", c, settle[c]);
      if (residual[c] > ghost_residual[c])
        misses = {misses, $sformatf(" channel %0d residual %0.1f dB above %0.1f dB;", c, residual[c], ghost_residual[c])};
      if (settle[c] < 0 || settle[c] > ghost_settle[c])
        misses = {misses, $sformatf(" channel %0d settled in %0d lines, limit %0d;", c, settle[c], ghost_settle[c])};
    end
    if (misses != "")
      fail($sformatf("%s:%s", path, misses));
  endtask

  task automatic run_sel_near();
    if (TAPS > 7)
      fail($sformatf("sel_near needs the design built with TAPS of 7 or less, not %0d", TAPS));
    reg_check(REG_CONFIG);
    run_selector_case("tests/cases/selector_near.txt", 0);
  endtask

  task automatic run_sel_edge();
    if (test_case < 1 || test_case > 4)
      fail($sformatf("sel_edge has cases 1 to 4, not %0d", test_case));
    run_selector_case($sformatf("tests/cases/selector_edge_%0d.txt", test_case), 0);
  endtask

  task automatic run_sel_slope();
    if (test_case < 1 || test_case > 2)
      fail($sformatf("sel_slope has cases 1 and 2, not %0d", test_case));
    run_selector_case($sformatf("tests/cases/selector_slope_%0d.txt", test_case), (test_case == 1) ? 6 : 3);
  endtask

  // ==========================================================================
  // Runs: peak analysis on the test picture of section 6.2
  // ==========================================================================

  // Every run takes the picture and registers of the specification, section
  // 6.2, at 297 enables in 320 cycles. The first estimate is checked at the
  // ports while its groups are held, and the residual over the picture lines
  // of the last two fields must be at most the larger of -30 dB and R of
  // that section for the groups in use, the near group included.
  localparam real PEAK_FLOOR_DB = -30.0;

  // R as section 6.2 writes it, with c = 8 * gain for a gain in 1/256
  function automatic real peak_limit(input int channel, input int groups);
    real echoes;
    real derived;
    echoes = 0.0;
    for (int k = 0; k < ghost_gain[channel].size(); k++)
      echoes += 64.0 * ghost_gain[channel][k] * ghost_gain[channel][k];
    for (int k = 0; k < ghost_half_gain[channel].size(); k++)
      echoes += 64.0 * ghost_half_gain[channel][k] * ghost_half_gain[channel][k];
    derived = 10.0 * $log10(groups * 9 * 4.0 / echoes);
    return (derived > PEAK_FLOOR_DB) ? derived : PEAK_FLOOR_DB;
  endfunction

  // Runs the picture up to line 13, lag 100, where the groups of the first
  // estimate are still held.
  task automatic peak_start();
    for (int c = 0; c < 2; c++) begin
      if (ghost_delay[c].size() + ghost_half_delay[c].size() == 0)
        fail($sformatf("channel %0d has no echo", c));
      video[c].restart();
      set_echo(c, ghost_delay[c], ghost_gain[c]);
      video[c].half_delay = ghost_half_delay[c];
      video[c].half_gain  = ghost_half_gain[c];
      video[c].set_pulse(ghost_pulse);
    end
    configure_channels(2, 9, 7, 7);
    for (int c = 0; c < 2; c++)
      reg_write_value(channel_base(c) + REG_LMS_MU, ghost_mu[c]);

    ghost_tail    = 2 * video[0].picture_lines;
    ghost_lock    = '{-1, -1};
    ghost_monitor = 1;
    fork
      ghost_watch();
    join_none
    gap_mode = GAP_WORKLOAD;
    traffic  = 1;
    wait_position(video[0].field_line(0) + video[0].broad_lines + video[0].blank_lines, 100);
  endtask

  task automatic peak_finish(output real residual [2], output real limit [2]);
    wait_position(ghost_lines, 0);
    traffic = 0;
    drain_outputs();
    repeat (8)
      @(posedge core_clk);
    ghost_monitor = 0;
    for (int c = 0; c < 2; c++) begin
      int used;
      int settle;
      ghost_coefficients(c);
      check_coefficients(c);
      reg_read_value(channel_base(c) + REG_PLACE_USE, used);
      limit[c]          = peak_limit(c, 1 + $countones(3'(used)));
      ghost_residual[c] = limit[c];
      ghost_figures(c, residual[c], settle);
      $display("FIGURE peak_ch%0d_residual_db %0.1f", c, residual[c]);
      $display("FIGURE peak_ch%0d_limit_db %0.1f", c, limit[c]);
      $display("FIGURE peak_ch%0d_settle_lines %0d", c, settle);
    end
  endtask

  task automatic run_peak_case(input string path);
    real   residual [2];
    real   limit    [2];
    string misses;

    new_video(10, 40);
    for (int c = 0; c < 2; c++)
      video[c].noise = 0;
    ghost_derived = 1;
    read_ghost_case(path);
    $display("%s: TAPS %0d, sync pulse of %0.1f samples", path, TAPS, ghost_pulse / 2.0);
    peak_start();
    for (int c = 0; c < 2; c++)
      check_echo_groups(c);

    peak_finish(residual, limit);
    misses = "";
    for (int c = 0; c < 2; c++)
      if (residual[c] > limit[c])
        misses = {misses, $sformatf(" channel %0d residual %0.1f dB above %0.1f dB;", c, residual[c], limit[c])};
    if (misses != "")
      fail($sformatf("%s:%s", path, misses));
  endtask

  // A case in which the rules of section 5.4 do not place a group on each
  // echo, run for the rules' own placement: the groups read at the ports
  // must be those of the case file's groups lines, which the reference
  // model gives, and the coefficients and output samples must match the
  // model as in every run. The residual is printed and not judged.
  task automatic run_rule_case(input string path);
    real   residual [2];
    real   limit    [2];
    int    used;
    int    loaded   [3];
    int    value    [3];
    bit    paired   [3];
    string placed;

    new_video(10, 40);
    for (int c = 0; c < 2; c++)
      video[c].noise = 0;
    ghost_derived = 1;
    read_ghost_case(path);
    for (int c = 0; c < 2; c++)
      if (ghost_groups[c] == "")
        fail($sformatf("%s: channel %0d needs a groups line", path, c));
    $display("%s: TAPS %0d, sync pulse of %0.1f samples", path, TAPS, ghost_pulse / 2.0);
    peak_start();
    for (int c = 0; c < 2; c++) begin
      read_groups(c, used, loaded, value, paired, placed);
      placed = placed.substr(1, placed.len() - 1);
      $display("channel %0d: groups %s", c, placed);
      if (placed != ghost_groups[c])
        fail($sformatf("%s: channel %0d placed '%s', the rules give '%s'", path, c, placed, ghost_groups[c]));
    end

    peak_finish(residual, limit);
    for (int c = 0; c < 2; c++)
      $display("channel %0d: residual %0.1f dB, not judged (limit of an echo run: %0.1f dB)", c, residual[c], limit[c]);
  endtask

  task automatic run_peak_series(input string name, input int cases);
    if (test_case < 1 || test_case > cases)
      fail($sformatf("sel_%s has cases 1 to %0d, not %0d", name, cases, test_case));
    run_peak_case($sformatf("tests/cases/selector_%s_%0d.txt", name, test_case));
  endtask

  // A failed estimate changes STATUS and EST_FAILED alone, so no group is
  // placed and every far coefficient stays 0.
  task automatic check_failed_estimates(input int channel, input int estimates);
    int    base;
    int    status;
    int    done;
    int    failed;
    int    selected;
    int    in_use;
    string loaded;

    base = channel_base(channel);
    reg_read_value(base + REG_STATUS, status);
    reg_read_value(base + REG_EST_DONE, done);
    reg_read_value(base + REG_EST_FAILED, failed);
    reg_read_value(base + REG_SEL_USE, selected);
    reg_read_value(base + REG_PLACE_USE, in_use);
    loaded = "";
    for (int g = 1; g < 4; g++)
      for (int t = 0; t < TAPS; t++) begin
        int coef;
        reg_read_value(coef_address(channel, g, t), coef);
        if (coef != 0)
          loaded = {loaded, $sformatf(" group %0d tap %0d %0d;", g, t, $signed(16'(coef)))};
      end
    if (loaded == "")
      loaded = " 0";
    $display("channel %0d: STATUS %04h, EST_DONE %0d, EST_FAILED %0d, SEL_USE %0d, PLACE_USE %0d, far coefficients%s",
             channel, status, done, failed, selected, in_use, loaded);
    if (failed != estimates || done != 0 || !status[4] || selected != 0 || in_use != 0 || loaded != " 0")
      fail($sformatf("channel %0d: every estimate on pulses of %0.1f samples must fail, but after %0d of them EST_DONE reads %0d, EST_FAILED %0d, STATUS[4] %0d, SEL_USE %0d, PLACE_USE %0d, far coefficients%s",
                     channel, ghost_pulse / 2.0, estimates, done, failed, status[4], selected, in_use, loaded));
    check_status(channel);
    reg_check(base + REG_SEL_USE);
    reg_check(base + REG_PLACE_USE);
    check_coefficients(channel);
  endtask

  // Pulses too narrow for the estimate. One estimate runs in every field.
  task automatic run_sel_narrow();
    real residual [2];
    real limit    [2];

    new_video(10, 40);
    for (int c = 0; c < 2; c++)
      video[c].noise = 0;
    ghost_derived = 1;
    read_ghost_case("tests/cases/selector_narrow.txt");
    peak_start();
    for (int c = 0; c < 2; c++)
      check_failed_estimates(c, 1);
    peak_finish(residual, limit);
    for (int c = 0; c < 2; c++)
      check_failed_estimates(c, ghost_lines / video[c].field_lines());
  endtask

  // Echoes of a sweep run from a plusarg: delay:gain pairs joined by commas.
  task automatic sweep_echoes(input string text, output int delays [$], output int gains [$]);
    int    start;
    int    delay;
    int    gain;
    string part;
    delays.delete();
    gains.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        part = text.substr(start, i - 1);
        if ($sscanf(part, "%d:%d", delay, gain) != 2 || delay < 1 || gain == 0)
          fail($sformatf("sel_sweep: an echo is delay:gain with a gain in 1/256, not '%s' in '%s'", part, text));
        delays.push_back(delay);
        gains.push_back(gain);
        start = i + 1;
      end
    end
  endtask

  // A sweep run from the plusargs: one echo a channel, +gain on channel 0
  // and -gain on channel 1, at +delay; or the echoes of +echoes0 and
  // +echoes1, as delay:gain pairs. Sync pulses of +pulse samples, +fields
  // fields. The verdict is the residual alone, and each channel prints one
  // line for the sweep's table.
  task automatic run_sel_sweep();
    int    delay;
    int    gain;
    int    fields;
    real   pulse;
    real   residual [2];
    real   limit    [2];
    int    used     [2];
    int    loaded   [3];
    int    value    [3];
    bit    paired   [3];
    string placed   [2];
    string lists    [2];
    string delays   [2];
    string gains    [2];
    string misses;

    if (!$value$plusargs("pulse=%f", pulse) || !$value$plusargs("fields=%d", fields))
      fail("sel_sweep needs +pulse and +fields");
    if (pulse * 2.0 != real'($rtoi(pulse * 2.0)) || fields < 2)
      fail($sformatf("sel_sweep needs a pulse of whole or half samples and two fields or more, not %0.2f and %0d", pulse, fields));
    if ($value$plusargs("echoes0=%s", lists[0]) && $value$plusargs("echoes1=%s", lists[1])) begin
    end else if ($value$plusargs("delay=%d", delay) && $value$plusargs("gain=%d", gain)) begin
      lists[0] = $sformatf("%0d:%0d", delay, gain);
      lists[1] = $sformatf("%0d:%0d", delay, -gain);
    end else
      fail("sel_sweep needs +delay and +gain, or +echoes0 and +echoes1");

    new_video(10, 40);
    ghost_derived = 1;
    for (int c = 0; c < 2; c++) begin
      video[c].broad_lines  = 3;
      video[c].blank_lines  = 10;
      video[c].picture_mode = PICTURE_BARS;
      video[c].edge_low     = 0;
      video[c].edge_high    = 300;
      video[c].bar_period   = 128;
      video[c].bar_width    = 16;
      video[c].noise        = 0;
      ghost_mu[c]    = 16;
      sweep_echoes(lists[c], ghost_delay[c], ghost_gain[c]);
      ghost_half_delay[c].delete();
      ghost_half_gain[c].delete();
      delays[c] = "";
      gains[c]  = "";
      foreach (ghost_delay[c][k]) begin
        delays[c] = {delays[c], (k > 0) ? "/" : "", $sformatf("%0d", ghost_delay[c][k])};
        gains[c]  = {gains[c], (k > 0) ? "/" : "", $sformatf("%0d", ghost_gain[c][k])};
      end
    end
    ghost_pulse = $rtoi(pulse * 2.0);
    ghost_lines = fields * video[0].field_lines();
    $display("sel_sweep: TAPS %0d, sync pulse of %0.1f samples, echoes %s and %s, %0d fields",
             TAPS, pulse, lists[0], lists[1], fields);
    peak_start();
    for (int c = 0; c < 2; c++)
      read_groups(c, used[c], loaded, value, paired, placed[c]);

    peak_finish(residual, limit);
    misses = "";
    for (int c = 0; c < 2; c++) begin
      $display("SWEEP %4d %6.1f %6s %5s %9.1f %9.1f  %s %s", TAPS, pulse, delays[c], gains[c],
               residual[c], limit[c], (residual[c] > limit[c]) ? "miss " : "pass ",
               placed[c].substr(1, placed[c].len() - 1));
      if (residual[c] > limit[c])
        misses = {misses, $sformatf(" channel %0d residual %0.1f dB above %0.1f dB;", c, residual[c], limit[c])};
    end
    if (misses != "")
      fail($sformatf("sel_sweep:%s", misses));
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
      "flywheel_width": run_flywheel_width();
      "flywheel_broad": run_flywheel_broad();
      "flywheel_grid":  run_flywheel_grid();
      "flywheel_echo":  run_flywheel_echo();
      "concurrent": run_concurrent();
      "counter_clear": run_counter_clear();
      "ghost":     run_ghost();
      "sel_near":  run_sel_near();
      "sel_edge":  run_sel_edge();
      "sel_slope": run_sel_slope();
      "sel_dark":  run_peak_series("dark", 2);
      "sel_pair":  run_peak_series("pair", 6);
      "sel_half":  run_peak_series("half", 2);
      "sel_flank": run_peak_series("flank", 2);
      "sel_wide":  run_peak_series("wide", 3);
      "sel_chain": run_peak_series("chain", 2);
      "sel_three": run_peak_series("three", 2);
      "sel_held":  run_peak_series("held", 2);
      "sel_places": run_peak_series("places", 2);
      "sel_darkpair": run_peak_series("darkpair", 2);
      "sel_left":  run_peak_series("left", 4);
      "sel_side": begin
        if (test_case != 1)
          fail($sformatf("sel_side has case 1, not %0d", test_case));
        run_rule_case("tests/cases/selector_side_1.txt");
      end
      "sel_narrow": run_sel_narrow();
      "sel_sweep": run_sel_sweep();
      "status":    run_status();
      "reset_transfer": run_reset_transfer();
      "est_clear_a": run_est_clear_a();
      "est_clear_b": run_est_clear_b();
      "est_clear_c": run_est_clear_c();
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
