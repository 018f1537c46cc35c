--- a/rtl/he_core_registers.sv
+++ b/rtl/he_core_registers.sv
@@ -28,6 +28,7 @@
   output logic [7:0]   inject_b,
   input  logic         inject_done,
   input  logic         error_report,
+  input  logic         correction,
   input  logic [7:0]   error_set,
   input  logic [2:0]   error_way,
   input  logic [5:0]   error_ctx,
@@ -166,6 +167,23 @@
     end
   end
 
+  // CORRECTION REPORT
+  // A correction in the cycle of the clearing read wins, so that the next read still shows it.
+  logic corrected;
+  logic status_read;
+
+  assign status_read = read & (request_address == ADDRESS_STATUS);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      corrected <= 1'b0;
+    end else if (correction) begin
+      corrected <= 1'b1;
+    end else if (status_read) begin
+      corrected <= 1'b0;
+    end
+  end
+
   // COUNTERS
   logic [31:0] issued;
   logic [31:0] handlers;
@@ -206,7 +224,7 @@
   always_comb begin
     case (request_address)
       ADDRESS_CONTROL:       read_value = {15'd0, engine_enable};
-      ADDRESS_STATUS:        read_value = {12'd0, error_parked, mem_link_up, xbar_link_up, init_done};
+      ADDRESS_STATUS:        read_value = {11'd0, corrected, error_parked, mem_link_up, xbar_link_up, init_done};
       ADDRESS_ERROR:         read_value = {5'd0, first_way, first_set};
       ADDRESS_ERROR_CONTEXT: read_value = {10'd0, first_context};
       ADDRESS_INJECT_A:      read_value = {8'd0, inject_a};
--- a/rtl/he_directory.sv
+++ b/rtl/he_directory.sv
@@ -32,6 +32,7 @@
   input  logic [7:0]            inject_b,
   output logic                  inject_done,
   output logic                  error_report,
+  output logic                  correction,
   output logic [SET_BITS-1:0]   error_set,
   output logic [2:0]            error_way,
   output logic [CTX_BITS-1:0]   error_ctx,
@@ -349,6 +350,7 @@
 
   // ERROR REPORT
   assign error_report = wb_uncorrectable;
+  assign correction = wb_correct;
   assign error_set = wb_set;
   assign error_way = wb_error_way;
   assign error_ctx = wb_ctx;
--- a/rtl/he_pipeline.sv
+++ b/rtl/he_pipeline.sv
@@ -79,6 +79,7 @@
   input  logic [7:0]            inject_b,
   output logic                  inject_done,
   output logic                  error_report,
+  output logic                  correction,
   output logic [SET_BITS-1:0]   error_set,
   output logic [2:0]            error_way,
   output logic [CTX_BITS-1:0]   error_ctx,
@@ -240,6 +241,7 @@
     .inject_b          (inject_b),
     .inject_done       (inject_done),
     .error_report      (error_report),
+    .correction        (correction),
     .error_set         (error_set),
     .error_way         (error_way),
     .error_ctx         (error_ctx),
--- a/rtl/he_ring.sv
+++ b/rtl/he_ring.sv
@@ -22,6 +22,7 @@
   output logic [7:0]   inject_b,
   input  logic         inject_done,
   input  logic         error_report,
+  input  logic         correction,
   input  logic [7:0]   error_set,
   input  logic [2:0]   error_way,
   input  logic [5:0]   error_ctx,
@@ -81,6 +82,7 @@
     .inject_b         (inject_b),
     .inject_done      (inject_done),
     .error_report     (error_report),
+    .correction       (correction),
     .error_set        (error_set),
     .error_way        (error_way),
     .error_ctx        (error_ctx),
--- a/rtl/home_engine.sv
+++ b/rtl/home_engine.sv
@@ -128,6 +128,7 @@
   logic [7:0]            inject_b;
   logic                  inject_done;
   logic                  error_report;
+  logic                  correction;
   logic [SET_BITS-1:0]   error_set;
   logic [2:0]            error_way;
   logic [CTX_BITS-1:0]   error_ctx;
@@ -280,6 +281,7 @@
     .inject_b         (inject_b),
     .inject_done      (inject_done),
     .error_report     (error_report),
+    .correction       (correction),
     .error_set        (error_set),
     .error_way        (error_way),
     .error_ctx        (error_ctx),
@@ -306,6 +308,7 @@
     .inject_b         (inject_b),
     .inject_done      (inject_done),
     .error_report     (error_report),
+    .correction       (correction),
     .error_set        (error_set),
     .error_way        (error_way),
     .error_ctx        (error_ctx),
