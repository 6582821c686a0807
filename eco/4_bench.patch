Testbench: the workload fails on any sidelobe report, the genuine burst at the stated ratio passes, and the filter's figures.

diff --git a/tb/mauchline_rx_tb.sv b/tb/mauchline_rx_tb.sv
index 26dd8cc..0466a31 100644
--- a/tb/mauchline_rx_tb.sv
+++ b/tb/mauchline_rx_tb.sv
@@ -237,6 +237,7 @@ module mauchline_rx_tb;
 
   task automatic search_off();
     wr(CONTROL, control_word(0));
+    model.stop_search();
   endtask
 
   // sample stream
@@ -394,7 +395,7 @@ module mauchline_rx_tb;
   // every hypothesis the chip can run with the sets it holds, then waits for the chip
   // reports are read while waiting unless the host is meant to stop reading
   task automatic drain(input string what, input bit fetch = 1);
-    for (int ch = 0; ch < CHANNELS; ch++) void'(model.run_ready(ch, model.set_count()));
+    void'(model.run_ready_all(model.set_count()));
     wait_hypotheses(model.hypotheses + hyp_offset, what, fetch);
   endtask
 
@@ -505,11 +506,13 @@ module mauchline_rx_tb;
   endfunction
 
   // every report read must be one the model predicts; with all, every prediction must be read
-  function automatic int compare_reports(input detection_t dets[$], input string what, input bit all = 1);
+  function automatic int compare_reports(input string what, input bit all = 1);
+    detection_t dets[$];
     report_t expected[$];
     bit used[$];
     int matched;
     matched = 0;
+    model.reported(dets);
     foreach (dets[i]) begin
       expected.push_back(model.refine(dets[i]));
       used.push_back(0);
@@ -538,6 +541,12 @@ module mauchline_rx_tb;
     return matched;
   endfunction
 
+  function automatic int reported_count();
+    detection_t dets[$];
+    model.reported(dets);
+    return dets.size();
+  endfunction
+
   task automatic expect_counters(input int overruns, input int dropped, input int reports_dropped, input int stale, input string what);
     expect_reg(COUNTERS, {8'(stale), 8'(reports_dropped), 8'(dropped), 8'(overruns)}, {what, " COUNTERS"});
   endtask
@@ -606,6 +615,14 @@ module mauchline_rx_tb;
 
   // workload
 
+  // genuine when a burst of its channel and code starts within 8 samples of it
+  function automatic int burst_of(input int ch, input int code, input logic [31:0] start);
+    foreach (sc.bursts[i])
+      if (sc.bursts[i].ch == ch && sc.bursts[i].code == code && sc.bursts[i].start < real'(start) + 8.0 &&
+          sc.bursts[i].start > real'(start) - 8.0) return i;
+    return -1;
+  endfunction
+
   // all channels stream one set per 64 sample clocks while the correlator falls behind
   task automatic run_workload();
     int n0;
@@ -613,10 +630,22 @@ module mauchline_rx_tb;
     int dil;
     int window_sets;
     int per_channel[CHANNELS];
-    int strong_count;
+    int far_sidelobes;
+    int near_sidelobes;
     int sidelobe_reports;
+    int near_reports;
     int strong_code;
     int strong_dilation;
+    int strong_start;
+    real second_amplitude;
+    real above_amplitude;
+    real below_amplitude;
+    int strong_channel[CHANNELS];
+    int strong_index[CHANNELS];
+    int above;
+    int below;
+    real above_ratio;
+    real below_ratio;
     logic [31:0] h_start;
     logic [31:0] t_start;
     logic [31:0] h_end;
@@ -637,11 +666,26 @@ module mauchline_rx_tb;
     for (int ch = 0; ch < CHANNELS; ch++)
       sc.add(ch, 2, real'(s0 + 20) + 0.7 * ch, dilation_scale(dil), 40.0 * 256.0, 0.9 * ch);
 
-    // a strong burst on channel 3, near the end of the window, whose sidelobes pass the
-    // threshold more than 127 hypotheses ahead of its main peak
+    // a strong burst on channel 3 whose sidelobes pass the threshold more than 127
+    // hypotheses ahead of its main peak
     if (!$value$plusargs("strong_code=%d", strong_code)) strong_code = 1;
     if (!$value$plusargs("strong_dilation=%d", strong_dilation)) strong_dilation = 9;
-    sc.add(3, strong_code, real'(s0 + 400) + 0.4, dilation_scale(strong_dilation), 110.0 * 256.0, 0.2);
+    strong_start = s0 + 400;
+    sc.add(3, strong_code, real'(strong_start) + 0.4, dilation_scale(strong_dilation), 110.0 * 256.0, 0.2);
+    if (!$value$plusargs("second_amplitude=%f", second_amplitude)) second_amplitude = 75.0;
+    sc.add(0, 3, real'(strong_start) + 0.6, dilation_scale(D / 3), second_amplitude * 256.0, 1.3);
+    foreach (strong_channel[ch]) strong_channel[ch] = -1;
+    strong_channel[3] = strong_code;
+    strong_channel[0] = 3;
+
+    // bursts of code 0 300 samples ahead of the strong bursts: on channel 0 just above 1/k of
+    // it, so that the report stays, and on channel 3 below, so that the report is dropped. The
+    // four-channel burst lies 380 samples ahead, so its report on channel 3, at about 0.39 of
+    // the strong burst, is dropped as well.
+    if (!$value$plusargs("above_amplitude=%f", above_amplitude)) above_amplitude = 34.0;
+    if (!$value$plusargs("below_amplitude=%f", below_amplitude)) below_amplitude = 48.0;
+    sc.add(0, 0, real'(strong_start - 300) + 0.2, dilation_scale(D / 2), above_amplitude * 256.0, 0.5);
+    sc.add(3, 0, real'(strong_start - 300) + 0.5, dilation_scale(D / 2), below_amplitude * 256.0, 2.1);
     plan_memories();
     prepare_search(n0);
     set_irq(1);
@@ -681,36 +725,99 @@ module mauchline_rx_tb;
     $display("FIGURE hypothesis_cycles %0d", longint'(figure));
     if (figure > 256.5) fail($sformatf("the correlator takes %0.2f core cycles a hypothesis", figure));
 
-    // one burst on four hydrophones gives exactly four detections of its code, one a
-    // channel; the strong burst gives sidelobe detections ahead of its main peak
-    foreach (per_channel[ch]) per_channel[ch] = 0;
-    strong_count = 0;
+    // past the strong bursts' own releases; the search then stops, so that the filter lets
+    // every held report go
+    stream_to(strong_start + 2 * HOLD_STEPS + WINDOW + 16, 48);
+    while (stream_active) begin
+      #(100000.0);
+      fetch_reports();
+    end
+    stream_wait();
+    drain("workload, strong bursts released");
+    search_off();
+
+    // the four-channel burst gives one detection a channel, every other burst one, and the
+    // strong bursts sidelobe detections ahead of them
+    foreach (per_channel[ch]) begin
+      per_channel[ch] = 0;
+      strong_index[ch] = -1;
+    end
+    above = -1;
+    below = -1;
+    far_sidelobes = 0;
+    near_sidelobes = 0;
     foreach (model.queued[i]) begin
-      if (model.queued[i].code == 2) per_channel[model.queued[i].ch]++;
-      else if (model.queued[i].ch == 3 && $signed(model.queued[i].start - 32'(s0 + 400 - 2 * HOLD_STEPS)) < 0) strong_count++;
-      else fail($sformatf("scenario: detection of code %0d on channel %0d", model.queued[i].code, model.queued[i].ch));
+      int ch;
+      int code;
+      int burst;
+      ch = int'(model.queued[i].ch);
+      code = int'(model.queued[i].code);
+      burst = burst_of(ch, code, model.queued[i].start);
+      if (burst >= 0 && code == 2) per_channel[ch]++;
+      else if (burst >= 0 && code == strong_channel[ch]) strong_index[ch] = i;
+      else if (burst >= 0 && ch == 0) above = i;
+      else if (burst >= 0 && ch == 3) below = i;
+      else if (strong_channel[ch] >= 0 && $signed(model.queued[i].start - 32'(strong_start - 2 * HOLD_STEPS)) < 0) begin
+        far_sidelobes++;
+        if (model.filter_state[i] == PASSED) fail("scenario: a sidelobe detection finds every place of the filter taken");
+      end else if (strong_channel[ch] >= 0) near_sidelobes++;
+      else fail($sformatf("scenario: detection of code %0d on channel %0d", code, ch));
     end
     foreach (per_channel[ch])
       if (per_channel[ch] != 1) fail($sformatf("scenario: %0d detections of the four-channel burst on channel %0d", per_channel[ch], ch));
-    $display("%0d sidelobes of the strong burst pass, the largest ahead of it is %0d", strong_count,
-             model.peak_between(3, s0 + 400 - 300, s0 + 400 - 30, dil_mask_reset()));
-    if (model.peak_between(3, s0 + 400 - 300, s0 + 400 - 30, dil_mask_reset()) < 4500)
-      fail("scenario: no sidelobe of the strong burst passes the threshold");
-
-    collect_reports(model.queued.size(), "workload");
-
-    // sidelobe reports of the strong burst's own code
+    if (strong_index[0] < 0 || strong_index[3] < 0 || above < 0 || below < 0) begin
+      fail("scenario: a strong burst or a burst ahead of it gives no detection");
+      return;
+    end
+    $display("%0d sidelobe detections more than 127 hypotheses ahead of a strong burst, %0d nearer, the largest ahead on channel 3 is %0d",
+             far_sidelobes, near_sidelobes, model.peak_between(3, strong_start - 300, strong_start - 30, dil_mask_reset()));
+    if (far_sidelobes == 0) fail("scenario: no sidelobe detection more than 127 hypotheses ahead of a strong burst");
+    above_ratio = real'(model.queued[above].mag) / real'(model.queued[strong_index[0]].mag);
+    below_ratio = real'(model.queued[below].mag) / real'(model.queued[strong_index[3]].mag);
+    $display("channel 0: burst %0d samples ahead of a strong burst at %0.4f of its magnitude", $signed(model.queued[strong_index[0]].start - model.queued[above].start), above_ratio);
+    $display("channel 3: burst %0d samples ahead of a strong burst at %0.4f of its magnitude", $signed(model.queued[strong_index[3]].start - model.queued[below].start), below_ratio);
+    if (above_ratio * RATIO_NUM <= RATIO_DEN || above_ratio * RATIO_NUM > 1.1 * RATIO_DEN || model.filter_state[above] == PASSED)
+      fail($sformatf("scenario: the burst on channel 0 at %0.4f of the strong burst is not held just above 1/k", above_ratio));
+    if (below_ratio * RATIO_NUM >= RATIO_DEN || model.filter_state[below] != DROPPED)
+      fail($sformatf("scenario: the burst on channel 3 at %0.4f of the strong burst is not held below 1/k", below_ratio));
+
+    collect_reports(reported_count(), "workload");
+
+    // a report on a strong burst's channel from no burst is a sidelobe's
     sidelobe_reports = 0;
-    foreach (got[i])
-      if (got[i][3][31:28] == {2'd3, 2'(strong_code)} && $signed(got[i][0] - 32'(s0 + 400 - 2 * HOLD_STEPS)) < 0) sidelobe_reports++;
+    near_reports = 0;
+    foreach (got[i]) begin
+      int ch;
+      ch = int'(got[i][3][31:30]);
+      if (strong_channel[ch] >= 0 && burst_of(ch, int'(got[i][3][29:28]), got[i][0]) < 0) begin
+        if ($signed(got[i][0] - 32'(strong_start - 2 * HOLD_STEPS)) < 0) begin
+          sidelobe_reports++;
+          fail($sformatf("workload: sidelobe more than 127 hypotheses ahead of a strong burst reported as a burst: %s", report_text(got[i])));
+        end else begin
+          near_reports++;
+        end
+      end
+    end
     $display("FIGURE sidelobe_reports %0d", sidelobe_reports);
-    if (sidelobe_reports == 0) fail("scenario: no report from a sidelobe of the strong burst");
-    void'(compare_reports(model.queued, "workload"));
+    $display("FIGURE near_sidelobe_reports %0d", near_reports);
+    begin
+      bit above_read;
+      bit below_read;
+      above_read = 0;
+      below_read = 0;
+      foreach (got[i]) begin
+        if (got[i][3][31:28] == {2'd0, 2'd0} && burst_of(0, 0, got[i][0]) >= 0) above_read = 1;
+        if (got[i][3][31:28] == {2'd3, 2'd0} && burst_of(3, 0, got[i][0]) >= 0) below_read = 1;
+      end
+      if (!above_read) fail($sformatf("workload: burst at %0.4f of a strong burst 300 samples behind it is not reported", above_ratio));
+      if (below_read) fail($sformatf("workload: burst at %0.4f of a strong burst 300 samples behind it is reported, not dropped", below_ratio));
+    end
+    void'(compare_reports("workload"));
     expect_counters(0, 0, 0, 0, "workload");
     expect_reg(FRAME_ERRORS, 32'h0, "workload FRAME_ERRORS");
     expect_reg(SET_COUNT, model.set_count(), "workload SET_COUNT");
     expect_reg(RING_STATUS, ring_status(0, 0), "workload RING_STATUS");
-    expect_reg(CONTROL, control_word(1), "workload CONTROL");
+    expect_reg(CONTROL, control_word(0), "workload CONTROL");
     check_irq(0, "workload, all reports read");
     $display("physical sanity: %0d reports from bursts, worst arrival error %0.2f samples, worst scale error %0.5f",
              sane_reports, worst_arrival, worst_scale);
@@ -793,8 +900,9 @@ module mauchline_rx_tb;
     $display("lanes observed %0d of %0d", observed, 4 * D);
     if (observed != 4 * D) fail($sformatf("scenario: %0d of %0d lanes observed", observed, 4 * D));
 
-    collect_reports(model.queued.size(), "bursts");
-    void'(compare_reports(model.queued, "bursts"));
+    search_off();
+    collect_reports(reported_count(), "bursts");
+    void'(compare_reports("bursts"));
     expect_counters(0, 0, 0, 0, "bursts");
     expect_reg(SET_COUNT, model.set_count(), "bursts SET_COUNT");
     expect_reg(DIL_MASK, masks[3], "bursts DIL_MASK");
@@ -850,9 +958,10 @@ module mauchline_rx_tb;
       drain($sformatf("doppler round %0d", r));
     end
 
+    search_off();
     collect_reports(8, "doppler");
     if (model.queued.size() != 8) fail($sformatf("scenario: %0d detections, not 8", model.queued.size()));
-    void'(compare_reports(model.queued, "doppler"));
+    void'(compare_reports("doppler"));
     if (accurate_reports != 8) fail($sformatf("doppler: %0d of 8 reports held to the accuracy limits", accurate_reports));
     expect_counters(0, 0, 0, 0, "doppler");
     check_irq(0, "doppler, all reports read");
@@ -1070,6 +1179,9 @@ module mauchline_rx_tb;
     expect_access(2'b01, REPLICA_BASE + 14'd40, words, REFUSED, 0, "replica load while searching");
     stream_wait();
     drain("queue limits", 0);
+
+    // the filter keeps the first four reports until the search stops
+    search_off();
     if (model.queued.size() < 10) fail($sformatf("scenario: %0d detections, fewer than 10", model.queued.size()));
     foreach (model.queued[i])
       if ($signed(model.queued[i].start - model.queued[0].start) > 4 || $signed(model.queued[0].start - model.queued[i].start) > 4)
@@ -1092,7 +1204,7 @@ module mauchline_rx_tb;
       read_report(rep);
       got.push_back(rep);
     end
-    if (compare_reports(model.queued, "queue limits", 0) != 8) fail("fewer than 8 reports matched");
+    if (compare_reports("queue limits", 0) != 8) fail("fewer than 8 reports matched");
     dropped = model.queued.size() - 9;
     expect_reg(RING_STATUS, ring_status(0, 0), "report queue drained");
     check_irq(0, "report queue drained");
@@ -1104,7 +1216,7 @@ module mauchline_rx_tb;
     for (int ch = 0; ch < CHANNELS; ch++)
       for (int c = 0; c < CODES; c++)
         if (model.cand_valid[ch][c]) fail("scenario: a candidate is held at the search restart");
-    model.queued.delete();
+    model.clear_detections();
     search_on();
     if (model.next_start[0] != s1) fail("scenario: restart point");
     stream_start(0);
@@ -1304,6 +1416,7 @@ module mauchline_rx_tb;
     stream_to(s0 + 20 + 2 * HOLD_STEPS + WINDOW + 16, 48);
     stream_wait();
     drain("after the sample reset", 0);
+    search_off();
     if (model.queued.size() != 4) fail($sformatf("scenario: %0d detections", model.queued.size()));
     begin
       logic [31:0] status;
@@ -1321,7 +1434,7 @@ module mauchline_rx_tb;
       read_report(rep);
       got.push_back(rep);
     end
-    if (compare_reports(model.queued, "reports before the core reset", 0) != 2) fail("reports before the core reset");
+    if (compare_reports("reports before the core reset", 0) != 2) fail("reports before the core reset");
 
     // core reset with two reports queued, sets arriving; the queue empties and ring state stays
     stream_start(48);
@@ -1453,53 +1566,120 @@ module mauchline_rx_tb;
 
   // sidelobe survey
 
-  // the model alone, with one burst as strong as the workload's on each channel; the chip
-  // reports every detection released more than 127 hypotheses ahead of a burst as a burst
+  // the model alone, with one burst as strong as the workload's on each channel, run until the
+  // burst's own detection is released; every other detection ahead of it is reported by a chip
+  // without the report filter
   task automatic run_sidelobe_survey();
     int scenes;
-    int same_code;
-    int other_code;
+    int fraction;
+    int start;
+    int last;
     int bursts_with_report;
+    int same_code;
+    int span_reported;
+    int near_reported;
+    int beyond;
+    int after;
+    int places;
+    int latency;
+    real span_ratios[$];
+    real near_ratios[$];
+    int span_offsets[$];
     if (!$value$plusargs("scenes=%d", scenes)) scenes = 25;
+    if (!$value$plusargs("survey_fraction=%d", fraction)) fraction = 3;
     power_on(4);
-    same_code = 0;
-    other_code = 0;
+    start = 600;
+    last = start + 2 * HOLD_STEPS + 40;
     bursts_with_report = 0;
+    same_code = 0;
+    span_reported = 0;
+    near_reported = 0;
+    beyond = 0;
+    after = 0;
+    places = 0;
+    latency = 0;
     for (int k = 0; k < scenes; k++) begin
       rx_model survey;
       scene    burst_scene;
-      int      start;
-      int      first;
-      bit      reported[CHANNELS];
       survey = new();
       burst_scene = new(k + 1);
       burst_scene.noise = 6.0 * 256.0;
-      start = 600;
       for (int ch = 0; ch < CHANNELS; ch++)
         burst_scene.add(ch, (ch + k) % CODES, real'(start) + 0.3 * ch, dilation_scale((3 * ch + 5 * k) % D), 110.0 * 256.0, 0.7 * ch + 0.37 * k);
       for (int c = 0; c < CODES; c++) survey.code_chips[c] = burst_scene.chips[c];
       survey.build_replicas(burst_scene.carrier_hz);
-      for (int n = 0; n < start + WINDOW; n++) survey.push_set(burst_scene.set_at(n));
+      for (int n = 0; n < last + WINDOW + 2; n++) survey.push_set(burst_scene.set_at(n));
       survey.threshold = 4500;
-      survey.fraction = 3;
-      first = start - WINDOW - 9;
+      survey.fraction = fraction;
+      for (int ch = 0; ch < CHANNELS; ch++) survey.next_start[ch] = 32'(start - WINDOW - 9);
+      void'(survey.run_until_all(32'(last)));
+
+      // the burst's own detection is the strongest of its channel
       for (int ch = 0; ch < CHANNELS; ch++) begin
-        survey.next_start[ch] = 32'(first);
-        void'(survey.run_until(ch, 32'(start)));
-        reported[ch] = 0;
-      end
-      foreach (survey.queued[i]) begin
-        if ($signed(survey.queued[i].start - 32'(start - 2 * HOLD_STEPS)) < 0) begin
-          if (survey.queued[i].code == 2'((survey.queued[i].ch + k) % CODES)) same_code++;
-          else other_code++;
-          reported[survey.queued[i].ch] = 1;
+        int main;
+        bit reported;
+        main = -1;
+        foreach (survey.queued[i])
+          if (survey.queued[i].ch == ch && (main < 0 || survey.queued[i].mag > survey.queued[main].mag)) main = i;
+        if (main < 0 || survey.queued[main].code != 2'((ch + k) % CODES) || $signed(survey.queued[main].start - 32'(start)) > 8 ||
+            $signed(32'(start) - survey.queued[main].start) > 8) begin
+          fail($sformatf("scenario: scene %0d channel %0d has no detection of its burst", k, ch));
+          continue;
         end
+        reported = 0;
+        foreach (survey.queued[i]) begin
+          int offset;
+          real ratio;
+          bit kept;
+          if (i == main || survey.queued[i].ch != ch) continue;
+          offset = int'($signed(survey.queued[main].start - survey.queued[i].start));
+          ratio = real'(survey.queued[i].mag) / real'(survey.queued[main].mag);
+          kept = survey.filter_state[i] != DROPPED;
+          if (offset < 0) begin
+            after++;
+            continue;
+          end
+          reported = 1;
+          if (survey.queued[i].code == survey.queued[main].code) same_code++;
+          if (offset >= SPAN_FIRST && offset <= SPAN_LAST) begin
+            span_ratios.push_back(ratio);
+            span_offsets.push_back(offset);
+            if (kept) span_reported++;
+          end else if (offset < SPAN_FIRST) begin
+            near_ratios.push_back(ratio);
+            if (kept) near_reported++;
+          end else begin
+            beyond++;
+          end
+          if (kept && offset >= SPAN_FIRST)
+            note($sformatf("scene %0d channel %0d: code %0d %0d samples ahead at %0.3f of the burst is reported", k, ch,
+                           survey.queued[i].code, offset, ratio));
+        end
+        if (reported) bursts_with_report++;
       end
-      foreach (reported[ch]) if (reported[ch]) bursts_with_report++;
+      if (survey.places_peak > places) places = survey.places_peak;
+      if (survey.latency_peak > latency) latency = survey.latency_peak;
+    end
+
+    span_ratios.sort();
+    near_ratios.sort();
+    span_offsets.sort();
+    $display("sidelobe survey: fraction %0d, %0d bursts, %0d with a detection ahead (%0d of the burst's code), %0d in the span, %0d nearer, %0d beyond, %0d after the burst",
+             fraction, CHANNELS * scenes, bursts_with_report, same_code, span_ratios.size(), near_ratios.size(), beyond, after);
+    if (span_offsets.size() > 0) $display("sidelobe survey: span offsets %0d to %0d samples", span_offsets[0], span_offsets[span_offsets.size() - 1]);
+    if (span_ratios.size() > 0) begin
+      $display("FIGURE sidelobe_ratio_max %0.4f", span_ratios[span_ratios.size() - 1]);
+      $display("FIGURE sidelobe_ratio_p90 %0.4f", span_ratios[(span_ratios.size() * 90) / 100]);
+      $display("FIGURE sidelobe_ratio_p50 %0.4f", span_ratios[span_ratios.size() / 2]);
+      $display("FIGURE sidelobe_ratio_min %0.4f", span_ratios[0]);
     end
-    $display("sidelobe survey: %0d bursts, %0d with a report ahead, %0d reports of the burst's code and %0d of other codes",
-             CHANNELS * scenes, bursts_with_report, same_code, other_code);
-    $display("FIGURE sidelobe_reports_percent %0.1f", 100.0 * real'(same_code + other_code) / real'(CHANNELS * scenes));
+    if (near_ratios.size() > 0) $display("FIGURE sidelobe_near_ratio_max %0.4f", near_ratios[near_ratios.size() - 1]);
+    $display("FIGURE sidelobe_reports_unfiltered_percent %0.1f", 100.0 * real'(span_ratios.size()) / real'(CHANNELS * scenes));
+    $display("FIGURE sidelobe_reports_percent %0.1f", 100.0 * real'(span_reported) / real'(CHANNELS * scenes));
+    $display("FIGURE sidelobe_near_reports_percent %0.1f", 100.0 * real'(near_reported) / real'(CHANNELS * scenes));
+    $display("FIGURE filter_places_max %0d", places);
+    $display("FIGURE filter_latency_samples %0d", latency);
+    if (span_reported != 0) fail($sformatf("sidelobe survey: %0d detections 256 to 510 samples ahead of a burst are reported", span_reported));
   endtask
 
   // silence
@@ -1520,11 +1700,16 @@ module mauchline_rx_tb;
     sc.noise = 0.0;
     set_threshold(0);
     set_mask(dil_mask_reset() & ~32'd3);
-    prefill(n0);
+
+    // the replica macros are loaded, because their unwritten words read as unknown in a
+    // four-state simulation; the silent samples keep every lane sum at 0 whatever they hold
+    plan_memories();
+    prepare_search(n0);
     search_on();
     stream_to(n0 + 2 * HOLD_STEPS, 0);
     stream_wait();
     drain("silence");
+    search_off();
     if (model.queued.size() != 4 * CODES) fail($sformatf("scenario: %0d detections of silence", model.queued.size()));
     foreach (model.queued[i])
       if (model.queued[i].mag != 0 || model.queued[i].dil != 2) fail("scenario: a detection of silence with a magnitude above 0 or a dilation other than 2");
@@ -1544,7 +1729,7 @@ module mauchline_rx_tb;
     if (got.size() != 9 || full_channels != 2 || code0_channels != 1 || empty_channels != 1)
       fail($sformatf("silence: kept codes by channel %b %b %b %b, not all of two channels and code 0 of a third",
                      kept[0], kept[1], kept[2], kept[3]));
-    if (compare_reports(model.queued, "silence", 0) != 9) fail("silence: fewer than 9 reports matched");
+    if (compare_reports("silence", 0) != 9) fail("silence: fewer than 9 reports matched");
     expect_counters(0, 4 * CODES - 9, 0, 0, "silence");
     expect_reg(RING_STATUS, ring_status(0, 0), "silence RING_STATUS");
   endtask
@@ -1821,6 +2006,9 @@ module mauchline_rx_tb;
     errors += host.faults;
     if (model.unknown_reads != 0) fail($sformatf("model read %0d samples the bench never sent", model.unknown_reads));
     $display("ring transfers %0d, longest response latency %0d cycles", host.transfers, host.max_latency);
+    $display("report filter: %0d reports dropped, %0d passed with every place taken", model.filter_drops, model.filter_passes);
+    $display("FIGURE filter_places_max %0d", model.places_peak);
+    $display("FIGURE filter_latency_samples %0d", model.latency_peak);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
     $finish;
