Reference model: the report filter.

diff --git a/tb/rx_model_pkg.sv b/tb/rx_model_pkg.sv
index 68ec1d6..ff381b1 100644
--- a/tb/rx_model_pkg.sv
+++ b/tb/rx_model_pkg.sv
@@ -16,6 +16,14 @@ package rx_model_pkg;
   localparam int RATE_MAX = 66192;
   localparam real SAMPLE_RATE = 160000.0;
 
+  // report filter: places, span ahead of a stronger release, end of the hold, k = RATIO_NUM / RATIO_DEN
+  localparam int PLACES = 8;
+  localparam int SPAN_FIRST = 256;
+  localparam int SPAN_LAST = 510;
+  localparam int HOLD_END = 766;
+  localparam int RATIO_NUM = 2;
+  localparam int RATIO_DEN = 1;
+
   // register reset values
   localparam logic [31:0] CONTROL_RESET = 32'h0000_6220;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0003_FFFF;
@@ -44,6 +52,9 @@ package rx_model_pkg;
     logic [17:0] mag;
   } detection_t;
 
+  // report of a queued detection in the filter
+  typedef enum int {HELD, DUE, PASSED, DROPPED} filter_state_t;
+
   // word w of a report is report[w]
   typedef logic [3:0][31:0] report_t;
 
@@ -145,6 +156,13 @@ package rx_model_pkg;
     detection_t queued[$];
     int unsigned discarded;
 
+    // filter state of each queued detection's report, taken to arrive at its release
+    filter_state_t filter_state[$];
+    int            places_peak;
+    int            latency_peak;
+    int            filter_drops;
+    int            filter_passes;
+
     // model faults: a read of a set that the bench never gave
     int unsigned unknown_reads;
 
@@ -158,6 +176,10 @@ package rx_model_pkg;
           replica[k][lane] = 2'b00;
       for (int c = 0; c < CODES; c++) code_chips[c] = '0;
       unknown_reads = 0;
+      places_peak = 0;
+      latency_peak = 0;
+      filter_drops = 0;
+      filter_passes = 0;
       core_reset();
     endfunction
 
@@ -170,8 +192,7 @@ package rx_model_pkg;
       threshold = 32'h3FFFF;
       dil_mask = dil_mask_reset();
       hypotheses = 0;
-      queued.delete();
-      discarded = 0;
+      clear_detections();
       for (int ch = 0; ch < CHANNELS; ch++) begin
         next_start[ch] = 0;
         peak[ch] = 0;
@@ -323,7 +344,7 @@ package rx_model_pkg;
             det.dil = 5'(cand_dil[ch][c]);
             det.start = cand_start[ch][c];
             det.mag = 18'(cand_mag[ch][c]);
-            queued.push_back(det);
+            release_detection(det);
           end else begin
             discarded++;
           end
@@ -331,12 +352,78 @@ package rx_model_pkg;
       end
     endfunction
 
+    function void clear_detections();
+      queued.delete();
+      filter_state.delete();
+      discarded = 0;
+    endfunction
+
+    function int places_in_use();
+      int count;
+      count = 0;
+      foreach (filter_state[i]) if (filter_state[i] == HELD) count++;
+      return count;
+    endfunction
+
+    // a release drops every held report of its channel 256 to 510 samples behind it that
+    // it exceeds k times; its own report takes a place, or passes when all are taken
+    function void release_detection(detection_t det);
+      foreach (queued[i]) begin
+        logic [15:0] offset;
+        offset = 16'(det.start - queued[i].start);
+        if (filter_state[i] == HELD && queued[i].ch == det.ch && offset >= 16'(SPAN_FIRST) && offset <= 16'(SPAN_LAST) &&
+            longint'(det.mag) * RATIO_DEN >= longint'(queued[i].mag) * RATIO_NUM) begin
+          filter_state[i] = DROPPED;
+          filter_drops++;
+        end
+      end
+      queued.push_back(det);
+      if (places_in_use() >= PLACES) begin
+        filter_state.push_back(PASSED);
+        filter_passes++;
+      end else begin
+        filter_state.push_back(HELD);
+        if (places_in_use() > places_peak) places_peak = places_in_use();
+      end
+    endfunction
+
+    // held reports of ch fall due at the first hypothesis 766 samples or more past their start
+    function void filter_search(int ch, logic [31:0] s);
+      foreach (queued[i]) begin
+        logic [15:0] offset;
+        offset = 16'(s - queued[i].start);
+        if (filter_state[i] == HELD && queued[i].ch == 2'(ch) && offset >= 16'(HOLD_END) && !offset[15]) begin
+          filter_state[i] = DUE;
+          if (int'(offset) - 2 * HOLD_STEPS > latency_peak) latency_peak = int'(offset) - 2 * HOLD_STEPS;
+        end
+      end
+    endfunction
+
+    // with the search stopped every held report is due at once
+    function void stop_search();
+      foreach (filter_state[i]) if (filter_state[i] == HELD) filter_state[i] = DUE;
+    endfunction
+
+    // detections whose reports reach the FIFO
+    function void reported(ref detection_t dets[$]);
+      dets.delete();
+      foreach (queued[i]) if (filter_state[i] != DROPPED) dets.push_back(queued[i]);
+    endfunction
+
+    function int filter_count(filter_state_t state);
+      int count;
+      count = 0;
+      foreach (filter_state[i]) if (filter_state[i] == state) count++;
+      return count;
+    endfunction
+
     function void start_search(logic [31:0] n);
       for (int ch = 0; ch < CHANNELS; ch++)
         next_start[ch] = ($signed(n) >= WINDOW) ? ((n - WINDOW) & ~32'd1) : 32'd0;
     endfunction
 
     function void hypothesis(int ch);
+      filter_search(ch, next_start[ch]);
       compute_lanes(ch, next_start[ch]);
       detect(ch, next_start[ch]);
       next_start[ch] += 2;
@@ -354,6 +441,42 @@ package rx_model_pkg;
       return count;
     endfunction
 
+    // every ready hypothesis, the channels in turn, so that the filter sees them in about the chip's order
+    function int run_ready_all(logic [31:0] n);
+      int count;
+      bit more;
+      count = 0;
+      do begin
+        more = 0;
+        for (int ch = 0; ch < CHANNELS; ch++) begin
+          if ($signed(n - next_start[ch]) >= WINDOW) begin
+            hypothesis(ch);
+            count++;
+            more = 1;
+          end
+        end
+      end while (more);
+      return count;
+    endfunction
+
+    // hypotheses of every channel with start up to last, the channels in turn
+    function int run_until_all(logic [31:0] last);
+      int count;
+      bit more;
+      count = 0;
+      do begin
+        more = 0;
+        for (int ch = 0; ch < CHANNELS; ch++) begin
+          if ($signed(last - next_start[ch]) >= 0) begin
+            hypothesis(ch);
+            count++;
+            more = 1;
+          end
+        end
+      end while (more);
+      return count;
+    endfunction
+
     // hypotheses of ch with start up to last
     function int run_until(int ch, logic [31:0] last);
       int count;
