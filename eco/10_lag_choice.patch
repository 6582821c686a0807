diff --git a/rtl/lag_correlator.sv b/rtl/lag_correlator.sv
index 0eb6d9c..f35a82c 100644
--- a/rtl/lag_correlator.sv
+++ b/rtl/lag_correlator.sv
@@ -19,6 +19,7 @@ module lag_correlator (
   input  logic               judge_first,
   input  logic signed [3:0]  judge_lag,
   input  logic        [17:0] magnitude,
+  input  logic        [17:0] detection_magnitude,
   output logic signed [3:0]  best_lag
 );
 
@@ -107,9 +108,12 @@ module lag_correlator (
     end
   end
 
-  // a later lag replaces the largest only when strictly larger, and the position moves only when
-  // the largest is over twice lag 0, so that a burst of another code on the channel rarely
-  // pulls it away from the detection's start
+  // a later lag replaces the largest only when strictly larger, and the position moves to the
+  // largest only when it is clear of lag 0 (over 9/8 of it) and as large as the burst that the
+  // detection saw gives (at least 3/8 of the detection's magnitude, which is 3/4 of what 16
+  // chips give at the burst's own lag), so that a burst of another code on the channel rarely
+  // pulls the position away from the detection's start, while a code whose first chips are
+  // long runs still moves to its lag
   assign best_load = judge && (judge_first || magnitude > best_magnitude);
 
   clock_gate u_best_gate (
@@ -133,6 +137,8 @@ module lag_correlator (
     end
   end
 
-  assign best_lag = (19'(best_magnitude) > {zero_magnitude, 1'b0}) ? largest_lag : '0;
+  assign best_lag = (22'({best_magnitude, 3'b0}) > 22'({zero_magnitude, 3'b0}) + 22'(zero_magnitude)
+                     && 22'({best_magnitude, 3'b0})
+                        >= 22'({detection_magnitude, 1'b0}) + 22'(detection_magnitude)) ? largest_lag : '0;
 
 endmodule
diff --git a/rtl/refinement_unit.sv b/rtl/refinement_unit.sv
index 6c2989b..a2c3279 100644
--- a/rtl/refinement_unit.sv
+++ b/rtl/refinement_unit.sv
@@ -677,6 +677,7 @@ module refinement_unit
     .judge_first(lag_count == 4'd2),
     .judge_lag(lag_order(lag_count - 4'd2)),
     .magnitude(late_magnitude),
+    .detection_magnitude(magnitude),
     .best_lag(best_lag)
   );
 
