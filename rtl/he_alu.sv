// Adder and bitwise logic of the execute stage.
module he_alu (
  input  logic [63:0] a,
  input  logic [63:0] b,          // already inverted for SUB and ANDN
  input  logic        carry_in,   // SUB
  output logic [63:0] sum,
  output logic [63:0] conjunction,
  output logic [63:0] disjunction,
  output logic [63:0] difference
);

  assign sum = a + b + {63'd0, carry_in};
  assign conjunction = a & b;
  assign disjunction = a | b;
  assign difference = a ^ b;

endmodule
