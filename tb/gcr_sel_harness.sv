// ============================================================================
// gcr_sel_harness.sv : the model's peak analysis on the sums of listed cases
// ============================================================================
//
// Reads the case list named by +cases=FILE, one case a line:
//   NAME PULSE ECHOES
// with PULSE the sync pulse in whole samples and ECHOES delay:gain pairs
// joined by commas (gains in 1/256). For each case it forms the words of
// pass 0 to 2 as the estimator sums them on the blank lines of the test
// picture of the specification, section 6.2: the sync pulse at -300 codes
// for PULSE samples from the line start, 0 elsewhere, each echo added to
// the clean line and the sum rounded as the testbench's video source does,
// the correlator of section 5.1 and two lines a pass (LINES_PER_PASS of
// section 6.2). It runs the model's peak analysis and placement
// (gcr_model.sv) on them with PEAK_SHIFT 4 and the pulse as the latched
// width, and prints one line a case:
//   RES NAME ok SUCCESS main LM/M cand DELAY:U[h] ... groups START+TAP:COEF[p] ...
// The sums are those of the testbench's runs where the line before the
// estimate's lines is blank too; the sweeps of the specification's peak
// analysis (scripts/sweep_model.py) judge the placements.
module gcr_sel_harness #(
  parameter int TAPS = 9
);
  import gcr_model_pkg::*;

  typedef gcr_channel_ref #(TAPS) channel_t;
  typedef gcr_estimate #(TAPS)    estimate_t;

  localparam int LINES = 2;
  localparam int SYNC  = -300;
  localparam int FIRST = -400;
  localparam int LAST  = 1200;

  int template [16] = '{-8, -16, -24, -31, -31, -31, -31, -31, 31, 31, 31, 31, 31, 24, 16, 8};

  // delay:gain pairs joined by commas
  function automatic void parse_echoes(input string text, ref int delays [$], ref int gains [$]);
    int start;
    delays.delete();
    gains.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        int delay;
        int gain;
        if ($sscanf(text.substr(start, i - 1), "%d:%d", delay, gain) != 2) begin
          $display("HARNESS ERROR: echo '%s' is not delay:gain", text.substr(start, i - 1));
          $fatal(1);
        end
        delays.push_back(delay);
        gains.push_back(gain);
        start = i + 1;
      end
    end
  endfunction

  initial begin
    channel_t     channel;
    gcr_injection injection;
    estimate_t    outcome;
    string        path;
    string        name;
    string        echoes;
    string        line;
    int           file;
    int           pulse;
    int           count;
    int           delays [$];
    int           gains [$];
    int           clean [FIRST:LAST];
    int           x [FIRST:LAST];
    longint       sums [LAGS];

    if (!$value$plusargs("cases=%s", path)) begin
      $display("HARNESS ERROR: no +cases=FILE");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("HARNESS ERROR: cannot open %s", path);
      $fatal(1);
    end
    injection = new();
    channel   = new(0, injection);
    channel.reset();
    channel.peak_shift = 4;
    count = 0;
    while ($fscanf(file, "%s %d %s\n", name, pulse, echoes) == 3) begin
      parse_echoes(echoes, delays, gains);
      for (int i = FIRST; i <= LAST; i++)
        clean[i] = (i >= 0 && i < pulse) ? SYNC : 0;
      for (int i = FIRST; i <= LAST; i++) begin
        longint total;
        total = longint'(clean[i]) * 256;
        foreach (delays[j])
          if (i - delays[j] >= FIRST)
            total += longint'(gains[j]) * clean[i - delays[j]];
        x[i] = int'((total + 128) >>> 8);
      end
      for (int lag = 0; lag < LAGS; lag++) begin
        longint r;
        r = 0;
        for (int k = 0; k < 16; k++)
          r += template[k] * x[lag + EST_OFFSET - k];
        sums[lag] = LINES * r;
      end
      channel.w_latched = pulse;
      outcome = channel.analyse(sums);
      line = $sformatf("RES %s ok %0d main %0d/%0d cand", name, outcome.success, outcome.main_lag, outcome.main_peak);
      for (int i = 0; i < outcome.ranked; i++)
        line = {line, $sformatf(" %0d:%0d%s", outcome.rank_lag[i] - outcome.main_lag, outcome.rank_u[i],
                                outcome.rank_between[i] ? "h" : "")};
      line = {line, " groups"};
      for (int g = 0; g < 3; g++)
        if (outcome.used[g])
          line = {line, $sformatf(" %0d+%0d:%0d%s", outcome.start[g], outcome.tap[g], outcome.coef[g],
                                  outcome.pair[g] ? "p" : "")};
      $display("%s", line);
      count++;
    end
    $display("HARNESS DONE %0d cases", count);
    $finish;
  end
endmodule
