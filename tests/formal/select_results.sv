// ============================================================================
// select_results.sv : selector coefficients change only with res_valid
// ============================================================================

module select_results
  import gcr_pkg::*;
#(
  parameter int TAPS        = 9,
  parameter int VALID_FOR_1 = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       peak_shift_0,
  input  logic [3:0]       peak_shift_1,
  input  logic             sel_req_0,
  input  logic [1:0]       sel_pass_0,
  input  logic [7:0]       sel_w_0,
  input  logic [EST_W-1:0] sel_rd_data_0,
  input  logic             sel_rd_uncorr_0,
  input  logic             sel_req_1,
  input  logic [1:0]       sel_pass_1,
  input  logic [7:0]       sel_w_1,
  input  logic [EST_W-1:0] sel_rd_data_1,
  input  logic             sel_rd_uncorr_1
);

  logic [1:0]               res_valid;
  logic [1:0][2:0][C_W-1:0] res_coef;

  gcr_tap_select #(
    .TAPS (TAPS)
  ) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .peak_shift_0    (peak_shift_0),
    .peak_shift_1    (peak_shift_1),
    .sel_req_0       (sel_req_0),
    .sel_pass_0      (sel_pass_0),
    .sel_w_0         (sel_w_0),
    .sel_grant_0     (),
    .sel_rd_en_0     (),
    .sel_rd_addr_0   (),
    .sel_rd_data_0   (sel_rd_data_0),
    .sel_rd_uncorr_0 (sel_rd_uncorr_0),
    .sel_done_0      (),
    .res_valid_0     (res_valid[0]),
    .res_fail_0      (),
    .res_len_a_0     (),
    .res_len_b_0     (),
    .res_len_c_0     (),
    .res_use_0       (),
    .res_tap_a_0     (),
    .res_tap_b_0     (),
    .res_tap_c_0     (),
    .res_coef_a_0    (res_coef[0][0]),
    .res_coef_b_0    (res_coef[0][1]),
    .res_coef_c_0    (res_coef[0][2]),
    .res_main_0      (),
    .sel_req_1       (sel_req_1),
    .sel_pass_1      (sel_pass_1),
    .sel_w_1         (sel_w_1),
    .sel_grant_1     (),
    .sel_rd_en_1     (),
    .sel_rd_addr_1   (),
    .sel_rd_data_1   (sel_rd_data_1),
    .sel_rd_uncorr_1 (sel_rd_uncorr_1),
    .sel_done_1      (),
    .res_valid_1     (res_valid[1]),
    .res_fail_1      (),
    .res_len_a_1     (),
    .res_len_b_1     (),
    .res_len_c_1     (),
    .res_use_1       (),
    .res_tap_a_1     (),
    .res_tap_b_1     (),
    .res_tap_c_1     (),
    .res_coef_a_1    (res_coef[1][0]),
    .res_coef_b_1    (res_coef[1][1]),
    .res_coef_c_1    (res_coef[1][2]),
    .res_main_1      ()
  );

  // ---------------------------------------------------------------- history
  // The start state is free, reachable or not, so the claims hold for every
  // state of the selector. The first cycle has no history to compare.
  logic                     started   = 1'b0;
  logic [1:0][2:0][C_W-1:0] last_coef = '0;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    last_coef <= res_coef;
  end

  // ---------------------------------------------------------------- claims
  // VALID_FOR_1 names the channel whose res_valid must show channel 1's
  // changes. Only 1 is true.
  logic [1:0] paired_valid;

  assign paired_valid = {res_valid[VALID_FOR_1], res_valid[0]};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        assert (res_coef[c] == '0);
      end
      if (started && rst_n && (res_coef[c] != last_coef[c])) begin
        assert (paired_valid[c]);
      end
    end
  end

endmodule
