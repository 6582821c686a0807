diff --git a/design.json b/design.json
index 0f7ff63..0638c97 100644
--- a/design.json
+++ b/design.json
@@ -13,6 +13,8 @@
     "rtl/despreader.sv",
     "rtl/discriminator.sv",
     "rtl/farrow_resampler.sv",
+    "rtl/lag_correlator.sv",
+    "rtl/line_fit.sv",
     "rtl/loop_filter.sv",
     "rtl/magnitude_estimate.sv",
     "rtl/mauchline_rx.sv",
@@ -90,7 +92,9 @@
       "+test=reset_sweep",
       "+test=shift",
       "+test=mbist",
-      "+test=silence"
+      "+test=silence",
+      "+test=filter_span",
+      "+test=refine_isolated"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/mauchline_rx_tb.sv b/tb/mauchline_rx_tb.sv
index 0466a31..4402f30 100644
--- a/tb/mauchline_rx_tb.sv
+++ b/tb/mauchline_rx_tb.sv
@@ -969,6 +969,69 @@ module mauchline_rx_tb;
              accurate_reports, worst_accurate_arrival, 100.0 * worst_accurate_scale);
   endtask
 
+  // isolated burst
+
+  // one burst of a code whose first chips alternate and then run, at the low end of the scale
+  // range and between the search's start grid points, so that the search trades start against
+  // dilation and hands the refinement a start three samples early at dilation 6. Without noise,
+  // since the bench's noise moves this burst's detection to start 100 and dilation 2
+  task automatic run_refine_isolated();
+    int n0;
+    int unsigned best;
+    real arrival;
+    real scale;
+    logic [31:0] words[4];
+
+    n0 = WINDOW + 4;
+    power_on(4);
+    words = '{32'h08BB0055, 32'hC6BECE4A, 32'h64048DCB, 32'h0C92CDE8};
+    for (int w = 0; w < 4; w++) sc.chips[0][32 * w +: 32] = words[w];
+    sc.chips[0][127] = 1'b0;
+    sc.carrier_hz = 0.0;
+    sc.noise = 0.0;
+    sc.add(0, 0, 101.0, 0.994, 60.0 * 256.0, 3.902);
+    plan_memories();
+    prepare_search(n0);
+    set_threshold(6000);
+    search_on();
+    if (model.next_start[0] != 4) fail("scenario: first hypothesis");
+    stream_to(n0 + 470, 48);
+    while (stream_active) begin
+      #(50000.0);
+      fetch_reports();
+    end
+    stream_wait();
+    drain("refine_isolated");
+    search_off();
+
+    best = model.peak_between(0, 4, 200, model.dil_mask);
+    $display("refine_isolated: best magnitude %0d, threshold %0d", best, model.threshold);
+    if (model.threshold < best * 4 / 10 || model.threshold > best * 6 / 10) fail("scenario: threshold not near half the best magnitude");
+    if (model.queued.size() != 1) fail($sformatf("scenario: %0d detections, not 1", model.queued.size()));
+    else if (model.queued[0].start != 98 || model.queued[0].dil != 5'd6)
+      fail($sformatf("scenario: detection at start %0d dilation %0d, not at 98 and 6", model.queued[0].start, model.queued[0].dil));
+    collect_reports(1, "refine_isolated");
+
+    // the detection lies six dilation steps from the burst by design, which the sanity check of
+    // compare_reports flags, so the report is compared here
+    if (got.size() != 1) begin
+      fail($sformatf("refine_isolated: %0d reports read, 1 expected", got.size()));
+    end else begin
+      report_t expected;
+      expected = model.refine(model.queued[0]);
+      if (got[0] != expected)
+        fail($sformatf("refine_isolated: report %s, model %s", report_text(got[0]), report_text(expected)));
+      arrival = real'(got[0][0]) + real'(got[0][1][31:16]) / 65536.0 + real'(epoch_base);
+      scale = real'(got[0][2]) / 65536.0;
+      accuracy(got[0], 0, arrival - sc.bursts[0].start, scale - sc.bursts[0].scale);
+      $display("refine_isolated: %s, arrival error %0.3f samples, scale error %0.4f%%", report_text(got[0]),
+               arrival - sc.bursts[0].start, 100.0 * (scale - sc.bursts[0].scale) / sc.bursts[0].scale);
+    end
+    got.delete();
+    if (accurate_reports != 1) fail($sformatf("refine_isolated: %0d reports held to the accuracy limits", accurate_reports));
+    expect_counters(0, 0, 0, 0, "refine_isolated");
+  endtask
+
   // scale at a dilation index that need not be whole
   function automatic real scale_between(input real position);
     return 1.0 + (position - real'(D - 1) / 2.0) * 0.012 / real'(D - 1);
@@ -1682,6 +1745,135 @@ module mauchline_rx_tb;
     if (span_reported != 0) fail($sformatf("sidelobe survey: %0d detections 256 to 510 samples ahead of a burst are reported", span_reported));
   endtask
 
+  // filter span
+
+  // channels 0 to 2 each carry a weak burst of code 0 and one of code 1 three times as strong
+  // behind it, whose detections lie 254, 256 and 252 samples apart. On channels 0 and 1 the weak
+  // report's arrival (word 0) lies across the 256-sample edge from its detection's start, and on
+  // channels 0 and 2 it lies two samples early, which would end the hold a hypothesis too soon.
+  task automatic run_filter_span();
+    int n0;
+    int gap;
+    int hold_sets;
+    int weak_index[3];
+    int strong_index[3];
+    int apart[3];
+    int from_arrival[3];
+    bit read[3];
+    report_t weak_report[3];
+    logic [31:0] hold_start;
+
+    n0 = WINDOW + 4;
+    gap = 48;
+    power_on(4);
+    sc.noise = 2.0 * 256.0;
+    sc.add(0, 0, 44.75, dilation_scale(3), 25.0 * 256.0, 0.5);
+    sc.add(0, 1, 299.4, dilation_scale(4), 75.0 * 256.0, 1.3);
+    sc.add(1, 0, 45.2, dilation_scale(6), 25.0 * 256.0, 1.5);
+    sc.add(1, 1, 300.7, dilation_scale(6), 75.0 * 256.0, 2.3);
+    sc.add(2, 0, 45.0, dilation_scale(6), 25.0 * 256.0, 2.5);
+    sc.add(2, 1, 299.0, dilation_scale(6), 80.0 * 256.0, 3.3);
+    plan_memories();
+    prepare_search(n0);
+    set_threshold(3000);
+    search_on();
+
+    // past the release of the strong bursts' detections
+    stream_to(300 + 2 * HOLD_STEPS + WINDOW + 16, gap);
+    while (stream_active) begin
+      #(50000.0);
+      fetch_reports();
+    end
+    stream_wait();
+    drain("filter_span, releases");
+
+    // the strongest detection of each code on each channel
+    foreach (weak_index[ch]) begin
+      weak_index[ch] = -1;
+      strong_index[ch] = -1;
+    end
+    foreach (model.queued[i]) begin
+      int ch;
+      ch = int'(model.queued[i].ch);
+      if (ch < 3 && model.queued[i].code == 2'd0 && (weak_index[ch] < 0 || model.queued[i].mag > model.queued[weak_index[ch]].mag)) weak_index[ch] = i;
+      if (ch < 3 && model.queued[i].code == 2'd1 && (strong_index[ch] < 0 || model.queued[i].mag > model.queued[strong_index[ch]].mag)) strong_index[ch] = i;
+    end
+    foreach (weak_index[ch]) begin
+      if (weak_index[ch] < 0 || strong_index[ch] < 0) begin
+        fail($sformatf("scenario: no detection of a burst on channel %0d", ch));
+        return;
+      end
+      weak_report[ch] = model.refine(model.queued[weak_index[ch]]);
+      apart[ch] = int'($signed(model.queued[strong_index[ch]].start - model.queued[weak_index[ch]].start));
+      from_arrival[ch] = int'($signed(model.queued[strong_index[ch]].start - weak_report[ch][0]));
+      $display("filter_span: channel %0d, weak start %0d arrival %0d, strong start %0d at %0.2f times its magnitude, %0d samples from the start and %0d from the arrival",
+               ch, model.queued[weak_index[ch]].start, weak_report[ch][0], model.queued[strong_index[ch]].start,
+               real'(model.queued[strong_index[ch]].mag) / real'(model.queued[weak_index[ch]].mag), apart[ch], from_arrival[ch]);
+      if (model.queued[strong_index[ch]].mag < 3 * model.queued[weak_index[ch]].mag)
+        fail($sformatf("scenario: the strong detection of channel %0d is less than three times the weak one", ch));
+    end
+    if (apart[0] != SPAN_FIRST - 2 || from_arrival[0] < SPAN_FIRST)
+      fail("scenario: channel 0 does not put the weak start outside the span and its arrival inside");
+    if (apart[1] != SPAN_FIRST || from_arrival[1] >= SPAN_FIRST)
+      fail("scenario: channel 1 does not put the weak start inside the span and its arrival outside");
+    if (apart[2] >= SPAN_FIRST || $signed(model.queued[weak_index[2]].start - weak_report[2][0]) < 2)
+      fail("scenario: the weak report of channel 2 is in the span or arrives less than two samples before its start");
+    if (model.queued[weak_index[0]].start != model.queued[weak_index[2]].start)
+      fail("scenario: the weak detections of channels 0 and 2 do not share a start");
+    if (model.filter_state[weak_index[0]] != HELD || model.filter_state[weak_index[1]] != DROPPED || model.filter_state[weak_index[2]] != HELD)
+      fail("scenario: the model does not hold the weak reports of channels 0 and 2 and drop that of channel 1");
+
+    // every hypothesis short of the one that ends the hold
+    hold_start = model.queued[weak_index[0]].start;
+    hold_sets = int'(hold_start) + HOLD_END + WINDOW - 1;
+    stream_to(hold_sets, gap);
+    while (stream_active) begin
+      #(50000.0);
+      fetch_reports();
+    end
+    stream_wait();
+    drain("filter_span, hold");
+    #(20000.0);
+    fetch_reports();
+    for (int ch = 0; ch < 3; ch++)
+      if (model.next_start[ch] != hold_start + HOLD_END) fail($sformatf("scenario: the search of channel %0d stops at %0d", ch, model.next_start[ch]));
+    foreach (got[i])
+      for (int ch = 0; ch < 3; ch += 2)
+        if (got[i][3] == weak_report[ch][3])
+          fail($sformatf("filter_span: the weak report of channel %0d is read with %0d sets accepted, before the search starts the hypothesis at %0d: %s",
+                         ch, hold_sets, hold_start + HOLD_END, report_text(got[i])));
+
+    // the hypothesis that ends the hold
+    stream_to(hold_sets + 1, gap);
+    stream_wait();
+    drain("filter_span, hold end");
+    #(20000.0);
+    fetch_reports();
+    foreach (read[ch]) read[ch] = 0;
+    foreach (got[i])
+      foreach (read[ch])
+        if (got[i][3] == weak_report[ch][3]) read[ch] = 1;
+    if (!read[0] || !read[2])
+      fail($sformatf("filter_span: the weak reports of channels 0 and 2 are not read once the search starts the hypothesis at %0d (read %b %b)",
+                     hold_start + HOLD_END, read[0], read[2]));
+
+    search_off();
+    collect_reports(reported_count(), "filter_span");
+    foreach (read[ch]) read[ch] = 0;
+    foreach (got[i])
+      foreach (read[ch])
+        if (got[i][3] == weak_report[ch][3]) read[ch] = 1;
+    if (!read[0]) fail($sformatf("filter_span: the weak report of channel 0, %0d samples ahead of a stronger detection, is dropped", apart[0]));
+    if (read[1]) fail($sformatf("filter_span: the weak report of channel 1, %0d samples ahead of a stronger detection, reaches the FIFO", apart[1]));
+    if (!read[2]) fail("filter_span: the weak report of channel 2 is dropped");
+    void'(compare_reports("filter_span"));
+
+    // the filter's drops are not counted
+    expect_counters(0, 0, 0, 0, "filter_span");
+    expect_reg(SET_COUNT, model.set_count(), "filter_span SET_COUNT");
+    expect_reg(RING_STATUS, ring_status(0, 0), "filter_span RING_STATUS");
+  endtask
+
   // silence
 
   // silent input at a threshold of 0 with dilations 0 and 1 disabled: every candidate has
@@ -1997,6 +2189,8 @@ module mauchline_rx_tb;
       "mbist": run_mbist();
       "silence": run_silence();
       "sidelobe_survey": run_sidelobe_survey();
+      "filter_span": run_filter_span();
+      "refine_isolated": run_refine_isolated();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff --git a/tb/rx_model_pkg.sv b/tb/rx_model_pkg.sv
index ff381b1..e591457 100644
--- a/tb/rx_model_pkg.sv
+++ b/tb/rx_model_pkg.sv
@@ -14,6 +14,11 @@ package rx_model_pkg;
   localparam int STALE_LAG = 980;
   localparam int RATE_MIN = 64880;
   localparam int RATE_MAX = 66192;
+  localparam int ACQUIRE_CHIPS = 16;
+  localparam int ACQUIRE_LAGS = 9;
+  // the line fit's divisions, by 682,752 and by 127 x 170,688, as products with 2^64 / divisor
+  localparam longint FIT_RATE = 64'd27018220486662;
+  localparam longint FIT_ARRIVAL = 64'd850967574383;
   localparam real SAMPLE_RATE = 160000.0;
 
   // report filter: places, span ahead of a stronger release, end of the hold, k = RATIO_NUM / RATIO_DEN
@@ -532,72 +537,180 @@ package rx_model_pkg;
       end
     endfunction
 
-    // gain stage of chip n: 0 to 15, 16 to 31, 32 to 63, 64 on
+    // gain stage of chip n in the first pass: 0 to 15, 16 to 47, 48 to 95, 96 on
     function int gain_stage(int n);
-      if (n >= 64) return 3;
-      if (n >= 32) return 2;
+      if (n >= 96) return 3;
+      if (n >= 48) return 2;
       if (n >= 16) return 1;
       return 0;
     endfunction
 
-    function report_t refine(detection_t det);
-      report_t rep;
-      longint o;
+    // chip n's sign, 0 outside the code
+    function int chip_or_zero(int c, int n);
+      if (n < 0 || n >= CHIPS) return 0;
+      return chip_sign(c, n);
+    endfunction
+
+    // one pass of the loop over chips first to CHIPS - 1; the second pass uses the edge detector and
+    // accumulates the line fit
+    function void track(detection_t det, int first, bit second, inout longint o, inout longint r_fine,
+                        output longint fit_t, output longint fit_u);
       longint r;
-      longint r_fine;
       longint e_acc[2];
       longint l_acc[2];
       longint p_acc[2];
+      longint last_y3[2];
       longint p_mag_prev;
-      longint arrival;
+      int edges;
       int ch;
       ch = int'(det.ch);
-      o = 0;
-      r_fine = longint'(initial_rate(int'(det.dil))) <<< 8;
       r = r_fine >>> 8;
       for (int k = 0; k < 2; k++) begin
         e_acc[k] = 0;
         l_acc[k] = 0;
         p_acc[k] = 0;
+        last_y3[k] = 0;
       end
       p_mag_prev = 0;
-      loop_v_sum = 0;
-      for (int n = 0; n < CHIPS; n++) begin
+      edges = 0;
+      fit_t = 0;
+      fit_u = 0;
+      for (int n = first; n < CHIPS; n++) begin
         longint y[4][2];
-        longint e[2];
-        longint l[2];
         longint p;
+        longint d;
         longint v;
         int b;
         int g;
-        int stage;
+        bit at_edge;
+        int sp;
+        int si;
         longint limit;
         for (int m = 0; m < 4; m++) farrow(ch, det.start, o + m * r + (r >>> 1), y[m][0], y[m][1]);
         b = chip_sign(int'(det.code), n);
+        at_edge = n > 0 && b != chip_sign(int'(det.code), n - 1);
+        if (at_edge) edges++;
         for (int k = 0; k < 2; k++) begin
-          e[k] = b * y[0][k];
-          l[k] = b * y[3][k];
           p = b * (y[0][k] + y[1][k] + y[2][k] + y[3][k]);
-          e_acc[k] = e_acc[k] - (e_acc[k] >>> 1) + e[k];
-          l_acc[k] = l_acc[k] - (l_acc[k] >>> 1) + l[k];
+          if (second) begin
+            d = at_edge ? b * (y[0][k] + last_y3[k]) : 0;
+            e_acc[k] = e_acc[k] - (e_acc[k] >>> 1) + p + d;
+            l_acc[k] = l_acc[k] - (l_acc[k] >>> 1) + p - d;
+          end else begin
+            e_acc[k] = e_acc[k] - (e_acc[k] >>> 1) + b * y[0][k];
+            l_acc[k] = l_acc[k] - (l_acc[k] >>> 1) + b * y[3][k];
+          end
           p_acc[k] = p_acc[k] - (p_acc[k] >>> 1) + p;
+          last_y3[k] = y[3][k];
         end
         g = bit_length(p_mag_prev);
-        stage = gain_stage(n);
-        limit = (stage == 0) ? 512 : 128;
+        if (second) begin
+          sp = kp + 3;
+          si = (edges < 32) ? ki + 2 : ki + 3;
+          limit = 256;
+        end else if (gain_stage(n) == 0) begin
+          sp = kp;
+          si = -1;
+          limit = 512;
+        end else begin
+          sp = kp + ((gain_stage(n) > 2) ? 2 : gain_stage(n));
+          si = ki + gain_stage(n) - 1;
+          limit = 128;
+        end
         if (g == 0) v = 0;
         else v = clamp(((magnitude(e_acc[0], e_acc[1]) - magnitude(l_acc[0], l_acc[1])) << 10) >>> g, -limit, limit - 1);
-        o = o + 4 * r - ((v << 8) >>> (kp + ((stage > 2) ? 2 : stage)));
-        if (stage > 0) r_fine = clamp(r_fine - ((v << 12) >>> (ki + stage - 1)), longint'(RATE_MIN) <<< 8, longint'(RATE_MAX) <<< 8);
+        if (second) begin
+          fit_t = fit_t + o - (v << 7);
+          fit_u = fit_u + fit_t;
+        end
+        o = o + 4 * r - ((v << 8) >>> sp);
+        if (si >= 0) r_fine = clamp(r_fine - ((v << 12) >>> si), longint'(RATE_MIN) <<< 8, longint'(RATE_MAX) <<< 8);
         r = r_fine >>> 8;
         p_mag_prev = magnitude(p_acc[0], p_acc[1]);
-        last_v = int'(v);
-        if (n >= CHIPS - 32) loop_v_sum += (v < 0) ? -int'(v) : int'(v);
+        if (second) begin
+          last_v = int'(v);
+          if (n >= CHIPS - 32) loop_v_sum += (v < 0) ? -int'(v) : int'(v);
+        end
+      end
+    endfunction
+
+    function report_t refine(detection_t det);
+      report_t rep;
+      longint o;
+      longint r;
+      longint r_fine;
+      longint lag_i[ACQUIRE_LAGS];
+      longint lag_q[ACQUIRE_LAGS];
+      longint best_magnitude;
+      longint fit_t;
+      longint fit_u;
+      longint q;
+      longint arrival;
+      longint rate;
+      logic signed [127:0] wide;
+      logic signed [127:0] wide_one;
+      int best_lag;
+      int ch;
+      ch = int'(det.ch);
+      o = 0;
+      r_fine = longint'(initial_rate(int'(det.dil))) <<< 8;
+      r = r_fine >>> 8;
+      loop_v_sum = 0;
+      wide_one = 1;
+
+      // acquisition: lag sums of chips 0 to 15 at the detected rate, then a jump to the best lag
+      for (int j = 0; j < ACQUIRE_LAGS; j++) begin
+        lag_i[j] = 0;
+        lag_q[j] = 0;
+      end
+      for (int n = 0; n < ACQUIRE_CHIPS; n++) begin
+        longint y[4][2];
+        for (int m = 0; m < 4; m++) farrow(ch, det.start, o + m * r + (r >>> 1), y[m][0], y[m][1]);
+        for (int j = 0; j < ACQUIRE_LAGS; j++) begin
+          int lag;
+          lag = j - ACQUIRE_LAGS / 2;
+          for (int m = 0; m < 4; m++) begin
+            int b;
+            b = chip_or_zero(int'(det.code), n + int'($floor(real'(2 * m + 1 - 2 * lag) / 8.0)));
+            lag_i[j] += b * y[m][0];
+            lag_q[j] += b * y[m][1];
+          end
+        end
+        o = o + 4 * r;
+      end
+      // the largest lag, in the order 0, -1, 1, -2, 2 and on, a later one taken only when larger,
+      // and the position moved to it only when it is over twice lag 0; the first pass then starts
+      // again at chip 0
+      best_lag = 0;
+      best_magnitude = magnitude(lag_i[ACQUIRE_LAGS / 2], lag_q[ACQUIRE_LAGS / 2]);
+      for (int step = 1; step < ACQUIRE_LAGS; step++) begin
+        int lag;
+        lag = (step % 2 == 1) ? -(step + 1) / 2 : step / 2;
+        if (magnitude(lag_i[lag + ACQUIRE_LAGS / 2], lag_q[lag + ACQUIRE_LAGS / 2]) > best_magnitude) begin
+          best_magnitude = magnitude(lag_i[lag + ACQUIRE_LAGS / 2], lag_q[lag + ACQUIRE_LAGS / 2]);
+          best_lag = lag;
+        end
       end
-      arrival = o - 508 * r;
+      if (best_magnitude <= 2 * magnitude(lag_i[ACQUIRE_LAGS / 2], lag_q[ACQUIRE_LAGS / 2])) best_lag = 0;
+      o = longint'(best_lag) <<< 16;
+
+      // first pass from chip 0 at the lag, second pass over the whole burst from the first's arrival
+      track(det, 0, 1'b0, o, r_fine, fit_t, fit_u);
+      o = clamp(o - 508 * (r_fine >>> 8), -(longint'(8) <<< 16), longint'(8) <<< 16);
+      track(det, 0, 1'b1, o, r_fine, fit_t, fit_u);
+
+      // least-squares line through the second pass's positions: the rate is sum (n - 63) z_n / 682,752
+      // and the arrival, the line at chip 0, (8001 U - 341,376 T) / 21,677,376
+      q = 64 * fit_t - fit_u;
+      wide = q;
+      wide = wide * FIT_RATE + (wide_one <<< 63);
+      rate = clamp(longint'(wide >>> 64), RATE_MIN, RATE_MAX);
+      wide = 8001 * fit_u - 341376 * fit_t;
+      wide = wide * FIT_ARRIVAL + (wide_one <<< 63);
+      arrival = longint'(wide >>> 64);
       rep[0] = det.start + 32'(arrival >>> 16);
       rep[1] = {16'(arrival), 16'h0000};
-      rep[2] = 32'(r);
+      rep[2] = 32'(rate);
       rep[3] = report_word3(det);
       return rep;
     endfunction
