// Wrapper of one 128 x 64 register-file macro with a read port and a bit-masked write port, each on a gated clock.
module he_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_clock_enable,    // must cover every cycle with read
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write_clock_enable,   // must cover every cycle with write
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic read_clk;
  logic write_clk;

  he_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_clock_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  he_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_clock_enable),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  // CHECKS
  // Each enable is sampled at the falling edge ahead of the rising edge that uses it, and its
  // gated clock at the falling edge after it, while the pulse is still high. A clock must tick on
  // every access of its port, and an edge that it passes needs its gate's enable just before it.
  a_read_clock_on_access: assert property (@(negedge clk) $past(read) |-> read_clk);
  a_write_clock_on_access: assert property (@(negedge clk) $past(write) |-> write_clk);
  a_read_clock_idle: assert property (@(posedge read_clk) read_clock_enable | scan_en);
  a_write_clock_idle: assert property (@(posedge write_clk) write_clock_enable | scan_en);

endmodule
