// Shifts and bit-field extract and insert of the execute stage.
module he_bit_field (
  input  logic [63:0] a,
  input  logic [63:0] b,              // INS: the field value, already cut to its length
  input  logic        left_from_b,    // INS shifts b, SHL shifts a
  input  logic [5:0]  left_amount,
  input  logic [5:0]  right_amount,
  input  logic [63:0] mask,           // INS: field at pos; EXT: low ones; SHL and SHR: all ones
  output logic [63:0] inserted,       // SHL, INS
  output logic [63:0] extracted       // SHR, EXT
);

  logic [63:0] left_value;
  logic [63:0] left_shifted;

  // LEFT: SHL AND INS
  assign left_value = left_from_b ? b : a;
  assign left_shifted = left_value << left_amount;
  assign inserted = (a & ~mask) | left_shifted;

  // RIGHT: SHR AND EXT
  assign extracted = (a >> right_amount) & mask;

endmodule
