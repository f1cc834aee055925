// ============================================================================
// open_gate.sv : clock gate cell passing every edge, for the unit proofs
// ============================================================================

// The placement and selector proofs are about function, and the unit gates
// clock those units only in cycles in which a register can change (make
// gate-check), so the proofs take the gate as open and stay single-clock.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
