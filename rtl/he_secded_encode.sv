// SEC-DED check bits of a 120-bit directory entry.
module he_secded_encode (
  input  logic [119:0] data,
  output logic [7:0]   check      // [0] overall parity, [7:1] Hamming bits of positions 1 to 64
);

  // Data bit i sits at the i-th Hamming position from 3 to 127 that is not a power of two.
  function automatic int data_position(int index);
    int count;
    count = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index)
          return position;
        count++;
      end
    end
    return 0;
  endfunction

  function automatic logic [119:0] hamming_cover(int bit_index);
    logic [119:0] covered;
    for (int i = 0; i < 120; i++)
      covered[i] = ((data_position(i) >> bit_index) & 1) != 0;
    return covered;
  endfunction

  // The overall parity folds in the Hamming bits, so it covers the data bits whose position has
  // an even number of ones.
  function automatic logic [119:0] parity_cover();
    logic [119:0] covered;
    for (int i = 0; i < 120; i++)
      covered[i] = ($countones(data_position(i)) % 2) == 0;
    return covered;
  endfunction

  // HAMMING BITS
  for (genvar k = 0; k < 7; k++) begin : g_hamming
    localparam logic [119:0] COVER = hamming_cover(k);
    assign check[k + 1] = ^(data & COVER);
  end

  // OVERALL PARITY
  localparam logic [119:0] PARITY_COVER = parity_cover();
  assign check[0] = ^(data & PARITY_COVER);

endmodule
