// Wrapper of one 256 x 128 single-port SRAM macro, whose clock ticks only when the gate is enabled.
module he_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clock_enable,   // must cover every cycle with enable
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  he_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // CHECKS
  // The enables are sampled at the falling edge ahead of the rising edge that uses them, and the
  // gated clock at the falling edge after it, while its pulse is still high. The clock must tick
  // on every access, and an edge that it passes needs its gate's enable just before it.
  a_clock_on_access: assert property (@(negedge clk) $past(enable) |-> macro_clk);
  a_clock_idle: assert property (@(posedge macro_clk) clock_enable | scan_en);

endmodule
