// ============================================================================
// reg_file_counters_tb.sv : register file event counters to saturation
// ============================================================================

// The block's runs see a few estimates and errors, so the upper bits of the
// ECC_CORR, ECC_UNCORR, EST_DONE and EST_FAILED counters never set there.
// This bench pulses all eight counters of both channels to saturation and
// reads each one back over the bus at every count 2^k - 1 and 2^k. A write
// to ECC_CORR or ECC_UNCORR clears that counter, and an error pulse in the
// cycle of the clear is kept. The clears are run at saturation, in
// mid-count and against pulses one cycle before, in and after the write.

module reg_file_counters_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [4:0] OFS_ECC_CORR   = 5'h13;
  localparam logic [4:0] OFS_ECC_UNCORR = 5'h14;
  localparam logic [4:0] OFS_EST_DONE   = 5'h15;
  localparam logic [4:0] OFS_EST_FAILED = 5'h16;
  localparam logic [7:0] ADDR_CONFIG    = 8'h01;
  localparam logic [15:0] CONFIG_VALUE  = 16'h0209;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bus_req = 1'b0;
  logic        bus_write = 1'b0;
  logic [7:0]  bus_addr = '0;
  logic [15:0] bus_wdata = '0;
  logic        bus_done;
  logic [15:0] bus_rdata;
  logic [3:0]  inc [2];
  int          count;
  int          errors;
  int          expected [2][4];
  string       step;

  always #3.125 clk = ~clk;

  // ---------------------------------------------------------------- register file
  gcr_reg_file #(.TAPS(9)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .bus_req          (bus_req),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_done         (bus_done),
    .bus_rdata        (bus_rdata),
    .cur_len_a_0      ('0), .cur_len_b_0 ('0), .cur_len_c_0 ('0), .cur_use_0 ('0),
    .coef_rdata_0     ('0), .est_rd_done_0 (1'b0), .est_rd_data_0 ('0), .inj_done_0 (1'b0),
    .locked_0         (1'b0), .est_running_0 (1'b0), .est_pass_status_0 ('0), .est_failed_last_0 (1'b0),
    .hold_active_0    ('0), .line_len_0 ('0), .sync_width_0 ('0),
    .ecc_corr_inc_0   (inc[0][0]), .ecc_uncorr_inc_0 (inc[0][1]),
    .est_done_inc_0   (inc[0][2]), .est_fail_inc_0   (inc[0][3]),
    .main_peak_0      ('0), .sel_len_a_0 ('0), .sel_len_b_0 ('0), .sel_len_c_0 ('0), .sel_use_0 ('0),
    .cur_len_a_1      ('0), .cur_len_b_1 ('0), .cur_len_c_1 ('0), .cur_use_1 ('0),
    .coef_rdata_1     ('0), .est_rd_done_1 (1'b0), .est_rd_data_1 ('0), .inj_done_1 (1'b0),
    .locked_1         (1'b0), .est_running_1 (1'b0), .est_pass_status_1 ('0), .est_failed_last_1 (1'b0),
    .hold_active_1    ('0), .line_len_1 ('0), .sync_width_1 ('0),
    .ecc_corr_inc_1   (inc[1][0]), .ecc_uncorr_inc_1 (inc[1][1]),
    .est_done_inc_1   (inc[1][2]), .est_fail_inc_1   (inc[1][3]),
    .main_peak_1      ('0), .sel_len_a_1 ('0), .sel_len_b_1 ('0), .sel_len_c_1 ('0), .sel_use_1 ('0),
    .est_en_0 (), .lms_en_0 (), .auto_place_0 (), .sync_thresh_0 (), .sync_tip_0 (), .blank_end_0 (),
    .lms_mu_0 (), .lines_per_pass_0 (), .vi_start_0 (), .vi_count_0 (), .broad_min_0 (), .peak_shift_0 (),
    .est_en_1 (), .lms_en_1 (), .auto_place_1 (), .sync_thresh_1 (), .sync_tip_1 (), .blank_end_1 (),
    .lms_mu_1 (), .lines_per_pass_1 (), .vi_start_1 (), .vi_count_1 (), .broad_min_1 (), .peak_shift_1 (),
    .place_cmd_0 (), .place_len_a_0 (), .place_len_b_0 (), .place_len_c_0 (), .place_use_0 (),
    .coef_wr_0 (), .coef_addr_0 (), .coef_wdata_0 (), .est_rd_req_0 (), .est_rd_addr_0 (),
    .inj_arm_0 (), .inj_addr_0 (), .inj_mask_0 (),
    .place_cmd_1 (), .place_len_a_1 (), .place_len_b_1 (), .place_len_c_1 (), .place_use_1 (),
    .coef_wr_1 (), .coef_addr_1 (), .coef_wdata_1 (), .est_rd_req_1 (), .est_rd_addr_1 (),
    .inj_arm_1 (), .inj_addr_1 (), .inj_mask_1 ()
  );

  // ---------------------------------------------------------------- bus read
  task automatic read_check(input int channel, input logic [4:0] offset, input int expected);
    @(negedge clk);
    bus_req  = 1'b1;
    bus_addr = {3'(channel + 1), offset};
    @(negedge clk);
    bus_req = 1'b0;
    if (bus_done !== 1'b1 || bus_rdata !== 16'(expected)) begin
      errors++;
      if (errors <= 8)
        $display("counter %02h of channel %0d reads %h (done %b), expected %h after %0d pulses",
                 offset, channel, bus_rdata, bus_done, 16'(expected), count);
    end
  endtask

  task automatic read_all(input int expected);
    for (int c = 0; c < 2; c++) begin
      read_check(c, OFS_ECC_CORR, expected);
      read_check(c, OFS_ECC_UNCORR, expected);
      read_check(c, OFS_EST_DONE, expected);
      read_check(c, OFS_EST_FAILED, expected);
    end
  endtask

  // ---------------------------------------------------------------- clears
  function automatic logic [4:0] counter_offset(input int kind);
    case (kind)
      0:       return OFS_ECC_CORR;
      1:       return OFS_ECC_UNCORR;
      2:       return OFS_EST_DONE;
      default: return OFS_EST_FAILED;
    endcase
  endfunction

  task automatic count_pulses(input logic [3:0] pulse0, input logic [3:0] pulse1);
    logic [3:0] pulse [2];
    pulse[0] = pulse0;
    pulse[1] = pulse1;
    for (int c = 0; c < 2; c++)
      for (int kind = 0; kind < 4; kind++)
        if (pulse[c][kind] && expected[c][kind] < 65535)
          expected[c][kind]++;
  endtask

  // One bus cycle, with the error pulses of that cycle. It starts at the
  // falling edge on which the caller stands, so that calls in a row drive
  // cycles in a row.
  task automatic bus_cycle(input bit request, input logic [7:0] address, input logic [15:0] data,
                           input logic [3:0] pulse0, input logic [3:0] pulse1);
    bus_req   = request;
    bus_write = request;
    bus_addr  = address;
    bus_wdata = data;
    inc[0]    = pulse0;
    inc[1]    = pulse1;
    @(negedge clk);
    bus_req   = 1'b0;
    bus_write = 1'b0;
    inc[0]    = '0;
    inc[1]    = '0;
    if (request && (bus_done !== 1'b1 || bus_rdata !== 16'h0000)) begin
      errors++;
      $display("counter write to %02h: done %b, data %h", address, bus_done, bus_rdata);
    end
  endtask

  // A write to counter kind of channel, with pulses one cycle before (-1),
  // in (0) or one cycle after (1) the cycle of the request.
  task automatic clear_counter(input int channel, input int kind, input logic [15:0] data, input int when,
                               input logic [3:0] pulse0, input logic [3:0] pulse1);
    logic [7:0] address;
    address = {3'(channel + 1), counter_offset(kind)};
    if (when < 0) begin
      bus_cycle(1'b0, '0, '0, pulse0, pulse1);
      count_pulses(pulse0, pulse1);
    end
    if (kind < 2)
      expected[channel][kind] = 0;
    if (when == 0) begin
      bus_cycle(1'b1, address, data, pulse0, pulse1);
      count_pulses(pulse0, pulse1);
    end else begin
      bus_cycle(1'b1, address, data, '0, '0);
    end
    if (when > 0) begin
      bus_cycle(1'b0, '0, '0, pulse0, pulse1);
      count_pulses(pulse0, pulse1);
    end
  endtask

  task automatic read_value(input logic [7:0] address, input int wanted);
    @(negedge clk);
    bus_req   = 1'b1;
    bus_write = 1'b0;
    bus_addr  = address;
    @(negedge clk);
    bus_req = 1'b0;
    if (bus_done !== 1'b1 || bus_rdata !== 16'(wanted)) begin
      errors++;
      if (errors <= 8)
        $display("counter %02h reads %h (done %b), expected %h %s", address, bus_rdata, bus_done, 16'(wanted), step);
    end
  endtask

  task automatic read_expected();
    for (int c = 0; c < 2; c++)
      for (int kind = 0; kind < 4; kind++)
        read_value({3'(c + 1), counter_offset(kind)}, expected[c][kind]);
  endtask

  task automatic reset_counters();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int c = 0; c < 2; c++)
      for (int kind = 0; kind < 4; kind++)
        expected[c][kind] = 0;
  endtask

  // ---------------------------------------------------------------- pulses
  initial begin
    inc[0] = '0;
    inc[1] = '0;
    count  = 0;
    errors = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int c = 0; c < 2; c++)
      for (int kind = 0; kind < 4; kind++)
        expected[c][kind] = 0;
    step = "after reset";
    read_value(ADDR_CONFIG, CONFIG_VALUE);
    read_expected();
    read_all(0);
    while (count < 65540) begin
      @(negedge clk);
      inc[0] = '1;
      inc[1] = '1;
      @(negedge clk);
      inc[0] = '0;
      inc[1] = '0;
      count++;
      if ((count & (count + 1)) == 0 || (count & (count - 1)) == 0)
        read_all((count > 65535) ? 65535 : count);
    end
    read_all(65535);
    for (int c = 0; c < 2; c++)
      for (int kind = 0; kind < 4; kind++)
        expected[c][kind] = 65535;

    // clears at saturation
    step = "after a clear of channel 0 ECC_CORR at saturation";
    clear_counter(0, 0, 16'h0000, 0, 4'b0000, 4'b0000);
    read_expected();
    step = "after a clear of channel 0 ECC_UNCORR at saturation with a pulse in its cycle";
    clear_counter(0, 1, 16'hFFFF, 0, 4'b1111, 4'b0000);
    read_expected();
    step = "after a clear of channel 1 ECC_CORR at saturation with a pulse in its cycle";
    clear_counter(1, 0, 16'h5A5A, 0, 4'b0001, 4'b0001);
    read_expected();
    step = "after a clear of channel 1 ECC_UNCORR at saturation with a pulse one cycle before";
    clear_counter(1, 1, 16'h0001, -1, 4'b0010, 4'b0010);
    read_expected();

    // clears in mid-count
    reset_counters();
    for (int n = 0; n < 5; n++) begin
      bus_cycle(1'b0, '0, '0, 4'b1111, 4'b1111);
      count_pulses(4'b1111, 4'b1111);
    end
    step = "in mid-count";
    read_expected();
    for (int c = 0; c < 2; c++) begin
      for (int kind = 0; kind < 2; kind++) begin
        step = $sformatf("after a clear of channel %0d counter %0d in mid-count", c, kind);
        clear_counter(c, kind, 16'(16'hA5C3 >> (4 * c + kind)), 0, 4'b0000, 4'b0000);
        read_expected();
      end
    end

    // writes to the other counters are ignored
    for (int n = 0; n < 3; n++) begin
      bus_cycle(1'b0, '0, '0, 4'b1111, 4'b1111);
      count_pulses(4'b1111, 4'b1111);
    end
    for (int c = 0; c < 2; c++) begin
      bus_cycle(1'b1, {3'(c + 1), OFS_EST_DONE}, 16'hFFFF, '0, '0);
      @(negedge clk);
      bus_cycle(1'b1, {3'(c + 1), OFS_EST_FAILED}, 16'h0000, '0, '0);
      @(negedge clk);
    end
    bus_cycle(1'b1, ADDR_CONFIG, 16'h0000, '0, '0);
    step = "after writes to EST_DONE, EST_FAILED and CONFIG";
    read_value(ADDR_CONFIG, CONFIG_VALUE);
    read_expected();

    // pulses one cycle before, in and after the clear
    for (int c = 0; c < 2; c++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int when = -1; when <= 1; when++) begin
          logic [3:0] own;
          own = 4'b0001 << kind;
          step = $sformatf("after a clear of channel %0d counter %0d with its pulse at %0d cycles", c, kind, when);
          clear_counter(c, kind, 16'h1234, when, (c == 0) ? own : 4'b0000, (c == 1) ? own : 4'b0000);
          read_expected();
          bus_cycle(1'b0, '0, '0, 4'b0011, 4'b0011);
          count_pulses(4'b0011, 4'b0011);
        end
      end
    end

    // one channel cleared while the other counts
    for (int c = 0; c < 2; c++) begin
      for (int kind = 0; kind < 2; kind++) begin
        step = $sformatf("after a clear of channel %0d counter %0d while the other channel counts", c, kind);
        clear_counter(c, kind, 16'hFFFF, 0, (c == 0) ? 4'b0000 : 4'b1111, (c == 1) ? 4'b0000 : 4'b1111);
        read_expected();
      end
    end

    if (errors == 0) begin
      $display("COUNTERS PASS: eight counters read back at every 2^k - 1 and 2^k up to saturation, ECC counters clear");
    end else begin
      $display("COUNTERS FAIL: %0d reads differ", errors);
    end
    $finish;
  end

endmodule
