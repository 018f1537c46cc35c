`timescale 1ns/1ps

module home_engine_tb;
  import he_ref_pkg::*;
  import he_tb_pkg::*;

  // RING REGISTERS
  localparam bit [7:0] REG_ID            = 8'h00;
  localparam bit [7:0] REG_CONTROL       = 8'h01;
  localparam bit [7:0] REG_STATUS        = 8'h02;
  localparam bit [7:0] REG_ERROR         = 8'h03;
  localparam bit [7:0] REG_ERROR_CONTEXT = 8'h04;
  localparam bit [7:0] REG_INJECT_A      = 8'h05;
  localparam bit [7:0] REG_INJECT_B      = 8'h06;
  localparam bit [7:0] REG_CONFIG        = 8'h07;
  localparam bit [7:0] REG_UCODE_ADDRESS = 8'h08;
  localparam bit [7:0] REG_UCODE_DATA    = 8'h10;
  localparam bit [7:0] REG_UCODE_COMMIT  = 8'h18;
  localparam bit [7:0] REG_ISSUED_LOW    = 8'h20;
  localparam bit [7:0] REG_ISSUED_HIGH   = 8'h21;
  localparam bit [7:0] REG_HANDLERS_LOW  = 8'h22;
  localparam bit [7:0] REG_HANDLERS_HIGH = 8'h23;

  localparam bit [1:0] RING_WRITE = 2'd1;
  localparam bit [1:0] RING_READ  = 2'd2;

  // CLOCKS AND RESETS
  logic clk = 0;
  bit   clock_held = 0;        // clk stays low while set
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
  string        test_name;
  string        ucode_path;
  bit [63:0]    seed;
  bit [63:0]    image[1024];
  bit [15:0]    staged[8] = '{default: 0};   // mirror of UCODE_DATA0 to UCODE_DATA7
  int           bring_ups = 0;
  int           contexts = 0;
  bit           ring_busy = 0;
  int unsigned  answered_at_bring_up = 0;
  int unsigned  acked_at_bring_up = 0;
  core_sample_t sample;
  bit           read_tags[64];               // contexts seen in memory read requests
  bit           turn_watch;                  // log outbound headers and their edges
  bit [63:0]    turn_heads[$];
  longint unsigned turn_edges[$];

  assign sample = '{rst_n: rst_n, xbar_in_credit: xbar_in_credit, xbar_link_up: xbar_link_up,
                    xbar_out_valid: xbar_out_valid, xbar_out_vc: xbar_out_vc, xbar_out_flit: xbar_out_flit,
                    mem_req_valid: mem_req_valid, mem_req: mem_req, mem_wdata: mem_wdata,
                    mem_wmask: mem_wmask, mem_link_up: mem_link_up};

  // CLOCK GENERATION
  // The high phase is rounded down to the picosecond, so that the two phases add up to the period.
  initial begin
    realtime high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high) clk = !clock_held;
      #(period_ns - high) clk = 0;
    end
  end

  // The ring clock starts with an offset that drifts against clk. The seed regression varies its
  // period and its first edge: +ring_period_ns (10 by default) and +ring_phase_ns (3.7).
  initial begin
    realtime ring_period;
    realtime ring_phase;
    if (!$value$plusargs("ring_period_ns=%f", ring_period))
      ring_period = 10.0;
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase))
      ring_phase = 3.7;
    #(ring_phase);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // CORE PORTS
  // Outputs are taken and inputs changed at the falling edge, where no register of the
  // engine moves. The clock gates are a latch and an AND, and a simulator may run the gated
  // flops in a later pass of the rising edge, so values read or written at that edge can race.
  core_sample_t held;

  always @(negedge clk) begin
    held = sample;
    if (env != null) begin
      if (env.reset_acted) begin
        if ($isunknown({xbar_link_up, mem_link_up, xbar_out_valid, mem_req_valid, xbar_in_credit}))
          fail("a valid, credit or link output is unknown");
        if (xbar_out_valid === 1'b1 && $isunknown({xbar_out_vc, xbar_out_flit[63:0]}))
          fail("an outbound flit header is unknown");
        if (mem_req_valid === 1'b1 && $isunknown(mem_req))
          fail("a memory request is unknown");
      end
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

  // CORE CLOCK EDGE
  always @(posedge clk) begin
    if (env != null) begin
      core_sample_t seen;
      seen = held;
      seen.rst_n = rst_n;  // taken at the edge, as its synchronizer does
      env.edge_sample(seen);
      if (env.reset_acted && seen.mem_req_valid && mem_req_ready && !seen.mem_req[47])
        read_tags[seen.mem_req[45:40]] = 1;
      if (turn_watch && seen.xbar_out_valid) begin
        turn_heads.push_back(seen.xbar_out_flit[63:0]);
        turn_edges.push_back(cycle);
      end
    end
  end

  // COMMON TASKS
  // The test thread acts between rising edges, so that it never races the sampling block.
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
        fail($sformatf("%s: bench not idle after %0d cycles (%0d requests outstanding, %0d write-backs)",
                       what, limit, env.reference.outstanding, env.reference.writeback_set.size()));
    end
  endtask

  task automatic wait_out(bit [3:0] kind, bit [39:0] address);
    int waited;
    waited = 0;
    while (!env.seen_out.exists({kind, address})) begin
      @(negedge clk);
      waited++;
      if (waited > 3000)
        fail($sformatf("no %s for line %h", kind_name(kind), address));
    end
  endtask

  function automatic bit [39:0] line_address(int set, int tag);
    return {32'h0040_0000 + 32'(tag) * 32'h0001_0003, 8'(set)};
  endfunction

  function automatic void fill_pool(int first_set, int sets, int tags);
    for (int set = first_set; set < first_set + sets; set++)
      for (int tag = 0; tag < tags; tag++)
        env.traffic.pool.push_back(line_address(set, tag));
  endfunction

  // Lets count rising edges of clk through and holds the clock again.
  task automatic pulse_clock(int count);
    clock_held = 0;
    repeat (count) @(posedge clk);
    clock_held = 1;
  endtask

  // Returns once the ring node has acted on the access being sent: it samples the header and
  // the data word at the two edges after the header is driven, and acts at the next.
  task automatic wait_accepted();
    wait (ring_bus.in_valid);
    wait_ring(3);
    #1;
  endtask

  // clk is stepped one edge at a time through a CONTROL read until the ring node answers, and
  // then stays low. The core never sees the request fall, so it keeps its acknowledge up.
  task automatic hold_acknowledge();
    bit [1:0]  status;
    bit [15:0] value;
    bit        answered;
    clock_held = 1;
    ring.core_clock_held = 1;
    fork
      ring.access(RING_READ, 0, REG_CONTROL, 0, status, value, answered);
      begin
        wait_accepted();
        for (int step = 0; step < 5 && ring.words.size() == 0; step++) begin
          pulse_clock(1);
          wait_ring(6);
        end
      end
    join
    if (!answered || status != 0 || value != 1)
      fail($sformatf("CONTROL read with clk stepped answered status %0d, value %h", status, value));
  endtask

  task automatic read_status(output bit [15:0] value, input string what);
    ring.read(REG_STATUS, value);
    env.reference.status_read(value, what);
  endtask

  task automatic read32(input bit [7:0] low, output bit [31:0] value);
    bit [15:0] half;
    ring.read(low, half);
    value[15:0] = half;
    ring.read(low + 8'd1, half);
    value[31:16] = half;
  endtask

  // MICROCODE
  // Every ring write takes about eight ring cycles, so the next pair committed is the one
  // that changes the fewest staging words, counting a write of UCODE_ADDRESS where it does
  // not follow the last pair. Only staging words that change are written.
  function automatic bit [127:0] pair_words(int pair);
    return {image[2*pair+1] == '1 ? 64'd0 : image[2*pair+1], image[2*pair] == '1 ? 64'd0 : image[2*pair]};
  endfunction

  function automatic int load_cost(int pair, int next_pair);
    bit [127:0] words;
    int         cost;
    words = pair_words(pair);
    cost = (pair != next_pair);
    for (int index = 0; index < 8; index++)
      cost += (words[16*index +: 16] != staged[index]);
    return cost;
  endfunction

  task automatic load_image(string path);
    int        handle;
    int        next_pair;
    bit        waiting[int];
    bit [15:0] value;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot read microcode image %s", path));
    $fclose(handle);
    foreach (image[index])
      image[index] = '1;
    $readmemh(path, image);
    for (int pair = 0; pair < 512; pair++)
      if (image[2*pair] != '1 || image[2*pair+1] != '1)
        waiting[pair] = 1;
    if (waiting.size() == 0)
      fail($sformatf("microcode image %s is empty", path));

    next_pair = -1;
    while (waiting.size() != 0) begin
      int         best;
      bit [127:0] words;
      best = -1;
      foreach (waiting[pair])
        if (best < 0 || load_cost(pair, next_pair) < load_cost(best, next_pair))
          best = pair;
      if (best != next_pair)
        ring.write(REG_UCODE_ADDRESS, 16'(best));
      words = pair_words(best);
      for (int index = 0; index < 8; index++)
        if (words[16*index +: 16] != staged[index]) begin
          ring.write(REG_UCODE_DATA + 8'(index), words[16*index +: 16]);
          staged[index] = words[16*index +: 16];
        end
      ring.write(REG_UCODE_COMMIT, 16'h0);
      waiting.delete(best);
      next_pair = best + 1;
    end
    ring.read(REG_UCODE_ADDRESS, value);
    if (value[8:0] != 9'(next_pair))
      fail($sformatf("UCODE_ADDRESS reads %0d after the last commit, expected %0d", value[8:0], next_pair));
  endtask

  // BRING-UP
  // A request waits in the crossbar before the link rises, so that it is offered in the
  // cycle after the first credit.
  task automatic bring_up(string path);
    bit [15:0] value;
    bit [39:0] probe;
    int        waited;
    bring_ups++;
    load_image(path);
    ring.read(REG_CONFIG, value);
    contexts = value[5:0];
    if (contexts != 48)
      fail($sformatf("CONFIG reads %0d contexts", contexts));
    read_status(value, "before CONTROL.enable");
    if (value[3:1] != 0)
      fail($sformatf("STATUS %h before CONTROL.enable", value));
    answered_at_bring_up = env.reference.answered;
    acked_at_bring_up = env.reference.writebacks_acked;
    ring.write(REG_CONTROL, 16'h1);
    probe = line_address(255, 900 + bring_ups);
    if (env.raw)
      env.raw_request(63, probe, MSG_GETS);
    else
      void'(env.request(63, probe, MSG_GETS));
    env.xbar.clear = 1;
    env.memory.clear = 1;
    waited = 0;
    while (!(env.xbar.link_up && env.memory.link_up)) begin
      @(negedge clk);
      waited++;
      if (waited > 2000)
        fail("links did not rise after CONTROL.enable and link_clear");
    end
    while (env.xbar.first_flit_edge == 0 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (env.xbar.first_flit_edge != env.xbar.first_credit_edge + 1)
      fail("the first request was not offered in the cycle after the first credit");
    if (env.xbar.first_credit_edge != env.xbar.up_edge + 1)
      fail("the first credit did not come in the cycle after xbar_link_up rose");
    read_status(value, "with both links up");
    if (value[3:0] != 4'b0111)
      fail($sformatf("STATUS reads %h with both links up", value));
  endtask

  task automatic finish_run();
    bit [15:0] value;
    env.traffic.enabled = 0;
    wait_idle(40000, "drain");
    wait_cycles(300);
    if (!env.idle())
      fail("bench activity after the drain");
    if (!env.raw) begin
      bit [31:0] handlers;
      int        low;
      int        high;
      env.reference.check_memory(env.memory.content);

      // Every answered request had a handler; a write-back had one unless a holder took it.
      read32(REG_HANDLERS_LOW, handlers);
      low = env.reference.answered - answered_at_bring_up;
      high = low + env.reference.writebacks_acked - acked_at_bring_up + (test_name == "ecc");
      if (handlers < low || handlers > high)
        fail($sformatf("HANDLERS reads %0d, expected %0d to %0d", handlers, low, high));
    end
    if (test_name != "ecc") begin
      read_status(value, "at the end of the run");
      if (value[3])
        fail("STATUS shows a parked context");
    end
    $display("run %s: %0d requests answered, %0d write-backs acknowledged, %0d messages checked",
             test_name, env.reference.answered, env.reference.writebacks_acked, env.reference.messages_checked);
    $display("run %s: %0d flits in, %0d flits out, %0d memory reads, %0d memory writes, %0d ring accesses",
             test_name, env.flits_in, env.flits_out, env.memory.reads, env.memory.writes, ring.accesses);
    $display("run %s: worst ring response %0d cycles after the data word (core registers %0d)", test_name,
             ring.worst_ring_latency, ring.worst_core_latency);
    $display("run %s: %0d INV ahead of DATA_S, %0d recalls ahead of DATA_X, %0d evictions met, %0d flits dropped",
             test_name, env.data_overtaken, env.recalls_held, env.victims, env.junk_sent);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // RUN: WORKLOAD
  // Many lines over all sets, 64 nodes and a backlog beyond the contexts keep the
  // engine saturated; the window starts after the first replies have come back.
  task automatic run_workload();
    bit [31:0]       issued[2];
    bit [31:0]       handlers[2];
    longint unsigned edges[2];
    int unsigned     done[2];
    real             rate;
    real             length;
    real             goal;
    fill_pool(0, 255, 6);
    env.traffic.target = 110;
    env.traffic.attempts = 3;
    env.traffic.gets_per_mille = 650;
    env.traffic.upgrade_per_mille = 300;
    env.traffic.drop_per_mille = 5;
    env.traffic.putx_per_mille = 15;
    env.traffic.min_hold = 200;
    env.traffic.enabled = 1;
    wait_cycles(3000);
    for (int end_index = 0; end_index < 2; end_index++) begin
      edges[end_index] = cycle;
      done[end_index] = env.reference.answered + env.reference.writebacks_acked;
      read32(REG_ISSUED_LOW, issued[end_index]);
      read32(REG_HANDLERS_LOW, handlers[end_index]);
      if (end_index == 0)
        wait_cycles(12000);
    end
    rate = 1000.0 * (done[1] - done[0]) / (edges[1] - edges[0]);
    length = real'(issued[1] - issued[0]) / real'(handlers[1] - handlers[0]);
    $display("FIGURE requests_per_kcycle %0.2f", rate);
    $display("FIGURE contexts %0d", contexts);
    $display("FIGURE microinstructions_per_request %0.3f", length);
    goal = 1000.0 * contexts / 240.0;
    if (1000.0 / length < goal)
      goal = 1000.0 / length;
    $display("workload: %0d handlers started, %0d completed in %0d cycles; goal %0.2f per kcycle",
             handlers[1] - handlers[0], done[1] - done[0], edges[1] - edges[0], goal);

    // With a backlog beyond the contexts, every request context must have served a read.
    for (int context_id = 0; context_id < 47; context_id++)
      if (!read_tags[context_id])
        fail($sformatf("context %0d never read memory under saturation", context_id));
  endtask

  // RUN: LATENCY
  function automatic void check_wake(int measured, string what);
    if (measured > 5)
      fail($sformatf("%s took %0d cycles from the INV_ACK to its first instruction", what, measured));
  endfunction

  task automatic run_latency();
    int        worst;
    int        measured;
    bit [39:0] address;
    bit [5:0]  inv_context;

    // Unlocked write-back, engine idle, mem_req_ready high. The last two PUTX follow a
    // response flit that the engine drops in the cycle before, so the buffer is empty again
    // when they are sampled.
    worst = 0;
    for (int index = 0; index < 6; index++) begin
      bit [3:0] dropped;
      dropped = index == 4 ? 4'd0 : 4'd15;
      address = line_address(40 + index, 1);
      void'(env.request(10 + index, address, MSG_GETX));
      wait_idle(3000, "owner set-up");
      wait_cycles(60 + 7 * index);
      if (index >= 4)
        env.send(env.make(dropped, 10 + index, address, 0));
      void'(env.writeback(10 + index, address));
      wait_idle(3000, "write-back");
      if (index >= 4 && env.seen_in[{MSG_PUTX, address}] != env.seen_in[{dropped, address}] + 1)
        fail("the PUTX did not follow the dropped flit in the next cycle");
      measured = int'(env.memory.write_seen[address] - env.seen_in[{MSG_PUTX, address}]) - 1;
      $display("write-back %0d: PUTX sampled at edge %0d, memory write at edge %0d: %0d cycles", index,
               env.seen_in[{MSG_PUTX, address}], env.memory.write_seen[address], measured);
      if (measured > 4)
        fail($sformatf("write-back %0d took %0d cycles to the memory write-data register", index, measured));
      if (measured > worst)
        worst = measured;
    end
    $display("FIGURE writeback_cycles %0d", worst);

    // wake: the test microcode resumes with SEND WB_ACK
    env.raw = 1;
    env.reference.enabled = 0;
    load_image("tests/cases/wake.hex");
    worst = 0;
    for (int index = 0; index < 4; index++) begin
      int waited;
      address = line_address(60 + index, 2);
      env.raw_log.delete();
      env.raw_request(20 + index, address, MSG_GETS);
      waited = 0;
      while (env.raw_log.size() < 2 && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      if (env.raw_log.size() != 2 || env.raw_log[0].kind != MSG_INV || env.raw_log[1].kind != MSG_WB_ACK)
        fail("wake microcode did not send INV then WB_ACK");
      inv_context = env.raw_log[0].context_id;
      foreach (env.raw_log[message])
        if (env.raw_log[message].destination != 20 + index || env.raw_log[message].address != address ||
            env.raw_log[message].context_id != inv_context)
          fail("wake microcode message with wrong node, line or context");
      measured = int'(env.seen_out[{MSG_WB_ACK, address}] - env.seen_in[{MSG_INV_ACK, address}]) - 3;
      $display("wake %0d: INV_ACK sampled at edge %0d, WB_ACK sampled at edge %0d: %0d cycles", index,
               env.seen_in[{MSG_INV_ACK, address}], env.seen_out[{MSG_WB_ACK, address}], measured);
      check_wake(measured, $sformatf("wake %0d", index));
      if (measured > worst)
        worst = measured;
      wait_idle(1000, "wake");
      wait_cycles(20 + 3 * index);
    end
    $display("FIGURE wake_cycles %0d", worst);

    // A GETX handler of another node resumes with MEMWR just before the wake, so that its
    // line-buffer reads meet the waking SEND in EX. The INV_ACKs are swept against each other.
    set_latency(20, 20, 40, 40);
    for (int index = 0; index < 10; index++) begin
      bit [39:0] writer;
      int        offset;
      int        waited;
      address = line_address(70 + index, 2);
      writer = line_address(70 + index, 3);
      set_latency(30, 30, 33 + index, 33 + index);
      env.raw_log.delete();
      env.raw_request(30, writer, MSG_GETX);
      env.raw_request(20, address, MSG_GETS);
      waited = 0;
      while (!(env.seen_out.exists({MSG_WB_ACK, address}) && env.memory.write_seen.exists(writer)) &&
             waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 1000)
        fail("wake microcode did not send WB_ACK and write the other line to memory");
      wait_idle(1000, "wake beside a memory write");
      offset = int'(env.seen_in[{MSG_INV_ACK, address}] - env.seen_in[{MSG_INV_ACK, writer}]);
      measured = int'(env.seen_out[{MSG_WB_ACK, address}] - env.seen_in[{MSG_INV_ACK, address}]) - 3;
      $display("wake beside a memory write: INV_ACK %0d cycles after the writer's, write at edge %0d: %0d cycles",
               offset, env.memory.write_seen[writer], measured);
      check_wake(measured, "a wake beside a memory write");
      wait_cycles(20);
    end
    set_latency(20, 20, 240, 240);
    wake_sweep();
  endtask

  // The node's answer time is swept so that the INV_ACK lands before, in and after the cycle
  // in which the WAIT after the INV commits. WB_ACK then leaves a fixed time after the INV
  // while the INV_ACK is early, and one cycle later per cycle of answer time beyond. Of the
  // last two answer times before the rise, one lands in the commit cycle.
  task automatic wake_sweep();
    int answer[12];
    int flat;
    int rising;
    for (int latency = 1; latency <= 12; latency++) begin
      bit [39:0] address;
      int        waited;
      address = line_address(90 + latency, 2);
      set_latency(30, 30, latency, latency);
      env.raw_log.delete();
      env.raw_request(30, address, MSG_GETS);
      waited = 0;
      while (env.raw_log.size() < 2 && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      if (env.raw_log.size() != 2 || env.raw_log[1].kind != MSG_WB_ACK)
        fail($sformatf("no WB_ACK from the wake microcode for an answer after %0d cycles", latency));
      answer[latency - 1] = int'(env.seen_out[{MSG_WB_ACK, address}] - env.seen_out[{MSG_INV, address}]);
      wait_idle(1000, "wake sweep");
    end
    set_latency(30, 30, 240, 240);
    flat = 0;
    rising = 0;
    for (int index = 1; index < 12; index++) begin
      if (answer[index] == answer[index - 1] && rising == 0)
        flat++;
      else if (answer[index] == answer[index - 1] + 1)
        rising++;
      else
        fail($sformatf("WB_ACK %0d cycles after the INV for an answer after %0d cycles, %0d after %0d", answer[index],
                       index + 1, answer[index - 1], index));
    end
    $display("latency: WB_ACK %0d cycles after the INV for answers up to %0d cycles, then later", answer[0],
             flat + 1);
    if (flat < 1 || rising < 2)
      fail($sformatf("the answer sweep did not cross the WAIT's commit (%0d flat, %0d rising steps)", flat, rising));
  endtask

  // RUN: CORE RESET ALONE
  // Links after a reset that kept the microcode: CONTROL.enable and both link-clear inputs
  // are set at once, and the links must still wait for the directory.
  task automatic relink(string what, longint unsigned released);
    bit [15:0] value;
    while (env.xbar.link_up || env.memory.link_up)
      @(negedge clk);
    env.xbar.clear = 1;
    env.memory.clear = 1;
    ring.write(REG_CONTROL, 16'h1);
    while (!(env.xbar.link_up && env.memory.link_up) && cycle < released + 3000)
      @(negedge clk);
    if (!env.xbar.link_up || env.xbar.up_edge < released + 256)
      fail($sformatf("xbar_link_up rose %0d cycles after %s", env.xbar.up_edge - released, what));
    read_status(value, $sformatf("after %s", what));
    if (value[2:0] != 3'b111)
      fail($sformatf("STATUS reads %h after %s", value, what));
    answered_at_bring_up = env.reference.answered;
    acked_at_bring_up = env.reference.writebacks_acked;
  endtask

  // The session starts with the request channel's credits held back. Response credits are
  // held back once the engine holds all four, and two DATA_S use them up, so that an INV and
  // a WB_ACK then wait in the engine's queues together. Both channels get a credit at the
  // same edge, and the INV must leave first.
  task automatic outbound_turn(int session);
    bit [39:0] shared_line;
    bit [39:0] owned_line;
    int        waited;
    shared_line = line_address(200 + session, 50);
    owned_line = line_address(200 + session, 51);
    void'(env.request(2, owned_line, MSG_GETX));
    void'(env.request(62, shared_line, MSG_GETS));
    void'(env.request(63, shared_line, MSG_GETS));
    wait_idle(3000, "owner and sharers");
    wait_cycles(20);
    env.xbar.credit_stop[1] = 1;
    void'(env.request(3, line_address(200 + session, 52), MSG_GETS));
    void'(env.request(4, line_address(200 + session, 53), MSG_GETS));
    wait_idle(3000, "response credits used up");

    void'(env.request(5, shared_line, MSG_GETX));
    void'(env.writeback(2, owned_line));
    wait_cycles(120);
    if (env.seen_out.exists({MSG_INV, shared_line}) || env.seen_out.exists({MSG_WB_ACK, owned_line}))
      fail("a message left the engine without an outbound credit");
    env.xbar.credit_stop[0] = 0;
    env.xbar.credit_stop[1] = 0;
    waited = 0;
    while (!env.seen_out.exists({MSG_INV, shared_line}) && !env.seen_out.exists({MSG_WB_ACK, owned_line})) begin
      @(negedge clk);
      waited++;
      if (waited > 100)
        fail("neither queued message left after the credits returned");
    end
    if (!env.seen_out.exists({MSG_INV, shared_line}))
      fail($sformatf("WB_ACK left ahead of the INV in the first turn of session %0d", session));
    wait_idle(3000, "INV and WB_ACK after the credits");
  endtask

  // With the request channel's credits held back, one multicast is under way with INVs left
  // to send, a second is refused and holds the turn, and a recall waits behind it. The reset
  // must give the request channel back.
  task automatic turn_at_reset();
    bit [39:0] sending;
    bit [39:0] holding;
    bit [39:0] owned;
    sending = line_address(220, 60);
    holding = line_address(220, 61);
    owned = line_address(220, 62);
    share(sending, 0, 19);
    share(holding, 20, 39);
    void'(env.request(50, owned, MSG_GETX));
    wait_idle(20000, "sharers before the reset");
    env.xbar.credit_stop[0] = 1;
    void'(env.request(60, sending, MSG_GETX));
    wait_cycles(300);
    void'(env.request(61, holding, MSG_GETX));
    void'(env.request(51, owned, MSG_GETS));
    wait_cycles(300);
    if (env.seen_out.exists({MSG_INV, holding}) || env.seen_out.exists({MSG_RECALL_S, owned}))
      fail("a request message overtook the multicast under way");
    env.xbar.credit_stop[0] = 0;
  endtask

  task automatic turn_after_reset();
    bit [39:0] line;
    bit [39:0] owned;
    line = line_address(221, 60);
    owned = line_address(221, 61);
    share(line, 0, 9);
    void'(env.request(50, owned, MSG_GETX));
    wait_idle(3000, "sharers after the reset");
    void'(env.request(60, line, MSG_GETX));
    void'(env.request(51, owned, MSG_GETS));
    wait_idle(3000, "multicast and recall after a reset with the turn held");
    if (!env.seen_out.exists({MSG_INV, line}) || !env.seen_out.exists({MSG_RECALL_S, owned}))
      fail("no INV or RECALL_S after a reset with the turn held");
  endtask

  task automatic run_reset_core();
    bit [1:0]  status;
    bit [15:0] value;
    bit        answered;
    fill_pool(0, 64, 6);
    env.traffic.target = 60;
    env.traffic.enabled = 1;
    wait_cycles(4000);

    // The logic is in reset two edges after the pin falls, while the ring node still sees
    // core_ready high. An access that the node passes on then must be answered not ready.
    clock_held = 1;
    #0.37 rst_n = 0;
    pulse_clock(2);
    ring.core_clock_held = 1;
    fork
      ring.expect_status(RING_WRITE, REG_INJECT_A, 16'h0085, 1);
      begin
        wait_accepted();
        clock_held = 0;
      end
    join
    ring.core_clock_held = 0;
    wait_ring(5);
    if (env.xbar.link_up || env.memory.link_up)
      fail("links still up in core reset");
    ring.expect_status(RING_READ, REG_CONTROL, 0, 1);
    ring.expect_status(RING_WRITE, REG_INJECT_A, 16'h0085, 1);
    ring.expect_status(RING_READ, REG_ISSUED_LOW, 0, 1);
    ring.access(RING_READ, 0, REG_ID, 0, status, value, answered);
    if (status != 0 || value != 16'h4845)
      fail($sformatf("ID reads %h status %0d in core reset", value, status));
    ring.access(RING_WRITE, 3, REG_CONTROL, 16'h5A5A, status, value, answered);
    ring.write(REG_UCODE_DATA + 8'd5, 16'hC0DE);
    ring.read(REG_UCODE_DATA + 8'd5, value);
    if (value != 16'hC0DE)
      fail("UCODE_DATA5 lost a write during core reset");
    staged[5] = 16'hC0DE;
    wait_cycles(300);
    #0.61 rst_n = 1;
    wait_ring(2);

    bring_up(ucode_path);
    ring.read(REG_INJECT_A, value);
    if (value != 0)
      fail("a write to INJECT_A in core reset took effect");
    wait_cycles(4000);
    env.traffic.enabled = 0;
    wait_idle(20000, "drain before the short reset");

    // a reset of the minimum length, shorter than a ring cycle, with the turn held
    turn_at_reset();
    #0.2 rst_n = 0;
    wait_cycles(4);
    #0.3 rst_n = 1;
    relink("the short reset", cycle);
    turn_after_reset();

    // A reset while the ring node holds an access back for the last acknowledge to fall.
    hold_acknowledge();
    fork
      ring.expect_status(RING_READ, REG_CONFIG, 0, 1);
      begin
        wait_accepted();
        wait_ring(2);
        rst_n = 0;
        clock_held = 0;
      end
    join
    ring.core_clock_held = 0;
    wait_cycles(4);
    #0.3 rst_n = 1;
    env.xbar.credit_stop[0] = 1;
    relink("a reset under a held access", cycle);
    outbound_turn(0);

    // With test_mode high the pin reaches the logic without the synchronizer, so the links
    // fall at the first edge of the reset instead of the third.
    test_mode = 1;
    rst_n = 0;
    wait_cycles(2);
    if (env.xbar.link_up || env.memory.link_up)
      fail("links still up two edges into a reset with test_mode high");
    test_mode = 0;
    wait_cycles(2);
    #0.3 rst_n = 1;
    env.xbar.credit_stop[0] = 1;
    relink("a reset in test mode", cycle);
    outbound_turn(1);
  endtask

  // RUN: RING RESET ALONE
  // A ring reset that lands some ring edges into a read of a core register. The task returns
  // in the first ring cycle after the reset ends.
  task automatic ring_reset(bit [7:0] register, int edges);
    ring_busy = 1;
    fork
      begin
        bit [15:0] ignored;
        ring.read(register, ignored);
        ring_busy = 0;
      end
    join_none
    wait_ring(edges);
    #1.3 ring_rst_n = 0;
    wait_ring(6);
    while (ring_busy)
      @(posedge ring_clk);
    @(posedge ring_clk);
    #1 ring_rst_n = 1;
    @(posedge ring_clk);
  endtask

  // The reset lands at a different point of a core-register access each time, and the
  // next access starts in the first ring cycle after the reset ends.
  task automatic run_reset_ring();
    bit [1:0]  status;
    bit [15:0] value;
    bit        answered;
    fill_pool(0, 128, 6);
    env.traffic.target = 60;
    env.traffic.enabled = 1;
    ring.write(REG_INJECT_A, 16'h0025);
    ring.write(REG_UCODE_DATA, 16'h1234);
    staged[0] = 16'h1234;
    wait_cycles(1500);
    for (int attempt = 0; attempt < 4; attempt++) begin
      int answered_before;
      answered_before = env.reference.answered;
      ring_reset(REG_STATUS, 2 + 2 * attempt);
      env.reference.status_lost();
      if (attempt % 2 == 0) begin
        ring.read(REG_CONTROL, value);
        if (value != 1)
          fail($sformatf("CONTROL reads %h after a ring reset", value));
      end else begin
        ring.read(REG_ID, value);
        if (value != 16'h4845)
          fail($sformatf("ID reads %h after a ring reset", value));
      end
      ring.read(REG_INJECT_A, value);
      if (value != 16'h0025)
        fail($sformatf("INJECT_A reads %h after a ring reset", value));
      ring.read(REG_UCODE_DATA, value);
      if (value != 0)
        fail($sformatf("UCODE_DATA0 reads %h after a ring reset", value));
      staged = '{default: 0};
      wait_cycles(1500);
      if (env.reference.answered == answered_before)
        fail("core traffic stopped around a ring reset");
    end

    // registers that do not exist or cannot be written
    ring.expect_status(RING_READ, 8'h30, 0, 2);
    ring.expect_status(RING_READ, 8'hFF, 0, 2);
    ring.expect_status(RING_WRITE, REG_ID, 16'h1111, 2);
    ring.expect_status(RING_WRITE, REG_STATUS, 16'h1111, 2);
    ring.expect_status(RING_WRITE, REG_CONFIG, 16'h1111, 2);
    ring.expect_status(RING_WRITE, REG_ISSUED_LOW, 16'h1111, 2);
    ring.expect_status(RING_READ, REG_UCODE_COMMIT, 0, 2);

    // An access that arrives while the core still holds the acknowledge of the last one
    // waits in the ring node until it falls.
    hold_acknowledge();
    fork
      ring.access(RING_READ, 0, REG_CONFIG, 0, status, value, answered);
      begin
        wait_accepted();
        wait_ring(2);
        clock_held = 0;
      end
    join
    ring.core_clock_held = 0;
    if (!answered || status != 0 || value != 16'(contexts))
      fail($sformatf("CONFIG read behind a held acknowledge answered status %0d, value %h", status, value));
  endtask

  // RUN: ACKNOWLEDGEMENTS
  task automatic share(bit [39:0] address, int first, int last);
    for (int node = first; node <= last; node++)
      void'(env.request(node, address, MSG_GETS));
  endtask

  task automatic set_latency(int first, int last, int low, int high);
    for (int node = first; node <= last; node++) begin
      env.nodes[node].latency_low = low;
      env.nodes[node].latency_high = high;
    end
  endtask

  task automatic run_acks();
    bit [39:0] one;
    bit [39:0] three;
    bit [39:0] many_fast;
    bit [39:0] many_upgrade;
    bit [39:0] many_slow;
    one = line_address(1, 1);
    three = line_address(2, 1);
    many_fast = line_address(3, 1);
    many_upgrade = line_address(4, 1);
    many_slow = line_address(5, 1);

    // sharers, with a short memory latency to keep the set-up short
    env.memory.latency = 24;
    share(one, 5, 5);
    share(three, 10, 12);
    share(many_fast, 1, 63);
    share(many_upgrade, 0, 63);
    share(many_slow, 0, 62);
    wait_idle(40000, "sharers");
    env.memory.latency = 240;

    set_latency(0, 63, 2, 2);
    void'(env.request(9, one, MSG_GETX));
    void'(env.request(13, three, MSG_GETX));
    void'(env.request(0, many_fast, MSG_GETX));
    wait_idle(5000, "GETX with 1, 3 and 63 sharers");

    // the requester is a sharer; half the nodes answer at once
    set_latency(0, 63, 240, 240);
    for (int node = 0; node < 64; node += 2)
      set_latency(node, node, 2, 2);
    void'(env.request(7, many_upgrade, MSG_GETX));
    wait_idle(5000, "upgrade with 63 other sharers");

    // every answer after 240 cycles, so the acknowledgements arrive back to back
    set_latency(0, 63, 240, 240);
    void'(env.request(63, many_slow, MSG_GETX));
    wait_idle(5000, "GETX with 63 slow sharers");

    // acknowledgements spread over the handler's sends
    share(one, 20, 40);
    wait_idle(20000, "sharers again");
    set_latency(0, 63, 1, 12);
    void'(env.request(41, one, MSG_GETX));
    wait_idle(5000, "GETX with spread acknowledgements");

    // The crossbar holds the response channel from the memory read on, so the next
    // handler's INV or recall overtakes the data of the first.
    set_latency(0, 63, 20, 20);
    for (int index = 0; index < 4; index++) begin
      bit [39:0] line;
      int        waited;
      line = line_address(7 + index, 1);
      void'(env.request(1, line, index % 2 ? MSG_GETX : MSG_GETS));
      waited = 0;
      while (!env.memory.read_seen.exists(line) && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      env.xbar.hold_until[1] = cycle + 900;
      wait_out(index % 2 ? MSG_DATA_X : MSG_DATA_S, line);
      void'(env.request(2, line, index < 2 ? MSG_GETX : MSG_GETS));
      wait_idle(3000, "INV or recall ahead of the data");
    end
    sole_sharer_sweep();
    recalls_against_multicast();
    multicasts_in_turn();
    recall_in_turn();
    empty_multicasts();
  endtask

  // The upgrade of a sole sharer multicasts to nobody and waits for the count and its memory
  // read. The read latency is swept so that the data lands before, in and after the cycle in
  // which that wait commits. DATA_X then leaves a fixed time after the read while the data is
  // early, and one cycle later per cycle of latency beyond. Of the last two latencies before
  // the rise, one lands the data in the commit cycle, and a wake lost there would hang.
  task automatic sole_sharer_sweep();
    int answer[16];
    int flat;
    int rising;
    for (int latency = 1; latency <= 16; latency++) begin
      bit [39:0] line;
      line = line_address(13 + latency, 1);
      env.memory.latency = 24;
      void'(env.request(6, line, MSG_GETS));
      wait_idle(3000, "sole sharer");
      env.memory.latency = latency;
      void'(env.request(6, line, MSG_GETX));
      wait_idle(3000, "upgrade of a sole sharer");
      answer[latency - 1] = int'(env.seen_out[{MSG_DATA_X, line}] - env.memory.read_seen[line]);
    end
    env.memory.latency = 240;
    flat = 0;
    rising = 0;
    for (int index = 1; index < 16; index++) begin
      if (answer[index] == answer[index - 1] && rising == 0)
        flat++;
      else if (answer[index] == answer[index - 1] + 1)
        rising++;
      else
        fail($sformatf("DATA_X %0d cycles after a read of latency %0d, %0d after latency %0d", answer[index],
                       index + 1, answer[index - 1], index));
    end
    $display("acks: DATA_X of a sole sharer %0d cycles after its memory read up to latency %0d, then later",
             answer[0], flat + 1);
    if (flat < 1 || rising < 2)
      fail($sformatf("the latency sweep did not cross the wait's commit (%0d flat, %0d rising steps)", flat, rising));
  endtask

  // The crossbar drains the request channel once in eight cycles, while GETX chains on forty
  // lines held in M keep recalls waiting for room in the request queue. A GETX to a line with
  // four other sharers must still get its INVs out. From its memory read, its DIRWR and its
  // SEND each wait at most one turn of the 46 other contexts and four cycles (100 cycles).
  // The four queued recalls and the first INV each need a credit, one in 8 cycles, and may
  // each wait 2 cycles for the output register, with 4 more for the first credit's return
  // (54 cycles). The refused SEND comes back within one more turn (50 cycles), and its first
  // INV reaches the port within 6 cycles of being taken: 210 cycles in all.
  task automatic recalls_against_multicast();
    bit [39:0] line;
    line = line_address(12, 1);
    env.memory.latency = 24;
    share(line, 40, 43);
    wait_idle(3000, "sharers among the recalls");
    env.traffic.pool.delete();
    fill_pool(64, 40, 1);
    env.traffic.gets_per_mille = 0;
    env.traffic.putx_per_mille = 0;
    env.traffic.target = 90;
    set_latency(0, 63, 16, 24);
    env.xbar.request_period = 8;
    env.traffic.enabled = 1;
    wait_cycles(1500);
    env.memory.latency = 240;
    env.multicast_bound = 210;
    env.multicast_worst = 0;
    void'(env.request(44, line, MSG_GETX));
    wait_cycles(2500);
    env.traffic.enabled = 0;
    wait_idle(20000, "recall chains");
    if (!env.seen_out.exists({MSG_INV, line}))
      fail("the GETX among the recalls sent no INV");
    $display("acks: INVs among the recalls %0d cycles after their memory read (bound %0d)", env.multicast_worst,
             env.multicast_bound);
    env.multicast_bound = 0;
    env.xbar.request_period = 0;
  endtask

  // Multicasts in turn. The crossbar drains the request channel once in eight cycles while
  // GETX chains keep recalls coming. In each round five GETX to lines with 56 other sharers
  // read memory 160 cycles apart, more than the two retry intervals in which a multicast
  // first tries, so the multicasts are refused in the order of their reads. Each one starts
  // while the one before it still sends its 56 INVs over 448 cycles, so three wait at once.
  task automatic multicasts_in_turn();
    bit [39:0] lines[15];
    env.memory.latency = 24;
    foreach (lines[index]) begin
      lines[index] = line_address(110 + index, 2);
      share(lines[index], 0, 55);
    end
    wait_idle(40000, "sharers of the multicasts");
    env.traffic.pool.delete();
    fill_pool(64, 40, 1);
    env.traffic.gets_per_mille = 0;
    env.traffic.putx_per_mille = 0;
    env.traffic.target = 24;
    set_latency(0, 63, 16, 24);
    env.xbar.request_period = 8;
    env.turn_period = 8;
    env.traffic.enabled = 1;
    wait_cycles(1000);
    foreach (lines[index])
      env.turn_flits[lines[index]] = 56;
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 5; index++) begin
        bit [39:0] line;
        int        waited;
        line = lines[5 * round + index];
        void'(env.request(56 + index, line, MSG_GETX));
        waited = 0;
        while (!env.turn_read.exists(line)) begin
          @(negedge clk);
          waited++;
          if (waited > 2000)
            fail($sformatf("GETX of line %h read no memory", line));
        end
        wait_cycles(160);
      end
      wait_cycles(1500);
    end
    env.traffic.enabled = 0;
    wait_idle(20000, "multicasts in turn");
    foreach (lines[index])
      if (env.turn_sent[lines[index]] != 56)
        fail($sformatf("line %h: %0d INVs instead of 56", lines[index], env.turn_sent[lines[index]]));
    $display("acks: %0d multicasts in turn, first INVs at least %0d cycles inside their bound", env.turn_checked,
             env.turn_slack);
    env.turn_flits.delete();
    env.turn_read.delete();
    env.xbar.request_period = 0;
  endtask

  // A recall among multicasts. Eight GETX to lines with 56 other sharers read memory 160
  // cycles apart behind the slow request channel, so a turn is held from the second on. A GETS
  // to a line held in M comes after the third, and its RECALL_S is refused for the held turn.
  // It must leave within the bound over the multicasts that started before its request, and
  // the five that come after it must not go first.
  task automatic recall_in_turn();
    bit [39:0] lines[8];
    bit [39:0] owned;
    env.memory.latency = 24;
    owned = line_address(140, 2);
    foreach (lines[index]) begin
      lines[index] = line_address(130 + index, 2);
      share(lines[index], 0, 55);
    end
    void'(env.request(60, owned, MSG_GETX));
    wait_idle(40000, "sharers and owner of the recall in turn");
    set_latency(0, 63, 16, 24);
    env.xbar.request_period = 8;
    env.turn_period = 8;
    foreach (lines[index])
      env.turn_flits[lines[index]] = 56;
    env.turn_flits[owned] = 1;
    env.turn_on_request[owned] = 1;
    foreach (lines[index]) begin
      int waited;
      void'(env.request(56 + index % 4, lines[index], MSG_GETX));
      waited = 0;
      while (!env.turn_read.exists(lines[index])) begin
        @(negedge clk);
        waited++;
        if (waited > 2000)
          fail($sformatf("GETX of line %h read no memory", lines[index]));
      end
      wait_cycles(160);
      if (index == 2)
        void'(env.request(61, owned, MSG_GETS));
    end
    wait_idle(20000, "recall in turn");
    if (env.turn_sent[owned] != 1)
      fail("no RECALL_S among the multicasts");
    foreach (lines[index])
      if (env.turn_sent[lines[index]] != 56)
        fail($sformatf("line %h: %0d INVs instead of 56", lines[index], env.turn_sent[lines[index]]));
    $display("acks: RECALL_S among multicasts %0d cycles after its request (bound %0d)",
             env.seen_out[{MSG_RECALL_S, owned}] - env.turn_read[owned], env.turn_bound[owned]);
    env.turn_flits.delete();
    env.turn_on_request.delete();
    env.turn_read.delete();
    env.xbar.request_period = 0;
  endtask

  function automatic int heads_of(bit [3:0] kind);
    int count;
    count = 0;
    foreach (turn_heads[index])
      count += turn_heads[index][3:0] == kind;
    return count;
  endfunction

  task automatic wait_heads(int count, int limit);
    int waited;
    waited = 0;
    while (heads_of(MSG_INV) + heads_of(MSG_RECALL_S) < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Empty multicasts. The upgrade of a sole sharer multicasts INV to nobody, and its SEND is
  // accepted at once, whatever the port is doing. With the request credits held back it comes
  // first while another context's multicast has INVs left to send, and then while four recalls
  // fill the request queue. Once the credits are back, every INV and recall must leave with its
  // own line, node and context.
  task automatic empty_multicasts();
    bit [39:0]       sending;
    bit [39:0]       upgraded[2];
    bit [39:0]       owned[8];
    bit              invalidated[int];
    bit              recalled[int];
    bit [5:0]        sender;
    int              held;
    int              queued;
    longint unsigned upgrade_edge[2];
    sending = line_address(150, 3);
    upgraded[0] = line_address(151, 3);
    upgraded[1] = line_address(152, 3);
    env.memory.latency = 24;
    share(sending, 0, 7);
    share(upgraded[0], 20, 20);
    share(upgraded[1], 21, 21);
    foreach (owned[index]) begin
      owned[index] = line_address(160 + index, 3);
      void'(env.request(30 + index, owned[index], MSG_GETX));
    end
    wait_idle(6000, "sharers and owners of the empty multicasts");
    set_latency(0, 63, 20, 20);

    // multicast under way
    env.xbar.credit_stop[0] = 1;
    turn_watch = 1;
    void'(env.request(40, sending, MSG_GETX));
    wait_out(MSG_INV, sending);
    wait_cycles(100);
    held = 8 - heads_of(MSG_INV);
    if (held < 2)
      fail($sformatf("the multicast of line %h had %0d INVs left at the empty multicast", sending, held));
    void'(env.request(20, upgraded[0], MSG_GETX));
    wait_out(MSG_DATA_X, upgraded[0]);
    upgrade_edge[0] = env.seen_in[{MSG_GETX, upgraded[0]}];
    env.xbar.credit_stop[0] = 0;
    wait_heads(8, 500);
    foreach (turn_heads[index]) begin
      bit [63:0] head;
      head = turn_heads[index];
      if (head[3:0] != MSG_INV)
        continue;
      if (invalidated.size() == 0)
        sender = head[21:16];
      if (head[61:22] != sending || head[21:16] != sender || head[15:10] > 7 || invalidated.exists(head[15:10]))
        fail($sformatf("INV %0d of line %h from context %0d left for line %h from context %0d to node %0d",
                       invalidated.size(), sending, sender, head[61:22], head[21:16], head[15:10]));
      invalidated[head[15:10]] = 1;
    end
    if (invalidated.size() != 8)
      fail($sformatf("%0d of the 8 sharers of line %h got an INV", invalidated.size(), sending));
    wait_idle(3000, "multicast beside an empty multicast");
    turn_heads.delete();
    turn_edges.delete();

    // full request queue
    env.xbar.credit_stop[0] = 1;
    foreach (owned[index])
      void'(env.request(40 + index, owned[index], MSG_GETS));
    wait_cycles(300);
    queued = 8 - heads_of(MSG_RECALL_S);
    if (queued != 4)
      fail($sformatf("%0d recalls queued behind the held credits, expected 4", queued));
    void'(env.request(21, upgraded[1], MSG_GETX));
    wait_out(MSG_DATA_X, upgraded[1]);
    upgrade_edge[1] = env.seen_in[{MSG_GETX, upgraded[1]}];
    env.xbar.credit_stop[0] = 0;
    wait_heads(8, 500);
    foreach (turn_heads[index]) begin
      bit [63:0] head;
      int        owner;
      head = turn_heads[index];
      owner = int'(head[15:10]) - 30;
      if (head[3:0] == MSG_INV)
        fail($sformatf("INV for line %h from context %0d to node %0d with only recalls queued", head[61:22],
                       head[21:16], head[15:10]));
      if (head[3:0] != MSG_RECALL_S)
        continue;
      if (owner < 0 || owner > 7 || head[61:22] != owned[owner] || recalled.exists(owner))
        fail($sformatf("RECALL_S for line %h to node %0d", head[61:22], head[15:10]));
      recalled[owner] = 1;
    end
    if (recalled.size() != 8)
      fail($sformatf("%0d of the 8 owners got their RECALL_S", recalled.size()));
    wait_idle(3000, "recalls beside an empty multicast");
    turn_watch = 0;
    turn_heads.delete();
    turn_edges.delete();
    env.memory.latency = 240;
    set_latency(0, 63, 240, 240);
    $display("acks: empty multicasts at edges %0d and %0d, beside %0d held INVs and %0d queued recalls",
             upgrade_edge[0], upgrade_edge[1], held, queued);
  endtask

  // RUN: PUTX RACING RECALL_X
  task automatic run_putx_race();
    bit [39:0]       line;
    bit [39:0]       other;
    bit [39:0]       early;
    longint unsigned sent;
    int              waited;
    line = line_address(3, 1);
    other = line_address(4, 1);
    early = line_address(5, 1);
    void'(env.request(1, line, MSG_GETX));
    void'(env.request(2, other, MSG_GETX));
    void'(env.request(5, early, MSG_GETX));
    wait_idle(3000, "owners");

    // one holder recalls node 1 while every other context waits on the same line
    set_latency(3, 60, 20, 20);
    env.putx_on_recall[1] = 1;
    for (int node = 3; node < 56; node++)
      void'(env.request(node, line, node % 3 == 0 ? MSG_GETS : MSG_GETX));
    waited = 0;
    while (!env.seen_in.exists({MSG_PUTX, line}) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (!env.seen_in.exists({MSG_PUTX, line}))
      fail("node 1 never saw the recall");

    // an unlocked write-back then needs the kept context
    wait_cycles(20);
    void'(env.writeback(2, other));
    waited = 0;
    while (!env.seen_out.exists({MSG_WB_ACK, other}) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!env.seen_out.exists({MSG_WB_ACK, other}))
      fail("an unlocked PUTX waited for a context while every request context was busy");
    $display("putx_race: WB_ACK of the unlocked write-back %0d cycles after its PUTX",
             env.seen_out[{MSG_WB_ACK, other}] - env.seen_in[{MSG_PUTX, other}]);
    wait_idle(40000, "recall chain");

    // PUTX just before and just after the first request of a chain reaches the home
    for (int offset = 0; offset < 8; offset++) begin
      bit [39:0] target;
      target = line_address(10 + offset, 1);
      void'(env.request(5, target, MSG_GETX));
      wait_idle(3000, "owner");
      sent = cycle + 5;
      env.at(sent + offset, 1, 5, target, 0);
      for (int node = 6; node < 20; node++)
        env.at(sent + 3, 0, node, target, node % 2 ? MSG_GETS : MSG_GETX);
      wait_idle(20000, "early write-back");
    end

    // the new owner writes back as soon as DATA_X arrives, after a raced grant and a plain one
    for (int index = 0; index < 4; index++) begin
      bit [39:0] target;
      target = line_address(20 + index, 1);
      void'(env.request(30, target, MSG_GETX));
      wait_idle(3000, "owner");
      env.putx_on_recall[30] = index < 2;
      env.putx_on_data[31] = 1;
      void'(env.request(31, target, MSG_GETX));
      wait_idle(3000, "write-back after a grant");
      env.putx_on_recall[30] = 0;
      env.putx_on_data[32] = 1;
      void'(env.request(32, line_address(24 + index, 1), MSG_GETX));
      wait_idle(3000, "write-back after a miss");
    end
  endtask

  // RUN: EVICTIONS
  task automatic fill_set(int set, int shared_ways, int first_node);
    for (int way = 0; way < 8; way++)
      void'(env.request((first_node + way) % 64, line_address(set, way), way < shared_ways ? MSG_GETS : MSG_GETX));
  endtask

  task automatic run_evict();
    env.memory.latency = 24;
    fill_set(10, 4, 1);
    for (int way = 0; way < 4; way++)
      void'(env.request(20 + way, line_address(10, way), MSG_GETS));
    for (int set = 20; set < 26; set++)
      fill_set(set, 0, set);
    for (int way = 0; way < 7; way++)
      void'(env.request(30 + way, line_address(30, way), MSG_GETS));
    wait_idle(20000, "fill");
    env.memory.latency = 240;

    // misses into the full set, each meeting a request and a PUTX on its victim
    env.victim_watch = 1;
    env.victim_set = 10;
    for (int tag = 8; tag < 16; tag++) begin
      void'(env.request(40 + tag, line_address(10, tag), tag % 2 ? MSG_GETX : MSG_GETS));
      wait_idle(6000, "eviction");
    end
    if (env.victims < 8)
      fail($sformatf("only %0d evictions seen in the full set", env.victims));
    env.victim_watch = 0;

    // six evictions of M lines at once, more than the victim entries
    for (int set = 20; set < 26; set++)
      void'(env.request(set + 30, line_address(set, 8), MSG_GETS));
    wait_idle(8000, "six evictions");

    // two handlers and one free way, then every line of the set is written
    void'(env.request(50, line_address(30, 7), MSG_GETS));
    void'(env.request(51, line_address(30, 8), MSG_GETS));
    wait_idle(6000, "two handlers, one way");
    for (int tag = 0; tag < 9; tag++)
      void'(env.request(60, line_address(30, tag), MSG_GETX));
    wait_idle(12000, "write every line");

    // A miss waits while every line of its set is locked by a GETX; each new owner then
    // writes back at once, so the set changes under the evicting handler's read.
    for (int round = 0; round < 3; round++) begin
      int set;
      set = 50 + round;
      env.memory.latency = 24;
      for (int tag = 0; tag < 8; tag++)
        void'(env.request(1, line_address(set, tag), MSG_GETS));
      wait_idle(6000, "shared set");
      env.memory.latency = 240;
      for (int tag = 0; tag < 8; tag++) begin
        env.putx_on_data[10 + tag] = 1;
        void'(env.request(10 + tag, line_address(set, tag), MSG_GETX));
      end
      wait_cycles(20 + 40 * round);
      void'(env.request(30, line_address(set, 8), MSG_GETS));
      wait_idle(8000, "eviction against write-backs");
      for (int tag = 0; tag < 9; tag++)
        void'(env.request(40, line_address(set, tag), MSG_GETX));
      wait_idle(12000, "write every line");
    end
    requester_holds_victim();
  endtask

  // Node 5 shares every line of a full set and then misses in it twice, so each victim is a
  // line that the requester itself holds in S and its INV must reach node 5 too. Node 9 then
  // takes every line with GETX: a copy left behind is a sharer without INV for the reference
  // model. Node 5 must have lost exactly the two victims.
  task automatic requester_holds_victim();
    int kept;
    env.memory.latency = 24;
    for (int tag = 0; tag < 8; tag++) begin
      void'(env.request(5, line_address(60, tag), MSG_GETS));
      if (tag % 2)
        void'(env.request(6, line_address(60, tag), MSG_GETS));
    end
    wait_idle(6000, "sharers of the set");
    env.memory.latency = 240;
    void'(env.request(5, line_address(60, 8), MSG_GETS));
    wait_idle(6000, "eviction by a sharer of the victim");
    void'(env.request(5, line_address(60, 9), MSG_GETX));
    wait_idle(6000, "eviction by a sharer of the victim");
    kept = 0;
    for (int tag = 0; tag < 9; tag++)
      kept += env.line(line_address(60, tag)).state[5] == NODE_S;
    for (int tag = 0; tag < 10; tag++)
      void'(env.request(9, line_address(60, tag), MSG_GETX));
    wait_idle(12000, "write every line");
    if (kept != 7)
      fail($sformatf("node 5 kept %0d of its 9 shared lines over two evictions, expected 7", kept));
  endtask

  // RUN: PIPELINE
  task automatic check_pipeline(bit [63:0] heads[int]);
    bit [39:0] expected[$];
    message_t  by_node[int][$];
    foreach (env.raw_log[index]) begin
      if (env.raw_log[index].kind != MSG_INV)
        fail($sformatf("pipeline microcode sent %s", kind_name(env.raw_log[index].kind)));
      by_node[env.raw_log[index].destination].push_back(env.raw_log[index]);
    end
    foreach (heads[node]) begin
      if (!by_node.exists(node))
        fail($sformatf("no INV from the pipeline handler of node %0d", node));
      pipeline_expected(heads[node], by_node[node][0].context_id, expected);
      if (env.fault == "pipeline")
        expected[6] ^= 40'h1;
      if (by_node[node].size() != expected.size())
        fail($sformatf("node %0d got %0d INVs, expected %0d", node, by_node[node].size(), expected.size()));
      if (by_node[node][0].context_id >= 47)
        fail($sformatf("request of node %0d ran on context %0d", node, by_node[node][0].context_id));
      foreach (expected[index]) begin
        if (by_node[node][index].context_id != by_node[node][0].context_id)
          fail($sformatf("INVs of node %0d come from two contexts", node));
        if (by_node[node][index].address != expected[index])
          fail($sformatf("node %0d INV %0d carries %h, expected %h (request header %h)", node, index,
                         by_node[node][index].address, expected[index], heads[node]));
      end
    end
    env.raw_log.delete();
  endtask

  task automatic wait_messages(int count, int limit);
    int waited;
    waited = 0;
    while (env.raw_log.size() < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%0d of %0d messages from the test microcode after %0d cycles", env.raw_log.size(),
                       count, limit));
    end
  endtask

  // Twenty-four handlers of eight RECALL_S each, started back to back, take the pipeline in
  // turn. Each must send its first flit after at most one instruction of every other handler
  // plus the latency of an idle engine, for which 12 cycles leave room.
  task automatic check_turns(int handlers);
    bit first[int];
    int worst;
    worst = 0;
    foreach (turn_heads[index]) begin
      int        node;
      bit [39:0] address;
      int        waited;
      node = turn_heads[index][15:10];
      address = turn_heads[index][61:22];
      if (turn_heads[index][3:0] != MSG_RECALL_S || node < 1 || node > handlers ||
          address != line_address(60 + node, 62))
        fail($sformatf("turn microcode sent %s for line %h to node %0d", kind_name(turn_heads[index][3:0]),
                       address, node));
      if (!first.exists(node)) begin
        first[node] = 1;
        waited = int'(turn_edges[index] - env.seen_in[{MSG_GETS, address}]);
        if (waited > handlers + 12)
          fail($sformatf("the handler of node %0d sent its first flit %0d cycles after its request", node, waited));
        if (waited > worst)
          worst = waited;
      end
    end
    if (turn_heads.size() != 8 * handlers || first.size() != handlers)
      fail($sformatf("turn microcode sent %0d flits for %0d of %0d handlers", turn_heads.size(), first.size(),
                     handlers));
    $display("turns: every first flit within %0d cycles of its request", worst);
    turn_heads.delete();
    turn_edges.delete();
  endtask

  task automatic run_pipeline();
    bit [63:0] heads[int];
    bit [39:0] expected[$];
    message_t  request;
    request = env.make(MSG_GETS, 63, line_address(255, 900 + bring_ups), 0);
    heads[63] = header(request, 0);
    pipeline_expected(heads[63], 0, expected);
    wait_messages(expected.size(), 3000);
    wait_idle(3000, "first pipeline handler");
    check_pipeline(heads);

    for (int batch = 0; batch < 4; batch++) begin
      heads.delete();
      if (batch == 1)
        set_latency(0, 63, 2, 2);
      if (batch == 2)
        set_latency(0, 63, 1, 40);
      for (int node = 0; node < (batch == 3 ? 1 : 40); node++) begin
        bit [39:0] address;
        address = {env.rng.next() >> 40, 8'(batch * 40 + node + 1)};
        address[39:30] = 10'(batch * 40 + node + 1);
        request = env.make(node % 2 ? MSG_GETX : MSG_GETS, node, address, 0);
        heads[node] = header(request, 0);
        env.raw_request(node, address, request.kind);
      end
      wait_messages(heads.size() * expected.size(), 8000);
      wait_idle(6000, "pipeline batch");
      check_pipeline(heads);
    end

    // Line-buffer writes to four words between the memory read and the line's memory write
    // and DATA_S. The other bytes must keep the data read from memory.
    load_image("tests/cases/line_write.hex");
    heads.delete();
    for (int node = 0; node < 8; node++) begin
      bit [39:0] address;
      address = line_address(210 + node, 60);
      request = env.make(MSG_GETS, node, address, 0);
      heads[node] = header(request, 0);
      env.raw_request(node, address, MSG_GETS);
    end
    wait_messages(heads.size(), 3000);
    wait_idle(3000, "line writes");
    foreach (env.raw_log[index]) begin
      message_t   message;
      bit [511:0] expected_line;
      message = env.raw_log[index];
      if (message.kind != MSG_DATA_S || !heads.exists(message.destination))
        fail($sformatf("line-write microcode sent %s to node %0d", kind_name(message.kind), message.destination));
      expected_line = line_written(memory_pattern(message.address), heads[message.destination]);
      for (int word = 0; word < 8; word++)
        if (message.data[64*word +: 64] != expected_line[64*word +: 64])
          fail($sformatf("DATA_S of line %h carries word %0d %h, expected %h", message.address, word,
                         message.data[64*word +: 64], expected_line[64*word +: 64]));
      if (!env.memory.content.exists(message.address) || env.memory.content[message.address] != expected_line)
        fail($sformatf("memory write of line %h does not hold the written line", message.address));
      heads.delete(message.destination);
    end
    if (heads.size() != 0)
      fail($sformatf("%0d requests got no DATA_S from the line-write microcode", heads.size()));
    env.raw_log.delete();

    // One request per request context, each to its own set, so that the other handlers'
    // writes land between a handler's DIRRD and its claim: every claim must succeed. Each
    // handler adds RDS 4, which no reply has set, to the line address it sends.
    load_image("tests/cases/claim.hex");
    heads.delete();
    for (int node = 1; node < contexts; node++) begin
      heads[node] = 0;
      env.raw_request(node, line_address(121 + node, 61), MSG_GETX);
    end
    wait_messages(heads.size(), 8000);
    wait_idle(3000, "claims");
    foreach (env.raw_log[index]) begin
      message_t message;
      message = env.raw_log[index];
      if (!heads.exists(message.destination))
        fail($sformatf("claim microcode sent %s to node %0d", kind_name(message.kind), message.destination));
      if (message.kind == MSG_RECALL_S)
        fail($sformatf("the claim of node %0d failed with no other write to its set", message.destination));
      if (message.kind != MSG_WB_ACK || message.address != line_address(121 + message.destination, 61))
        fail($sformatf("claim microcode sent %s for line %h to node %0d, expected WB_ACK for line %h",
                       kind_name(message.kind), message.address, message.destination,
                       line_address(121 + message.destination, 61)));
      heads.delete(message.destination);
    end
    if (heads.size() != 0)
      fail($sformatf("%0d requests got no answer from the claim microcode", heads.size()));
    env.raw_log.delete();

    // handlers that take the pipeline in turn
    load_image("tests/cases/turns.hex");
    turn_watch = 1;
    for (int node = 1; node <= 24; node++)
      env.raw_request(node, line_address(60 + node, 62), MSG_GETS);
    wait_messages(24 * 8, 3000);
    wait_cycles(200);
    turn_watch = 0;
    check_turns(24);
    env.raw_log.delete();
  endtask

  // RUN: SAME LINE
  task automatic run_same_line();
    bit [39:0] line;

    // bursts to one line, back to back on the request channel
    for (int index = 0; index < 6; index++) begin
      line = line_address(70 + index, 1);
      if (index >= 3)
        void'(env.request(index, line, MSG_GETX));
      wait_idle(3000, "owner");
      for (int node = 10; node < 20; node++)
        void'(env.request(node + index, line, (node + index) % 3 ? MSG_GETS : MSG_GETX));
      wait_idle(12000, "burst");
    end

    // a request near the cycle in which the holder ends
    for (int offset = 0; offset < 24; offset++) begin
      int waited;
      line = line_address(100 + offset, 1);
      void'(env.request(1, line, MSG_GETS));
      waited = 0;
      while (!env.memory.read_seen.exists(line) && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      env.at(env.memory.read_seen[line] + 236 + offset, 0, 2, line, offset % 2 ? MSG_GETX : MSG_GETS);
      wait_idle(3000, "request at the holder's end");
    end

    // a request near the end of a write-back handler
    for (int offset = 0; offset < 16; offset++) begin
      longint unsigned base;
      line = line_address(130 + offset, 1);
      void'(env.request(3, line, MSG_GETX));
      wait_idle(3000, "owner");
      base = cycle + 4;
      env.at(base + 3, 1, 3, line, 0);
      env.at(base + offset, 0, 4, line, offset % 2 ? MSG_GETX : MSG_GETS);
      wait_idle(3000, "request at the write-back's end");
    end
  endtask

  // RUN: DIRECTORY ERRORS
  task automatic arm(bit [7:0] register, int bit_index);
    ring.write(register, 16'h80 | 16'(bit_index));
  endtask

  task automatic expect_disarmed(bit [7:0] register, int bit_index);
    bit [15:0] value;
    ring.read(register, value);
    if (value != 16'(bit_index))
      fail($sformatf("injection register %h reads %h after a directory write", register, value));
  endtask

  // sharer, then a corrupting write
  task automatic corrupt_entry(int set, int bit_index, bit owner_case);
    bit [39:0] line;
    line = line_address(set, 1);
    void'(env.request(1, line, MSG_GETS));
    wait_idle(3000, "sharer");
    arm(REG_INJECT_A, bit_index);
    void'(env.request(owner_case ? 1 : 2, line, owner_case ? MSG_GETX : MSG_GETS));
    wait_idle(3000, "write with an injected error");
    expect_disarmed(REG_INJECT_A, bit_index);
    env.reference.directory_written(8'(set), 1);
  endtask

  task automatic correct_entry(int set, int bit_index, bit owner_case);
    corrupt_entry(set, bit_index, owner_case);
    void'(env.request(3, line_address(set, 1), MSG_GETX));
    wait_idle(3000, "read of the corrupted entry");
    env.reference.directory_read(8'(set));
  endtask

  task automatic single_error(int set, int bit_index, bit owner_case);
    bit [15:0] value;
    correct_entry(set, bit_index, owner_case);
    void'(env.request(4, line_address(set, 1), MSG_GETS));
    wait_idle(3000, "second read");
    read_status(value, $sformatf("after a single-bit error in bit %0d", bit_index));
    if (value[3])
      fail($sformatf("a single-bit error in bit %0d parked a context", bit_index));
    ring.read(REG_ERROR, value);
    if (value != 0)
      fail($sformatf("ERROR reads %h after a single-bit error", value));
  endtask

  task automatic way_seven_error(int set, int bit_index);
    for (int tag = 10; tag < 17; tag++)
      void'(env.request(1, line_address(set, tag), MSG_GETS));
    wait_idle(6000, "first seven ways");
    single_error(set, bit_index, 0);
  endtask

  // two armed bits, then a read that parks
  task automatic park_reader(int set);
    bit [39:0] line;
    line = line_address(set, 1);
    void'(env.request(1, line, MSG_GETS));
    wait_idle(3000, "sharer");
    arm(REG_INJECT_A, 70);
    arm(REG_INJECT_B, 77);
    void'(env.request(2, line, MSG_GETS));
    wait_idle(3000, "write with two errors");
    expect_disarmed(REG_INJECT_A, 70);
    expect_disarmed(REG_INJECT_B, 77);
    env.reference.directory_written(8'(set), 2);
    void'(env.request(3, line, MSG_GETS));
    wait_cycles(1500);
    if (env.line(line).pending[3] == 0)
      fail("a request was answered from an uncorrectable directory entry");
    env.reference.park(line);
    env.reference.directory_read(8'(set));
  endtask

  task automatic run_ecc();
    bit [39:0] line;
    bit [39:0] neighbour;
    bit [15:0] value;

    // stored word: sharers 63:0, tag 95:64, state 97:96, owner 103:98, check 127:120
    single_error(20, 69, 0);
    single_error(21, 40, 0);
    single_error(22, 96, 0);
    single_error(23, 99, 1);
    single_error(24, 123, 0);
    single_error(25, 110, 0);

    // Way 7 of two sets holds the same entry, with a single error in check bit 126 in one
    // and in data bit 69 in the other, so that both values of that check bit are corrupted.
    way_seven_error(27, 126);
    way_seven_error(28, 69);

    // an error in another way of the set is found by the read of its neighbour
    line = line_address(26, 1);
    neighbour = line_address(26, 2);
    void'(env.request(1, line, MSG_GETS));
    void'(env.request(2, neighbour, MSG_GETS));
    wait_idle(3000, "two lines");
    arm(REG_INJECT_A, 5);
    void'(env.request(5, neighbour, MSG_GETS));
    wait_idle(3000, "neighbour write");
    expect_disarmed(REG_INJECT_A, 5);
    env.reference.directory_written(26, 1);
    void'(env.request(6, line, MSG_GETX));
    wait_idle(3000, "read of the set");
    env.reference.directory_read(26);
    void'(env.request(7, neighbour, MSG_GETX));
    wait_idle(3000, "read of the neighbour");

    // A read finds the corrupted entry while a miss claims the free way of the same set,
    // with the claim landing at different points of the correction.
    for (int offset = 0; offset < 30; offset += 2) begin
      longint unsigned base;
      int              set;
      set = 100 + offset / 2;
      line = line_address(set, 1);
      neighbour = line_address(set, 2);
      void'(env.request(1, line, MSG_GETS));
      wait_idle(3000, "sharer");
      arm(REG_INJECT_A, 69);
      void'(env.request(2, line, MSG_GETS));
      wait_idle(3000, "write with an injected error");
      env.reference.directory_written(8'(set), 1);
      base = cycle + 4;
      env.at(base, 0, 4, neighbour, MSG_GETS);
      env.at(base + offset, 0, 3, line, MSG_GETX);
      wait_idle(3000, "correction and claim");
      env.reference.directory_read(8'(set));
      void'(env.request(5, neighbour, MSG_GETX));
      void'(env.request(6, line, MSG_GETS));
      wait_idle(3000, "both lines after the race");
    end

    // two bits: the reading context parks with the line locked
    park_reader(30);
    read_status(value, "after an uncorrectable error");
    if (value[3] != 1)
      fail($sformatf("STATUS reads %h after an uncorrectable error", value));
    ring.read(REG_ERROR, value);
    if (value != 16'(30))
      fail($sformatf("ERROR reads %h, expected set 30 in way 0", value));
    ring.read(REG_ERROR_CONTEXT, value);
    if (value[15:6] != 0 || value[5:0] >= 47)
      fail($sformatf("ERROR_CONTEXT reads %h", value));

    // the rest of the engine keeps working
    fill_pool(40, 40, 4);
    env.traffic.target = 40;
    env.traffic.enabled = 1;
    wait_cycles(4000);
  endtask

  // RUN: CORRECTION REPORT
  // A correction swept over the edge at which the core samples a read of STATUS. clk stops
  // a number of edges after the reading GETX is offered and runs again once the ring node
  // has passed the read to the core, which then samples STATUS at a fixed edge. The
  // correction comes one edge earlier per step, and must be returned by exactly one of that
  // read and the next.
  task automatic correction_sweep();
    int returned_first;
    int returned_second;
    returned_first = 0;
    returned_second = 0;
    for (int stop = 2; stop < 10; stop++) begin
      int              set;
      bit [39:0]       line;
      bit [15:0]       value;
      longint unsigned offered;
      set = 100 + stop;
      line = line_address(set, 1);
      corrupt_entry(set, 69, 0);

      offered = cycle + 2;
      env.at(offered, 0, 3, line, MSG_GETX);
      while (cycle < offered + stop)
        @(negedge clk);
      clock_held = 1;
      ring.core_clock_held = 1;
      fork
        ring.read(REG_STATUS, value);
        begin
          wait_accepted();
          clock_held = 0;
        end
      join
      ring.core_clock_held = 0;

      env.reference.status_read_racing(8'(set), value, $sformatf("with clk stopped at edge %0d of the GETX", stop));
      if (value[4])
        returned_first++;
      else if (returned_first != 0)
        fail($sformatf("the correction came after the STATUS read with clk stopped at edge %0d, before it earlier",
                       stop));
      else
        returned_second++;
      read_status(value, $sformatf("after the correction with clk stopped at edge %0d of the GETX", stop));
      wait_idle(3000, "read of the corrupted entry");
    end
    $display("corrected: %0d corrections returned by the STATUS read that met them, %0d by the next one",
             returned_first, returned_second);
    if (returned_first == 0 || returned_second == 0)
      fail("the sweep did not cross the edge at which the core samples STATUS");
  endtask

  // A miss into a full set writes its victim's way to T with one bit armed, invalidates the
  // victim's sharer and then writes the same way again with the new line. A hit on another
  // line of the set is swept over that second write. A hit that reads the set before it
  // corrects the T entry, unless the write reaches the set at one of the two edges after the
  // read: the correction is then dropped and the read runs again on the clean rewritten
  // entry. A read that runs again costs the hit's handler at least three cycles.
  task automatic dropped_sweep();
    int shortest;
    int delay[12];
    bit reported[12];
    int written;
    int dropped;
    int clean;
    for (int step = 0; step < 12; step++) begin
      int              set;
      int              victim_tag;
      int              waited;
      bit [39:0]       hit_line;
      bit [15:0]       value;
      longint unsigned invalidated;
      set = 180 + step;
      env.memory.latency = 24;
      for (int tag = 0; tag < 8; tag++)
        void'(env.request(1, line_address(set, tag), MSG_GETS));
      wait_idle(6000, "full set");

      env.memory.latency = 240;
      arm(REG_INJECT_A, 69);
      void'(env.request(2, line_address(set, 8), MSG_GETS));
      victim_tag = -1;
      waited = 0;
      while (victim_tag < 0) begin
        @(negedge clk);
        waited++;
        if (waited > 3000)
          fail($sformatf("no INV from the eviction in set %0d", set));
        for (int tag = 0; tag < 8; tag++)
          if (env.seen_out.exists({MSG_INV, line_address(set, tag)}))
            victim_tag = tag;
      end
      env.reference.directory_written(8'(set), 1);

      // the rewrite follows the INV_ACK
      invalidated = env.seen_out[{MSG_INV, line_address(set, victim_tag)}];
      hit_line = line_address(set, (victim_tag + 1) % 8);
      env.at(invalidated + 250 + step, 0, 3, hit_line, MSG_GETS);
      wait_idle(3000, "eviction and hit");

      expect_disarmed(REG_INJECT_A, 69);
      env.reference.correction_unknown(8'(set));
      read_status(value, $sformatf("after a hit swept over a rewrite of its set at step %0d", step));
      reported[step] = value[4];
      delay[step] = int'(env.memory.read_seen[hit_line] - env.seen_in[{MSG_GETS, hit_line}]);
      if (step == 0 || delay[step] < shortest)
        shortest = delay[step];
    end

    written = 0;
    dropped = 0;
    clean = 0;
    for (int step = 0; step < 12; step++) begin
      if (reported[step] && delay[step] < shortest + 3)
        fail($sformatf("a correction was reported at step %0d, whose read did not run again", step));
      if (reported[step])
        written++;
      else if (delay[step] >= shortest + 3)
        dropped++;
      else
        clean++;
    end
    $display("corrected: a hit swept over a rewrite of its set wrote %0d corrections, dropped %0d and read %0d clean",
             written, dropped, clean);
    if (written == 0 || clean == 0)
      fail("the hits did not cross the rewrite of their set");
    if (dropped == 0)
      fail("no hit had its correction dropped without a report");
  endtask

  task automatic run_corrected();
    bit [15:0]       value;
    longint unsigned released;

    // two corrections, one report
    correct_entry(20, 69, 0);
    correct_entry(21, 123, 0);
    read_status(value, "after two corrections");
    read_status(value, "read again after two corrections");

    correction_sweep();
    dropped_sweep();

    // uncorrectable entry alone
    park_reader(30);
    read_status(value, "after an uncorrectable error");
    if (value[3] != 1)
      fail($sformatf("STATUS reads %h after an uncorrectable error", value));

    // ring reset in mid-traffic
    correct_entry(22, 96, 0);
    fill_pool(40, 40, 4);
    env.traffic.target = 40;
    env.traffic.enabled = 1;
    wait_cycles(2000);
    ring_reset(REG_CONTROL, 4);
    read_status(value, "in the first ring cycle after a ring reset");
    staged = '{default: 0};
    read_status(value, "read again after a ring reset");

    // core reset in mid-traffic
    env.traffic.enabled = 0;
    wait_idle(20000, "drain before the core reset");
    correct_entry(23, 40, 0);
    env.traffic.enabled = 1;
    wait_cycles(2000);
    #0.2 rst_n = 0;
    wait_cycles(8);
    #0.3 rst_n = 1;
    released = cycle;
    read_status(value, "in the first cycle after a core reset");
    relink("a core reset", released);
    wait_cycles(2000);
  endtask

  // RUN: MICROCODE RELOAD
  task automatic run_reload();
    int answered_before;
    fill_pool(0, 128, 6);
    env.traffic.target = 80;
    env.traffic.enabled = 1;
    wait_cycles(2000);
    answered_before = env.reference.answered;
    load_image(ucode_path);
    if (env.reference.answered - answered_before < 100)
      fail("traffic stalled while the microcode was rewritten");
    wait_cycles(2000);
    rewrite_with_turn();
  endtask

  // A rewrite with the turn held. With the request channel's credits held back, one multicast
  // has INVs left to send, a second is refused and holds the turn, and a recall is refused
  // behind it. The holder's SEND is then rewritten into a jump to a loop that spins for about
  // 2,000 cycles and then sends its INVs one at a time. Once the credits are back, the recall
  // must leave as soon as the first multicast has sent its last INV, not after the spin.
  task automatic rewrite_with_turn();
    bit [39:0]       sending;
    bit [39:0]       holding;
    bit [39:0]       owned;
    longint unsigned released;
    sending = line_address(220, 60);
    holding = line_address(220, 61);
    owned = line_address(220, 62);
    env.traffic.enabled = 0;
    wait_idle(20000, "drain before the rewrite");
    share(sending, 0, 19);
    share(holding, 20, 39);
    void'(env.request(50, owned, MSG_GETX));
    wait_idle(20000, "sharers before the rewrite");
    env.xbar.credit_stop[0] = 1;
    void'(env.request(60, sending, MSG_GETX));
    wait_cycles(300);
    void'(env.request(61, holding, MSG_GETX));
    void'(env.request(51, owned, MSG_GETS));
    wait_cycles(300);
    if (env.seen_out.exists({MSG_INV, holding}) || env.seen_out.exists({MSG_RECALL_S, owned}))
      fail("a request message overtook the multicast under way");

    // the loop first, then the jump into it
    load_image("tests/cases/invalidate_singly.hex");
    load_image("tests/cases/invalidate_singly_entry.hex");
    env.xbar.credit_stop[0] = 0;
    released = cycle;
    while (!env.seen_out.exists({MSG_RECALL_S, owned})) begin
      @(negedge clk);
      if (cycle > released + 300)
        fail("RECALL_S still held 300 cycles after a rewrite with the turn held");
    end
    wait_idle(20000, "INVs of the rewritten handler");
    if (env.seen_out[{MSG_INV, holding}] < env.seen_out[{MSG_RECALL_S, owned}])
      fail("the rewritten handler sent its INVs before the recall");
    $display("reload: RECALL_S %0d cycles after the credits came back, INVs of the rewritten handler %0d",
             env.seen_out[{MSG_RECALL_S, owned}] - released, env.seen_out[{MSG_INV, holding}] - released);
  endtask

  // RUN: RANDOM
  task automatic run_random();
    int sets;
    int tags;
    if (!$value$plusargs("sets=%d", sets))
      sets = 32;
    if (!$value$plusargs("tags=%d", tags))
      tags = 12;
    for (int node = 0; node < 64; node++) begin
      int low;
      low = env.rng.range(1, 300);
      set_latency(node, node, low, low + env.rng.range(0, 200));
    end
    fill_pool(0, sets, tags);
    fill_pool(32, 64, 3);
    for (int index = 0; index < 4; index++)
      env.traffic.hot.push_back(line_address(200 + index, 0));
    env.traffic.hot_per_mille = 150;
    env.traffic.target = 64;
    if (!$value$plusargs("putx=%d", env.traffic.putx_per_mille))
      env.traffic.putx_per_mille = 60;
    env.traffic.min_hold = 20;
    env.traffic.drop_per_mille = 40;
    env.traffic.junk_per_mille = 8;
    env.xbar.stall_per_mille = 150;
    env.xbar.drought_per_10k = 4;
    env.xbar.gap_per_mille = 100;
    env.memory.stall_per_mille = 150;
    env.traffic.enabled = 1;
    wait_cycles(25000);
  endtask

  // MAIN
  initial begin
    longint unsigned limit_ns;
    bit [63:0]       salt;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ucode=%s", ucode_path))
      ucode_path = "ucode/handlers.hex";
    salt = 0;
    foreach (test_name[index])
      salt = salt * 31 + test_name[index];
    env = new(seed ^ (salt << 16));
    if (!$value$plusargs("fault=%s", env.fault))
      env.fault = "";
    env.trace = $test$plusargs("trace");
    env.memory.corrupt_next = env.fault == "memory_read";

    // watchdog
    limit_ns = 400_000;
    fork
      begin
        #(limit_ns * 1ns);
        fail($sformatf("watchdog: run %s still going after %0d ns", test_name, limit_ns));
      end
    join_none

    // power-on reset of both domains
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
    if (test_name == "pipeline") begin
      env.raw = 1;
      env.reference.enabled = 0;
      bring_up("tests/cases/pipeline.hex");
    end else begin
      bring_up(ucode_path);
    end

    case (test_name)
      "workload":   run_workload();
      "latency":    run_latency();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "acks":       run_acks();
      "putx_race":  run_putx_race();
      "evict":      run_evict();
      "pipeline":   run_pipeline();
      "same_line":  run_same_line();
      "ecc": begin
        run_corrected();
        env.traffic.enabled = 0;
        wait_idle(40000, "drain after the correction report");
        run_ecc();
      end
      "reload":     run_reload();
      "random":     run_random();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
