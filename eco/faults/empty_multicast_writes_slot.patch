deliberate test bug: the second ECO's RTL change taken back out, so that a multicast SEND with an
empty mask again writes its header into the request slot under the write pointer, as in release
1.2. The bench must fail on it.

--- a/build/home_engine_eco2/src/rtl/he_outbound.sv
+++ b/build/home_engine_eco2/src/rtl/he_outbound.sv
@@ -408,14 +408,7 @@
     end
 
     // The free slots under the write pointer take every SEND that has room, and only a commit
-    // moves the pointer. While a multicast is under way or the request queue is full, the slot
-    // under the pointer holds the multicast's header or the queue's head, and the only request
-    // SEND that can be ready is a multicast with an empty mask, which sends nothing. No request
-    // slot is written then.
-    logic slot_write;
-
-    assign slot_write = mine & send_ready & ~((1'(v) == VC_REQUEST) & (multicast_active_q | (count_q[v] >= 3'(SLOTS))));
-
+    // moves the pointer.
     for (genvar s = 0; s < SLOTS; s++) begin : g_slot
       logic                   first;
       logic                   second;
@@ -432,7 +425,7 @@
 
       he_clock_gate u_gate (
         .clk     (clk),
-        .enable  (slot_write & (first | second)),
+        .enable  (mine & send_ready & (first | second)),
         .scan_en (scan_en),
         .gclk    (entry_clk)
       );
@@ -443,14 +436,6 @@
         data_q <= ex_send_data;
       end
 
-      // A slot that holds a queued entry, or the header of the multicast under way, is never
-      // written.
-      logic occupied;
-
-      assign occupied = ({1'b0, 2'(2'(s) - read_q[v])} < count_q[v]) | (multicast_head[v] & (read_q[v] == 2'(s)));
-
-      slot_free : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(slot_write && (first || second) && occupied));
-
       assign entry_header_q[v][s] = header_q;
       assign entry_ctx_q[v][s] = ctx_q;
       assign entry_data_q[v][s] = data_q;
@@ -493,11 +478,6 @@
   turn_in_place : assert property (@(posedge clk) disable iff (rst !== 1'b0)
     ex_commit && !turn_clear |-> !turn_waiting_q[ex_ctx] && !(turn_holder && !request_send));
 
-  // The header of a multicast under way stays in its slot until its last flit has left.
-  multicast_header_held : assert property (@(posedge clk) disable iff (rst !== 1'b0)
-    multicast_active_q && $past(multicast_active_q)
-    |-> $stable(entry_header_q[VC_REQUEST][read_q[VC_REQUEST]]) && $stable(entry_ctx_q[VC_REQUEST][read_q[VC_REQUEST]]));
-
   // OUTPUT PRIORITY CHECK
   // A request flit that holds a credit at the head leaves within three cycles.
   request_served : assert property (@(posedge clk) disable iff (rst !== 1'b0)
