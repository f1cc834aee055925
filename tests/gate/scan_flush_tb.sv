// ============================================================================
// scan_flush_tb.sv : shift flush of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  EXTRA_SHIFTS    = 100;

  function automatic int longest_chain();
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int PATTERN_LENGTH = longest_chain() + EXTRA_SHIFTS;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        shift_clock;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lufira_gcr dut (
    .core_clk    (shift_clock),
    .core_rst_n  (1'b1),
    .sample_en   (1'b0),
    .sample_ch0  (10'd0),
    .sample_ch1  (10'd0),
    .video_valid (),
    .video_ch0   (),
    .video_ch1   (),
    .reg_clk     (shift_clock),
    .reg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (16'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks share one 25 MHz shift clock, so chain 15 on reg_clk shifts
  // in step with the core_clk chains.
  initial begin
    shift_clock = 1'b0;
    forever begin
      #(SHIFT_PERIOD_NS / 2.0) shift_clock = ~shift_clock;
    end
  end

  // ==========================================================================
  // Flush
  // ==========================================================================

  logic [15:0] pattern [PATTERN_LENGTH];
  int unsigned seed;
  int          compared   [CHAIN_COUNT];
  int          mismatches [CHAIN_COUNT];
  int          unknowns   [CHAIN_COUNT];
  int          first_bad  [CHAIN_COUNT];
  int          early_samples;
  int          early_unknowns;

  initial begin
    logic expected;
    int   failed_chains;

    // pattern
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int shift = 0; shift < PATTERN_LENGTH; shift++) begin
      pattern[shift] = 16'($urandom());
    end

    // counters
    early_samples  = 0;
    early_unknowns = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
      first_bad[chain]  = -1;
    end

    // Inputs change and outputs are sampled at the falling edge, half a
    // period away from the shift edge.
    for (int shift = 0; shift < PATTERN_LENGTH; shift++) begin
      scan_in = pattern[shift];
      @(posedge shift_clock);
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (shift + 1 < CHAIN_LENGTH[chain]) begin
          early_samples++;
          early_unknowns += $isunknown(scan_out[chain]);
        end else begin
          expected = pattern[shift + 1 - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          unknowns[chain] += $isunknown(scan_out[chain]);
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = shift + 1;
            end
          end
        end
      end
    end

    // Report
    $display("unknown on scan_out in %0d of %0d samples taken before the pattern arrived", early_unknowns, early_samples);
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] >= EXTRA_SHIFTS) begin
        $display("chain %2d  length %4d  compared %4d  PASS", chain, CHAIN_LENGTH[chain], compared[chain]);
      end else begin
        failed_chains++;
        $display("chain %2d  length %4d  compared %4d  mismatches %4d  unknown %4d  first at shift %0d  FAIL",
                 chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain], unknowns[chain], first_bad[chain]);
        $error("scan chain %0d does not reproduce the pattern after %0d shifts", chain, CHAIN_LENGTH[chain]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL (%0d chains)", failed_chains);
    end
    $finish;
  end

endmodule
