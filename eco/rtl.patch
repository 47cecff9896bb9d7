--- a/rtl/ahb_access.v
+++ b/rtl/ahb_access.v
@@ -25,13 +25,14 @@
     input  wire [31:0] response_rdata,
 
     // configuration snapshot handshake
+    input  wire        cfg_edge_clamp,
     input  wire [22:0] cfg_min_peak,
     input  wire [15:0] cfg_outlier,
     input  wire [4:0]  cfg_first,
     input  wire [4:0]  cfg_last,
     input  wire        snapshot_request,
     output reg         snapshot_acknowledge,
-    output reg  [48:0] snapshot_data
+    output reg  [49:0] snapshot_data
 );
 
     wire acknowledge_sync;
@@ -127,7 +128,7 @@
     always @(posedge hclk) begin
         snapshot_held <= snapshot_request_sync;
         if (snapshot_request_sync & ~snapshot_held) begin
-            snapshot_data <= {cfg_last, cfg_first, cfg_outlier, cfg_min_peak};
+            snapshot_data <= {cfg_edge_clamp, cfg_last, cfg_first, cfg_outlier, cfg_min_peak};
         end
     end
 
--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -30,6 +30,7 @@
 
     // configuration
     output reg         ctrl_enable,
+    output reg         ctrl_edge_clamp,
     output reg  [22:0] cfg_min_peak,
     output reg  [15:0] cfg_outlier,
     output reg  [4:0]  cfg_first,
@@ -94,6 +95,7 @@
     wire write_window = register_write & (write_index == INDEX_WINDOW);
 
     wire        ctrl_enable_next = write_ctrl ? ahb_hwdata[0] : ctrl_enable;
+    wire        edge_clamp_next = write_ctrl ? ahb_hwdata[1] : ctrl_edge_clamp;
     wire [22:0] min_peak_next = write_min_peak ? ahb_hwdata[22:0] : cfg_min_peak;
     wire [15:0] outlier_next = write_outlier ? ahb_hwdata[15:0] : cfg_outlier;
     wire [4:0]  first_next = write_window ? ahb_hwdata[4:0] : cfg_first;
@@ -102,12 +104,14 @@
     always @(posedge hclk or negedge hresetn) begin
         if (!hresetn) begin
             ctrl_enable <= 1'b0;
+            ctrl_edge_clamp <= 1'b0;
             cfg_min_peak <= 23'h000400;
             cfg_outlier <= 16'h0300;
             cfg_first <= 5'd0;
             cfg_last <= 5'd31;
         end else begin
             ctrl_enable <= ctrl_enable_next;
+            ctrl_edge_clamp <= edge_clamp_next;
             cfg_min_peak <= min_peak_next;
             cfg_outlier <= outlier_next;
             cfg_first <= first_next;
@@ -125,6 +129,7 @@
             end
             INDEX_CTRL: begin
                 register_value[0] = ctrl_enable_next;
+                register_value[1] = edge_clamp_next;
             end
             INDEX_MIN_PEAK: begin
                 register_value[22:0] = min_peak_next;
--- a/rtl/core_access.v
+++ b/rtl/core_access.v
@@ -43,7 +43,8 @@
     output reg          snapshot_done,
     output reg          snapshot_request,
     input  wire         snapshot_acknowledge,
-    input  wire [48:0]  snapshot_data,
+    input  wire [49:0]  snapshot_data,
+    output reg          cfg_edge_clamp,
     output reg  [22:0]  cfg_min_peak,
     output reg  [15:0]  cfg_outlier,
     output reg  [4:0]   cfg_first,
@@ -257,6 +258,16 @@
         .gated_clk   (snapshot_clk)
     );
 
+    // The clamp bit stays on the free clock with a data enable, because the layout ECO that adds it can only join a leaf
+    // of the ungated tree
+    always @(posedge clk) begin
+        if (snapshot_default) begin
+            cfg_edge_clamp <= 1'b0;
+        end else if (snapshot_take) begin
+            cfg_edge_clamp <= snapshot_data[49];
+        end
+    end
+
     // Register reset values stand in while the fabric is in reset, so the core never waits on it
     always @(posedge snapshot_clk) begin
         if (snapshot_default) begin
--- a/rtl/raw_read_mux.v
+++ b/rtl/raw_read_mux.v
@@ -1,5 +1,6 @@
-// Raw tap select of the resampler, zero-filling taps outside the signature.
+// Raw tap select of the resampler, zero-filling or edge-clamping taps outside the signature.
 module raw_read_mux (
+    input  wire                edge_clamp,     // CTRL.EDGE_CLAMP of the core's snapshot
     input  wire        [255:0] window_words,   // four raw words, slot s at [64s+63:64s]
     input  wire        [1:0]   word_select,    // first of the two slots that hold the taps
     input  wire signed [12:0]  tap_index,      // sample index of tap 0
@@ -19,8 +20,14 @@
 
     // TAPS
     // Word addresses are clamped to the bank, so a tap outside the signature
-    // sits in a copy of word 0 or word 511. It is zeroed here.
-    wire [1:0] alignment = tap_index[1:0];
+    // sits in a copy of word 0 or word 511. It is zeroed, or with the clamp
+    // replaced by the edge sample. The five taps never reach past both ends,
+    // so the sign of tap 0 picks the edge for the whole pair. Any tap below 0
+    // leaves word 0 in the low slot and any tap above 2047 leaves word 511 in
+    // the high slot, so the edge samples sit at the two ends of the pair.
+    wire [1:0]  alignment = tap_index[1:0];
+    wire [15:0] edge_sample = tap_index[12] ? pair_words[15:0] : pair_words[127:112];
+    wire [15:0] fill = edge_clamp ? edge_sample : 16'd0;
 
     genvar t;
     generate
@@ -42,7 +49,7 @@
                 endcase
             end
 
-            assign taps[16 * t +: 16] = outside ? 16'd0 : sample;
+            assign taps[16 * t +: 16] = outside ? fill : sample;
         end
     endgenerate
 
--- a/rtl/resampler.v
+++ b/rtl/resampler.v
@@ -4,6 +4,7 @@
     input  wire        rst_n,
     input  wire        scan_en,
     input  wire        start,
+    input  wire        edge_clamp,     // from the configuration snapshot
     /* verilator lint_off UNUSEDSIGNAL */
     input  wire        raw_sel,        // bank routing is done by the top
     input  wire        map_sel,
@@ -144,6 +145,7 @@
     wire [79:0] taps;
 
     raw_read_mux u_raw_read_mux (
+        .edge_clamp   (edge_clamp),
         .window_words (window_words),
         .word_select  (tap_slot),
         .tap_index    (tap_first),
--- a/rtl/saltation.v
+++ b/rtl/saltation.v
@@ -106,6 +106,7 @@
     wire        access_error;
     wire [31:0] access_rdata;
     wire        ctrl_enable;
+    wire        fabric_edge_clamp;
     wire [22:0] fabric_min_peak;
     wire [15:0] fabric_outlier;
     wire [4:0]  fabric_first;
@@ -121,7 +122,7 @@
     wire [31:0] response_rdata;
     wire        snapshot_request;
     wire        snapshot_acknowledge;
-    wire [48:0] snapshot_data;
+    wire [49:0] snapshot_data;
 
     ahb_slave #(
         .LANES (LANES)
@@ -146,6 +147,7 @@
         .access_error   (access_error),
         .access_rdata   (access_rdata),
         .ctrl_enable    (ctrl_enable),
+        .ctrl_edge_clamp (fabric_edge_clamp),
         .cfg_min_peak   (fabric_min_peak),
         .cfg_outlier    (fabric_outlier),
         .cfg_first      (fabric_first),
@@ -172,6 +174,7 @@
         .acknowledge          (acknowledge),
         .response_error       (response_error),
         .response_rdata       (response_rdata),
+        .cfg_edge_clamp       (fabric_edge_clamp),
         .cfg_min_peak         (fabric_min_peak),
         .cfg_outlier          (fabric_outlier),
         .cfg_first            (fabric_first),
@@ -201,6 +204,7 @@
     wire [255:0] ref_rdata;
     wire         snapshot_start;
     wire         snapshot_done;
+    wire         cfg_edge_clamp;
     wire [22:0]  cfg_min_peak;
     wire [15:0]  cfg_outlier;
     wire [4:0]   cfg_first;
@@ -238,6 +242,7 @@
         .snapshot_request     (snapshot_request),
         .snapshot_acknowledge (snapshot_acknowledge),
         .snapshot_data        (snapshot_data),
+        .cfg_edge_clamp       (cfg_edge_clamp),
         .cfg_min_peak         (cfg_min_peak),
         .cfg_outlier          (cfg_outlier),
         .cfg_first            (cfg_first),
@@ -451,6 +456,7 @@
         .rst_n      (core_rst_n),
         .scan_en    (scan_en),
         .start      (resample_start),
+        .edge_clamp (cfg_edge_clamp),
         .raw_sel    (pass_raw),
         .map_sel    (map_wr_bank),
         .raw_en     (resample_raw_en),
