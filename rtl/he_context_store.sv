// Context store: registers r1 to r7 and the request header of every context, one 64 x 64 bank each.
module he_context_store
  import he_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // READ IN SEL
  input  logic                sel_valid,
  input  logic [CTX_BITS-1:0] sel_ctx,
  output logic [6:0][63:0]    if_registers,   // r7 to r1, as read
  output logic [63:0]         if_header,

  // HEADER WRITE
  input  logic                alloc_try,      // a superset of alloc_valid, known earlier
  input  logic                alloc_valid,
  input  logic [CTX_BITS-1:0] alloc_ctx,
  input  logic [63:0]         alloc_header,

  // RESULT WRITE IN WB
  input  logic [6:0]          write_bank,     // bank k holds r(k+1)
  input  logic [6:0]          write_second,   // bank takes the second word (DIRRD rd+1)
  input  logic [CTX_BITS-1:0] write_ctx,
  input  logic [63:0]         write_data,
  input  logic [63:0]         write_second_data
);

  // REGISTER BANKS
  for (genvar bank = 0; bank < 7; bank++) begin : g_register
    logic [63:0] wdata;

    assign wdata = write_second[bank] ? write_second_data : write_data;

    he_sram_64x64 u_bank (
      .clk                (clk),
      .scan_en            (scan_en),
      .read_clock_enable  (sel_valid),
      .read               (sel_valid),
      .raddr              (sel_ctx),
      .rdata              (if_registers[bank]),
      .write_clock_enable (write_bank[bank]),
      .write              (write_bank[bank]),
      .waddr              (write_ctx),
      .wdata              (wdata),
      .wmask              ('1)
    );
  end

  // HEADER BANK
  // The write clock opens on every allocation attempt. The allocation itself settles too late in
  // the cycle for the gate's enable, which is due before the macro's own.
  he_sram_64x64 u_header (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_clock_enable  (sel_valid),
    .read               (sel_valid),
    .raddr              (sel_ctx),
    .rdata              (if_header),
    .write_clock_enable (alloc_try),
    .write              (alloc_valid),
    .waddr              (alloc_ctx),
    .wdata              (alloc_header),
    .wmask              ('1)
  );

endmodule
