// ============================================================================
// gcr_lms.sv : sign-sign LMS accumulators and host coefficient access
// ============================================================================

module gcr_lms
  import gcr_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,
  input  logic                          en_q,
  input  logic                          lms_en,
  input  logic [7:0]                    lms_mu,
  input  logic [Y_W-1:0]                sync_tip,
  input  logic [LAG_W-1:0]              blank_end,
  input  logic [LAG_W-1:0]              lag,
  input  logic [7:0]                    w_line,
  input  logic                          line_real,
  input  logic                          locked,
  input  logic                          short_run,
  input  logic [Y_W-1:0]                y_lag2,
  input  logic [TAPS-1:0]               near_regressor_negative,
  input  logic [TAPS-1:0]               near_regressor_nonzero,
  input  logic [2:0][TAPS-1:0]          far_regressor_negative,
  input  logic [2:0][TAPS-1:0]          far_regressor_nonzero,
  input  logic [2:0]                    far_update,
  input  logic [2:0]                    far_clear,
  input  logic [2:0]                    far_load,
  input  logic [2:0][3:0]               load_tap,
  input  logic [2:0]                    load_pair,
  input  logic [2:0][C_W-1:0]           load_coef,
  input  logic                          coef_wr,
  input  logic [5:0]                    coef_addr,
  input  logic [C_W-1:0]                coef_wdata,
  output logic [C_W-1:0]                coef_rdata,
  output logic [TAPS-1:0][C_W-1:0]      near_coef,
  output logic [2:0][TAPS-1:0][C_W-1:0] far_coef
);

  localparam int FAR_STAGES = 3;

  // ---------------------------------------------------------------- window
  // The window and reference of sample m use the registers as they stood
  // at its step, as any sample-level model does. The detector outputs for
  // sample m arrive one step later, so the levels wait for them here.
  logic [Y_W-1:0]   tip_level_q;
  logic [LAG_W-1:0] blank_end_q;
  logic [LAG_W:0]   lag_wide;
  logic [LAG_W:0]   width_wide;
  logic             tip_window;
  logic             blank_window;
  logic             window_q;
  logic [Y_W-1:0]   reference_q;

  assign lag_wide     = {1'b0, lag};
  assign width_wide   = {{(LAG_W-7){1'b0}}, w_line};
  assign tip_window   = line_real && locked && (lag_wide >= 13'd4) && (lag_wide + 13'd4 < width_wide);
  assign blank_window = line_real && locked && short_run && (lag_wide >= width_wide + 13'd4) && (lag < blank_end_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tip_level_q <= '0;
      blank_end_q <= '0;
      window_q    <= 1'b0;
      reference_q <= '0;
    end else if (en_q) begin
      tip_level_q <= sync_tip;
      blank_end_q <= blank_end;
      window_q    <= tip_window | blank_window;
      reference_q <= tip_window ? tip_level_q : '0;
    end
  end

  // ---------------------------------------------------------------- error sign
  // error_nonzero keeps its name for the layout scripts, but is clear for
  // any error within the dead zone of error_counts.
  logic [Y_W:0]        error;
  logic [FAR_STAGES:0] error_window;
  logic [FAR_STAGES:0] error_negative;
  logic [FAR_STAGES:0] error_nonzero;

  assign error = {y_lag2[Y_W-1], y_lag2} - {reference_q[Y_W-1], reference_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_window   <= '0;
      error_negative <= '0;
      error_nonzero  <= '0;
    end else if (en_q) begin
      error_window   <= {error_window[FAR_STAGES-1:0], window_q};
      error_negative <= {error_negative[FAR_STAGES-1:0], error[Y_W]};
      error_nonzero  <= {error_nonzero[FAR_STAGES-1:0], error_counts(error)};
    end
  end

  // Stage 0 holds e(i - 3) for the near taps, stage 3 holds e(i - 6) for
  // the far groups.
  logic near_step;
  logic far_step;
  logic near_down;
  logic far_down;

  assign near_step = en_q && lms_en && error_window[0] && error_nonzero[0];
  assign far_step  = en_q && lms_en && error_window[FAR_STAGES] && error_nonzero[FAR_STAGES];
  assign near_down = error_negative[0];
  assign far_down  = error_negative[FAR_STAGES];

  // ---------------------------------------------------------------- update rule
  function automatic logic [ACC_W-1:0] lms_step(
    input logic [ACC_W-1:0] acc,
    input logic [7:0]       mu,
    input logic             down
  );
    logic [ACC_W:0] step;
    logic [ACC_W:0] wide;
    step = {{(ACC_W-7){1'b0}}, mu} ^ {(ACC_W+1){down}};
    wide = {acc[ACC_W-1], acc} + step + (ACC_W+1)'(down);
    if (wide[ACC_W] != wide[ACC_W-1]) begin
      lms_step = {wide[ACC_W], {(ACC_W-1){!wide[ACC_W]}}};
    end else begin
      lms_step = wide[ACC_W-1:0];
    end
  endfunction

  logic [1:0] write_group;
  logic [3:0] write_tap;

  assign write_group = coef_addr[5:4];
  assign write_tap   = coef_addr[3:0];

  // ---------------------------------------------------------------- near accumulators
  // A host write replaces the result of a step in the same cycle.
  logic [ACC_W-1:0] near_acc [TAPS];
  logic [ACC_W-1:0] near_next [TAPS];
  logic             near_clk;
  logic             near_write;

  assign near_write = coef_wr && (write_group == 2'd0);

  gcr_clock_gate u_cg_near (
    .clk         (clk),
    .enable      (near_step | near_write),
    .test_enable (scan_mode),
    .gated_clk   (near_clk)
  );

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      near_next[t] = near_acc[t];
      if (near_step && near_regressor_nonzero[t]) begin
        near_next[t] = lms_step(near_acc[t], lms_mu, near_down ^ near_regressor_negative[t]);
      end
      if (near_write && (write_tap == 4'(t))) begin
        near_next[t] = {coef_wdata, 8'h00};
      end
    end
  end

  always_ff @(posedge near_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        near_acc[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        near_acc[t] <= near_next[t];
      end
    end
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_near_coef
    assign near_coef[t] = near_acc[t][ACC_W-1:ACC_W-C_W];
  end

  // ---------------------------------------------------------------- far accumulators
  // A placement clears or loads a group in place of its update, and a host
  // write wins over both.
  for (genvar g = 0; g < 3; g++) begin : g_far
    logic [ACC_W-1:0] far_acc [TAPS];
    logic [ACC_W-1:0] far_next [TAPS];
    logic             far_clk;
    logic             far_write;
    logic             group_step;

    assign far_write  = coef_wr && (write_group == 2'(g + 1));
    assign group_step = far_step && far_update[g];

    gcr_clock_gate u_cg_far (
      .clk         (clk),
      .enable      (group_step | far_clear[g] | far_load[g] | far_write),
      .test_enable (scan_mode),
      .gated_clk   (far_clk)
    );

    always_comb begin
      for (int t = 0; t < TAPS; t++) begin
        far_next[t] = far_acc[t];
        if (group_step && far_regressor_nonzero[g][t]) begin
          far_next[t] = lms_step(far_acc[t], lms_mu, far_down ^ far_regressor_negative[g][t]);
        end
        if (far_clear[g]) begin
          far_next[t] = '0;
        end
        if (far_load[g]) begin
          far_next[t] = ((load_tap[g] == 4'(t)) || (load_pair[g] && (load_tap[g] + 4'd1 == 4'(t))))
                      ? {load_coef[g], 8'h00} : '0;
        end
        if (far_write && (write_tap == 4'(t))) begin
          far_next[t] = {coef_wdata, 8'h00};
        end
      end
    end

    always_ff @(posedge far_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int t = 0; t < TAPS; t++) begin
          far_acc[t] <= '0;
        end
      end else begin
        for (int t = 0; t < TAPS; t++) begin
          far_acc[t] <= far_next[t];
        end
      end
    end

    for (genvar t = 0; t < TAPS; t++) begin : g_far_coef
      assign far_coef[g][t] = far_acc[t][ACC_W-1:ACC_W-C_W];
    end
  end

  // ---------------------------------------------------------------- readback
  // Registered, so the value appears one cycle after the address.
  logic [C_W-1:0] read_value;
  logic [1:0]     read_group;
  logic [3:0]     read_tap;

  assign read_group = coef_addr[5:4];
  assign read_tap   = coef_addr[3:0];

  always_comb begin
    read_value = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (read_tap == 4'(t)) begin
        if (read_group == 2'd0) begin
          read_value = near_coef[t];
        end else begin
          read_value = far_coef[read_group - 2'd1][t];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rdata <= '0;
    end else begin
      coef_rdata <= read_value;
    end
  end

endmodule
