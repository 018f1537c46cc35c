--- a/tb/he_ref_model.sv
+++ b/tb/he_ref_model.sv
@@ -169,6 +169,9 @@
     int unsigned outstanding;          // requests not yet answered
     bit          pending_set[bit [45:0]];
     bit          writeback_set[bit [45:0]];
+    int unsigned faulty[bit [7:0]];    // bits inverted in the corrupted word of a set
+    bit          corrected;            // STATUS.corrected as the next read must return it
+    bit          corrected_known = 1;  // low while an abandoned read may have cleared it
 
     function he_line line(bit [39:0] address, bit [511:0] memory_value);
       if (!lines.exists(address))
@@ -431,6 +434,69 @@
       end
     endfunction
 
+    // DIRECTORY ERRORS
+    // The bench tells the model which write took the armed bits and which read came next.
+    function void directory_written(bit [7:0] set, int unsigned inverted);
+      faulty[set] = inverted;
+    endfunction
+
+    function void directory_read(bit [7:0] set);
+      if (!faulty.exists(set) || faulty[set] != 1)
+        return;
+      faulty.delete(set);
+      corrected = 1;
+      corrected_known = 1;
+    endfunction
+
+    // A write to the set may drop the correction of this read, so that only the bench can
+    // tell from the timing whether it was written.
+    function void correction_unknown(bit [7:0] set);
+      faulty.delete(set);
+      if (!corrected)
+        corrected_known = 0;
+    endfunction
+
+    // STATUS READS
+    function void status_read(bit [15:0] value, string what);
+      if (value[15:5] != 0)
+        fail($sformatf("STATUS reads %h %s, bits 15:5 are not zero", value, what));
+      if (corrected_known && value[4] != corrected)
+        fail($sformatf("STATUS reads %h %s, corrected should be %0d", value, what, corrected));
+      corrected = 0;
+      corrected_known = 1;
+    endfunction
+
+    // The correction of the set is written close to the edge at which the read samples
+    // STATUS. Written before it, it is returned now. Written at that edge or later, it is
+    // kept for the next read, since set wins over clear.
+    function void status_read_racing(bit [7:0] set, bit [15:0] value, string what);
+      if (value[15:5] != 0)
+        fail($sformatf("STATUS reads %h %s, bits 15:5 are not zero", value, what));
+      if (corrected_known && corrected && !value[4])
+        fail($sformatf("STATUS reads %h %s, corrected should be 1", value, what));
+      faulty.delete(set);
+      if (!value[4]) begin
+        corrected = 1;
+        corrected_known = 1;
+      end else if (corrected || !corrected_known) begin
+        corrected_known = 0;
+      end else begin
+        corrected = 0;
+      end
+    endfunction
+
+    // A ring reset abandoned a read of STATUS, whose core side may have cleared the bit.
+    function void status_lost();
+      if (corrected)
+        corrected_known = 0;
+    endfunction
+
+    function void core_reset();
+      faulty.delete();
+      corrected = 0;
+      corrected_known = 1;
+    endfunction
+
     // A core reset ends the session: nodes drop every copy and memory is the truth.
     function void restart(ref bit [511:0] memory[bit [39:0]]);
       foreach (lines[address]) begin
--- a/tb/he_tb_pkg.sv
+++ b/tb/he_tb_pkg.sv
@@ -1056,6 +1056,8 @@
       else
         reset_edges = 0;
       core_in_reset = reset_edges >= 4;
+      if (core_in_reset)
+        reference.core_reset();
 
       // Registers start at any value, so no output is judged before the first reset has
       // passed the synchronizer and reached the logic.
--- a/tb/home_engine_tb.sv
+++ b/tb/home_engine_tb.sv
@@ -286,6 +286,11 @@
       fail($sformatf("CONTROL read with clk stepped answered status %0d, value %h", status, value));
   endtask
 
+  task automatic read_status(output bit [15:0] value, input string what);
+    ring.read(REG_STATUS, value);
+    env.reference.status_read(value, what);
+  endtask
+
   task automatic read32(input bit [7:0] low, output bit [31:0] value);
     bit [15:0] half;
     ring.read(low, half);
@@ -368,7 +373,7 @@
     contexts = value[5:0];
     if (contexts != 48)
       fail($sformatf("CONFIG reads %0d contexts", contexts));
-    ring.read(REG_STATUS, value);
+    read_status(value, "before CONTROL.enable");
     if (value[3:1] != 0)
       fail($sformatf("STATUS %h before CONTROL.enable", value));
     answered_at_bring_up = env.reference.answered;
@@ -396,7 +401,7 @@
       fail("the first request was not offered in the cycle after the first credit");
     if (env.xbar.first_credit_edge != env.xbar.up_edge + 1)
       fail("the first credit did not come in the cycle after xbar_link_up rose");
-    ring.read(REG_STATUS, value);
+    read_status(value, "with both links up");
     if (value[3:0] != 4'b0111)
       fail($sformatf("STATUS reads %h with both links up", value));
   endtask
@@ -422,7 +427,7 @@
         fail($sformatf("HANDLERS reads %0d, expected %0d to %0d", handlers, low, high));
     end
     if (test_name != "ecc") begin
-      ring.read(REG_STATUS, value);
+      read_status(value, "at the end of the run");
       if (value[3])
         fail("STATUS shows a parked context");
     end
@@ -636,10 +641,8 @@
   // RUN: CORE RESET ALONE
   // Links after a reset that kept the microcode: CONTROL.enable and both link-clear inputs
   // are set at once, and the links must still wait for the directory.
-  task automatic relink(string what);
-    longint unsigned released;
-    bit [15:0]       value;
-    released = cycle;
+  task automatic relink(string what, longint unsigned released);
+    bit [15:0] value;
     while (env.xbar.link_up || env.memory.link_up)
       @(negedge clk);
     env.xbar.clear = 1;
@@ -649,7 +652,7 @@
       @(negedge clk);
     if (!env.xbar.link_up || env.xbar.up_edge < released + 256)
       fail($sformatf("xbar_link_up rose %0d cycles after %s", env.xbar.up_edge - released, what));
-    ring.read(REG_STATUS, value);
+    read_status(value, $sformatf("after %s", what));
     if (value[2:0] != 3'b111)
       fail($sformatf("STATUS reads %h after %s", value, what));
     answered_at_bring_up = env.reference.answered;
@@ -790,7 +793,7 @@
     #0.2 rst_n = 0;
     wait_cycles(4);
     #0.3 rst_n = 1;
-    relink("the short reset");
+    relink("the short reset", cycle);
     turn_after_reset();
 
     // A reset while the ring node holds an access back for the last acknowledge to fall.
@@ -808,7 +811,7 @@
     wait_cycles(4);
     #0.3 rst_n = 1;
     env.xbar.credit_stop[0] = 1;
-    relink("a reset under a held access");
+    relink("a reset under a held access", cycle);
     outbound_turn(0);
 
     // With test_mode high the pin reaches the logic without the synchronizer, so the links
@@ -822,11 +825,32 @@
     wait_cycles(2);
     #0.3 rst_n = 1;
     env.xbar.credit_stop[0] = 1;
-    relink("a reset in test mode");
+    relink("a reset in test mode", cycle);
     outbound_turn(1);
   endtask
 
   // RUN: RING RESET ALONE
+  // A ring reset that lands some ring edges into a read of a core register. The task returns
+  // in the first ring cycle after the reset ends.
+  task automatic ring_reset(bit [7:0] register, int edges);
+    ring_busy = 1;
+    fork
+      begin
+        bit [15:0] ignored;
+        ring.read(register, ignored);
+        ring_busy = 0;
+      end
+    join_none
+    wait_ring(edges);
+    #1.3 ring_rst_n = 0;
+    wait_ring(6);
+    while (ring_busy)
+      @(posedge ring_clk);
+    @(posedge ring_clk);
+    #1 ring_rst_n = 1;
+    @(posedge ring_clk);
+  endtask
+
   // The reset lands at a different point of a core-register access each time, and the
   // next access starts in the first ring cycle after the reset ends.
   task automatic run_reset_ring();
@@ -843,22 +867,8 @@
     for (int attempt = 0; attempt < 4; attempt++) begin
       int answered_before;
       answered_before = env.reference.answered;
-      ring_busy = 1;
-      fork
-        begin
-          bit [15:0] ignored;
-          ring.read(REG_STATUS, ignored);
-          ring_busy = 0;
-        end
-      join_none
-      wait_ring(2 + 2 * attempt);
-      #1.3 ring_rst_n = 0;
-      wait_ring(6);
-      while (ring_busy)
-        @(posedge ring_clk);
-      @(posedge ring_clk);
-      #1 ring_rst_n = 1;
-      @(posedge ring_clk);
+      ring_reset(REG_STATUS, 2 + 2 * attempt);
+      env.reference.status_lost();
       if (attempt % 2 == 0) begin
         ring.read(REG_CONTROL, value);
         if (value != 1)
@@ -1568,9 +1578,9 @@
       fail($sformatf("injection register %h reads %h after a directory write", register, value));
   endtask
 
-  task automatic single_error(int set, int bit_index, bit owner_case);
+  // sharer, then a corrupting write
+  task automatic corrupt_entry(int set, int bit_index, bit owner_case);
     bit [39:0] line;
-    bit [15:0] value;
     line = line_address(set, 1);
     void'(env.request(1, line, MSG_GETS));
     wait_idle(3000, "sharer");
@@ -1578,11 +1588,22 @@
     void'(env.request(owner_case ? 1 : 2, line, owner_case ? MSG_GETX : MSG_GETS));
     wait_idle(3000, "write with an injected error");
     expect_disarmed(REG_INJECT_A, bit_index);
-    void'(env.request(3, line, MSG_GETX));
+    env.reference.directory_written(8'(set), 1);
+  endtask
+
+  task automatic correct_entry(int set, int bit_index, bit owner_case);
+    corrupt_entry(set, bit_index, owner_case);
+    void'(env.request(3, line_address(set, 1), MSG_GETX));
     wait_idle(3000, "read of the corrupted entry");
-    void'(env.request(4, line, MSG_GETS));
+    env.reference.directory_read(8'(set));
+  endtask
+
+  task automatic single_error(int set, int bit_index, bit owner_case);
+    bit [15:0] value;
+    correct_entry(set, bit_index, owner_case);
+    void'(env.request(4, line_address(set, 1), MSG_GETS));
     wait_idle(3000, "second read");
-    ring.read(REG_STATUS, value);
+    read_status(value, $sformatf("after a single-bit error in bit %0d", bit_index));
     if (value[3])
       fail($sformatf("a single-bit error in bit %0d parked a context", bit_index));
     ring.read(REG_ERROR, value);
@@ -1597,6 +1618,27 @@
     single_error(set, bit_index, 0);
   endtask
 
+  // two armed bits, then a read that parks
+  task automatic park_reader(int set);
+    bit [39:0] line;
+    line = line_address(set, 1);
+    void'(env.request(1, line, MSG_GETS));
+    wait_idle(3000, "sharer");
+    arm(REG_INJECT_A, 70);
+    arm(REG_INJECT_B, 77);
+    void'(env.request(2, line, MSG_GETS));
+    wait_idle(3000, "write with two errors");
+    expect_disarmed(REG_INJECT_A, 70);
+    expect_disarmed(REG_INJECT_B, 77);
+    env.reference.directory_written(8'(set), 2);
+    void'(env.request(3, line, MSG_GETS));
+    wait_cycles(1500);
+    if (env.line(line).pending[3] == 0)
+      fail("a request was answered from an uncorrectable directory entry");
+    env.reference.park(line);
+    env.reference.directory_read(8'(set));
+  endtask
+
   task automatic run_ecc();
     bit [39:0] line;
     bit [39:0] neighbour;
@@ -1625,8 +1667,10 @@
     void'(env.request(5, neighbour, MSG_GETS));
     wait_idle(3000, "neighbour write");
     expect_disarmed(REG_INJECT_A, 5);
+    env.reference.directory_written(26, 1);
     void'(env.request(6, line, MSG_GETX));
     wait_idle(3000, "read of the set");
+    env.reference.directory_read(26);
     void'(env.request(7, neighbour, MSG_GETX));
     wait_idle(3000, "read of the neighbour");
 
@@ -1643,31 +1687,20 @@
       arm(REG_INJECT_A, 69);
       void'(env.request(2, line, MSG_GETS));
       wait_idle(3000, "write with an injected error");
+      env.reference.directory_written(8'(set), 1);
       base = cycle + 4;
       env.at(base, 0, 4, neighbour, MSG_GETS);
       env.at(base + offset, 0, 3, line, MSG_GETX);
       wait_idle(3000, "correction and claim");
+      env.reference.directory_read(8'(set));
       void'(env.request(5, neighbour, MSG_GETX));
       void'(env.request(6, line, MSG_GETS));
       wait_idle(3000, "both lines after the race");
     end
 
     // two bits: the reading context parks with the line locked
-    line = line_address(30, 1);
-    void'(env.request(1, line, MSG_GETS));
-    wait_idle(3000, "sharer");
-    arm(REG_INJECT_A, 70);
-    arm(REG_INJECT_B, 77);
-    void'(env.request(2, line, MSG_GETS));
-    wait_idle(3000, "write with two errors");
-    expect_disarmed(REG_INJECT_A, 70);
-    expect_disarmed(REG_INJECT_B, 77);
-    void'(env.request(3, line, MSG_GETS));
-    wait_cycles(1500);
-    if (env.line(line).pending[3] == 0)
-      fail("a request was answered from an uncorrectable directory entry");
-    env.reference.park(line);
-    ring.read(REG_STATUS, value);
+    park_reader(30);
+    read_status(value, "after an uncorrectable error");
     if (value[3] != 1)
       fail($sformatf("STATUS reads %h after an uncorrectable error", value));
     ring.read(REG_ERROR, value);
@@ -1684,6 +1717,181 @@
     wait_cycles(4000);
   endtask
 
+  // RUN: CORRECTION REPORT
+  // A correction swept over the edge at which the core samples a read of STATUS. clk stops
+  // a number of edges after the reading GETX is offered and runs again once the ring node
+  // has passed the read to the core, which then samples STATUS at a fixed edge. The
+  // correction comes one edge earlier per step, and must be returned by exactly one of that
+  // read and the next.
+  task automatic correction_sweep();
+    int returned_first;
+    int returned_second;
+    returned_first = 0;
+    returned_second = 0;
+    for (int stop = 2; stop < 10; stop++) begin
+      int              set;
+      bit [39:0]       line;
+      bit [15:0]       value;
+      longint unsigned offered;
+      set = 100 + stop;
+      line = line_address(set, 1);
+      corrupt_entry(set, 69, 0);
+
+      offered = cycle + 2;
+      env.at(offered, 0, 3, line, MSG_GETX);
+      while (cycle < offered + stop)
+        @(negedge clk);
+      clock_held = 1;
+      ring.core_clock_held = 1;
+      fork
+        ring.read(REG_STATUS, value);
+        begin
+          wait_accepted();
+          clock_held = 0;
+        end
+      join
+      ring.core_clock_held = 0;
+
+      env.reference.status_read_racing(8'(set), value, $sformatf("with clk stopped at edge %0d of the GETX", stop));
+      if (value[4])
+        returned_first++;
+      else if (returned_first != 0)
+        fail($sformatf("the correction came after the STATUS read with clk stopped at edge %0d, before it earlier",
+                       stop));
+      else
+        returned_second++;
+      read_status(value, $sformatf("after the correction with clk stopped at edge %0d of the GETX", stop));
+      wait_idle(3000, "read of the corrupted entry");
+    end
+    $display("corrected: %0d corrections returned by the STATUS read that met them, %0d by the next one",
+             returned_first, returned_second);
+    if (returned_first == 0 || returned_second == 0)
+      fail("the sweep did not cross the edge at which the core samples STATUS");
+  endtask
+
+  // A miss into a full set writes its victim's way to T with one bit armed, invalidates the
+  // victim's sharer and then writes the same way again with the new line. A hit on another
+  // line of the set is swept over that second write. A hit that reads the set before it
+  // corrects the T entry, unless the write reaches the set at one of the two edges after the
+  // read: the correction is then dropped and the read runs again on the clean rewritten
+  // entry. A read that runs again costs the hit's handler at least three cycles.
+  task automatic dropped_sweep();
+    int shortest;
+    int delay[12];
+    bit reported[12];
+    int written;
+    int dropped;
+    int clean;
+    for (int step = 0; step < 12; step++) begin
+      int              set;
+      int              victim_tag;
+      int              waited;
+      bit [39:0]       hit_line;
+      bit [15:0]       value;
+      longint unsigned invalidated;
+      set = 180 + step;
+      env.memory.latency = 24;
+      for (int tag = 0; tag < 8; tag++)
+        void'(env.request(1, line_address(set, tag), MSG_GETS));
+      wait_idle(6000, "full set");
+
+      env.memory.latency = 240;
+      arm(REG_INJECT_A, 69);
+      void'(env.request(2, line_address(set, 8), MSG_GETS));
+      victim_tag = -1;
+      waited = 0;
+      while (victim_tag < 0) begin
+        @(negedge clk);
+        waited++;
+        if (waited > 3000)
+          fail($sformatf("no INV from the eviction in set %0d", set));
+        for (int tag = 0; tag < 8; tag++)
+          if (env.seen_out.exists({MSG_INV, line_address(set, tag)}))
+            victim_tag = tag;
+      end
+      env.reference.directory_written(8'(set), 1);
+
+      // the rewrite follows the INV_ACK
+      invalidated = env.seen_out[{MSG_INV, line_address(set, victim_tag)}];
+      hit_line = line_address(set, (victim_tag + 1) % 8);
+      env.at(invalidated + 250 + step, 0, 3, hit_line, MSG_GETS);
+      wait_idle(3000, "eviction and hit");
+
+      expect_disarmed(REG_INJECT_A, 69);
+      env.reference.correction_unknown(8'(set));
+      read_status(value, $sformatf("after a hit swept over a rewrite of its set at step %0d", step));
+      reported[step] = value[4];
+      delay[step] = int'(env.memory.read_seen[hit_line] - env.seen_in[{MSG_GETS, hit_line}]);
+      if (step == 0 || delay[step] < shortest)
+        shortest = delay[step];
+    end
+
+    written = 0;
+    dropped = 0;
+    clean = 0;
+    for (int step = 0; step < 12; step++) begin
+      if (reported[step] && delay[step] < shortest + 3)
+        fail($sformatf("a correction was reported at step %0d, whose read did not run again", step));
+      if (reported[step])
+        written++;
+      else if (delay[step] >= shortest + 3)
+        dropped++;
+      else
+        clean++;
+    end
+    $display("corrected: a hit swept over a rewrite of its set wrote %0d corrections, dropped %0d and read %0d clean",
+             written, dropped, clean);
+    if (written == 0 || clean == 0)
+      fail("the hits did not cross the rewrite of their set");
+    if (dropped == 0)
+      fail("no hit had its correction dropped without a report");
+  endtask
+
+  task automatic run_corrected();
+    bit [15:0]       value;
+    longint unsigned released;
+
+    // two corrections, one report
+    correct_entry(20, 69, 0);
+    correct_entry(21, 123, 0);
+    read_status(value, "after two corrections");
+    read_status(value, "read again after two corrections");
+
+    correction_sweep();
+    dropped_sweep();
+
+    // uncorrectable entry alone
+    park_reader(30);
+    read_status(value, "after an uncorrectable error");
+    if (value[3] != 1)
+      fail($sformatf("STATUS reads %h after an uncorrectable error", value));
+
+    // ring reset in mid-traffic
+    correct_entry(22, 96, 0);
+    fill_pool(40, 40, 4);
+    env.traffic.target = 40;
+    env.traffic.enabled = 1;
+    wait_cycles(2000);
+    ring_reset(REG_CONTROL, 4);
+    read_status(value, "in the first ring cycle after a ring reset");
+    staged = '{default: 0};
+    read_status(value, "read again after a ring reset");
+
+    // core reset in mid-traffic
+    env.traffic.enabled = 0;
+    wait_idle(20000, "drain before the core reset");
+    correct_entry(23, 40, 0);
+    env.traffic.enabled = 1;
+    wait_cycles(2000);
+    #0.2 rst_n = 0;
+    wait_cycles(8);
+    #0.3 rst_n = 1;
+    released = cycle;
+    read_status(value, "in the first cycle after a core reset");
+    relink("a core reset", released);
+    wait_cycles(2000);
+  endtask
+
   // RUN: MICROCODE RELOAD
   task automatic run_reload();
     int answered_before;
@@ -1834,7 +2042,12 @@
       "evict":      run_evict();
       "pipeline":   run_pipeline();
       "same_line":  run_same_line();
-      "ecc":        run_ecc();
+      "ecc": begin
+        run_corrected();
+        env.traffic.enabled = 0;
+        wait_idle(40000, "drain after the correction report");
+        run_ecc();
+      end
       "reload":     run_reload();
       "random":     run_random();
       default:      fail($sformatf("no run named %s", test_name));
