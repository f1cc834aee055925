// ============================================================================
// reset_x_tb.sv : control outputs free of X from reset on
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS  = 6.25;
  localparam real REG_PERIOD_NS   = 37.037;
  localparam real RESET_NS        = 4 * REG_PERIOD_NS;
  localparam int  TRAFFIC_CYCLES  = 800;
  localparam int  ACK_TIMEOUT     = 64;
  localparam int  ERROR_LIMIT     = 3;
  localparam logic [7:0]  SCRATCH_ADDRESS = 8'h02;
  localparam logic [15:0] SCRATCH_VALUE   = 16'hA5C3;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        sample_en;
  logic [9:0]  sample_ch0;
  logic [9:0]  sample_ch1;
  logic        video_valid;
  logic [9:0]  video_ch0;
  logic [9:0]  video_ch1;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [15:0] scan_out;

  lufira_gcr dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sample_en   (sample_en),
    .sample_ch0  (sample_ch0),
    .sample_ch1  (sample_ch1),
    .video_valid (video_valid),
    .video_ch0   (video_ch0),
    .video_ch1   (video_ch1),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end
  end

  // The resets go low 1 ns in, not at time 0, so that every process of the
  // design already waits on its reset edge when it comes.
  logic resets_active;
  logic released;

  initial begin
    core_rst_n    = 1'b1;
    reg_rst_n     = 1'b1;
    resets_active = 1'b0;
    released      = 1'b0;
    #1.0;
    core_rst_n    = 1'b0;
    reg_rst_n     = 1'b0;
    resets_active = 1'b1;
    #(RESET_NS);
    core_rst_n    = 1'b1;
    reg_rst_n     = 1'b1;
    resets_active = 1'b0;
    released      = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int      core_checks;
  int      reg_checks;
  int      video_in_reset;
  int      register_in_reset;
  int      valid_unknown;
  int      ack_unknown;
  int      handshake_failures;
  int      video_unknown;
  int      rdata_unknown;
  realtime video_unknown_first;
  realtime rdata_unknown_first;
  int      samples_in;
  int      samples_out;
  logic    start_valid;
  logic    start_ack;

  initial begin
    core_checks        = 0;
    reg_checks         = 0;
    video_in_reset     = 0;
    register_in_reset  = 0;
    valid_unknown      = 0;
    ack_unknown        = 0;
    handshake_failures = 0;
    video_unknown      = 0;
    rdata_unknown      = 0;
    samples_in         = 0;
    samples_out        = 0;
  end

  // While a reset is active the outputs it clears must be 0.
  task automatic check_core_side();
    core_checks++;
    if (resets_active && {video_valid, video_ch0, video_ch1} !== '0) begin
      video_in_reset++;
      if (video_in_reset <= ERROR_LIMIT) begin
        $error("video outputs are not 0 during reset: valid %b, ch0 %b, ch1 %b", video_valid, video_ch0, video_ch1);
      end
    end
    if (released && $isunknown(video_valid)) begin
      valid_unknown++;
      if (valid_unknown <= ERROR_LIMIT) begin
        $error("video_valid is unknown after reset");
      end
    end
    if (released && $isunknown({video_ch0, video_ch1})) begin
      if (video_unknown == 0) begin
        video_unknown_first = $realtime;
      end
      video_unknown++;
    end
  endtask

  task automatic check_reg_side();
    reg_checks++;
    if (resets_active && {reg_ack, reg_rdata} !== '0) begin
      register_in_reset++;
      if (register_in_reset <= ERROR_LIMIT) begin
        $error("register outputs are not 0 during reset: ack %b, rdata %b", reg_ack, reg_rdata);
      end
    end
    if (released && $isunknown(reg_ack)) begin
      ack_unknown++;
      if (ack_unknown <= ERROR_LIMIT) begin
        $error("reg_ack is unknown after reset");
      end
    end
    if (released && $isunknown(reg_rdata)) begin
      if (rdata_unknown == 0) begin
        rdata_unknown_first = $realtime;
      end
      rdata_unknown++;
    end
  endtask

  // start state
  initial begin
    #0.5;
    start_valid = video_valid;
    start_ack   = reg_ack;
  end

  // The first check comes before any clock edge, so the outputs must be
  // set by the asynchronous resets alone.
  initial begin
    #2.0;
    check_core_side();
    check_reg_side();
  end

  always @(negedge core_clk) begin
    check_core_side();
  end

  always @(posedge core_clk) begin
    samples_in  += (released && sample_en === 1'b1);
    samples_out += (video_valid === 1'b1);
  end

  always @(negedge reg_clk) begin
    check_reg_side();
  end

  // ==========================================================================
  // Sample traffic
  // ==========================================================================

  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    sample_en  = 1'b0;
    sample_ch0 = 10'd0;
    sample_ch1 = 10'd0;
    wait (released);
    forever begin
      @(negedge core_clk);
      sample_en  = ($urandom_range(2) == 0);
      sample_ch0 = 10'($urandom());
      sample_ch1 = 10'($urandom());
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic register_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                                 output logic [15:0] read_data);
    int waited;

    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;

    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      handshake_failures++;
      if (handshake_failures <= ERROR_LIMIT) begin
        $error("no reg_ack within %0d reg_clk cycles of the request to 0x%02h", ACK_TIMEOUT, address);
      end
    end
    read_data = reg_rdata;
    reg_req   = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      handshake_failures++;
      if (handshake_failures <= ERROR_LIMIT) begin
        $error("reg_ack stays up after reg_req fell");
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [15:0] write_rdata;
    logic [15:0] read_back;
    int          failures;

    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 8'd0;
    reg_wdata = 16'd0;

    wait (released);
    repeat (8) @(negedge reg_clk);
    register_access(1'b1, SCRATCH_ADDRESS, SCRATCH_VALUE, write_rdata);
    register_access(1'b0, SCRATCH_ADDRESS, 16'd0, read_back);
    if (write_rdata !== 16'd0) begin
      handshake_failures++;
      if (handshake_failures <= ERROR_LIMIT) begin
        $error("the write to SCRATCH is acknowledged with reg_rdata %h, not 0", write_rdata);
      end
    end
    if (read_back !== SCRATCH_VALUE) begin
      handshake_failures++;
      if (handshake_failures <= ERROR_LIMIT) begin
        $error("SCRATCH reads back %h, written %h", read_back, SCRATCH_VALUE);
      end
    end

    wait (core_checks >= TRAFFIC_CYCLES);
    @(negedge reg_clk);

    // Report
    failures = video_in_reset + register_in_reset + valid_unknown + ack_unknown + handshake_failures;
    $display("before reset    video_valid %b, reg_ack %b", start_valid, start_ack);
    $display("checks          core_clk %0d, reg_clk %0d", core_checks, reg_checks);
    $display("in reset        video outputs not 0 in %0d checks, register outputs not 0 in %0d", video_in_reset, register_in_reset);
    $display("video_valid     unknown in %0d core_clk cycles after reset", valid_unknown);
    $display("reg_ack         unknown in %0d reg_clk cycles after reset", ack_unknown);
    $display("samples         %0d in, %0d marked by video_valid", samples_in, samples_out);
    $display("SCRATCH         written %h (acknowledged with %h), read %h", SCRATCH_VALUE, write_rdata, read_back);
    if (video_unknown == 0) begin
      $display("video_ch0/1     never unknown after reset");
    end else begin
      $display("video_ch0/1     unknown in %0d core_clk cycles after reset, first at %0t", video_unknown, video_unknown_first);
    end
    if (rdata_unknown == 0) begin
      $display("reg_rdata       never unknown after reset");
    end else begin
      $display("reg_rdata       unknown in %0d reg_clk cycles after reset, first at %0t", rdata_unknown, rdata_unknown_first);
    end
    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
