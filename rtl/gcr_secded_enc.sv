// ============================================================================
// gcr_secded_enc.sv : extended Hamming encoder for estimator words
// ============================================================================

module gcr_secded_enc (
  input  logic [23:0] data,
  output logic [29:0] code
);

  // ---------------------------------------------------------------- code positions
  // Data bit i sits at the i-th code position that is not a power of two.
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

  // ---------------------------------------------------------------- check bits
  logic [5:0] check;

  always_comb begin
    check = '0;
    for (int index = 0; index < 24; index++) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if (POSITION[index][bit_index]) begin
          check[bit_index] = check[bit_index] ^ data[index];
        end
      end
    end
    check[5] = ^{check[4:0], data};
  end

  assign code = {check, data};

endmodule
