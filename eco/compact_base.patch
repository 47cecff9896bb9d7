diff --git a/rtl/ahb_access.v b/rtl/ahb_access.v
index 4b8a35e..96468ef 100644
--- a/rtl/ahb_access.v
+++ b/rtl/ahb_access.v
@@ -2,7 +2,7 @@
 module ahb_access (
     input  wire        hclk,
     input  wire        hresetn,
-    input  wire        core_running,          // rst_n high, both edges timed on hclk
+    input  wire        core_running,          // rst_n released, synchronized to hclk
 
     // slave requests
     input  wire        access_start,
@@ -54,14 +54,9 @@ module ahb_access (
     // ACCESS REQUEST
 
     reg pending;
-    reg request_held;
 
-    // hresetn clears request and pending at slightly different times, so launch reads a copy of request that has no
-    // clear. Otherwise the command could reload while the core domain may still take it
     wire active = pending | access_start;
-    wire launch = active & ~request_held & ~acknowledge_sync & core_running;
-    wire drop = active & ~core_running;
-    wire request_next = ~drop & (launch | (request & ~acknowledge_sync));
+    wire launch = active & ~request & ~acknowledge_sync & core_running;
 
     always @(posedge hclk or negedge hresetn) begin
         if (!hresetn) begin
@@ -72,17 +67,18 @@ module ahb_access (
         end else begin
             access_done <= 1'b0;
 
-            request <= request_next;
-
             // A core reset ends the access with an error and drops the request
-            if (drop) begin
+            if (active & ~core_running) begin
                 pending <= 1'b0;
+                request <= 1'b0;
                 access_done <= 1'b1;
                 access_error <= 1'b1;
             end else if (launch) begin
                 pending <= 1'b1;
+                request <= 1'b1;
             end else if (request & acknowledge_sync) begin
                 pending <= 1'b0;
+                request <= 1'b0;
                 access_done <= 1'b1;
                 access_error <= response_error;
             end else if (access_start) begin
@@ -91,10 +87,6 @@ module ahb_access (
         end
     end
 
-    always @(posedge hclk) begin
-        request_held <= request_next;
-    end
-
     // The command holds from launch until the next launch, which waits for the acknowledge to fall
     always @(posedge hclk) begin
         if (launch) begin
@@ -113,20 +105,18 @@ module ahb_access (
 
     // SNAPSHOT RESPONSE
 
-    reg snapshot_held;
-
     always @(posedge hclk or negedge hresetn) begin
         if (!hresetn) begin
             snapshot_acknowledge <= 1'b0;
-        end else begin
-            snapshot_acknowledge <= snapshot_request_sync;
+        end else if (snapshot_request_sync & ~snapshot_acknowledge) begin
+            snapshot_acknowledge <= 1'b1;
+        end else if (~snapshot_request_sync & snapshot_acknowledge) begin
+            snapshot_acknowledge <= 1'b0;
         end
     end
 
-    // The load reads a copy of the acknowledge without a clear, for the same reason as launch
     always @(posedge hclk) begin
-        snapshot_held <= snapshot_request_sync;
-        if (snapshot_request_sync & ~snapshot_held) begin
+        if (snapshot_request_sync & ~snapshot_acknowledge) begin
             snapshot_data <= {cfg_last, cfg_first, cfg_outlier, cfg_min_peak};
         end
     end
diff --git a/rtl/core_access.v b/rtl/core_access.v
index 45b78c5..ec7f30b 100644
--- a/rtl/core_access.v
+++ b/rtl/core_access.v
@@ -1,9 +1,10 @@
 // Core side of the fabric crossings for status, reference-bank access and the snapshot.
 module core_access (
     input  wire         clk,
-    input  wire         srst_n,               // synchronous, both edges timed on clk
+    input  wire         rst_n,                // synchronizers
+    input  wire         srst_n,               // everything else, synchronous
     input  wire         scan_en,
-    input  wire         fabric_running,       // hresetn high, both edges timed on clk
+    input  wire         fabric_running,       // hresetn released, synchronized to clk
 
     // access handshake
     input  wire         request,
@@ -59,17 +60,16 @@ module core_access (
     wire request_sync;
     wire snapshot_acknowledge_sync;
 
-    // The synchronizers have no reset, so a reset never changes what they pass; srst_n alone holds the unit idle
     sync_bit u_request_sync (
         .clk      (clk),
-        .rst_n    (1'b1),
+        .rst_n    (rst_n),
         .data_in  (request),
         .data_out (request_sync)
     );
 
     sync_bit u_snapshot_acknowledge_sync (
         .clk      (clk),
-        .rst_n    (1'b1),
+        .rst_n    (rst_n),
         .data_in  (snapshot_acknowledge),
         .data_out (snapshot_acknowledge_sync)
     );
@@ -87,8 +87,7 @@ module core_access (
     reg       frame_error;
     reg [7:0] done_count;
 
-    // The request synchronizer runs through a reset, so an execute must wait for the reset to end
-    wire execute = srst_n & (state == IDLE) & request_sync;
+    wire execute = (state == IDLE) & request_sync;
     wire status_write = execute & command_status & command_write;
 
     always @(posedge clk) begin
diff --git a/rtl/reset_sync_both.v b/rtl/reset_sync_both.v
index 6e210de..ab31c2f 100644
--- a/rtl/reset_sync_both.v
+++ b/rtl/reset_sync_both.v
@@ -1,5 +1,4 @@
-// Two-stage synchronizer that takes a reset as data, so that both its edges come on timed edges of clk: the synchronous
-// reset of the access unit, and each domain's flag of the other domain's reset.
+// Reset synchronizer that times both edges, for synchronous use.
 module reset_sync_both (
     input  wire clk,
     input  wire rst_n,
@@ -10,8 +9,7 @@ module reset_sync_both (
     reg first_stage;
     reg second_stage;
 
-    // No asynchronous clear: assertion is synchronized too, so every flop that samples the output sees it change on
-    // one timed edge
+    // Assertion is synchronized too, so every flop that samples this reset sees it change on one timed edge
     always @(posedge clk) begin
         first_stage <= rst_n;
         second_stage <= first_stage;
diff --git a/rtl/saltation.v b/rtl/saltation.v
index 933a259..8cf493d 100644
--- a/rtl/saltation.v
+++ b/rtl/saltation.v
@@ -3,15 +3,12 @@ module saltation #(
     parameter LANES = 8
 ) (
     input  wire        clk,
-    // Taken by the reset synchronizer and, as data, by the access unit's synchronizer and the core-in-reset flag
+    // Taken both by the reset synchronizer and, as data, by the one that times both edges
     /* verilator lint_off SYNCASYNCNET */
     input  wire        rst_n,
     /* verilator lint_on SYNCASYNCNET */
     input  wire        hclk,
-    // Taken by the AHB side as its reset and, as data, by the fabric-reset flag
-    /* verilator lint_off SYNCASYNCNET */
     input  wire        hresetn,
-    /* verilator lint_on SYNCASYNCNET */
 
     input  wire [63:0] sig_data,
     input  wire        sig_valid,
@@ -63,8 +60,8 @@ module saltation #(
 
     wire core_rst_n;                     // asynchronous assertion
     wire access_rst_n;                   // both edges on clk
-    wire fabric_running;                 // hresetn high, both edges on clk
-    wire core_running;                   // rst_n high, both edges on hclk
+    wire fabric_running;                 // hresetn released, on clk
+    wire core_running;                   // rst_n released, on hclk
     wire ingest_enable;
 
     reset_sync u_core_reset (
@@ -81,15 +78,14 @@ module saltation #(
         .rst_sync_n (access_rst_n)
     );
 
-    // The two flags take the other domain's reset as data, so they change only on edges of their own clock
-    reset_sync_both u_fabric_flag (
+    reset_sync u_fabric_flag (
         .clk        (clk),
         .rst_n      (hresetn),
         .test_mode  (test_mode),
         .rst_sync_n (fabric_running)
     );
 
-    reset_sync_both u_core_flag (
+    reset_sync u_core_flag (
         .clk        (hclk),
         .rst_n      (rst_n),
         .test_mode  (test_mode),
@@ -208,6 +204,7 @@ module saltation #(
 
     core_access u_core_access (
         .clk                  (clk),
+        .rst_n                (core_rst_n),
         .srst_n               (access_rst_n),
         .scan_en              (scan_en),
         .fabric_running       (fabric_running),
