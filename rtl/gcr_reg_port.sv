// ============================================================================
// gcr_reg_port.sv : register port handshake between reg_clk and core_clk
// ============================================================================

module gcr_reg_port (
  // reg_clk side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  // core_clk side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        bus_req,
  output logic        bus_write,
  output logic [7:0]  bus_addr,
  output logic [15:0] bus_wdata,
  input  logic        bus_done,
  input  logic [15:0] bus_rdata
);

  // reg_clk signals
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [15:0] wdata_q;
  logic        req_level_q;
  logic        ack_sync;
  logic        alive_sync;
  logic        ack_taken;
  logic        accept;
  logic        cmd_write_q;
  logic [7:0]  cmd_addr_q;
  logic [15:0] cmd_wdata_q;

  // core_clk signals
  logic        req_sync;
  logic        served_q;
  logic        busy_q;
  logic        start;
  logic        finish;
  logic        ack_level_q;
  logic        core_alive_q;
  logic [15:0] core_rdata_q;

  // ==========================================================================
  // reg_clk domain
  // ==========================================================================

  // pin capture
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_q <= reg_write;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // acknowledge and core status
  gcr_sync2 u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_level_q),
    .q     (ack_sync)
  );

  // A core reset reaches this side only through u_alive_sync, so every
  // reg_clk flop sees it at the same edge. An acknowledge that u_ack_sync
  // delivers before alive_sync falls still completes its request, and any
  // other request is served again after the reset.
  gcr_sync2 u_alive_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_alive_q),
    .q     (alive_sync)
  );

  assign ack_taken = req_level_q & ack_sync & alive_sync;

  // A request is taken only while the core is out of reset and has dropped
  // the acknowledge of the previous one, so the held words never change
  // while the core can still be sampling them.
  assign accept = req_q & ~req_level_q & ~reg_ack & alive_sync & ~ack_sync;

  // held command words
  // No reset, so a register reset leaves a request already seen by the
  // core intact.
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      cmd_write_q <= write_q;
      cmd_addr_q  <= addr_q;
      cmd_wdata_q <= wdata_q;
    end
  end

  // request level and acknowledge latch
  // The acknowledge is latched when it is taken and the request is
  // withdrawn at the same edge. A later core reset then leaves reg_ack up
  // until reg_req falls.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_level_q <= 1'b0;
      reg_ack     <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      if (accept) begin
        req_level_q <= 1'b1;
      end else if (ack_taken) begin
        req_level_q <= 1'b0;
      end

      if (ack_taken) begin
        reg_ack   <= 1'b1;
        reg_rdata <= core_rdata_q;
      end else if (!req_q) begin
        reg_ack   <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // core_clk domain
  // ==========================================================================

  gcr_sync2 u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_level_q),
    .q     (req_sync)
  );

  // One access per rising request level. served_q clears as soon as the
  // level falls, even while an access is running, so a request that was
  // withdrawn by a register reset gets no acknowledge and a new one waits
  // for the running access to end.
  assign start  = req_sync & ~served_q & ~busy_q;
  assign finish = bus_done & req_sync & served_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive_q <= 1'b0;
      served_q     <= 1'b0;
      busy_q       <= 1'b0;
      bus_req      <= 1'b0;
      ack_level_q  <= 1'b0;
    end else begin
      core_alive_q <= 1'b1;
      bus_req      <= start;

      if (start) begin
        served_q <= 1'b1;
      end else if (!req_sync) begin
        served_q <= 1'b0;
      end

      if (start) begin
        busy_q <= 1'b1;
      end else if (bus_done) begin
        busy_q <= 1'b0;
      end

      if (finish) begin
        ack_level_q <= 1'b1;
      end else if (!req_sync) begin
        ack_level_q <= 1'b0;
      end
    end
  end

  // command capture
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_write <= 1'b0;
      bus_addr  <= '0;
      bus_wdata <= '0;
    end else if (start) begin
      bus_write <= cmd_write_q;
      bus_addr  <= cmd_addr_q;
      bus_wdata <= cmd_wdata_q;
    end
  end

  // read data word
  // No reset, so an acknowledge already on its way to reg_clk at a core
  // reset still carries the data read before it.
  always_ff @(posedge core_clk) begin
    if (finish) begin
      core_rdata_q <= bus_rdata;
    end
  end

endmodule
