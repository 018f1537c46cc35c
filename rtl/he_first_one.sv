// Lowest set bit of a vector as a one-hot word, through a log-depth prefix OR.
module he_first_one #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first,   // one-hot lowest set bit
  output logic [WIDTH-1:0] prefix,  // bit i set when a request sits at i or below
  output logic             any
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] stage [LEVELS+1];

  assign stage[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_join
        assign stage[level+1][i] = stage[level][i] | stage[level][i-(1<<level)];
      end else begin : g_pass
        assign stage[level+1][i] = stage[level][i];
      end
    end
  end

  assign prefix = stage[LEVELS];
  assign first = request & ~{prefix[WIDTH-2:0], 1'b0};
  assign any = prefix[WIDTH-1];

endmodule
