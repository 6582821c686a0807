Peak detector: its release step brought out for the report filter.

diff --git a/rtl/peak_detector.sv b/rtl/peak_detector.sv
index f528af4..391c212 100644
--- a/rtl/peak_detector.sv
+++ b/rtl/peak_detector.sv
@@ -22,7 +22,13 @@ module peak_detector
   output logic [31:0]          det_start,
   output logic [MAG_BITS-1:0]  det_magnitude,
   input  logic                 det_pop,
-  output logic                 det_drop
+  output logic                 det_drop,
+  output logic                 candidate_active,
+  output logic                 candidate_due,
+  output logic                 candidate_pass,
+  output logic [1:0]           candidate_channel,
+  output logic [31:0]          candidate_start,
+  output logic [MAG_BITS-1:0]  candidate_magnitude
 );
 
   function automatic int width_of(input int value);
@@ -335,6 +341,14 @@ module peak_detector
 
   assign push = release_active && release_due && release_pass;
 
+  // the release step as the report filter sees it
+  assign candidate_active = release_active;
+  assign candidate_due = release_due;
+  assign candidate_pass = release_pass;
+  assign candidate_channel = hypothesis_channel;
+  assign candidate_start = release_start;
+  assign candidate_magnitude = release_magnitude;
+
   // candidate state
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
