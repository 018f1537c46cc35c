`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int EXTRA_BITS = 64;   // bits checked beyond the longest chain
  localparam int HALF_PERIOD = 5;   // 100 MHz on both clocks

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  home_engine dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .xbar_in_valid   (1'b0),
    .xbar_in_vc      (1'b0),
    .xbar_in_flit    ('0),
    .xbar_in_credit  (),
    .xbar_link_up    (),
    .xbar_link_clear (1'b0),
    .xbar_out_valid  (),
    .xbar_out_vc     (),
    .xbar_out_flit   (),
    .xbar_out_credit ('0),
    .mem_req_valid   (),
    .mem_req_ready   (1'b0),
    .mem_req         (),
    .mem_wdata       (),
    .mem_wmask       (),
    .mem_rvalid      (1'b0),
    .mem_rtag        ('0),
    .mem_rbeat       (1'b0),
    .mem_rdata       ('0),
    .mem_link_up     (),
    .mem_link_clear  (1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (),
    .ring_out_data   ()
  );

  int longest;
  int cycles;
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    cycles = longest + EXTRA_BITS;

    // PATTERN
    void'($urandom(1));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain].push_back(1'($urandom()));
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    // SHIFT
    // The bit driven before edge k leaves a chain of length L after edge k + L - 1, inverted
    // once for every QN hop and inverter on the way.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #HALF_PERIOD;
      clk = 1'b1;
      ring_clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      ring_clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = cycle - LENGTH[chain] + 1;
        if (first < 0)
          continue;
        expected = pattern[chain][first] ^ INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4)
            $display("chain %0d: bit %0d came out as %b after edge %0d, expected %b",
                     chain, first, scan_out[chain], cycle, expected);
          mismatches[chain]++;
        end
      end
    end

    // RESULT
    // Seen to fail on a copy of the routed netlist with scan enable tied low at the first flop of
    // chain 7, where all 65 bits of that chain came out unknown.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, %4d bits checked, %0d wrong", chain, LENGTH[chain],
               INVERTED[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || checked[chain] < EXTRA_BITS)
        failed++;
    end
    if (failed > 0)
      $error("SCAN SHIFT FAILED: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASSED: %0d chains at 100 MHz", CHAINS);
    $finish;
  end

endmodule
