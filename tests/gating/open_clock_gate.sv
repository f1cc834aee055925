// ============================================================================
// open_clock_gate.sv : clock gate cell that opens the unit gates
// ============================================================================

// Stands in for the kit's clock gate in the gate check. The unit gates
// (u_cg_unit) pass every edge, so that the monitor can see a register that
// would change while its gate is closed. Every other gate works as the
// cell does, since its registers have no enable of their own.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic  open_gate = 1'b0;
  logic  latched;
  string path;

  initial begin
    path = $sformatf("%m");
    for (int i = 0; i + 9 <= path.len(); i++) begin
      if (path.substr(i, i + 8) == "u_cg_unit") open_gate = 1'b1;
    end
  end

  always_latch begin
    if (!CLK) latched = GATE | SCE;
  end

  assign GCLK = CLK & (latched | open_gate);

endmodule
