Enable-loaded core registers: each set that shares a load enable behind a clock gate of its own, enable its load condition with any clear, test enable scan_en.

diff --git a/rtl/capture_unit.sv b/rtl/capture_unit.sv
index d76df54..0278f87 100644
--- a/rtl/capture_unit.sv
+++ b/rtl/capture_unit.sv
@@ -10,6 +10,7 @@ module capture_unit
   input  logic         rst_n,
   input  logic         rst_core_smp_n,
   input  logic         test_en,
+  input  logic         scan_en,
   output logic         set_valid,
   output logic [127:0] set_data,
   output logic [31:0]  set_count,
@@ -115,6 +116,7 @@ module capture_unit
   logic       seen;
   logic       arrived;
   logic       set_clk;
+  logic       set_count_clk;
   logic [7:0] error_synced;
 
   sync_2ff u_request_sync (
@@ -147,10 +149,17 @@ module capture_unit
     set_data <= held;
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  clock_gate u_set_count_gate (
+    .clk(clk),
+    .enable(set_valid),
+    .test_en(scan_en),
+    .gclk(set_count_clk)
+  );
+
+  always_ff @(posedge set_count_clk or negedge rst_n) begin
     if (!rst_n) begin
       set_count <= 32'd0;
-    end else if (set_valid) begin
+    end else begin
       set_count <= set_count + 32'd1;
     end
   end
diff --git a/rtl/control_unit.sv b/rtl/control_unit.sv
index 8ad1797..8f1d469 100644
--- a/rtl/control_unit.sv
+++ b/rtl/control_unit.sv
@@ -14,6 +14,7 @@ module control_unit
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   test_en,
+  input  logic                   scan_en,
   output logic                   search_en,
   output logic [2:0]             sample_shift,
   output logic [2:0]             frac_shift,
@@ -149,6 +150,7 @@ module control_unit
     .clk(clk),
     .rst_n(rst_n),
     .test_en(test_en),
+    .scan_en(scan_en),
     .command_valid(command_valid),
     .command_write(command_write),
     .command_address(command_address),
diff --git a/rtl/core_registers.sv b/rtl/core_registers.sv
index 38610e0..c758087 100644
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -4,6 +4,7 @@ module core_registers
   input  logic                 clk,
   input  logic                 rst_n,
   input  logic                 test_en,
+  input  logic                 scan_en,
   input  logic                 command_valid,
   input  logic                 command_write,
   input  logic [13:0]          command_address,
@@ -60,6 +61,9 @@ module core_registers
   logic threshold_gclk;
   logic dil_mask_gclk;
   logic hypothesis_time_gclk;
+  logic cycle_count_high_gclk;
+  logic hypothesis_count_low_gclk;
+  logic hypothesis_count_high_gclk;
 
   // address decode
   assign hit_control = command_address == ADDR_CONTROL;
@@ -167,27 +171,64 @@ module core_registers
   // 32-bit counts in two halves; a registered flag marks a low half of all ones, so no carry ripples through 32 bits
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      cycle_count <= '0;
+      cycle_count[15:0] <= '0;
       cycle_low_full <= 1'b0;
       hypothesis_counted <= 1'b0;
-      hypothesis_count <= '0;
-      hypothesis_low_full <= 1'b0;
     end else begin
       cycle_count[15:0] <= cycle_count[15:0] + 16'd1;
       cycle_low_full <= cycle_count[15:0] == 16'hFFFE;
-      if (cycle_low_full) begin
-        cycle_count[31:16] <= cycle_count[31:16] + 16'd1;
-      end
 
       // counted one cycle after hyp_done, to keep the count off the correlator's path
       hypothesis_counted <= hyp_done;
-      if (hypothesis_counted) begin
-        hypothesis_count[15:0] <= hypothesis_count[15:0] + 16'd1;
-        hypothesis_low_full <= hypothesis_count[15:0] == 16'hFFFE;
-        if (hypothesis_low_full) begin
-          hypothesis_count[31:16] <= hypothesis_count[31:16] + 16'd1;
-        end
-      end
+    end
+  end
+
+  // upper cycle count
+  clock_gate u_cycle_count_high_gate (
+    .clk(clk),
+    .enable(cycle_low_full),
+    .test_en(scan_en),
+    .gclk(cycle_count_high_gclk)
+  );
+
+  always_ff @(posedge cycle_count_high_gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      cycle_count[31:16] <= '0;
+    end else begin
+      cycle_count[31:16] <= cycle_count[31:16] + 16'd1;
+    end
+  end
+
+  // hypothesis count
+  clock_gate u_hypothesis_count_low_gate (
+    .clk(clk),
+    .enable(hypothesis_counted),
+    .test_en(scan_en),
+    .gclk(hypothesis_count_low_gclk)
+  );
+
+  always_ff @(posedge hypothesis_count_low_gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      hypothesis_count[15:0] <= '0;
+      hypothesis_low_full <= 1'b0;
+    end else begin
+      hypothesis_count[15:0] <= hypothesis_count[15:0] + 16'd1;
+      hypothesis_low_full <= hypothesis_count[15:0] == 16'hFFFE;
+    end
+  end
+
+  clock_gate u_hypothesis_count_high_gate (
+    .clk(clk),
+    .enable(hypothesis_counted && hypothesis_low_full),
+    .test_en(scan_en),
+    .gclk(hypothesis_count_high_gclk)
+  );
+
+  always_ff @(posedge hypothesis_count_high_gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      hypothesis_count[31:16] <= '0;
+    end else begin
+      hypothesis_count[31:16] <= hypothesis_count[31:16] + 16'd1;
     end
   end
 
diff --git a/rtl/correlator.sv b/rtl/correlator.sv
index 4dd053a..73c563c 100644
--- a/rtl/correlator.sv
+++ b/rtl/correlator.sv
@@ -4,6 +4,7 @@ module correlator
   input  logic [3:0]          clk_group,
   input  logic                rst_n,
   input  logic                test_en,
+  input  logic                scan_en,
   input  logic                search_en,
   input  logic [2:0]          sample_shift,
   input  logic [31:0]         set_count,
@@ -204,6 +205,7 @@ module correlator
 
   // raw reads, one sample set every cycle
   logic [31:0] current_start;
+  logic        current_start_clk;
   logic        advance;
   logic        advance_high;
   logic        advance_carry;
@@ -211,11 +213,8 @@ module correlator
   always_ff @(posedge clock or negedge rst_n) begin
     if (!rst_n) begin
       raw_rd_valid <= 1'b0;
-      raw_rd_channel <= '0;
       raw_rd_index <= '0;
       issue_row <= '0;
-      current_start <= '0;
-      last_served <= 2'(CHANNELS - 1);
       advance <= 1'b0;
       advance_high <= 1'b0;
       advance_carry <= 1'b0;
@@ -229,11 +228,8 @@ module correlator
         raw_rd_valid <= 1'b0;
       end else if (start) begin
         raw_rd_valid <= 1'b1;
-        raw_rd_channel <= pick;
         raw_rd_index <= start_value[9:0];
         issue_row <= '0;
-        current_start <= start_value;
-        last_served <= pick;
       end else if (raw_rd_valid && !issue_last) begin
         raw_rd_index <= raw_rd_index + 10'd2;
         issue_row <= issue_row + 8'd1;
@@ -244,19 +240,41 @@ module correlator
   end
 
   // next start of every channel, the upper half a cycle after the lower
-  always_ff @(posedge clock or negedge rst_n) begin
-    if (!rst_n) begin
-      for (int channel = 0; channel < CHANNELS; channel++) begin
-        next_start[channel] <= '0;
+  logic [31:0]         restart_next;
+  logic [CHANNELS-1:0] next_start_low_clk;
+  logic [CHANNELS-1:0] next_start_high_clk;
+
+  assign restart_next = restart_low ? '0 : restart_start;
+
+  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_next_start
+    clock_gate u_next_start_low_gate (
+      .clk(clock),
+      .enable(search_rise || (advance && raw_rd_channel == 2'(channel))),
+      .test_en(scan_en),
+      .gclk(next_start_low_clk[channel])
+    );
+
+    clock_gate u_next_start_high_gate (
+      .clk(clock),
+      .enable(search_rise || (!advance && advance_high && raw_rd_channel == 2'(channel))),
+      .test_en(scan_en),
+      .gclk(next_start_high_clk[channel])
+    );
+
+    always_ff @(posedge next_start_low_clk[channel] or negedge rst_n) begin
+      if (!rst_n) begin
+        next_start[channel][15:0] <= '0;
+      end else begin
+        next_start[channel][15:0] <= search_rise ? restart_next[15:0] : current_start[15:0] + 16'd2;
       end
-    end else if (search_rise) begin
-      for (int channel = 0; channel < CHANNELS; channel++) begin
-        next_start[channel] <= restart_low ? '0 : restart_start;
+    end
+
+    always_ff @(posedge next_start_high_clk[channel] or negedge rst_n) begin
+      if (!rst_n) begin
+        next_start[channel][31:16] <= '0;
+      end else begin
+        next_start[channel][31:16] <= search_rise ? restart_next[31:16] : current_start[31:16] + 16'(advance_carry);
       end
-    end else if (advance) begin
-      next_start[raw_rd_channel][15:0] <= current_start[15:0] + 16'd2;
-    end else if (advance_high) begin
-      next_start[raw_rd_channel][31:16] <= current_start[31:16] + 16'(advance_carry);
     end
   end
 
@@ -269,6 +287,26 @@ module correlator
     end
   end
 
+  // start of a hypothesis
+  clock_gate u_current_start_gate (
+    .clk(clock),
+    .enable(search_en && start),
+    .test_en(scan_en),
+    .gclk(current_start_clk)
+  );
+
+  always_ff @(posedge current_start_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      raw_rd_channel <= '0;
+      current_start <= '0;
+      last_served <= 2'(CHANNELS - 1);
+    end else begin
+      raw_rd_channel <= pick;
+      current_start <= start_value;
+      last_served <= pick;
+    end
+  end
+
   // read flags on their way to the lanes
   logic [VALID_DEPTH:1] pipe_valid;
   logic [FIRST_DEPTH:1] pipe_first;
@@ -367,14 +405,13 @@ module correlator
 
   // result chains toward the peak detector
   logic [5:0] result_count;
+  logic       res_start_clk;
 
   always_ff @(posedge clock or negedge rst_n) begin
     if (!rst_n) begin
       res_valid <= 1'b0;
       res_first <= 1'b0;
       result_count <= '0;
-      res_channel <= '0;
-      res_start <= '0;
     end else begin
       if (copy) begin
         res_valid <= 1'b1;
@@ -388,10 +425,23 @@ module correlator
         res_valid <= 1'b0;
         res_first <= 1'b0;
       end
-      if (issue_last) begin
-        res_channel <= raw_rd_channel;
-        res_start <= current_start;
-      end
+    end
+  end
+
+  clock_gate u_res_start_gate (
+    .clk(clock),
+    .enable(issue_last),
+    .test_en(scan_en),
+    .gclk(res_start_clk)
+  );
+
+  always_ff @(posedge res_start_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      res_channel <= '0;
+      res_start <= '0;
+    end else begin
+      res_channel <= raw_rd_channel;
+      res_start <= current_start;
     end
   end
 
diff --git a/rtl/despreader.sv b/rtl/despreader.sv
index 700c048..973e630 100644
--- a/rtl/despreader.sv
+++ b/rtl/despreader.sv
@@ -1,6 +1,7 @@
 module despreader (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               scan_en,
   input  logic               clear,
   input  logic               leak,
   input  logic               early_add,
@@ -31,6 +32,12 @@ module despreader (
   logic               early_load;
   logic               late_load;
   logic               prompt_load;
+  logic               early_i_clk;
+  logic               early_q_clk;
+  logic               late_i_clk;
+  logic               late_q_clk;
+  logic               prompt_i_clk;
+  logic               prompt_q_clk;
 
   // one adder per accumulator, shared by I and Q
   assign early = quadrature ? early_q : early_i;
@@ -51,40 +58,94 @@ module despreader (
   assign late_load = leak || late_add;
   assign prompt_load = leak || prompt_add;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // each accumulator half on a gate of its own, which also opens for the clear
+  clock_gate u_early_i_gate (
+    .clk(clk),
+    .enable(clear || (early_load && !quadrature)),
+    .test_en(scan_en),
+    .gclk(early_i_clk)
+  );
+
+  always_ff @(posedge early_i_clk or negedge rst_n) begin
     if (!rst_n) begin
       early_i <= '0;
+    end else begin
+      early_i <= clear ? '0 : early_sum;
+    end
+  end
+
+  clock_gate u_early_q_gate (
+    .clk(clk),
+    .enable(clear || (early_load && quadrature)),
+    .test_en(scan_en),
+    .gclk(early_q_clk)
+  );
+
+  always_ff @(posedge early_q_clk or negedge rst_n) begin
+    if (!rst_n) begin
       early_q <= '0;
+    end else begin
+      early_q <= clear ? '0 : early_sum;
+    end
+  end
+
+  clock_gate u_late_i_gate (
+    .clk(clk),
+    .enable(clear || (late_load && !quadrature)),
+    .test_en(scan_en),
+    .gclk(late_i_clk)
+  );
+
+  always_ff @(posedge late_i_clk or negedge rst_n) begin
+    if (!rst_n) begin
       late_i <= '0;
+    end else begin
+      late_i <= clear ? '0 : late_sum;
+    end
+  end
+
+  clock_gate u_late_q_gate (
+    .clk(clk),
+    .enable(clear || (late_load && quadrature)),
+    .test_en(scan_en),
+    .gclk(late_q_clk)
+  );
+
+  always_ff @(posedge late_q_clk or negedge rst_n) begin
+    if (!rst_n) begin
       late_q <= '0;
+    end else begin
+      late_q <= clear ? '0 : late_sum;
+    end
+  end
+
+  clock_gate u_prompt_i_gate (
+    .clk(clk),
+    .enable(clear || (prompt_load && !quadrature)),
+    .test_en(scan_en),
+    .gclk(prompt_i_clk)
+  );
+
+  always_ff @(posedge prompt_i_clk or negedge rst_n) begin
+    if (!rst_n) begin
       prompt_i <= '0;
-      prompt_q <= '0;
-    end else if (clear) begin
-      early_i <= '0;
-      early_q <= '0;
-      late_i <= '0;
-      late_q <= '0;
-      prompt_i <= '0;
+    end else begin
+      prompt_i <= clear ? '0 : prompt_sum;
+    end
+  end
+
+  clock_gate u_prompt_q_gate (
+    .clk(clk),
+    .enable(clear || (prompt_load && quadrature)),
+    .test_en(scan_en),
+    .gclk(prompt_q_clk)
+  );
+
+  always_ff @(posedge prompt_q_clk or negedge rst_n) begin
+    if (!rst_n) begin
       prompt_q <= '0;
     end else begin
-      if (early_load && !quadrature) begin
-        early_i <= early_sum;
-      end
-      if (early_load && quadrature) begin
-        early_q <= early_sum;
-      end
-      if (late_load && !quadrature) begin
-        late_i <= late_sum;
-      end
-      if (late_load && quadrature) begin
-        late_q <= late_sum;
-      end
-      if (prompt_load && !quadrature) begin
-        prompt_i <= prompt_sum;
-      end
-      if (prompt_load && quadrature) begin
-        prompt_q <= prompt_sum;
-      end
+      prompt_q <= clear ? '0 : prompt_sum;
     end
   end
 
diff --git a/rtl/discriminator.sv b/rtl/discriminator.sv
index 6752036..2c78e79 100644
--- a/rtl/discriminator.sv
+++ b/rtl/discriminator.sv
@@ -1,6 +1,7 @@
 module discriminator (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               scan_en,
   input  logic               clear,
   input  logic               early_load,
   input  logic               late_load,
@@ -12,6 +13,7 @@ module discriminator (
 
   logic        [4:0]  gain;
   logic signed [17:0] difference;
+  logic               difference_clk;
   logic signed [27:0] scaled;
   logic signed [27:0] limit;
 
@@ -27,12 +29,19 @@ module discriminator (
   endfunction
 
   // |E| first, then |E| - |L|
-  always_ff @(posedge clk or negedge rst_n) begin
+  clock_gate u_difference_gate (
+    .clk(clk),
+    .enable(early_load || late_load),
+    .test_en(scan_en),
+    .gclk(difference_clk)
+  );
+
+  always_ff @(posedge difference_clk or negedge rst_n) begin
     if (!rst_n) begin
       difference <= '0;
     end else if (early_load) begin
       difference <= $signed(magnitude);
-    end else if (late_load) begin
+    end else begin
       difference <= difference - $signed(magnitude);
     end
   end
diff --git a/rtl/peak_detector.sv b/rtl/peak_detector.sv
index 391c212..5378ab4 100644
--- a/rtl/peak_detector.sv
+++ b/rtl/peak_detector.sv
@@ -4,6 +4,7 @@ module peak_detector
   input  logic                 clk,
   input  logic                 rst_n,
   input  logic                 test_en,
+  input  logic                 scan_en,
   input  logic [MAG_BITS-1:0]  threshold,
   input  logic [2:0]           frac_shift,
   input  logic [DILATIONS-1:0] dil_mask,
@@ -73,12 +74,20 @@ module peak_detector
   // hypothesis under way
   logic [1:0]  hypothesis_channel;
   logic [31:0] hypothesis_start;
+  logic        hypothesis_start_clk;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  clock_gate u_hypothesis_start_gate (
+    .clk(clk),
+    .enable(res_valid && res_first),
+    .test_en(scan_en),
+    .gclk(hypothesis_start_clk)
+  );
+
+  always_ff @(posedge hypothesis_start_clk or negedge rst_n) begin
     if (!rst_n) begin
       hypothesis_channel <= '0;
       hypothesis_start <= '0;
-    end else if (res_valid && res_first) begin
+    end else begin
       hypothesis_channel <= res_channel;
       hypothesis_start <= res_start;
     end
@@ -165,43 +174,66 @@ module peak_detector
   logic                best_b_found;
   logic [MAG_BITS-1:0] best_b_magnitude;
   logic [DIL_BITS-1:0] best_b_dilation;
+  logic                best_a_magnitude_clk;
+  logic                best_b_magnitude_clk;
 
   assign lane_enabled = enabled(dil_mask, dilation);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // chain a
+  clock_gate u_best_a_magnitude_gate (
+    .clk(clk),
+    .enable(magnitude_valid && (dilation == '0 || (lane_enabled && (!best_a_found || magnitude_a > best_a_magnitude)))),
+    .test_en(scan_en),
+    .gclk(best_a_magnitude_clk)
+  );
+
+  always_ff @(posedge best_a_magnitude_clk or negedge rst_n) begin
     if (!rst_n) begin
-      best_done <= 1'b0;
-      best_upper <= 1'b0;
       best_a_found <= 1'b0;
       best_a_magnitude <= '0;
       best_a_dilation <= '0;
+    end else if (dilation == '0) begin
+      best_a_found <= lane_enabled;
+      best_a_magnitude <= lane_enabled ? magnitude_a : '0;
+      best_a_dilation <= '0;
+    end else begin
+      best_a_found <= 1'b1;
+      best_a_magnitude <= magnitude_a;
+      best_a_dilation <= dilation;
+    end
+  end
+
+  // chain b
+  clock_gate u_best_b_magnitude_gate (
+    .clk(clk),
+    .enable(magnitude_valid && (dilation == '0 || (lane_enabled && (!best_b_found || magnitude_b > best_b_magnitude)))),
+    .test_en(scan_en),
+    .gclk(best_b_magnitude_clk)
+  );
+
+  always_ff @(posedge best_b_magnitude_clk or negedge rst_n) begin
+    if (!rst_n) begin
       best_b_found <= 1'b0;
       best_b_magnitude <= '0;
       best_b_dilation <= '0;
+    end else if (dilation == '0) begin
+      best_b_found <= lane_enabled;
+      best_b_magnitude <= lane_enabled ? magnitude_b : '0;
+      best_b_dilation <= '0;
+    end else begin
+      best_b_found <= 1'b1;
+      best_b_magnitude <= magnitude_b;
+      best_b_dilation <= dilation;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      best_done <= 1'b0;
+      best_upper <= 1'b0;
     end else begin
       best_done <= magnitude_valid && dilation == LAST_DILATION;
       best_upper <= upper;
-      if (magnitude_valid) begin
-        if (dilation == '0) begin
-          best_a_found <= lane_enabled;
-          best_a_magnitude <= lane_enabled ? magnitude_a : '0;
-          best_a_dilation <= '0;
-          best_b_found <= lane_enabled;
-          best_b_magnitude <= lane_enabled ? magnitude_b : '0;
-          best_b_dilation <= '0;
-        end else if (lane_enabled) begin
-          if (!best_a_found || magnitude_a > best_a_magnitude) begin
-            best_a_found <= 1'b1;
-            best_a_magnitude <= magnitude_a;
-            best_a_dilation <= dilation;
-          end
-          if (!best_b_found || magnitude_b > best_b_magnitude) begin
-            best_b_found <= 1'b1;
-            best_b_magnitude <= magnitude_b;
-            best_b_dilation <= dilation;
-          end
-        end
-      end
     end
   end
 
@@ -210,17 +242,29 @@ module peak_detector
   logic [DIL_BITS-1:0] code_dilation [CODES];
   logic [3:0]          step;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      for (int code = 0; code < CODES; code++) begin
-        code_magnitude[code] <= '0;
-        code_dilation[code] <= '0;
+  // codes 0 and 2 load after the first pass of the chains, 1 and 3 after the second
+  for (genvar half = 0; half < 2; half++) begin : gen_code
+    logic code_magnitude_clk;
+
+    clock_gate u_code_magnitude_gate (
+      .clk(clk),
+      .enable(best_done && best_upper == 1'(half)),
+      .test_en(scan_en),
+      .gclk(code_magnitude_clk)
+    );
+
+    always_ff @(posedge code_magnitude_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        code_magnitude[half] <= '0;
+        code_dilation[half] <= '0;
+        code_magnitude[2 + half] <= '0;
+        code_dilation[2 + half] <= '0;
+      end else begin
+        code_magnitude[half] <= best_a_magnitude;
+        code_dilation[half] <= best_a_dilation;
+        code_magnitude[2 + half] <= best_b_magnitude;
+        code_dilation[2 + half] <= best_b_dilation;
       end
-    end else if (best_done) begin
-      code_magnitude[{1'b0, best_upper}] <= best_a_magnitude;
-      code_dilation[{1'b0, best_upper}] <= best_a_dilation;
-      code_magnitude[{1'b1, best_upper}] <= best_b_magnitude;
-      code_dilation[{1'b1, best_upper}] <= best_b_dilation;
     end
   end
 
@@ -272,6 +316,7 @@ module peak_detector
   logic [DIL_BITS-1:0] take_dilation;
   logic                any_taken;
   logic [MAG_BITS-1:0] taken_peak;
+  logic                taken_peak_clk;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -296,15 +341,26 @@ module peak_detector
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       any_taken <= 1'b0;
-      taken_peak <= '0;
     end else if (step == STEP_TAKE_FIRST) begin
       any_taken <= 1'b0;
-      taken_peak <= '0;
     end else if (take_active && take_hit) begin
       any_taken <= 1'b1;
-      if (take_magnitude > taken_peak) begin
-        taken_peak <= take_magnitude;
-      end
+    end
+  end
+
+  clock_gate u_taken_peak_gate (
+    .clk(clk),
+    .enable(step == STEP_TAKE_FIRST || (take_active && take_hit && take_magnitude > taken_peak)),
+    .test_en(scan_en),
+    .gclk(taken_peak_clk)
+  );
+
+  // the gate also opens for the clear of the first take step, so the clear stays in the data
+  always_ff @(posedge taken_peak_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      taken_peak <= '0;
+    end else begin
+      taken_peak <= step == STEP_TAKE_FIRST ? '0 : take_magnitude;
     end
   end
 
@@ -317,6 +373,7 @@ module peak_detector
   logic [DIL_BITS-1:0] release_dilation;
   logic [31:0]         release_start;
   logic [MAG_BITS-1:0] limit;
+  logic                limit_clk;
   logic                push;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -402,19 +459,36 @@ module peak_detector
   logic [MAG_BITS-1:0] channel_peak;
   logic [7:0]          channel_peak_age;
   logic [MAG_BITS-1:0] fraction_mask;
+  logic [CHANNELS-1:0] peak_clk;
 
   assign channel_peak = peak[hypothesis_channel];
   assign channel_peak_age = peak_age[hypothesis_channel];
 
+  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_peak
+    clock_gate u_peak_gate (
+      .clk(clk),
+      .enable(step == STEP_PEAK && any_taken && (taken_peak >= channel_peak || channel_peak_age >= PEAK_AGE_STALE)
+              && hypothesis_channel == 2'(channel)),
+      .test_en(scan_en),
+      .gclk(peak_clk[channel])
+    );
+
+    always_ff @(posedge peak_clk[channel] or negedge rst_n) begin
+      if (!rst_n) begin
+        peak[channel] <= '0;
+      end else begin
+        peak[channel] <= taken_peak;
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int channel = 0; channel < CHANNELS; channel++) begin
-        peak[channel] <= '0;
         peak_age[channel] <= PEAK_AGE_MAX;
       end
     end else if (step == STEP_PEAK) begin
       if (any_taken && (taken_peak >= channel_peak || channel_peak_age >= PEAK_AGE_STALE)) begin
-        peak[hypothesis_channel] <= taken_peak;
         peak_age[hypothesis_channel] <= '0;
       end else if (channel_peak_age != PEAK_AGE_MAX) begin
         peak_age[hypothesis_channel] <= channel_peak_age + 8'd1;
@@ -425,10 +499,17 @@ module peak_detector
   // magnitude * 2^f >= p is taken as magnitude >= ceil(p / 2^f)
   assign fraction_mask = ~({MAG_BITS{1'b1}} << frac_shift);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  clock_gate u_limit_gate (
+    .clk(clk),
+    .enable(step == STEP_LIMIT),
+    .test_en(scan_en),
+    .gclk(limit_clk)
+  );
+
+  always_ff @(posedge limit_clk or negedge rst_n) begin
     if (!rst_n) begin
       limit <= '0;
-    end else if (step == STEP_LIMIT) begin
+    end else begin
       limit <= (channel_peak >> frac_shift) + MAG_BITS'(|(channel_peak & fraction_mask));
     end
   end
diff --git a/rtl/refinement_unit.sv b/rtl/refinement_unit.sv
index e5e8e08..40daf2a 100644
--- a/rtl/refinement_unit.sv
+++ b/rtl/refinement_unit.sv
@@ -4,6 +4,7 @@ module refinement_unit
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   test_en,
+  input  logic                   scan_en,
   input  logic [2:0]             sample_shift,
   input  logic [3:0]             kp_shift,
   input  logic [3:0]             ki_shift,
@@ -102,6 +103,7 @@ module refinement_unit
   logic [25:0]          position;
   logic [16:0]          rate;
   logic [25:0]          point;
+  logic                 point_clk;
   logic                 chip_bit;
   logic                 chip_negative;
   logic                 quadrature;
@@ -363,18 +365,29 @@ module refinement_unit
   end
 
   // four sample points a chip, each read for I and then for Q
-  always_ff @(posedge clk or negedge rst_n) begin
+  clock_gate u_point_gate (
+    .clk(clk),
+    .enable((running && step == 5'd0) || (running && step < 5'd8 && quadrature)),
+    .test_en(scan_en),
+    .gclk(point_clk)
+  );
+
+  always_ff @(posedge point_clk or negedge rst_n) begin
     if (!rst_n) begin
       point <= '0;
+    end else if (running && step == 5'd0) begin
+      point <= position + {10'd0, rate[16:1]};
+    end else begin
+      point <= point + {9'd0, rate};
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       low <= '0;
       taps <= '0;
       fraction <= '0;
     end else begin
-      if (running && step == 5'd0) begin
-        point <= position + {10'd0, rate[16:1]};
-      end else if (running && step < 5'd8 && quadrature) begin
-        point <= point + {9'd0, rate};
-      end
       if (restart) begin
         low <= '0;
       end else if (running && step == 5'd1) begin
@@ -423,6 +436,7 @@ module refinement_unit
   despreader u_despreader (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .clear(restart),
     .leak(leak),
     .early_add(early_add),
@@ -464,6 +478,7 @@ module refinement_unit
   discriminator u_discriminator (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .clear(restart),
     .early_load(running && step == 5'(EARLY_MAGNITUDE_STEP)),
     .late_load(running && step == 5'(LATE_MAGNITUDE_STEP)),
diff --git a/rtl/rx_core.sv b/rtl/rx_core.sv
index d59321b..8b692e3 100644
--- a/rtl/rx_core.sv
+++ b/rtl/rx_core.sv
@@ -165,6 +165,7 @@ module rx_core
     .rst_n(rst_core_n),
     .rst_core_smp_n(rst_core_smp_n),
     .test_en(test_en),
+    .scan_en(scan_en),
     .set_valid(set_valid),
     .set_data(set_data),
     .set_count(set_count),
@@ -223,6 +224,7 @@ module rx_core
     .clk_group(clk_group),
     .rst_n(rst_core_n),
     .test_en(test_en),
+    .scan_en(scan_en),
     .search_en(search_en),
     .sample_shift(sample_shift),
     .set_count(set_count),
@@ -251,6 +253,7 @@ module rx_core
     .clk(clk_group[PEAK_GROUP]),
     .rst_n(rst_core_n),
     .test_en(test_en),
+    .scan_en(scan_en),
     .threshold(threshold),
     .frac_shift(frac_shift),
     .dil_mask(dil_mask),
@@ -282,6 +285,7 @@ module rx_core
     .clk(clk_group[REFINE_GROUP]),
     .rst_n(rst_core_n),
     .test_en(test_en),
+    .scan_en(scan_en),
     .sample_shift(sample_shift),
     .kp_shift(kp_shift),
     .ki_shift(ki_shift),
@@ -343,6 +347,7 @@ module rx_core
     .clk(clk_group[CONTROL_GROUP]),
     .rst_n(rst_core_n),
     .test_en(test_en),
+    .scan_en(scan_en),
     .search_en(search_en),
     .sample_shift(sample_shift),
     .frac_shift(frac_shift),
