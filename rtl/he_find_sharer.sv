// Find-next-sharer: index of the lowest set bit of a sharer mask, 64 when the mask is empty.
module he_find_sharer (
  input  logic [63:0] mask,
  output logic [6:0]  index
);

  logic [63:0] any;
  logic [5:0]  position [64];

  // PRIORITY TREE
  // Each level joins pairs of nodes in place, the lower half winning, six levels in all.
  always_comb begin
    any = mask;
    for (int node = 0; node < 64; node++)
      position[node] = 6'd0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        position[node] = any[2 * node] ? position[2 * node] : position[2 * node + 1] | 6'(1 << level);
        any[node] = any[2 * node] | any[2 * node + 1];
      end
    end
  end

  assign index = any[0] ? {1'b0, position[0]} : 7'd64;

endmodule
