// ============================================================================
// gcr_segment.sv : output delay segment of 0 to 255 samples
// ============================================================================

module gcr_segment
  import gcr_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_mode,
  input  logic           en_q,
  input  logic [7:0]     length,
  input  logic [Y_W-1:0] data_in,
  output logic [Y_W-1:0] data_out
);

  // ---------------------------------------------------------------- write side
  logic           line_clk;
  logic [7:0]     write_addr;
  logic [Y_W-1:0] bypass1;
  logic [Y_W-1:0] bypass2;

  gcr_clock_gate u_cg_line (
    .clk         (clk),
    .enable      (en_q),
    .test_enable (scan_mode),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      bypass1    <= '0;
      bypass2    <= '0;
    end else begin
      write_addr <= write_addr + 8'd1;
      bypass1    <= data_in;
      bypass2    <= bypass1;
    end
  end

  // ---------------------------------------------------------------- read side
  // The word written L - 2 steps ago is read at each step, so the SRAM
  // serves lengths of 3 and more. The read never meets the write address,
  // because that would need a length of 2 or 258.
  logic           use_ram;
  logic           read_en;
  logic [7:0]     read_addr;
  logic           read_issued;
  logic           capture_clk;
  logic [15:0]    ram_data;
  logic [Y_W-1:0] read_q;
  logic [Y_W-1:0] read_prev;
  logic [Y_W-1:0] read_word;

  assign use_ram   = length > 8'd2;
  assign read_en   = en_q & use_ram;
  assign read_addr = write_addr + 8'd2 - length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_en;
    end
  end

  gcr_sram_256x16 u_ram (
    .clk     (clk),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (ram_data),
    .wr_en   (en_q),
    .wr_addr (write_addr),
    .wr_data ({4'b0000, data_in})
  );

  // Read data goes straight from the macro pins into a gated register in
  // the cycle after the read, because the macro's clock-to-output leaves
  // no time for a select.
  gcr_clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q    <= '0;
      read_prev <= '0;
    end else begin
      read_q    <= ram_data[Y_W-1:0];
      read_prev <= read_q;
    end
  end

  // The step of sample i needs the word read at the step of sample i - 2.
  // After a free cycle the capture register already holds the newer word
  // read at step i - 1, so the one before it is taken.
  assign read_word = read_issued ? read_q : read_prev;

  // ---------------------------------------------------------------- output select
  always_comb begin
    case (length)
      8'd0:    data_out = data_in;
      8'd1:    data_out = bypass1;
      8'd2:    data_out = bypass2;
      default: data_out = read_word;
    endcase
  end

endmodule
