// ============================================================================
// gcr_reset_sync.sv : reset synchronizer, bypassed in scan mode
// ============================================================================

module gcr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  gcr_sync2 u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // Scan shift controls every reset from its port, so the synchronized
  // release is bypassed while scan_mode is high.
  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
