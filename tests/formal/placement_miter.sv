// ============================================================================
// placement_miter.sv : original against mutant 94 placement, same inputs
// ============================================================================

module placement_miter
  import gcr_pkg::*;
#(
  parameter bit PREMISE = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                en_q,
  input  logic                place_cmd,
  input  logic [2:0][7:0]     place_len,
  input  logic [2:0]          place_use,
  input  logic                res_valid,
  input  logic                res_fail,
  input  logic [2:0][7:0]     res_len,
  input  logic [2:0]          res_use,
  input  logic [2:0][3:0]     res_tap,
  input  logic [2:0][C_W-1:0] res_coef,
  input  logic [EST_W-1:0]    res_main,
  input  logic                est_uncorr_seen,
  input  logic                est_apply,
  input  logic                auto_place
);

  // ---------------------------------------------------------------- outputs
  logic [2:0][7:0]     cur_len         [2];
  logic [2:0]          cur_use         [2];
  logic [2:0]          hold_active     [2];
  logic [2:0]          far_active      [2];
  logic [2:0]          far_update      [2];
  logic [2:0]          far_clear       [2];
  logic [2:0]          far_load        [2];
  logic [2:0][3:0]     load_tap        [2];
  logic [2:0][C_W-1:0] load_coef       [2];
  logic                est_failed_last [2];
  logic                est_done_inc    [2];
  logic                est_fail_inc    [2];
  logic [EST_W-1:0]    main_peak       [2];
  logic [2:0][7:0]     sel_len         [2];
  logic [2:0]          sel_use         [2];

  gcr_placement u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .en_q            (en_q),
    .place_cmd       (place_cmd),
    .place_len       (place_len),
    .place_use       (place_use),
    .res_valid       (res_valid),
    .res_fail        (res_fail),
    .res_len         (res_len),
    .res_use         (res_use),
    .res_tap         (res_tap),
    .res_coef        (res_coef),
    .res_main        (res_main),
    .est_uncorr_seen (est_uncorr_seen),
    .est_apply       (est_apply),
    .auto_place      (auto_place),
    .cur_len         (cur_len[0]),
    .cur_use         (cur_use[0]),
    .hold_active     (hold_active[0]),
    .far_active      (far_active[0]),
    .far_update      (far_update[0]),
    .far_clear       (far_clear[0]),
    .far_load        (far_load[0]),
    .load_tap        (load_tap[0]),
    .load_coef       (load_coef[0]),
    .est_failed_last (est_failed_last[0]),
    .est_done_inc    (est_done_inc[0]),
    .est_fail_inc    (est_fail_inc[0]),
    .main_peak       (main_peak[0]),
    .sel_len         (sel_len[0]),
    .sel_use         (sel_use[0])
  );

  gcr_placement_mutant u_mutated (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .en_q            (en_q),
    .place_cmd       (place_cmd),
    .place_len       (place_len),
    .place_use       (place_use),
    .res_valid       (res_valid),
    .res_fail        (res_fail),
    .res_len         (res_len),
    .res_use         (res_use),
    .res_tap         (res_tap),
    .res_coef        (res_coef),
    .res_main        (res_main),
    .est_uncorr_seen (est_uncorr_seen),
    .est_apply       (est_apply),
    .auto_place      (auto_place),
    .cur_len         (cur_len[1]),
    .cur_use         (cur_use[1]),
    .hold_active     (hold_active[1]),
    .far_active      (far_active[1]),
    .far_update      (far_update[1]),
    .far_clear       (far_clear[1]),
    .far_load        (far_load[1]),
    .load_tap        (load_tap[1]),
    .load_coef       (load_coef[1]),
    .est_failed_last (est_failed_last[1]),
    .est_done_inc    (est_done_inc[1]),
    .est_fail_inc    (est_fail_inc[1]),
    .main_peak       (main_peak[1]),
    .sel_len         (sel_len[1]),
    .sel_use         (sel_use[1])
  );

  // ---------------------------------------------------------------- start
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------- premise
  // The selector's result registers share the core reset with the channel,
  // and select_results proves that a channel's coefficients change only in
  // a cycle that shows its res_valid. PREMISE 0 leaves res_coef free.
  logic [2:0][C_W-1:0] last_coef = '0;

  always_ff @(posedge clk) begin
    last_coef <= res_coef;
  end

  always_comb begin
    if (PREMISE) begin
      if (!rst_n) begin
        assume (res_coef == '0);
      end
      if (started && rst_n && (res_coef != last_coef)) begin
        assume (res_valid);
      end
    end
  end

  // ---------------------------------------------------------------- claims
  always_comb begin
    assert (cur_len[0]         == cur_len[1]);
    assert (cur_use[0]         == cur_use[1]);
    assert (hold_active[0]     == hold_active[1]);
    assert (far_active[0]      == far_active[1]);
    assert (far_update[0]      == far_update[1]);
    assert (far_clear[0]       == far_clear[1]);
    assert (far_load[0]        == far_load[1]);
    assert (load_tap[0]        == load_tap[1]);
    assert (load_coef[0]       == load_coef[1]);
    assert (est_failed_last[0] == est_failed_last[1]);
    assert (est_done_inc[0]    == est_done_inc[1]);
    assert (est_fail_inc[0]    == est_fail_inc[1]);
    assert (main_peak[0]       == main_peak[1]);
    assert (sel_len[0]         == sel_len[1]);
    assert (sel_use[0]         == sel_use[1]);
  end

  // ---------------------------------------------------------------- induction helper
  // The hold counters reach an output only when they run out, so their
  // equality is claimed here to keep the induction short.
  always_comb begin
    assert (u_original.host_pending   == u_mutated.host_pending);
    assert (u_original.host_len       == u_mutated.host_len);
    assert (u_original.host_use       == u_mutated.host_use);
    assert (u_original.result_pending == u_mutated.result_pending);
    assert (u_original.result_fail    == u_mutated.result_fail);
    assert (u_original.result_len     == u_mutated.result_len);
    assert (u_original.result_use     == u_mutated.result_use);
    assert (u_original.result_main    == u_mutated.result_main);
    for (int g = 0; g < 3; g++) begin
      assert (u_original.hold_count[g] == u_mutated.hold_count[g]);
    end
  end

  // ---------------------------------------------------------------- reach
  // An estimate applied after a cycle in which only the mutant loaded
  logic quiet_q = 1'b0;

  always_ff @(posedge clk) begin
    quiet_q <= started && rst_n && !res_valid;
  end

  always_comb begin
    cover (quiet_q && rst_n && (far_load[0] != '0) && (load_coef[0] != '0));
  end

endmodule
