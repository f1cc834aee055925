// ============================================================================
// placement_hold.sv : far groups held after a segment length change
// ============================================================================

module placement_hold
  import gcr_pkg::*;
#(
  parameter int WATCH      = 0,
  parameter int FIRST_HELD = WATCH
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

  localparam int HOLD_W = $clog2(HOLD_LEN) + 1;

  logic [2:0][7:0] cur_len;
  logic [2:0]      hold_active;
  logic [2:0]      far_active;
  logic [2:0]      far_update;

  gcr_placement u_dut (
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
    .cur_len         (cur_len),
    .cur_use         (),
    .hold_active     (hold_active),
    .far_active      (far_active),
    .far_update      (far_update),
    .far_clear       (),
    .far_load        (),
    .load_tap        (),
    .load_coef       (),
    .est_failed_last (),
    .est_done_inc    (),
    .est_fail_inc    (),
    .main_peak       (),
    .sel_len         (),
    .sel_use         ()
  );

  // ---------------------------------------------------------------- change tracker
  // The start state is free. changed is high in the cycle after the edge
  // that changed the watched length, and since counts the enabled edges
  // after it, up to HOLD_LEN. A core reset ends the count, because it
  // clears the placement and starts a hold of its own.
  logic              started     = 1'b0;
  logic [7:0]        last_length = 8'd0;
  logic [HOLD_W-1:0] since_q     = HOLD_W'(HOLD_LEN);
  logic [2:0]        update_q    = 3'b000;
  logic              changed;
  logic [HOLD_W-1:0] since;

  assign changed = started && rst_n && (cur_len[WATCH] != last_length);
  assign since   = changed ? '0 : since_q;

  always_ff @(posedge clk) begin
    started     <= 1'b1;
    last_length <= cur_len[WATCH];
    update_q    <= far_update;
    if (!rst_n) begin
      since_q <= HOLD_W'(HOLD_LEN);
    end else if (en_q && since != HOLD_W'(HOLD_LEN)) begin
      since_q <= since + 1'b1;
    end else begin
      since_q <= since;
    end
  end

  // ---------------------------------------------------------------- claims
  // Groups from FIRST_HELD on take no product for HOLD_LEN enabled steps
  // after the change, and no LMS update at the step that makes it or at
  // the HOLD_LEN - 1 steps after it.
  logic [2:0] claimed;

  assign claimed = 3'b111 << FIRST_HELD;

  always_comb begin
    if (rst_n && since < HOLD_W'(HOLD_LEN)) begin
      assert ((hold_active & claimed) == claimed);
      assert ((far_active & claimed) == 3'b000);
    end
    if (rst_n && en_q && since < HOLD_W'(HOLD_LEN - 1)) begin
      assert ((far_update & claimed) == 3'b000);
    end
    if (changed) begin
      assert ((update_q & claimed) == 3'b000);
    end
  end

  // ---------------------------------------------------------------- induction helper
  // A hold restarted by a later placement, even one that puts the length
  // back, only ends later.
  always_comb begin
    assert (since_q <= HOLD_W'(HOLD_LEN));
    if (rst_n && since < HOLD_W'(HOLD_LEN)) begin
      for (int g = WATCH; g < 3; g++) begin
        assert (u_dut.hold_count[g] >= HOLD_W'(HOLD_LEN - 1) - since);
      end
    end
  end

endmodule
