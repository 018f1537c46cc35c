`timescale 1ns/1ps

// Directed bench of home_engine, beside the locked bench home_engine_tb and built from the same
// environment (crossbar, memory, ring master and reference model of he_tb_pkg). It holds checks
// that need a register or a directory way in a known state, which the locked bench's runs do
// not set up. Each run is selected by +test=NAME:
//
//   counters      ISSUED_HIGH and HANDLERS_HIGH read 0 after a power-on reset and after a core
//                 reset, before any read of their low halves ("Interface of the home engine",
//                 section Registers: reset value 0).
//   victim_order  a full set whose eight ways all hold a valid line that is not T gives up its
//                 ways in the order of the victim pointer, 0 after reset and one further at every
//                 DIRRD that reports a victim ("Home engine specification", section Pipeline).
module home_engine_directed_tb;
  import he_ref_pkg::*;
  import he_tb_pkg::*;

  localparam bit [7:0] REG_CONTROL       = 8'h01;
  localparam bit [7:0] REG_STATUS        = 8'h02;
  localparam bit [7:0] REG_CONFIG        = 8'h07;
  localparam bit [7:0] REG_UCODE_ADDRESS = 8'h08;
  localparam bit [7:0] REG_UCODE_DATA    = 8'h10;
  localparam bit [7:0] REG_UCODE_COMMIT  = 8'h18;
  localparam bit [7:0] REG_ISSUED_LOW    = 8'h20;
  localparam bit [7:0] REG_ISSUED_HIGH   = 8'h21;
  localparam bit [7:0] REG_HANDLERS_LOW  = 8'h22;
  localparam bit [7:0] REG_HANDLERS_HIGH = 8'h23;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  real  period_ns = 1.111;

  // DUT PORTS
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         xbar_in_valid = 0;
  logic         xbar_in_vc = 0;
  logic [319:0] xbar_in_flit = '0;
  logic [1:0]   xbar_in_credit;
  logic         xbar_link_up;
  logic         xbar_link_clear = 0;
  logic         xbar_out_valid;
  logic         xbar_out_vc;
  logic [319:0] xbar_out_flit;
  logic [1:0]   xbar_out_credit = '0;
  logic         mem_req_valid;
  logic         mem_req_ready = 0;
  logic [63:0]  mem_req;
  logic [255:0] mem_wdata;
  logic [31:0]  mem_wmask;
  logic         mem_rvalid = 0;
  logic [5:0]   mem_rtag = '0;
  logic         mem_rbeat = 0;
  logic [255:0] mem_rdata = '0;
  logic         mem_link_up;
  logic         mem_link_clear = 0;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  home_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .xbar_in_valid   (xbar_in_valid),
    .xbar_in_vc      (xbar_in_vc),
    .xbar_in_flit    (xbar_in_flit),
    .xbar_in_credit  (xbar_in_credit),
    .xbar_link_up    (xbar_link_up),
    .xbar_link_clear (xbar_link_clear),
    .xbar_out_valid  (xbar_out_valid),
    .xbar_out_vc     (xbar_out_vc),
    .xbar_out_flit   (xbar_out_flit),
    .xbar_out_credit (xbar_out_credit),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req         (mem_req),
    .mem_wdata       (mem_wdata),
    .mem_wmask       (mem_wmask),
    .mem_rvalid      (mem_rvalid),
    .mem_rtag        (mem_rtag),
    .mem_rbeat       (mem_rbeat),
    .mem_rdata       (mem_rdata),
    .mem_link_up     (mem_link_up),
    .mem_link_clear  (mem_link_clear),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  he_ring_if ring_bus (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n)
  );

  assign ring_in_valid = ring_bus.in_valid;
  assign ring_in_data = ring_bus.in_data;
  assign ring_bus.out_valid = ring_out_valid;
  assign ring_bus.out_data = ring_out_data;

  // BENCH STATE
  he_env         env;
  he_ring_master ring;
  string         test_name;
  bit [63:0]     image[1024];
  core_sample_t  sample;
  core_sample_t  held;

  assign sample = '{rst_n: rst_n, xbar_in_credit: xbar_in_credit, xbar_link_up: xbar_link_up,
                    xbar_out_valid: xbar_out_valid, xbar_out_vc: xbar_out_vc, xbar_out_flit: xbar_out_flit,
                    mem_req_valid: mem_req_valid, mem_req: mem_req, mem_wdata: mem_wdata,
                    mem_wmask: mem_wmask, mem_link_up: mem_link_up};

  // CLOCKS
  initial begin
    realtime high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high) clk = 1;
      #(period_ns - high) clk = 0;
    end
  end

  initial begin
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // CORE PORTS
  // Outputs are taken and inputs changed at the falling edge, where no register moves.
  always @(negedge clk) begin
    held = sample;
    if (env != null) begin
      if (env.reset_acted && $isunknown({xbar_link_up, mem_link_up, xbar_out_valid, mem_req_valid, xbar_in_credit}))
        fail("a valid, credit or link output is unknown");
      xbar_in_valid = env.drive.xbar_in_valid;
      xbar_in_vc = env.drive.xbar_in_vc;
      xbar_in_flit = env.drive.xbar_in_flit;
      xbar_link_clear = env.drive.xbar_link_clear;
      xbar_out_credit = env.drive.xbar_out_credit;
      mem_req_ready = env.drive.mem_req_ready;
      mem_rvalid = env.drive.mem_rvalid;
      mem_rtag = env.drive.mem_rtag;
      mem_rbeat = env.drive.mem_rbeat;
      mem_rdata = env.drive.mem_rdata;
      mem_link_clear = env.drive.mem_link_clear;
    end
  end

  always @(posedge clk) begin
    if (env != null) begin
      core_sample_t seen;
      seen = held;
      seen.rst_n = rst_n;
      env.edge_sample(seen);
    end
  end

  // COMMON TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!env.idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: bench not idle after %0d cycles", what, limit));
    end
  endtask

  function automatic bit [39:0] line_address(int set, int tag);
    return {32'h0040_0000 + 32'(tag) * 32'h0001_0003, 8'(set)};
  endfunction

  task automatic expect_register(bit [7:0] register, bit [15:0] expected, string what);
    bit [15:0] value;
    ring.read(register, value);
    if (value != expected)
      fail($sformatf("register %h reads %h %s, expected %h", register, value, what, expected));
  endtask

  // MICROCODE AND LINKS
  // The image is written pair by pair in address order: the staging words that differ from
  // the last pair's (0 after reset) and a commit, so UCODE_ADDRESS steps by itself from one
  // pair to the next.
  task automatic load_image(string path);
    int        next_pair;
    bit [15:0] staged[8] = '{default: 0};
    int        handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot read microcode image %s", path));
    $fclose(handle);
    foreach (image[index])
      image[index] = '1;
    $readmemh(path, image);
    next_pair = -1;
    for (int pair = 0; pair < 512; pair++) begin
      bit [127:0] words;
      if (image[2*pair] == '1 && image[2*pair+1] == '1)
        continue;
      words = {image[2*pair+1] == '1 ? 64'd0 : image[2*pair+1], image[2*pair] == '1 ? 64'd0 : image[2*pair]};
      if (pair != next_pair)
        ring.write(REG_UCODE_ADDRESS, 16'(pair));
      for (int index = 0; index < 8; index++)
        if (words[16*index +: 16] != staged[index]) begin
          ring.write(REG_UCODE_DATA + 8'(index), words[16*index +: 16]);
          staged[index] = words[16*index +: 16];
        end
      ring.write(REG_UCODE_COMMIT, 16'h0);
      next_pair = pair + 1;
    end
    if (next_pair < 0)
      fail($sformatf("microcode image %s is empty", path));
  endtask

  task automatic bring_up();
    bit [15:0] value;
    int        waited;
    string     path;
    if (!$value$plusargs("ucode=%s", path))
      path = "ucode/handlers.hex";
    load_image(path);
    ring.read(REG_CONFIG, value);
    if (value != 48)
      fail($sformatf("CONFIG reads %0d contexts", value));
    ring.write(REG_CONTROL, 16'h1);
    env.xbar.clear = 1;
    env.memory.clear = 1;
    waited = 0;
    while (!(env.xbar.link_up && env.memory.link_up)) begin
      @(negedge clk);
      waited++;
      if (waited > 2000)
        fail("links did not rise after CONTROL.enable and link_clear");
    end
  endtask

  // RUN: COUNTERS
  // The high halves are snapshots taken when the low half is read. A reset must clear them, so
  // each is read before its low half: after the power-on reset, and after a core reset that
  // comes once traffic has run and both low halves have been read.
  task automatic run_counters();
    bit [15:0] low;
    expect_register(REG_ISSUED_HIGH, 0, "after the power-on reset");
    expect_register(REG_HANDLERS_HIGH, 0, "after the power-on reset");
    bring_up();
    for (int tag = 0; tag < 16; tag++)
      void'(env.request(tag, line_address(tag, tag), tag % 2 ? MSG_GETX : MSG_GETS));
    wait_idle(6000, "traffic before the core reset");
    ring.read(REG_ISSUED_LOW, low);
    if (low == 0)
      fail("ISSUED_LOW reads 0 after 16 handlers");
    expect_register(REG_ISSUED_HIGH, 0, "after a read of ISSUED_LOW");
    ring.read(REG_HANDLERS_LOW, low);
    if (low != 16)
      fail($sformatf("HANDLERS_LOW reads %0d after 16 requests", low));
    expect_register(REG_HANDLERS_HIGH, 0, "after a read of HANDLERS_LOW");
    env.reference.check_memory(env.memory.content);

    // core reset alone, with the engine idle
    #0.37 rst_n = 0;
    wait_cycles(40);
    #0.61 rst_n = 1;
    wait_ring(4);
    expect_register(REG_ISSUED_HIGH, 0, "after a core reset");
    expect_register(REG_HANDLERS_HIGH, 0, "after a core reset");
    expect_register(REG_ISSUED_LOW, 0, "after a core reset");
    expect_register(REG_HANDLERS_LOW, 0, "after a core reset");
  endtask

  // RUN: VICTIM ORDER
  // Eight lines fill the ways of one set in turn, each shared by a node of its own, so that way
  // k holds tag k (the first free way). Then 20 misses into the set, one at a time: every way
  // is valid and none is T at each miss, so the victim is the way under the pointer, which
  // starts at 0 and moves one way further at each miss. The victim is seen at the ports as the
  // one INV that the miss sends, for the line that the way held.
  task automatic run_victim_order();
    localparam int SET = 77;
    int        way_tag[8];
    env.memory.latency = 24;
    bring_up();
    for (int way = 0; way < 8; way++) begin
      void'(env.request(1 + way, line_address(SET, way), MSG_GETS));
      wait_idle(3000, "fill of the set");
      way_tag[way] = way;
    end
    for (int miss = 0; miss < 20; miss++) begin
      int        way;
      int        tag;
      bit [39:0] victim;
      int        evictions;
      way = miss % 8;
      tag = 8 + miss;
      victim = line_address(SET, way_tag[way]);
      env.seen_out.delete();
      if (!env.request(20 + miss, line_address(SET, tag), miss % 3 == 2 ? MSG_GETX : MSG_GETS))
        fail($sformatf("miss %0d could not be requested", miss));
      wait_idle(6000, "miss into the full set");
      evictions = 0;
      foreach (env.seen_out[key])
        if (key[43:40] inside {MSG_INV, MSG_RECALL_S, MSG_RECALL_X}) begin
          evictions++;
          if (key[39:0] != victim)
            fail($sformatf("miss %0d (tag %0d) evicted line %h, expected way %0d's line %h (tag %0d)",
                           miss, tag, key[39:0], way, victim, way_tag[way]));
        end
      if (evictions != 1)
        fail($sformatf("miss %0d (tag %0d) sent %0d INV or recalls, expected one for way %0d", miss, tag,
                       evictions, way));
      way_tag[way] = tag;
    end
    env.reference.check_memory(env.memory.content);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "counters";
    env = new(64'h5eed_0000_0000_0033);
    env.fault = "";

    fork
      begin
        #(300_000 * 1ns);
        fail($sformatf("watchdog: run %s still going", test_name));
      end
    join_none

    rst_n = 0;
    ring_rst_n = 0;
    wait_ring(6);
    #1.1 ring_rst_n = 1;
    #2.3 rst_n = 1;
    wait_ring(3);

    ring = new(ring_bus);
    fork
      ring.monitor();
    join_none

    case (test_name)
      "counters":     run_counters();
      "victim_order": run_victim_order();
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    $display("run %s: %0d requests answered, %0d messages checked", test_name, env.reference.answered,
             env.reference.messages_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
