diff --git a/design.json b/design.json
index 204988d..92bd75e 100644
--- a/design.json
+++ b/design.json
@@ -94,7 +94,8 @@
       "+test=mbist",
       "+test=silence",
       "+test=filter_span",
-      "+test=refine_isolated"
+      "+test=refine_isolated",
+      "+test=refine_long_runs"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/mauchline_rx_tb.sv b/tb/mauchline_rx_tb.sv
index 4402f30..62d8b3a 100644
--- a/tb/mauchline_rx_tb.sv
+++ b/tb/mauchline_rx_tb.sv
@@ -1032,6 +1032,66 @@ module mauchline_rx_tb;
     expect_counters(0, 0, 0, 0, "refine_isolated");
   endtask
 
+  // an isolated burst of a code whose first 16 chips are mostly long runs (0111111100000110), so
+  // that lag 0 keeps much of its correlation three samples from the burst: the search hands the
+  // refinement a start three samples early at dilation 6 (scale 1.00055) for a burst at 0.994
+  task automatic run_refine_long_runs();
+    int n0;
+    int unsigned best;
+    real arrival;
+    real scale;
+    logic [31:0] words[4];
+
+    n0 = WINDOW + 4;
+    power_on(4);
+    words = '{32'h7D7960FE, 32'hBAFE03C4, 32'h1B727992, 32'h28355C40};
+    for (int w = 0; w < 4; w++) sc.chips[0][32 * w +: 32] = words[w];
+    sc.chips[0][127] = 1'b0;
+    sc.carrier_hz = 0.0;
+    sc.noise = 0.0;
+    sc.add(0, 0, 105.05, 0.994, 68.0 * 256.0, 2.124);
+    plan_memories();
+    prepare_search(n0);
+    set_threshold(8098);
+    search_on();
+    if (model.next_start[0] != 4) fail("scenario: first hypothesis");
+    stream_to(n0 + 470, 48);
+    while (stream_active) begin
+      #(50000.0);
+      fetch_reports();
+    end
+    stream_wait();
+    drain("refine_long_runs");
+    search_off();
+
+    best = model.peak_between(0, 4, 200, model.dil_mask);
+    $display("refine_long_runs: best magnitude %0d, threshold %0d", best, model.threshold);
+    if (best != 16196) fail($sformatf("scenario: best magnitude %0d, not 16196", best));
+    if (model.queued.size() != 1) fail($sformatf("scenario: %0d detections, not 1", model.queued.size()));
+    else if (model.queued[0].start != 102 || model.queued[0].dil != 5'd6)
+      fail($sformatf("scenario: detection at start %0d dilation %0d, not at 102 and 6", model.queued[0].start, model.queued[0].dil));
+    collect_reports(1, "refine_long_runs");
+
+    // the detection lies six dilation steps from the burst, which the sanity check of
+    // compare_reports flags, so the report is compared here
+    if (got.size() != 1) begin
+      fail($sformatf("refine_long_runs: %0d reports read, 1 expected", got.size()));
+    end else begin
+      report_t expected;
+      expected = model.refine(model.queued[0]);
+      if (got[0] != expected)
+        fail($sformatf("refine_long_runs: report %s, model %s", report_text(got[0]), report_text(expected)));
+      arrival = real'(got[0][0]) + real'(got[0][1][31:16]) / 65536.0 + real'(epoch_base);
+      scale = real'(got[0][2]) / 65536.0;
+      accuracy(got[0], 0, arrival - sc.bursts[0].start, scale - sc.bursts[0].scale);
+      $display("refine_long_runs: %s, arrival error %0.3f samples, scale error %0.4f%%", report_text(got[0]),
+               arrival - sc.bursts[0].start, 100.0 * (scale - sc.bursts[0].scale) / sc.bursts[0].scale);
+    end
+    got.delete();
+    if (accurate_reports != 1) fail($sformatf("refine_long_runs: %0d reports held to the accuracy limits", accurate_reports));
+    expect_counters(0, 0, 0, 0, "refine_long_runs");
+  endtask
+
   // scale at a dilation index that need not be whole
   function automatic real scale_between(input real position);
     return 1.0 + (position - real'(D - 1) / 2.0) * 0.012 / real'(D - 1);
@@ -2191,6 +2251,7 @@ module mauchline_rx_tb;
       "sidelobe_survey": run_sidelobe_survey();
       "filter_span": run_filter_span();
       "refine_isolated": run_refine_isolated();
+      "refine_long_runs": run_refine_long_runs();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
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
