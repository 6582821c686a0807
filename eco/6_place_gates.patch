Report filter: each place's data register behind a clock gate of its own, enable store, test enable scan_en.

diff --git a/rtl/report_filter.sv b/rtl/report_filter.sv
index d88e5c0..9d0e245 100644
--- a/rtl/report_filter.sv
+++ b/rtl/report_filter.sv
@@ -3,6 +3,7 @@ module report_filter
 (
   input  logic [3:0]             clk_group,
   input  logic                   rst_n,
+  input  logic                   scan_en,
   input  logic                   search_en,
   input  logic                   in_valid,
   input  logic [REPORT_BITS-1:0] in_data,
@@ -131,6 +132,7 @@ module report_filter
 
     logic                  holding;
     logic                  ended;
+    logic                  report_clk;
     logic [FIELD_BITS-1:0] report;
 
     assign held[place] = holding;
@@ -152,8 +154,16 @@ module report_filter
       end
     end
 
-    always_ff @(posedge clk_group[PLACE_GROUP[place]]) begin
-      if (store[place]) report <= pack(in_data);
+    // a place's report changes a few times a burst, so its data register has a gated clock
+    clock_gate u_gate (
+      .clk(clk_group[PLACE_GROUP[place]]),
+      .enable(store[place]),
+      .test_en(scan_en),
+      .gclk(report_clk)
+    );
+
+    always_ff @(posedge report_clk) begin
+      report <= pack(in_data);
     end
   end
 
diff --git a/rtl/rx_core.sv b/rtl/rx_core.sv
index 9c8a550..d59321b 100644
--- a/rtl/rx_core.sv
+++ b/rtl/rx_core.sv
@@ -312,6 +312,7 @@ module rx_core
   report_filter u_report_filter (
     .clk_group(clk_group),
     .rst_n(rst_core_n),
+    .scan_en(scan_en),
     .search_en(search_en),
     .in_valid(rpt_valid),
     .in_data(rpt_data),
