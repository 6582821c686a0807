Report filter between the refinement and the report FIFO (specification, section Report filter), and its place in the file list.

diff --git a/design.json b/design.json
index 8aac55e..0f7ff63 100644
--- a/design.json
+++ b/design.json
@@ -29,6 +29,7 @@
     "rtl/register_bridge.sv",
     "rtl/replica_bank.sv",
     "rtl/report_fifo.sv",
+    "rtl/report_filter.sv",
     "rtl/reset_mux.sv",
     "rtl/reset_sync.sv",
     "rtl/ring_receiver.sv",
diff --git a/rtl/report_filter.sv b/rtl/report_filter.sv
new file mode 100644
index 0000000..d88e5c0
--- /dev/null
+++ b/rtl/report_filter.sv
@@ -0,0 +1,168 @@
+module report_filter
+  import rx_pkg::*;
+(
+  input  logic [3:0]             clk_group,
+  input  logic                   rst_n,
+  input  logic                   search_en,
+  input  logic                   in_valid,
+  input  logic [REPORT_BITS-1:0] in_data,
+  input  logic                   release_active,
+  input  logic                   release_due,
+  input  logic                   release_pass,
+  input  logic [1:0]             release_channel,
+  input  logic [31:0]            release_start,
+  input  logic [MAG_BITS-1:0]    release_magnitude,
+  input  logic                   res_first,
+  input  logic [1:0]             res_channel,
+  input  logic [31:0]            res_start,
+  output logic                   out_valid,
+  output logic [REPORT_BITS-1:0] out_data
+);
+
+  localparam int PLACES = 8;
+  localparam int FIELD_BITS = REPORT_BITS - 36;
+
+  // span of the sidelobes ahead of a burst and end of the hold, in raw samples from the report's start
+  localparam logic [15:0] SPAN_FIRST = 16'd256;
+  localparam logic [15:0] SPAN_LAST = 16'd510;
+  localparam logic [15:0] HOLD_END = 16'd766;
+
+  // a detection in the span drops the report when its magnitude is at least RATIO_NUM / RATIO_DEN times the report's
+  localparam int RATIO_NUM = 2;
+  localparam int RATIO_DEN = 1;
+  localparam int PRODUCT_BITS = MAG_BITS + 3;
+
+  // shift group of each place, so that the scan chains stay balanced
+  localparam int PLACE_GROUP [PLACES] = '{0, 0, 1, 3, 1, 3, 0, 2};
+  localparam int INPUT_GROUP = 2;
+
+  function automatic logic [FIELD_BITS-1:0] pack(input logic [REPORT_BITS-1:0] report);
+    return {report[127:119], report[113:96], report[80:48], report[31:0]};
+  endfunction
+
+  function automatic logic [REPORT_BITS-1:0] unpack(input logic [FIELD_BITS-1:0] fields);
+    return {fields[91:83], 5'd0, fields[82:65], 15'd0, fields[64:32], 16'd0, fields[31:0]};
+  endfunction
+
+  logic                  release_push;
+  logic [PRODUCT_BITS-1:0] release_scaled;
+  logic [PLACES-1:0]     held;
+  logic [PLACES-1:0]     due;
+  logic [PLACES-1:0]     ends;
+  logic [PLACES-1:0]     dropped;
+  logic [PLACES-1:0]     free;
+  logic [PLACES-1:0]     store;
+  logic [PLACES-1:0]     send;
+  logic [FIELD_BITS-1:0] fields [PLACES];
+  logic                  pass_through;
+
+  // the release step and the search progress arrive from far across the die, so they are registered
+  // here first; a cycle's delay cannot change a verdict, because a release in the span comes at least
+  // 128 hypotheses after the report
+  logic                release_seen;
+  logic [1:0]          seen_channel;
+  logic [15:0]         seen_start;
+  logic [MAG_BITS-1:0] seen_magnitude;
+  logic                search_seen;
+  logic [1:0]          search_channel;
+  logic [15:0]         search_start;
+
+  always_ff @(posedge clk_group[INPUT_GROUP] or negedge rst_n) begin
+    if (!rst_n) begin
+      release_seen <= 1'b0;
+      search_seen <= 1'b0;
+    end else begin
+      release_seen <= release_active && release_due && release_pass;
+      search_seen <= res_first;
+    end
+  end
+
+  always_ff @(posedge clk_group[INPUT_GROUP]) begin
+    seen_channel <= release_channel;
+    seen_start <= release_start[15:0];
+    seen_magnitude <= release_magnitude;
+    search_channel <= res_channel;
+    search_start <= res_start[15:0];
+  end
+
+  assign release_push = release_seen;
+  assign release_scaled = PRODUCT_BITS'(seen_magnitude) * PRODUCT_BITS'(RATIO_DEN);
+
+  // lowest free place takes an arriving report, which passes at once when all are taken
+  always_comb begin
+    store = '0;
+    for (int place = PLACES - 1; place >= 0; place--) begin
+      free[place] = !held[place];
+      if (in_valid && free[place]) store = PLACES'(1) << place;
+    end
+  end
+
+  assign pass_through = in_valid && !(|free);
+
+  // one report a cycle to the FIFO, a passing one first, then the lowest due place
+  always_comb begin
+    send = '0;
+    if (!pass_through) begin
+      for (int place = PLACES - 1; place >= 0; place--) begin
+        if (held[place] && due[place]) send = PLACES'(1) << place;
+      end
+    end
+  end
+
+  for (genvar place = 0; place < PLACES; place++) begin : gen_place
+    logic [1:0]           channel;
+    logic [15:0]          start;
+    logic [MAG_BITS-1:0]  magnitude;
+    logic [15:0]          release_offset;
+    logic [15:0]          search_offset;
+    logic [PRODUCT_BITS-1:0] threshold;
+
+    assign channel = fields[place][91:90];
+    assign magnitude = fields[place][82:65];
+    assign start = fields[place][15:0];
+    assign release_offset = seen_start - start;
+    assign search_offset = search_start - start;
+    assign threshold = PRODUCT_BITS'(magnitude) * PRODUCT_BITS'(RATIO_NUM);
+
+    assign dropped[place] = held[place] && !due[place] && release_push && seen_channel == channel
+      && release_offset >= SPAN_FIRST && release_offset <= SPAN_LAST && release_scaled >= threshold;
+    assign ends[place] = held[place] && (!search_en
+      || (search_seen && search_channel == channel && !search_offset[15] && search_offset >= HOLD_END));
+
+    logic                  holding;
+    logic                  ended;
+    logic [FIELD_BITS-1:0] report;
+
+    assign held[place] = holding;
+    assign due[place] = ended;
+    assign fields[place] = report;
+
+    always_ff @(posedge clk_group[PLACE_GROUP[place]] or negedge rst_n) begin
+      if (!rst_n) begin
+        holding <= 1'b0;
+        ended <= 1'b0;
+      end else if (store[place]) begin
+        holding <= 1'b1;
+        ended <= 1'b0;
+      end else if (send[place] || dropped[place]) begin
+        holding <= 1'b0;
+        ended <= 1'b0;
+      end else if (ends[place]) begin
+        ended <= 1'b1;
+      end
+    end
+
+    always_ff @(posedge clk_group[PLACE_GROUP[place]]) begin
+      if (store[place]) report <= pack(in_data);
+    end
+  end
+
+  always_comb begin
+    out_valid = pass_through || (|send);
+    out_data = pass_through ? unpack(pack(in_data)) : '0;
+    for (int place = 0; place < PLACES; place++) begin
+      if (send[place]) out_data = unpack(fields[place]);
+    end
+  end
+
+endmodule
