--- a/tb/home_engine_tb.sv
+++ b/tb/home_engine_tb.sv
@@ -997,6 +997,7 @@
     recalls_against_multicast();
     multicasts_in_turn();
     recall_in_turn();
+    empty_multicasts();
   endtask
 
   // The upgrade of a sole sharer multicasts to nobody and waits for the count and its memory
@@ -1180,6 +1181,123 @@
     env.xbar.request_period = 0;
   endtask
 
+  function automatic int heads_of(bit [3:0] kind);
+    int count;
+    count = 0;
+    foreach (turn_heads[index])
+      count += turn_heads[index][3:0] == kind;
+    return count;
+  endfunction
+
+  task automatic wait_heads(int count, int limit);
+    int waited;
+    waited = 0;
+    while (heads_of(MSG_INV) + heads_of(MSG_RECALL_S) < count && waited < limit) begin
+      @(negedge clk);
+      waited++;
+    end
+  endtask
+
+  // Empty multicasts. The upgrade of a sole sharer multicasts INV to nobody, and its SEND is
+  // accepted at once, whatever the port is doing. With the request credits held back it comes
+  // first while another context's multicast has INVs left to send, and then while four recalls
+  // fill the request queue. Once the credits are back, every INV and recall must leave with its
+  // own line, node and context.
+  task automatic empty_multicasts();
+    bit [39:0]       sending;
+    bit [39:0]       upgraded[2];
+    bit [39:0]       owned[8];
+    bit              invalidated[int];
+    bit              recalled[int];
+    bit [5:0]        sender;
+    int              held;
+    int              queued;
+    longint unsigned upgrade_edge[2];
+    sending = line_address(150, 3);
+    upgraded[0] = line_address(151, 3);
+    upgraded[1] = line_address(152, 3);
+    env.memory.latency = 24;
+    share(sending, 0, 7);
+    share(upgraded[0], 20, 20);
+    share(upgraded[1], 21, 21);
+    foreach (owned[index]) begin
+      owned[index] = line_address(160 + index, 3);
+      void'(env.request(30 + index, owned[index], MSG_GETX));
+    end
+    wait_idle(6000, "sharers and owners of the empty multicasts");
+    set_latency(0, 63, 20, 20);
+
+    // multicast under way
+    env.xbar.credit_stop[0] = 1;
+    turn_watch = 1;
+    void'(env.request(40, sending, MSG_GETX));
+    wait_out(MSG_INV, sending);
+    wait_cycles(100);
+    held = 8 - heads_of(MSG_INV);
+    if (held < 2)
+      fail($sformatf("the multicast of line %h had %0d INVs left at the empty multicast", sending, held));
+    void'(env.request(20, upgraded[0], MSG_GETX));
+    wait_out(MSG_DATA_X, upgraded[0]);
+    upgrade_edge[0] = env.seen_in[{MSG_GETX, upgraded[0]}];
+    env.xbar.credit_stop[0] = 0;
+    wait_heads(8, 500);
+    foreach (turn_heads[index]) begin
+      bit [63:0] head;
+      head = turn_heads[index];
+      if (head[3:0] != MSG_INV)
+        continue;
+      if (invalidated.size() == 0)
+        sender = head[21:16];
+      if (head[61:22] != sending || head[21:16] != sender || head[15:10] > 7 || invalidated.exists(head[15:10]))
+        fail($sformatf("INV %0d of line %h from context %0d left for line %h from context %0d to node %0d",
+                       invalidated.size(), sending, sender, head[61:22], head[21:16], head[15:10]));
+      invalidated[head[15:10]] = 1;
+    end
+    if (invalidated.size() != 8)
+      fail($sformatf("%0d of the 8 sharers of line %h got an INV", invalidated.size(), sending));
+    wait_idle(3000, "multicast beside an empty multicast");
+    turn_heads.delete();
+    turn_edges.delete();
+
+    // full request queue
+    env.xbar.credit_stop[0] = 1;
+    foreach (owned[index])
+      void'(env.request(40 + index, owned[index], MSG_GETS));
+    wait_cycles(300);
+    queued = 8 - heads_of(MSG_RECALL_S);
+    if (queued != 4)
+      fail($sformatf("%0d recalls queued behind the held credits, expected 4", queued));
+    void'(env.request(21, upgraded[1], MSG_GETX));
+    wait_out(MSG_DATA_X, upgraded[1]);
+    upgrade_edge[1] = env.seen_in[{MSG_GETX, upgraded[1]}];
+    env.xbar.credit_stop[0] = 0;
+    wait_heads(8, 500);
+    foreach (turn_heads[index]) begin
+      bit [63:0] head;
+      int        owner;
+      head = turn_heads[index];
+      owner = int'(head[15:10]) - 30;
+      if (head[3:0] == MSG_INV)
+        fail($sformatf("INV for line %h from context %0d to node %0d with only recalls queued", head[61:22],
+                       head[21:16], head[15:10]));
+      if (head[3:0] != MSG_RECALL_S)
+        continue;
+      if (owner < 0 || owner > 7 || head[61:22] != owned[owner] || recalled.exists(owner))
+        fail($sformatf("RECALL_S for line %h to node %0d", head[61:22], head[15:10]));
+      recalled[owner] = 1;
+    end
+    if (recalled.size() != 8)
+      fail($sformatf("%0d of the 8 owners got their RECALL_S", recalled.size()));
+    wait_idle(3000, "recalls beside an empty multicast");
+    turn_watch = 0;
+    turn_heads.delete();
+    turn_edges.delete();
+    env.memory.latency = 240;
+    set_latency(0, 63, 240, 240);
+    $display("acks: empty multicasts at edges %0d and %0d, beside %0d held INVs and %0d queued recalls",
+             upgrade_edge[0], upgrade_edge[1], held, queued);
+  endtask
+
   // RUN: PUTX RACING RECALL_X
   task automatic run_putx_race();
     bit [39:0]       line;
