deliberate test bug: the ECO's RTL change taken back out, so that STATUS bit 4 reads 0 as in
release 1.1. The bench must fail on it.

--- a/build/home_engine_eco1/src/rtl/he_core_registers.sv
+++ b/build/home_engine_eco1/src/rtl/he_core_registers.sv
@@ -224,7 +224,7 @@
   always_comb begin
     case (request_address)
       ADDRESS_CONTROL:       read_value = {15'd0, engine_enable};
-      ADDRESS_STATUS:        read_value = {11'd0, corrected, error_parked, mem_link_up, xbar_link_up, init_done};
+      ADDRESS_STATUS:        read_value = {12'd0, error_parked, mem_link_up, xbar_link_up, init_done};
       ADDRESS_ERROR:         read_value = {5'd0, first_way, first_set};
       ADDRESS_ERROR_CONTEXT: read_value = {10'd0, first_context};
       ADDRESS_INJECT_A:      read_value = {8'd0, inject_a};
