// Microcode store of two 256 x 128 banks, read in SEL and written in pairs from the ring.
module he_fetch
  import he_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               sel_valid,
  input  logic [PC_BITS-1:0] sel_pc,
  input  logic               ucode_write,
  input  logic [8:0]         ucode_write_pair,   // [8] bank, [7:0] word
  input  logic [127:0]       ucode_write_data,
  output logic [63:0]        if_instruction
);

  logic [7:0]   bank_address;
  logic [1:0]   bank_enable;
  logic         bank_clock_enable;
  logic [127:0] bank_rdata [2];
  logic         if_bank;
  logic         if_half;
  logic [127:0] if_pair;

  // BANK PORTS
  // The front never selects in a cycle with a microcode write, so the write owns the address.
  assign bank_address = ucode_write ? ucode_write_pair[7:0] : sel_pc[8:1];
  assign bank_enable[0] = ucode_write ? ~ucode_write_pair[8] : sel_valid & ~sel_pc[9];
  assign bank_enable[1] = ucode_write ? ucode_write_pair[8] : sel_valid & sel_pc[9];

  // Both bank clocks open on any fetch, since the bank bit of the selected program counter comes
  // too late for the gates.
  assign bank_clock_enable = sel_valid | ucode_write;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    he_sram_256x128 u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .clock_enable (bank_clock_enable),
      .enable       (bank_enable[bank]),
      .write        (ucode_write),
      .address      (bank_address),
      .wdata        (ucode_write_data),
      .rdata        (bank_rdata[bank])
    );
  end

  // WORD SELECT
  always_ff @(posedge clk) begin
    if_bank <= sel_pc[9];
    if_half <= sel_pc[0];
  end

  assign if_pair = if_bank ? bank_rdata[1] : bank_rdata[0];
  assign if_instruction = if_half ? if_pair[127:64] : if_pair[63:0];

  // CHECKS
  a_no_fetch_on_write: assert property (@(posedge clk) !(sel_valid === 1'b1 && ucode_write === 1'b1));

endmodule
