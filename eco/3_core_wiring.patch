Core: the filter's inputs from the peak detector and the refinement, and its output into the report FIFO.

diff --git a/rtl/rx_core.sv b/rtl/rx_core.sv
index 6aee3fe..9c8a550 100644
--- a/rtl/rx_core.sv
+++ b/rtl/rx_core.sv
@@ -102,10 +102,20 @@ module rx_core
   logic                det_pop;
   logic                det_drop;
 
+  // released candidates, seen by the report filter
+  logic                candidate_active;
+  logic                candidate_due;
+  logic                candidate_pass;
+  logic [1:0]          candidate_channel;
+  logic [31:0]         candidate_start;
+  logic [MAG_BITS-1:0] candidate_magnitude;
+
   // reports
   logic                   rpt_valid;
   logic [REPORT_BITS-1:0] rpt_data;
   logic                   stale;
+  logic                   filtered_valid;
+  logic [REPORT_BITS-1:0] filtered_data;
 
   // memory test
   logic                      bist_en;
@@ -259,7 +269,13 @@ module rx_core
     .det_start(det_start),
     .det_magnitude(det_magnitude),
     .det_pop(det_pop),
-    .det_drop(det_drop)
+    .det_drop(det_drop),
+    .candidate_active(candidate_active),
+    .candidate_due(candidate_due),
+    .candidate_pass(candidate_pass),
+    .candidate_channel(candidate_channel),
+    .candidate_start(candidate_start),
+    .candidate_magnitude(candidate_magnitude)
   );
 
   refinement_unit u_refinement (
@@ -293,6 +309,25 @@ module rx_core
     .stale(stale)
   );
 
+  report_filter u_report_filter (
+    .clk_group(clk_group),
+    .rst_n(rst_core_n),
+    .search_en(search_en),
+    .in_valid(rpt_valid),
+    .in_data(rpt_data),
+    .release_active(candidate_active),
+    .release_due(candidate_due),
+    .release_pass(candidate_pass),
+    .release_channel(candidate_channel),
+    .release_start(candidate_start),
+    .release_magnitude(candidate_magnitude),
+    .res_first(res_first),
+    .res_channel(res_channel),
+    .res_start(res_start),
+    .out_valid(filtered_valid),
+    .out_data(filtered_data)
+  );
+
   control_unit u_control (
     .clk_rng(clk_rng),
     .rst_ring_n(rst_ring_n),
@@ -329,8 +364,8 @@ module rx_core
     .stale(stale),
     .write_lost(write_lost),
     .hyp_done(res_first),
-    .rpt_valid(rpt_valid),
-    .rpt_data(rpt_data)
+    .rpt_valid(filtered_valid),
+    .rpt_data(filtered_data)
   );
 
   mbist_controller u_mbist (
