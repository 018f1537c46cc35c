// Syndrome and parity check of one stored directory word.
module he_secded_check (
  input  logic [127:0] word,
  output logic [6:0]   syndrome,       // Hamming position of a single flipped bit
  output logic         parity_error    // an odd number of bits flipped
);

  logic [7:0] expected;

  he_secded_encode u_encode (
    .data  (word[119:0]),
    .check (expected)
  );

  assign syndrome = word[127:121] ^ expected[7:1];
  assign parity_error = ^word;

endmodule
