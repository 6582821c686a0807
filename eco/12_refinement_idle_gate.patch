diff --git a/rtl/refinement_unit.sv b/rtl/refinement_unit.sv
index a2c3279..afe9ec4 100644
--- a/rtl/refinement_unit.sv
+++ b/rtl/refinement_unit.sv
@@ -146,6 +146,7 @@ module refinement_unit
   logic [27:0]          point;
   logic                 point_load;
   logic                 point_clk;
+  logic                 busy_clk;
   logic                 quadrature;
   logic                 leak;
   logic                 edge_add;
@@ -605,12 +606,26 @@ module refinement_unit
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       low <= '0;
+    end else if (fetch_restart || (running && step == 5'd1)) begin
+      low <= point[25:16];
+    end
+  end
+
+  // the datapath's pipelines and the loop filter stop while the unit is idle; each refills in
+  // fewer cycles than the unit takes from leaving IDLE to its first chip, and the loop filter
+  // only holds while idle
+  clock_gate u_busy_gate (
+    .clk(clk),
+    .enable(state != IDLE),
+    .test_en(scan_en),
+    .gclk(busy_clk)
+  );
+
+  always_ff @(posedge busy_clk or negedge rst_n) begin
+    if (!rst_n) begin
       taps <= '0;
       fraction <= '0;
     end else begin
-      if (fetch_restart || (running && step == 5'd1)) begin
-        low <= point[25:16];
-      end
       for (int j = 0; j < 4; j++) begin
         taps[j] <= quadrature ? window_rd_data[j][7:0] : window_rd_data[j][15:8];
       end
@@ -620,7 +635,7 @@ module refinement_unit
 
   // resampling, despreading and the loop
   farrow_resampler u_farrow (
-    .clk(clk),
+    .clk(busy_clk),
     .rst_n(rst_n),
     .sample_prev(taps[0]),
     .sample0(taps[1]),
@@ -691,7 +706,7 @@ module refinement_unit
   assign late_im = (state == LAGS) ? 18'(lag_q) : 18'(late_q);
 
   magnitude_estimate #(.WIDTH(18)) u_magnitude (
-    .clk(clk),
+    .clk(busy_clk),
     .rst_n(rst_n),
     .re(magnitude_re),
     .im(magnitude_im),
@@ -699,7 +714,7 @@ module refinement_unit
   );
 
   magnitude_estimate #(.WIDTH(18)) u_late_magnitude (
-    .clk(clk),
+    .clk(busy_clk),
     .rst_n(rst_n),
     .re(late_re),
     .im(late_im),
@@ -720,7 +735,7 @@ module refinement_unit
   );
 
   loop_filter u_loop_filter (
-    .clk(clk),
+    .clk(busy_clk),
     .rst_n(rst_n),
     .start(acquire_start),
     .update(phase_update),
@@ -764,4 +779,10 @@ module refinement_unit
   // every sample of a point has landed and is not yet overwritten
   assert property (@(posedge clk) disable iff (!rst_n) running && step >= 5'd1 && step <= 5'd8 |-> 10'(fetched - 10'(pending) - point[25:16]) >= 10'd4 && 10'(fetched - point[25:16]) <= 10'd16);
 
+  // the gated pipelines (six stages to y) have refilled before the first chip
+  assert property (@(posedge clk) disable iff (!rst_n) $rose(running) |->
+                   !$past(state == IDLE, 1) && !$past(state == IDLE, 2) && !$past(state == IDLE, 3) &&
+                   !$past(state == IDLE, 4) && !$past(state == IDLE, 5) && !$past(state == IDLE, 6) &&
+                   !$past(state == IDLE, 7));
+
 endmodule
