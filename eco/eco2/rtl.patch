--- a/rtl/he_outbound.sv
+++ b/rtl/he_outbound.sv
@@ -408,7 +408,13 @@
     end
 
     // The free slots under the write pointer take every SEND that has room, and only a commit
-    // moves the pointer.
+    // moves the pointer. A multicast with an empty mask is ready at once but sends nothing, so it
+    // writes no slot: the slot under the pointer may hold the header of a multicast under way,
+    // or the head of a full queue. Only the request channel carries multicasts.
+    logic slot_write;
+
+    assign slot_write = mine & send_ready & ~((1'(v) == VC_REQUEST) & ex_send_multicast & multicast_empty);
+
     for (genvar s = 0; s < SLOTS; s++) begin : g_slot
       logic                   first;
       logic                   second;
@@ -425,7 +431,7 @@
 
       he_clock_gate u_gate (
         .clk     (clk),
-        .enable  (mine & send_ready & (first | second)),
+        .enable  (slot_write & (first | second)),
         .scan_en (scan_en),
         .gclk    (entry_clk)
       );
