interface he_ring_if (
  input logic ring_clk,
  input logic ring_rst_n
);
  logic        in_valid = 0;
  logic [15:0] in_data = '0;
  logic        out_valid;
  logic [15:0] out_data;
endinterface
