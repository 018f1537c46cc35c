`timescale 1ps/1ps

module reset_x_check_tb;

  localparam int CORE_PERIOD = 1000;
  localparam int RING_PERIOD = 10000;
  localparam int RESET_RING_CYCLES = 6;   // also 54 core cycles
  localparam int CHECK_CYCLES = 400;      // past the 256 cycles of directory initialization

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [15:0]  scan_out;
  logic [1:0]   xbar_in_credit;
  logic         xbar_link_up;
  logic         xbar_out_valid;
  logic         xbar_out_vc;
  logic [319:0] xbar_out_flit;
  logic         mem_req_valid;
  logic [63:0]  mem_req;
  logic [255:0] mem_wdata;
  logic [31:0]  mem_wmask;
  logic         mem_link_up;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Every input but the clocks and resets stays at 0, so no valid rises and no link comes up.
  home_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .xbar_in_valid   (1'b0),
    .xbar_in_vc      (1'b0),
    .xbar_in_flit    ('0),
    .xbar_in_credit  (xbar_in_credit),
    .xbar_link_up    (xbar_link_up),
    .xbar_link_clear (1'b0),
    .xbar_out_valid  (xbar_out_valid),
    .xbar_out_vc     (xbar_out_vc),
    .xbar_out_flit   (xbar_out_flit),
    .xbar_out_credit ('0),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (1'b0),
    .mem_req         (mem_req),
    .mem_wdata       (mem_wdata),
    .mem_wmask       (mem_wmask),
    .mem_rvalid      (1'b0),
    .mem_rtag        ('0),
    .mem_rbeat       (1'b0),
    .mem_rdata       ('0),
    .mem_link_up     (mem_link_up),
    .mem_link_clear  (1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // GATED SRAM CLOCKS
  // Each of the 34 SRAM clock pins sits behind a clock gate. Its level is sampled in the middle of
  // both phases of clk, so an unknown in a gate's latch or on its enable shows as an unknown clock.
  logic [33:0] sram_clocks;

  assign sram_clocks = {
    dut.\u_pipeline.u_context_store.g_register[0].u_bank.u_macro .rclk,
    dut.\u_pipeline.u_context_store.g_register[0].u_bank.u_macro .wclk,
    dut.\u_pipeline.u_context_store.g_register[1].u_bank.u_macro .rclk,
    dut.\u_pipeline.u_context_store.g_register[1].u_bank.u_macro .wclk,
    dut.\u_pipeline.u_context_store.g_register[2].u_bank.u_macro .rclk,
    dut.\u_pipeline.u_context_store.g_register[2].u_bank.u_macro .wclk,
    dut.\u_pipeline.u_context_store.g_register[3].u_bank.u_macro .rclk,
    dut.\u_pipeline.u_context_store.g_register[3].u_bank.u_macro .wclk,
    dut.\u_pipeline.u_context_store.g_register[4].u_bank.u_macro .rclk,
    dut.\u_pipeline.u_context_store.g_register[4].u_bank.u_macro .wclk,
    dut.\u_pipeline.u_context_store.g_register[5].u_bank.u_macro .rclk,
    dut.\u_pipeline.u_context_store.g_register[5].u_bank.u_macro .wclk,
    dut.\u_pipeline.u_context_store.g_register[6].u_bank.u_macro .rclk,
    dut.\u_pipeline.u_context_store.g_register[6].u_bank.u_macro .wclk,
    dut.\u_pipeline.u_context_store.u_header.u_macro .rclk,
    dut.\u_pipeline.u_context_store.u_header.u_macro .wclk,
    dut.\u_front.u_line_buffer.g_lane[0].u_lane.u_macro .rclk,
    dut.\u_front.u_line_buffer.g_lane[0].u_lane.u_macro .wclk,
    dut.\u_front.u_line_buffer.g_lane[1].u_lane.u_macro .rclk,
    dut.\u_front.u_line_buffer.g_lane[1].u_lane.u_macro .wclk,
    dut.\u_front.u_line_buffer.g_lane[2].u_lane.u_macro .rclk,
    dut.\u_front.u_line_buffer.g_lane[2].u_lane.u_macro .wclk,
    dut.\u_front.u_line_buffer.g_lane[3].u_lane.u_macro .rclk,
    dut.\u_front.u_line_buffer.g_lane[3].u_lane.u_macro .wclk,
    dut.\u_pipeline.u_directory.g_way[0].u_way.u_macro .clk,
    dut.\u_pipeline.u_directory.g_way[1].u_way.u_macro .clk,
    dut.\u_pipeline.u_directory.g_way[2].u_way.u_macro .clk,
    dut.\u_pipeline.u_directory.g_way[3].u_way.u_macro .clk,
    dut.\u_pipeline.u_directory.g_way[4].u_way.u_macro .clk,
    dut.\u_pipeline.u_directory.g_way[5].u_way.u_macro .clk,
    dut.\u_pipeline.u_directory.g_way[6].u_way.u_macro .clk,
    dut.\u_pipeline.u_directory.g_way[7].u_way.u_macro .clk,
    dut.\u_pipeline.u_fetch.g_bank[0].u_bank.u_macro .clk,
    dut.\u_pipeline.u_fetch.g_bank[1].u_bank.u_macro .clk
  };


  int unknown;

  task automatic expect_known(string name, logic [319:0] value, int cycle);
    if ($isunknown(value)) begin
      if (unknown < 10)
        $display("%s has unknown bits in cycle %0d after reset", name, cycle);
      unknown++;
    end
  endtask

  initial begin
    unknown = 0;

    // RESET
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // CHECK
    // The data buses count only while their valid is high. scan_out is left out, because outside
    // shift it shows the last flop of each chain, which is often a data register without reset.
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #(CORE_PERIOD / 4);
      expect_known("an SRAM clock, high phase", sram_clocks, cycle);
      @(negedge clk);
      #(CORE_PERIOD / 4);
      expect_known("an SRAM clock, low phase", sram_clocks, cycle);
      expect_known("xbar_in_credit", xbar_in_credit, cycle);
      expect_known("xbar_link_up", xbar_link_up, cycle);
      expect_known("xbar_out_valid", xbar_out_valid, cycle);
      expect_known("xbar_out_vc", xbar_out_vc, cycle);
      expect_known("mem_req_valid", mem_req_valid, cycle);
      expect_known("mem_link_up", mem_link_up, cycle);
      expect_known("ring_out_valid", ring_out_valid, cycle);
      if (xbar_out_valid !== 1'b0)
        expect_known("xbar_out_flit", xbar_out_flit, cycle);
      if (mem_req_valid !== 1'b0) begin
        expect_known("mem_req", mem_req, cycle);
        expect_known("mem_wdata", mem_wdata, cycle);
        expect_known("mem_wmask", mem_wmask, cycle);
      end
      if (ring_out_valid !== 1'b0)
        expect_known("ring_out_data", ring_out_data, cycle);
    end

    // RESULT
    // Seen to fail on a copy of the routed netlist whose out_valid_q loads its own output instead of
    // its reset logic, where xbar_out_valid stayed unknown in all 400 cycles, and on a copy whose
    // microcode bank 0 gate took an unknown enable, where that clock was unknown from cycle 0.
    if (unknown > 0)
      $error("RESET X CHECK FAILED: %0d unknown samples in %0d cycles", unknown, CHECK_CYCLES);
    else
      $display("RESET X CHECK PASSED: control outputs and SRAM clocks known for %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
