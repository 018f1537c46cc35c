// Round-robin selection of one selectable context a cycle, with its program counter.
module he_scheduler
  import he_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic [CONTEXTS-1:0]              ready,
  input  logic [CONTEXTS-1:0][PC_BITS-1:0] pc,
  input  logic                             fetch_block,
  output logic                             sel_valid,
  output logic [CTX_BITS-1:0]              sel_ctx,
  output logic [PC_BITS-1:0]               sel_pc,
  output logic [CONTEXTS-1:0]              sel_grant
);

  logic any_ready;

  he_round_robin #(.WIDTH(CONTEXTS)) u_round_robin (
    .clk     (clk),
    .rst     (rst),
    .request (ready),
    .advance (sel_valid),
    .grant   (sel_grant),
    .any     (any_ready)
  );

  assign sel_valid = any_ready & ~fetch_block;

  always_comb begin
    sel_ctx = '0;
    sel_pc = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      sel_ctx = sel_ctx | ({CTX_BITS{sel_grant[i]}} & CTX_BITS'(i));
      sel_pc = sel_pc | ({PC_BITS{sel_grant[i]}} & pc[i]);
    end
  end

endmodule
