// Round-robin arbiter that starts its search above the last grant.
module he_round_robin #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,  // the grant is taken this cycle
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  logic [WIDTH-1:0] above_q;  // positions above the last grant
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] masked_prefix;
  logic             masked_any;
  logic [WIDTH-1:0] all_first;
  logic [WIDTH-1:0] all_prefix;
  logic [WIDTH-2:0] prefix;

  he_first_one #(.WIDTH(WIDTH)) u_masked (
    .request     (request & above_q),
    .first       (masked_first),
    .prefix      (masked_prefix),
    .any         ()
  );

  he_first_one #(.WIDTH(WIDTH)) u_all (
    .request     (request),
    .first       (all_first),
    .prefix      (all_prefix),
    .any         ()
  );

  assign masked_any = masked_prefix[WIDTH-1];
  assign any = all_prefix[WIDTH-1];
  assign grant = masked_any ? masked_first : all_first;
  assign prefix = masked_any ? masked_prefix[WIDTH-2:0] : all_prefix[WIDTH-2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      above_q <= '0;
    end else if (advance) begin
      above_q <= {prefix, 1'b0};
    end
  end

endmodule
