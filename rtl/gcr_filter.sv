// ============================================================================
// gcr_filter.sv : feedback filter with near and far tap groups
// ============================================================================

module gcr_filter
  import gcr_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,
  input  logic                          en_q,
  input  logic [X_W-1:0]                x_q,
  input  logic [TAPS-1:0][C_W-1:0]      near_coef,
  input  logic [2:0][TAPS-1:0][C_W-1:0] far_coef,
  input  logic [2:0]                    far_active,
  input  logic [2:0][7:0]               segment_length,
  output logic                          y_valid,
  output logic [Y_W-1:0]                y,
  output logic [Y_W-1:0]                y_lag2,
  output logic [TAPS-1:0]               near_regressor_negative,
  output logic [TAPS-1:0]               near_regressor_nonzero,
  output logic [2:0][TAPS-1:0]          far_regressor_negative,
  output logic [2:0][TAPS-1:0]          far_regressor_nonzero
);

  localparam int PROD_W      = C_W + Y_W;
  // A far tap must hold y(n - TAPS - 2) one step before its product is
  // formed, which limits the lead to TAPS - 1 steps for small groups.
  localparam int FAR_LEAD    = (TAPS >= 7) ? 6 : TAPS - 1;
  localparam int LEAD_STAGES = FAR_LEAD - 3;
  localparam int AGE_STAGES  = 6 - FAR_LEAD;

  // ---------------------------------------------------------------- sample valid
  logic valid_p;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_p <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      valid_p <= en_q;
      y_valid <= valid_p;
    end
  end

  // ---------------------------------------------------------------- near group
  logic [PROD_W-1:0] product_d2;
  logic [PROD_W-1:0] product_d3;
  logic [SUM_W-1:0]  presum;
  logic [SUM_W-1:0]  far_sum;
  logic [Y_W-1:0]    segment_a_in;

  gcr_near_group #(
    .TAPS     (TAPS),
    .FAR_LEAD (FAR_LEAD)
  ) u_near (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .en_q               (en_q),
    .valid_p            (valid_p),
    .y                  (y),
    .coef               (near_coef),
    .far_sum            (far_sum),
    .product_d2         (product_d2),
    .product_d3         (product_d3),
    .presum             (presum),
    .y_lag2             (y_lag2),
    .segment_in         (segment_a_in),
    .regressor_negative (near_regressor_negative),
    .regressor_nonzero  (near_regressor_nonzero)
  );

  // ---------------------------------------------------------------- segment lengths
  // With a lead below 6 the far taps are loaded after step n - 7, so the
  // lengths wait as long as the coefficients do. A group that has just
  // been held then still sees only its old lengths up to its last product.
  logic [2:0][7:0] length_used;

  if (AGE_STAGES > 0) begin : g_length_delay
    logic [2:0][7:0] length_delay [AGE_STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 0; s < AGE_STAGES; s++) begin
          length_delay[s] <= {3{8'd255}};
        end
      end else if (en_q) begin
        length_delay[0] <= segment_length;
        for (int s = 1; s < AGE_STAGES; s++) begin
          length_delay[s] <= length_delay[s-1];
        end
      end
    end

    assign length_used = length_delay[AGE_STAGES-1];
  end else begin : g_length_direct
    assign length_used = segment_length;
  end

  // ---------------------------------------------------------------- far groups
  // Segment A takes the output line, and the last tap of each group feeds
  // the next segment.
  logic [Y_W-1:0]   segment_out [3];
  logic [Y_W-1:0]   tap_last [3];
  logic [SUM_W-1:0] group_sum [3];

  gcr_segment u_seg_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .en_q      (en_q),
    .length    (length_used[0]),
    .data_in   (segment_a_in),
    .data_out  (segment_out[0])
  );

  gcr_far_group #(
    .TAPS     (TAPS),
    .FAR_LEAD (FAR_LEAD)
  ) u_far_a (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .en_q               (en_q),
    .tap_in             (segment_out[0]),
    .coef               (far_coef[0]),
    .active             (far_active[0]),
    .tap_last           (tap_last[0]),
    .group_sum          (group_sum[0]),
    .regressor_negative (far_regressor_negative[0]),
    .regressor_nonzero  (far_regressor_nonzero[0])
  );

  gcr_segment u_seg_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .en_q      (en_q),
    .length    (length_used[1]),
    .data_in   (tap_last[0]),
    .data_out  (segment_out[1])
  );

  gcr_far_group #(
    .TAPS     (TAPS),
    .FAR_LEAD (FAR_LEAD)
  ) u_far_b (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .en_q               (en_q),
    .tap_in             (segment_out[1]),
    .coef               (far_coef[1]),
    .active             (far_active[1]),
    .tap_last           (tap_last[1]),
    .group_sum          (group_sum[1]),
    .regressor_negative (far_regressor_negative[1]),
    .regressor_nonzero  (far_regressor_nonzero[1])
  );

  gcr_segment u_seg_c (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .en_q      (en_q),
    .length    (length_used[2]),
    .data_in   (tap_last[1]),
    .data_out  (segment_out[2])
  );

  gcr_far_group #(
    .TAPS     (TAPS),
    .FAR_LEAD (FAR_LEAD)
  ) u_far_c (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .en_q               (en_q),
    .tap_in             (segment_out[2]),
    .coef               (far_coef[2]),
    .active             (far_active[2]),
    .tap_last           (tap_last[2]),
    .group_sum          (group_sum[2]),
    .regressor_negative (far_regressor_negative[2]),
    .regressor_nonzero  (far_regressor_nonzero[2])
  );

  // ---------------------------------------------------------------- far-sum lead
  // The group sums are added and carried west, one step per stage, so that
  // they reach the presum exactly one step before their sample.
  logic [SUM_W-1:0] far_total;

  assign far_total = group_sum[0] + group_sum[1] + group_sum[2];

  if (LEAD_STAGES > 0) begin : g_lead
    logic             lead_clk;
    logic [SUM_W-1:0] lead [LEAD_STAGES];

    gcr_clock_gate u_cg_lead (
      .clk         (clk),
      .enable      (en_q),
      .test_enable (scan_mode),
      .gated_clk   (lead_clk)
    );

    always_ff @(posedge lead_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 0; s < LEAD_STAGES; s++) begin
          lead[s] <= '0;
        end
      end else begin
        lead[0] <= far_total;
        for (int s = 1; s < LEAD_STAGES; s++) begin
          lead[s] <= lead[s-1];
        end
      end
    end

    assign far_sum = lead[LEAD_STAGES-1];
  end else begin : g_no_lead
    assign far_sum = far_total;
  end

  // ---------------------------------------------------------------- partial sum
  // The rounding constant of y goes in here, so the output stage has a
  // single carry-propagate subtraction.
  logic [SUM_W-1:0] partial_sum;
  logic [SUM_W-1:0] x_scaled;

  assign x_scaled = {{(SUM_W-X_W-13){x_q[X_W-1]}}, x_q, 13'h0400};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
    end else if (en_q) begin
      partial_sum <= x_scaled - {{(SUM_W-PROD_W){product_d3[PROD_W-1]}}, product_d3} - presum;
    end
  end

  // ---------------------------------------------------------------- output
  // The delay-2 product, formed from y in the cycle before, closes the
  // two-cycle loop here.
  logic [SUM_W-1:0]  full_sum;
  logic [SUM_W-12:0] rounded;
  logic              over_high;
  logic              over_low;
  logic [Y_W-1:0]    y_next;

  assign full_sum  = partial_sum - {{(SUM_W-PROD_W){product_d2[PROD_W-1]}}, product_d2};
  assign rounded   = full_sum[SUM_W-1:11];
  assign over_high = !rounded[SUM_W-12] && (rounded[SUM_W-12:Y_W-1] != '0);
  assign over_low  = rounded[SUM_W-12] && (rounded[SUM_W-12:Y_W-1] != '1);

  always_comb begin
    if (over_high) begin
      y_next = {1'b0, {(Y_W-1){1'b1}}};
    end else if (over_low) begin
      y_next = {1'b1, {(Y_W-1){1'b0}}};
    end else begin
      y_next = rounded[Y_W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
    end else if (valid_p) begin
      y <= y_next;
    end
  end

endmodule
