// ============================================================================
// reg_file_counters_tb.sv : register file event counters to saturation
// ============================================================================

// The block's runs see a few estimates and errors, so the upper bits of the
// ECC_CORR, ECC_UNCORR, EST_DONE and EST_FAILED counters never set there.
// This bench pulses all eight counters of both channels to saturation and
// reads each one back over the bus at every count 2^k - 1 and 2^k.

module reg_file_counters_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [4:0] OFS_ECC_CORR   = 5'h13;
  localparam logic [4:0] OFS_ECC_UNCORR = 5'h14;
  localparam logic [4:0] OFS_EST_DONE   = 5'h15;
  localparam logic [4:0] OFS_EST_FAILED = 5'h16;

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

  // ---------------------------------------------------------------- pulses
  initial begin
    inc[0] = '0;
    inc[1] = '0;
    count  = 0;
    errors = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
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
    if (errors == 0) begin
      $display("COUNTERS PASS: eight counters read back at every 2^k - 1 and 2^k up to saturation");
    end else begin
      $display("COUNTERS FAIL: %0d reads differ", errors);
    end
    $finish;
  end

endmodule
