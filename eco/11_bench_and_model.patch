diff --git a/tb/mauchline_rx_tb.sv b/tb/mauchline_rx_tb.sv
index 4402f30..6aafc35 100644
--- a/tb/mauchline_rx_tb.sv
+++ b/tb/mauchline_rx_tb.sv
@@ -975,21 +975,29 @@ module mauchline_rx_tb;
   // range and between the search's start grid points, so that the search trades start against
   // dilation and hands the refinement a start three samples early at dilation 6. Without noise,
   // since the bench's noise moves this burst's detection to start 100 and dilation 2
+  // two isolated bursts, each alone on its channel, that the search hands over a few samples and six
+  // dilation steps away: on channel 0 a code whose chips 0 to 7 alternate and 8 to 15 are one run,
+  // on channel 1 a code whose first 16 chips are mostly long runs (0111111100000110)
   task automatic run_refine_isolated();
     int n0;
     int unsigned best;
+    int unsigned want_start[2];
     real arrival;
     real scale;
-    logic [31:0] words[4];
+    logic [31:0] words[2][4];
 
     n0 = WINDOW + 4;
     power_on(4);
-    words = '{32'h08BB0055, 32'hC6BECE4A, 32'h64048DCB, 32'h0C92CDE8};
-    for (int w = 0; w < 4; w++) sc.chips[0][32 * w +: 32] = words[w];
-    sc.chips[0][127] = 1'b0;
+    words = '{'{32'h08BB0055, 32'hC6BECE4A, 32'h64048DCB, 32'h0C92CDE8},
+              '{32'h7D7960FE, 32'hBAFE03C4, 32'h1B727992, 32'h28355C40}};
+    for (int c = 0; c < 2; c++) begin
+      for (int w = 0; w < 4; w++) sc.chips[c][32 * w +: 32] = words[c][w];
+      sc.chips[c][127] = 1'b0;
+    end
     sc.carrier_hz = 0.0;
     sc.noise = 0.0;
     sc.add(0, 0, 101.0, 0.994, 60.0 * 256.0, 3.902);
+    sc.add(1, 1, 105.05, 0.994, 68.0 * 256.0, 2.124);
     plan_memories();
     prepare_search(n0);
     set_threshold(6000);
@@ -1005,30 +1013,48 @@ module mauchline_rx_tb;
     search_off();
 
     best = model.peak_between(0, 4, 200, model.dil_mask);
-    $display("refine_isolated: best magnitude %0d, threshold %0d", best, model.threshold);
+    $display("refine_isolated: best magnitude %0d on channel 0, threshold %0d", best, model.threshold);
     if (model.threshold < best * 4 / 10 || model.threshold > best * 6 / 10) fail("scenario: threshold not near half the best magnitude");
-    if (model.queued.size() != 1) fail($sformatf("scenario: %0d detections, not 1", model.queued.size()));
-    else if (model.queued[0].start != 98 || model.queued[0].dil != 5'd6)
-      fail($sformatf("scenario: detection at start %0d dilation %0d, not at 98 and 6", model.queued[0].start, model.queued[0].dil));
-    collect_reports(1, "refine_isolated");
-
-    // the detection lies six dilation steps from the burst by design, which the sanity check of
-    // compare_reports flags, so the report is compared here
-    if (got.size() != 1) begin
-      fail($sformatf("refine_isolated: %0d reports read, 1 expected", got.size()));
+    best = model.peak_between(1, 4, 200, model.dil_mask);
+    $display("refine_isolated: best magnitude %0d on channel 1", best);
+    if (best != 16196) fail($sformatf("scenario: best magnitude %0d on channel 1, not 16196", best));
+    want_start = '{98, 102};
+    if (model.queued.size() != 2) fail($sformatf("scenario: %0d detections, not 2", model.queued.size()));
+    else foreach (model.queued[i])
+      if (model.queued[i].start != want_start[model.queued[i].ch] || model.queued[i].dil != 5'd6 || model.queued[i].code != 2'(model.queued[i].ch))
+        fail($sformatf("scenario: detection of channel %0d at start %0d dilation %0d, not at %0d and 6",
+                       model.queued[i].ch, model.queued[i].start, model.queued[i].dil, want_start[model.queued[i].ch]));
+    collect_reports(2, "refine_isolated");
+
+    // each detection lies six dilation steps from its burst by design, which the sanity check of
+    // compare_reports flags, so the reports are compared here
+    if (got.size() != 2) begin
+      fail($sformatf("refine_isolated: %0d reports read, 2 expected", got.size()));
     end else begin
-      report_t expected;
-      expected = model.refine(model.queued[0]);
-      if (got[0] != expected)
-        fail($sformatf("refine_isolated: report %s, model %s", report_text(got[0]), report_text(expected)));
-      arrival = real'(got[0][0]) + real'(got[0][1][31:16]) / 65536.0 + real'(epoch_base);
-      scale = real'(got[0][2]) / 65536.0;
-      accuracy(got[0], 0, arrival - sc.bursts[0].start, scale - sc.bursts[0].scale);
-      $display("refine_isolated: %s, arrival error %0.3f samples, scale error %0.4f%%", report_text(got[0]),
-               arrival - sc.bursts[0].start, 100.0 * (scale - sc.bursts[0].scale) / sc.bursts[0].scale);
+      foreach (got[k]) begin
+        int ch;
+        report_t expected;
+        ch = -1;
+        foreach (model.queued[i]) begin
+          expected = model.refine(model.queued[i]);
+          if (expected[3] == got[k][3]) ch = int'(model.queued[i].ch);
+        end
+        if (ch < 0) begin
+          fail($sformatf("refine_isolated: report %s matches no detection", report_text(got[k])));
+          continue;
+        end
+        foreach (model.queued[i]) if (int'(model.queued[i].ch) == ch) expected = model.refine(model.queued[i]);
+        if (got[k] != expected)
+          fail($sformatf("refine_isolated: report %s, model %s", report_text(got[k]), report_text(expected)));
+        arrival = real'(got[k][0]) + real'(got[k][1][31:16]) / 65536.0 + real'(epoch_base);
+        scale = real'(got[k][2]) / 65536.0;
+        accuracy(got[k], ch, arrival - sc.bursts[ch].start, scale - sc.bursts[ch].scale);
+        $display("refine_isolated: %s, arrival error %0.3f samples, scale error %0.4f%%", report_text(got[k]),
+                 arrival - sc.bursts[ch].start, 100.0 * (scale - sc.bursts[ch].scale) / sc.bursts[ch].scale);
+      end
     end
     got.delete();
-    if (accurate_reports != 1) fail($sformatf("refine_isolated: %0d reports held to the accuracy limits", accurate_reports));
+    if (accurate_reports != 2) fail($sformatf("refine_isolated: %0d reports held to the accuracy limits", accurate_reports));
     expect_counters(0, 0, 0, 0, "refine_isolated");
   endtask
 
diff --git a/tb/rx_model_pkg.sv b/tb/rx_model_pkg.sv
index e591457..c721f88 100644
--- a/tb/rx_model_pkg.sv
+++ b/tb/rx_model_pkg.sv
@@ -679,8 +679,8 @@ package rx_model_pkg;
         o = o + 4 * r;
       end
       // the largest lag, in the order 0, -1, 1, -2, 2 and on, a later one taken only when larger,
-      // and the position moved to it only when it is over twice lag 0; the first pass then starts
-      // again at chip 0
+      // and the position moved to it only when it is over 9/8 of lag 0 and at least 3/8 of the
+      // detection's magnitude; the first pass then starts again at chip 0
       best_lag = 0;
       best_magnitude = magnitude(lag_i[ACQUIRE_LAGS / 2], lag_q[ACQUIRE_LAGS / 2]);
       for (int step = 1; step < ACQUIRE_LAGS; step++) begin
@@ -691,7 +691,8 @@ package rx_model_pkg;
           best_lag = lag;
         end
       end
-      if (best_magnitude <= 2 * magnitude(lag_i[ACQUIRE_LAGS / 2], lag_q[ACQUIRE_LAGS / 2])) best_lag = 0;
+      if (8 * best_magnitude <= 9 * magnitude(lag_i[ACQUIRE_LAGS / 2], lag_q[ACQUIRE_LAGS / 2])
+          || 8 * best_magnitude < 3 * longint'(det.mag)) best_lag = 0;
       o = longint'(best_lag) <<< 16;
 
       // first pass from chip 0 at the lag, second pass over the whole burst from the first's arrival
