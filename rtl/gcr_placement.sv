// ============================================================================
// gcr_placement.sv : far group placement, holds and estimate results
// ============================================================================

module gcr_placement
  import gcr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                en_q,
  input  logic                place_cmd,
  input  logic [2:0][7:0]     place_len,
  input  logic [2:0]          place_use,
  input  logic                res_valid,
  input  logic                res_fail,
  input  logic [2:0][7:0]     res_len,
  input  logic [2:0]          res_use,
  input  logic [2:0][3:0]     res_tap,
  input  logic [2:0]          res_pair,
  input  logic [2:0][C_W-1:0] res_coef,
  input  logic [EST_W-1:0]    res_main,
  input  logic                est_uncorr_seen,
  input  logic                est_apply,
  input  logic                auto_place,
  output logic [2:0][7:0]     cur_len,
  output logic [2:0]          cur_use,
  output logic [2:0]          hold_active,
  output logic [2:0]          far_active,
  output logic [2:0]          far_update,
  output logic [2:0]          far_clear,
  output logic [2:0]          far_load,
  output logic [2:0][3:0]     load_tap,
  output logic [2:0]          load_pair,
  output logic [2:0][C_W-1:0] load_coef,
  output logic                est_failed_last,
  output logic                est_done_inc,
  output logic                est_fail_inc,
  output logic [EST_W-1:0]    main_peak,
  output logic [2:0][7:0]     sel_len,
  output logic [2:0]          sel_use
);

  localparam int HOLD_W = $clog2(HOLD_LEN) + 1;

  // Every register of the unit is clocked through u_cg_unit, whose enable
  // (at the end of the module) is high in each cycle in which one of them
  // can change (the specification, unit clock gating).
  logic clk_g;

  // ---------------------------------------------------------------- host command
  logic            host_pending;
  logic [2:0][7:0] host_len;
  logic [2:0]      host_use;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_len     <= '0;
      host_use     <= '0;
    end else if (place_cmd) begin
      host_pending <= 1'b1;
      host_len     <= place_len;
      host_use     <= place_use;
    end else if (en_q) begin
      host_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- estimate result
  // The selector's result waits for step p. There the estimate is counted,
  // and when it succeeded it is reported and, with AUTO_PLACE, applied.
  // The uncorrectable flag covers the accumulate and the selector reads,
  // and it is cleared only after this step.
  logic             result_pending;
  logic             result_fail;
  logic [2:0][7:0]  result_len;
  logic [2:0]       result_use;
  logic [EST_W-1:0] result_main;
  logic             estimate_step;
  logic             estimate_good;

  assign estimate_step = en_q && est_apply;
  assign estimate_good = result_pending && !result_fail && !est_uncorr_seen;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      result_fail    <= 1'b0;
      result_len     <= '0;
      result_use     <= '0;
      result_main    <= '0;
      load_tap       <= '0;
      load_pair      <= '0;
      load_coef      <= '0;
    end else if (res_valid) begin
      result_pending <= 1'b1;
      result_fail    <= res_fail;
      result_len     <= res_len;
      result_use     <= res_use;
      result_main    <= res_main;
      load_tap       <= res_tap;
      load_pair      <= res_pair;
      load_coef      <= res_coef;
    end else if (estimate_step) begin
      result_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      est_done_inc    <= 1'b0;
      est_fail_inc    <= 1'b0;
      est_failed_last <= 1'b0;
      main_peak       <= '0;
      sel_len         <= {3{8'd255}};
      sel_use         <= '0;
    end else begin
      est_done_inc <= estimate_step && estimate_good;
      est_fail_inc <= estimate_step && !estimate_good;
      if (estimate_step) begin
        est_failed_last <= !estimate_good;
      end
      if (estimate_step && estimate_good) begin
        main_peak <= result_main;
        sel_len   <= result_len;
        sel_use   <= result_use;
      end
    end
  end

  // ---------------------------------------------------------------- step actions
  // The host placement is applied first and a placement from an estimate
  // then replaces it, each compared with the one before it for the hold.
  logic            apply_host;
  logic            apply_estimate;
  logic [2:0][7:0] host_stage_len;
  logic [2:0]      host_stage_use;
  logic [2:0]      length_changed;
  logic [2:0]      hold_start;
  logic [2:0][9:0] host_start;
  logic [2:0][9:0] estimate_start;

  assign apply_host     = en_q && host_pending;
  assign apply_estimate = estimate_step && estimate_good && auto_place;
  assign host_stage_len = apply_host ? host_len : cur_len;
  assign host_stage_use = apply_host ? host_use : cur_use;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      length_changed[g] = (apply_host && (host_len[g] != cur_len[g]))
                       || (apply_estimate && (result_len[g] != host_stage_len[g]));
    end
    hold_start[0] = length_changed[0];
    hold_start[1] = length_changed[0] || length_changed[1];
    hold_start[2] = length_changed[0] || length_changed[1] || length_changed[2];
  end

  // Start delays less their common constant
  assign host_start[0]     = 10'(host_stage_len[0]);
  assign host_start[1]     = host_start[0] + 10'(host_stage_len[1]);
  assign host_start[2]     = host_start[1] + 10'(host_stage_len[2]);
  assign estimate_start[0] = 10'(result_len[0]);
  assign estimate_start[1] = estimate_start[0] + 10'(result_len[1]);
  assign estimate_start[2] = estimate_start[1] + 10'(result_len[2]);

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      far_load[g]  = apply_estimate && result_use[g]
                  && ((estimate_start[g] != host_start[g]) || !host_stage_use[g]);
      far_clear[g] = apply_estimate ? !result_use[g] : (apply_host && !host_use[g]);
    end
  end

  // ---------------------------------------------------------------- placement in effect
  logic [2:0] next_use;

  assign next_use = apply_estimate ? result_use : host_stage_use;

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      cur_len <= {3{8'd255}};
      cur_use <= '0;
    end else if (apply_estimate) begin
      cur_len <= result_len;
      cur_use <= result_use;
    end else if (apply_host) begin
      cur_len <= host_len;
      cur_use <= host_use;
    end
  end

  // ---------------------------------------------------------------- holds
  // A core reset holds every group for the first HOLD_LEN steps, as a
  // placement at step 0 would. The hold reads 0 until the first step.
  logic [HOLD_W-1:0] hold_count [3];
  logic [2:0]        held_q;
  logic [2:0]        held_next;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      held_next[g] = hold_start[g] || (hold_count[g] != '0);
    end
  end

  always_ff @(posedge clk_g or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 3; g++) begin
        hold_count[g] <= HOLD_W'(HOLD_LEN);
      end
      held_q <= '0;
    end else if (en_q) begin
      held_q <= held_next;
      for (int g = 0; g < 3; g++) begin
        if (hold_start[g]) begin
          hold_count[g] <= HOLD_W'(HOLD_LEN - 1);
        end else if (hold_count[g] != '0) begin
          hold_count[g] <= hold_count[g] - 1'b1;
        end
      end
    end
  end

  assign hold_active = held_q;
  assign far_active  = cur_use & ~held_q;
  assign far_update  = next_use & ~held_next;

  // ---------------------------------------------------------------- unit clock gate
  // A host command and its pending step, a selector result, a step of an
  // estimate and the counting pulses it leaves, and a hold that is counting
  // or still shown, and the reset. The hold counters start at HOLD_LEN
  // after a reset, so the gate stays open as the reset ends.
  logic unit_enable;
  logic hold_counting;

  always_comb begin
    hold_counting = 1'b0;
    for (int g = 0; g < 3; g++) begin
      hold_counting = hold_counting || (hold_count[g] != '0);
    end
  end

  assign unit_enable = !rst_n || place_cmd || host_pending || res_valid || est_apply
                    || est_done_inc || est_fail_inc || (|held_q) || hold_counting;

  gcr_clock_gate u_cg_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_g)
  );

endmodule
