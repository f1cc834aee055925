// ============================================================================
// gcr_secded_dec.sv : extended Hamming decoder for estimator words
// ============================================================================

module gcr_secded_dec (
  input  logic [29:0] code,
  output logic [23:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // ---------------------------------------------------------------- code positions
  function automatic logic [23:0][4:0] position_table();
    int count;
    count = 0;
    position_table = '0;
    for (int position = 1; position < 30; position++) begin
      if ((position & (position - 1)) != 0) begin
        position_table[count] = 5'(position);
        count++;
      end
    end
  endfunction

  localparam logic [23:0][4:0] POSITION = position_table();

  // ---------------------------------------------------------------- syndrome and parity
  logic [4:0] syndrome;
  logic       parity;
  logic       single;

  always_comb begin
    syndrome = code[28:24];
    for (int index = 0; index < 24; index++) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if (POSITION[index][bit_index]) begin
          syndrome[bit_index] = syndrome[bit_index] ^ code[index];
        end
      end
    end
  end

  assign parity = ^code;

  // A syndrome of 30 or 31 points outside the word, so an odd parity with
  // it is a multiple error.
  assign single        = parity && (syndrome <= 5'd29);
  assign corrected     = single;
  assign uncorrectable = parity ? (syndrome > 5'd29) : (syndrome != 5'd0);

  // ---------------------------------------------------------------- correction
  always_comb begin
    for (int index = 0; index < 24; index++) begin
      data[index] = code[index] ^ (single && (syndrome == POSITION[index]));
    end
  end

endmodule
