`timescale 1ns / 1ps

module mauchline_rx_tb;

  import rx_model_pkg::*;
  import scene_pkg::*;

  // register map
  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] RESET = 14'h0001;
  localparam logic [13:0] IRQ_ENABLE = 14'h0002;
  localparam logic [13:0] RING_STATUS = 14'h0003;
  localparam logic [13:0] REPORT0 = 14'h0004;
  localparam logic [13:0] REPORT3 = 14'h0007;
  localparam logic [13:0] CONTROL = 14'h0010;
  localparam logic [13:0] THRESHOLD = 14'h0011;
  localparam logic [13:0] DIL_MASK = 14'h0012;
  localparam logic [13:0] SET_COUNT = 14'h0013;
  localparam logic [13:0] COUNTERS = 14'h0014;
  localparam logic [13:0] FRAME_ERRORS = 14'h0015;
  localparam logic [13:0] HYPOTHESES = 14'h0016;
  localparam logic [13:0] HYP_TIME = 14'h0017;
  localparam logic [13:0] CODE_BASE = 14'h0800;
  localparam logic [13:0] REPLICA_BASE = 14'h1000;

  localparam logic [1:0] OK = 2'b00;
  localparam logic [1:0] NOT_READY = 2'b01;
  localparam logic [1:0] REFUSED = 2'b10;
  localparam logic [1:0] MALFORMED = 2'b11;

  localparam real RING_NS = 100.0;
  localparam real SAMPLE_NS = 50.0;

  // clocks
  real core_period = 8.333;
  real sample_period = SAMPLE_NS;
  real ring_period = RING_NS;
  real fast_ring_period = 20.0;
  real phase[3];
  bit  core_run = 1;
  bit  sample_run = 1;
  bit  ring_run = 1;
  logic clk_core = 1'b0;
  logic clk_sample = 1'b0;
  logic clk_ring = 1'b0;
  longint core_edges = 0;

  // a stopped clock stays low
  initial begin
    #0.5;
    #(phase[0]);
    forever begin
      #(core_period / 2.0);
      if (core_run || clk_core) clk_core = ~clk_core;
    end
  end

  initial begin
    #0.5;
    #(phase[1]);
    forever begin
      #(sample_period / 2.0);
      if (sample_run || clk_sample) clk_sample = ~clk_sample;
    end
  end

  initial begin
    #0.5;
    #(phase[2]);
    forever begin
      #(ring_period / 2.0);
      if (ring_run || clk_ring) clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_core) core_edges++;

  // pins
  logic       rst_n;
  logic       smp_frame;
  logic [7:0] smp_data;
  logic       ring_rx_frame;
  logic       ring_rx_data;
  logic       ring_tx_frame;
  logic       ring_tx_data;
  logic       irq;
  logic [7:0] scan_in = 8'h00;
  logic       scan_en = 1'b0;
  logic [1:0] test_mode = 2'b00;
  logic [7:0] scan_out;

  mauchline_rx dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .clk_sample(clk_sample),
    .smp_frame(smp_frame),
    .smp_data(smp_data),
    .clk_ring(clk_ring),
    .ring_rx_frame(ring_rx_frame),
    .ring_rx_data(ring_rx_data),
    .ring_tx_frame(ring_tx_frame),
    .ring_tx_data(ring_tx_data),
    .irq(irq),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out)
  );

  ring_host host (
    .clk(clk_ring),
    .rx_frame(ring_rx_frame),
    .rx_data(ring_rx_data),
    .tx_frame(ring_tx_frame),
    .tx_data(ring_tx_data)
  );

  sample_source source (
    .clk(clk_sample),
    .frame(smp_frame),
    .data(smp_data)
  );

  rx_model model;
  scene    sc;
  int      seed = 1;
  string   test;
  int      errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR %0t: %s", $time, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0t: %s", $time, text);
  endfunction

  // output monitors, active once a reset has acted
  bit watch = 0;
  bit irq_on = 0;
  int irq_off_cycles = 0;
  int reset_low_cycles = 0;

  always @(negedge clk_ring) begin
    irq_off_cycles = irq_on ? 0 : irq_off_cycles + 1;
    reset_low_cycles = rst_n ? 0 : reset_low_cycles + 1;
    if (watch) begin
      if (test_mode == 2'b00 || test_mode == 2'b11) begin
        if (scan_out !== 8'h00) fail($sformatf("scan_out is %h in func mode", scan_out));
        if ($isunknown({ring_tx_frame, ring_tx_data, irq})) fail("ring output or irq unknown");
        if (irq_off_cycles > 2 && irq !== 1'b0) fail("irq high while IRQ_ENABLE is 0");
        if (reset_low_cycles > 1 && (ring_tx_frame !== 1'b0 || irq !== 1'b0)) fail("ring_tx_frame or irq high in reset");
      end
    end
  end

  // bench copies of ring-domain state
  int malformed = 0;
  int unsigned hyp_offset = 0;

  // ring access

  logic [31:0] no_words[$];
  bit          no_bits[$];

  task automatic rd(input logic [13:0] address, output logic [31:0] data);
    host.access(2'b00, address, no_words, 0, host.CHECK_STATUS, OK, 32'h0, "read");
    data = host.job_data;
  endtask

  task automatic wr(input logic [13:0] address, input logic [31:0] data, input bit early = 0);
    logic [31:0] words[$];
    words.push_back(data);
    host.access(2'b01, address, words, early, host.CHECK_ALL, OK, 32'h1, "write");
  endtask

  task automatic expect_reg(input logic [13:0] address, input logic [31:0] value, input string what, input bit early = 0);
    host.access(2'b00, address, no_words, early, host.CHECK_ALL, OK, value, what);
  endtask

  // any read or write with the status and data or count it must give
  task automatic expect_access(input logic [1:0] operation, input logic [13:0] address, input logic [31:0] words[$],
                               input logic [1:0] status, input logic [31:0] data, input string what);
    host.access(operation, address, words, 0, host.CHECK_ALL, status, data, what);
  endtask

  task automatic ring_fast(input bit fast);
    @(posedge clk_ring);
    ring_period = fast ? fast_ring_period : RING_NS;
    host.latency_limit = fast ? 40 : 12;
    repeat (2) @(posedge clk_ring);
  endtask

  // the monitor takes irq as enabled from the start of an enabling write to the end of a
  // disabling one
  task automatic set_irq(input bit on);
    if (on) irq_on = 1;
    wr(IRQ_ENABLE, 32'(on));
    irq_on = on;
  endtask

  function automatic logic [31:0] ring_status(input int waiting, input bit core_reset);
    return {19'b0, core_reset, 4'(waiting), 8'(malformed)};
  endfunction

  // configuration

  int cfg_shift = 0;
  int cfg_fraction = 2;
  int cfg_kp = 2;
  int cfg_ki = 6;

  function automatic logic [31:0] control_word(input bit search);
    return {16'b0, 4'(cfg_ki), 4'(cfg_kp), 1'b0, 3'(cfg_fraction), 3'(cfg_shift), search};
  endfunction

  task automatic set_threshold(input int value);
    wr(THRESHOLD, 32'(value));
    model.threshold = value;
  endtask

  task automatic set_mask(input logic [31:0] mask);
    wr(DIL_MASK, mask);
    model.dil_mask = mask;
  endtask

  // the stream must be stopped, so that the set count is known
  task automatic search_on();
    wr(CONTROL, control_word(1));
    model.shift = cfg_shift;
    model.fraction = cfg_fraction;
    model.kp = cfg_kp;
    model.ki = cfg_ki;
    model.start_search(model.set_count());
  endtask

  task automatic search_off();
    wr(CONTROL, control_word(0));
  endtask

  // sample stream

  bit          stream_active = 0;
  int          stream_gap = 48;
  int unsigned stream_target = 0;
  int unsigned scene_time = 0;
  int unsigned epoch_base = 0;
  logic [127:0] sent_word[$];
  realtime     sent_begin[$];
  realtime     sent_end[$];

  task automatic send_scene_set(input int gap, input bit early = 0);
    logic [127:0] word;
    word = sc.set_at(scene_time);
    scene_time++;
    model.push_set(word);
    source.send_set(word, gap, early);
    sent_word.push_back(word);
    sent_begin.push_back(source.last_begin);
    sent_end.push_back(source.last_end);
  endtask

  initial begin
    forever begin
      wait (stream_active);
      while (stream_active && model.set_count() != stream_target) send_scene_set(stream_gap);
      stream_active = 0;
    end
  end

  // streams until the chip has count sets, or until stopped
  task automatic stream_to(input int unsigned count, input int gap);
    stream_gap = gap;
    stream_target = count;
    stream_active = 1;
  endtask

  task automatic stream_start(input int gap);
    stream_to(32'hFFFF_FFFF, gap);
  endtask

  task automatic stream_stop();
    stream_target = model.set_count() + 1;
    wait (!stream_active);
    repeat (6) @(posedge clk_sample);
  endtask

  task automatic stream_wait();
    wait (!stream_active);
    repeat (6) @(posedge clk_sample);
  endtask

  task automatic prefill(input int count);
    repeat (count) send_scene_set(0);
    repeat (6) @(posedge clk_sample);
  endtask

  // the chip kept the last count sets sent since a core reset
  function automatic void resync_core(input int count);
    model.core_reset();
    for (int i = sent_word.size() - count; i < sent_word.size(); i++) model.push_set(sent_word[i]);
  endfunction

  // memories

  task automatic load_codes();
    logic [31:0] words[$];
    for (int c = 0; c < CODES; c++)
      for (int w = 0; w < 4; w++) words.push_back(model.code_word(c, w));
    expect_access(2'b01, CODE_BASE, words, OK, 4 * CODES, "code memory");
  endtask

  task automatic load_replicas(input int first, input int last);
    for (int k = first; k <= last; k++) begin
      logic [31:0] words[$];
      for (int w = 0; w < row_words(); w++) words.push_back(model.replica_word(k, w));
      expect_access(2'b01, REPLICA_BASE + 14'(8 * k), words, OK, row_words(), "replica row");
    end
  endtask

  function automatic void plan_memories();
    for (int c = 0; c < CODES; c++) model.code_chips[c] = sc.chips[c];
    model.build_replicas(sc.carrier_hz);
  endfunction

  task automatic prepare_search(input int sets);
    ring_fast(1);
    fork
      begin
        load_codes();
        load_replicas(0, ROWS - 1);
      end
      prefill(sets);
    join
    ring_fast(0);
  endtask

  // resets

  // rst_n is low from the start; a second pulse at the minimum length follows, because a
  // simulator that starts every flop at 0 sees no falling edge on a domain reset that
  // starts low, and flops on gated clocks would keep their start values
  task automatic power_on(input int ring_cycles);
    rst_n = 1'b0;
    irq_on = 0;
    malformed = 0;
    @(posedge clk_ring);
    repeat (ring_cycles) @(posedge clk_ring);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk_ring);
    #1;
    rst_n = 1'b1;
    hyp_offset = 0;
    repeat (3) @(posedge clk_ring);
    #1;
    watch = 1;
    host.checking = 1;

    // the first access, three ring cycles after rst_n, gives the dilation count
    host.access(2'b00, ID, no_words, 1, host.CHECK_STATUS, OK, 32'h0, "first access after rst_n");
    if (host.job_data[31:16] != 16'h4D52 || host.job_data[7:0] != 8'h01 || host.job_data[15:8] < 8'd12 || host.job_data[15:8] > 8'd20)
      fail($sformatf("ID %h", host.job_data));
    else D = int'(host.job_data[15:8]);
    model.core_reset();
  endtask

  // search progress and reports

  task automatic wait_hypotheses(input int unsigned target, input string what, input bit fetch);
    logic [31:0] count;
    realtime deadline;
    deadline = $realtime + 2000.0 * 1000.0;
    forever begin
      rd(HYPOTHESES, count);
      if (count == target) break;
      if ($signed(count - target) > 0) begin
        fail($sformatf("%s: HYPOTHESES %0d, model %0d", what, count, target));
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("%s: HYPOTHESES stuck at %0d, model %0d", what, count, target));
        break;
      end
      if (fetch) fetch_reports();
      #(20000.0);
    end
  endtask

  // every hypothesis the chip can run with the sets it holds, then waits for the chip
  // reports are read while waiting unless the host is meant to stop reading
  task automatic drain(input string what, input bit fetch = 1);
    for (int ch = 0; ch < CHANNELS; ch++) void'(model.run_ready(ch, model.set_count()));
    wait_hypotheses(model.hypotheses + hyp_offset, what, fetch);
  endtask

  report_t got[$];

  task automatic read_report(output report_t rep);
    for (int w = 0; w < 4; w++) rd(REPORT0 + 14'(w), rep[w]);
  endtask

  task automatic fetch_reports(input int limit = 8);
    logic [31:0] status;
    report_t rep;
    rd(RING_STATUS, status);
    for (int i = 0; i < int'(status[11:8]) && i < limit; i++) begin
      read_report(rep);
      got.push_back(rep);
    end
  endtask

  task automatic collect_reports(input int want, input string what);
    realtime deadline;
    deadline = $realtime + 400.0 * 1000.0;
    while (got.size() < want && $realtime < deadline) begin
      fetch_reports();
      if (got.size() < want) #(10000.0);
    end
    if (got.size() < want) fail($sformatf("%s: %0d reports, model %0d", what, got.size(), want));
    #(60000.0);
    fetch_reports();
  endtask

  // physical sanity against the bursts that were sent
  int  sane_reports = 0;
  real worst_arrival = 0.0;
  real worst_scale = 0.0;

  function automatic void sanity(input report_t rep);
    real arrival;
    int  best;
    real best_gap;
    arrival = real'(rep[0]) + real'(rep[1][31:16]) / 65536.0 + real'(epoch_base);
    best = -1;
    best_gap = 1.0e9;
    foreach (sc.bursts[i]) begin
      real gap;
      gap = arrival - sc.bursts[i].start;
      if (gap < 0) gap = -gap;
      if (sc.bursts[i].ch == int'(rep[3][31:30]) && sc.bursts[i].code == int'(rep[3][29:28]) && gap < best_gap) begin
        best = i;
        best_gap = gap;
      end
    end
    if (best < 0 || best_gap > 8.0) begin
      note($sformatf("report from a sidelobe or another code: %s", report_text(rep)));
      return;
    end
    begin
      real scale_error;
      scale_error = real'(rep[2]) / 65536.0 - sc.bursts[best].scale;
      if (scale_error < 0) scale_error = -scale_error;
      sane_reports++;
      if (best_gap > worst_arrival) worst_arrival = best_gap;
      if (scale_error > worst_scale) worst_scale = scale_error;
      if (best_gap > 3.0 || scale_error > 0.006)
        fail($sformatf("report far from its burst (arrival %f, scale %f): %s", sc.bursts[best].start, sc.bursts[best].scale, report_text(rep)));
      if (int'(rep[3][27:23]) - dilation_index(sc.bursts[best].scale) > 3 || dilation_index(sc.bursts[best].scale) - int'(rep[3][27:23]) > 3)
        fail($sformatf("detected dilation far from the burst's %0d: %s", dilation_index(sc.bursts[best].scale), report_text(rep)));
      accuracy(rep, best, arrival - sc.bursts[best].start, real'(rep[2]) / 65536.0 - sc.bursts[best].scale);
    end
  endfunction

  // refinement accuracy of an isolated burst at the reset gains
  localparam real ARRIVAL_LIMIT = 0.2;
  localparam real SCALE_LIMIT = 0.0004;

  int  accurate_reports = 0;
  real worst_accurate_arrival = 0.0;
  real worst_accurate_scale = 0.0;

  // the limits hold from a signal-to-noise ratio of 17 dB, an amplitude of ten times the
  // noise of each component, with no other burst on the channel
  function automatic bit accuracy_applies(input int i);
    if (model.kp != int'(CONTROL_RESET[11:8]) || model.ki != int'(CONTROL_RESET[15:12])) return 0;
    if (sc.bursts[i].amplitude < 10.0 * sc.noise) return 0;
    foreach (sc.bursts[j])
      if (j != i && sc.bursts[j].ch == sc.bursts[i].ch &&
          sc.bursts[j].start < sc.bursts[i].start + 4.0 * CHIPS * sc.bursts[i].scale + 8.0 &&
          sc.bursts[i].start < sc.bursts[j].start + 4.0 * CHIPS * sc.bursts[j].scale + 8.0) return 0;
    return 1;
  endfunction

  function automatic void accuracy(input report_t rep, input int i, input real arrival_error, input real scale_error);
    if (!accuracy_applies(i)) return;
    accurate_reports++;
    if (arrival_error < 0) arrival_error = -arrival_error;
    if (scale_error < 0) scale_error = -scale_error;
    if (arrival_error > worst_accurate_arrival) worst_accurate_arrival = arrival_error;
    if (scale_error > worst_accurate_scale) worst_accurate_scale = scale_error;
    $display("accuracy: burst at %0.2f scale %0.5f, arrival error %0.3f samples, scale error %0.4f%%",
             sc.bursts[i].start, sc.bursts[i].scale, arrival_error, 100.0 * scale_error);
    if (arrival_error > ARRIVAL_LIMIT || scale_error > SCALE_LIMIT)
      fail($sformatf("refinement outside its accuracy (arrival %0.3f samples, scale %0.4f%%): %s",
                     arrival_error, 100.0 * scale_error, report_text(rep)));
  endfunction

  function automatic int dilation_index(input real scale);
    return int'($floor((scale - 1.0) * real'(D - 1) / 0.012 + real'(D - 1) / 2.0 + 0.5));
  endfunction

  // every report read must be one the model predicts; with all, every prediction must be read
  function automatic int compare_reports(input detection_t dets[$], input string what, input bit all = 1);
    report_t expected[$];
    bit used[$];
    int matched;
    matched = 0;
    foreach (dets[i]) begin
      expected.push_back(model.refine(dets[i]));
      used.push_back(0);
    end
    foreach (got[i]) begin
      int found;
      found = -1;
      foreach (expected[j]) if (found < 0 && !used[j] && expected[j] == got[i]) found = j;
      if (found >= 0) begin
        used[found] = 1;
        matched++;
        sanity(got[i]);
      end else begin
        string near;
        near = "none of its channel and code";
        foreach (expected[j])
          if (!used[j] && expected[j][3][31:28] == got[i][3][31:28]) near = report_text(expected[j]);
        fail($sformatf("%s: report %s not predicted (nearest %s)", what, report_text(got[i]), near));
      end
    end
    if (all)
      foreach (expected[j])
        if (!used[j]) fail($sformatf("%s: missing report %s", what, report_text(expected[j])));
    $display("%s: %0d reports read, %0d predicted, %0d matched", what, got.size(), expected.size(), matched);
    got.delete();
    return matched;
  endfunction

  task automatic expect_counters(input int overruns, input int dropped, input int reports_dropped, input int stale, input string what);
    expect_reg(COUNTERS, {8'(stale), 8'(reports_dropped), 8'(dropped), 8'(overruns)}, {what, " COUNTERS"});
  endtask

  task automatic check_irq(input bit want, input string what);
    repeat (3) @(negedge clk_ring);
    if (irq !== want) fail($sformatf("%s: irq %b, expected %b", what, irq, want));
  endtask

  // every register at its reset value; ring state as given
  task automatic expect_reset_values(input string what, input bit irq_enable, input logic [31:0] reset_bits);
    expect_reg(ID, id_value(), {what, " ID"});
    expect_reg(RESET, reset_bits, {what, " RESET"});
    expect_reg(IRQ_ENABLE, 32'(irq_enable), {what, " IRQ_ENABLE"});
    expect_reg(RING_STATUS, ring_status(0, 0), {what, " RING_STATUS"});
    expect_reg(CONTROL, CONTROL_RESET, {what, " CONTROL"});
    expect_reg(THRESHOLD, THRESHOLD_RESET, {what, " THRESHOLD"});
    expect_reg(DIL_MASK, dil_mask_reset(), {what, " DIL_MASK"});
    expect_reg(COUNTERS, 32'h0, {what, " COUNTERS"});
    expect_reg(FRAME_ERRORS, 32'h0, {what, " FRAME_ERRORS"});
    expect_reg(HYPOTHESES, 32'h0, {what, " HYPOTHESES"});
    expect_reg(HYP_TIME, 32'h0, {what, " HYP_TIME"});
  endtask

  // saturated, the correlator completes hypothesis n at t0 + 256 n core cycles, and
  // HYP_TIME shows the last of them. A sample reads HYP_TIME between two reads of
  // HYPOTHESES, which bracket n and so bound t0. All samples must give the same t0
  // modulo 256 and bounds that overlap. Offsets are kept relative to the first sample.
  int          pace_samples = 0;
  logic [31:0] pace_reference;
  logic [31:0] pace_time;
  longint      pace_low;
  longint      pace_high;

  task automatic check_pace(input string what);
    logic [31:0] count_before;
    logic [31:0] time_read;
    logic [31:0] count_after;
    longint low;
    longint high;
    rd(HYPOTHESES, count_before);
    rd(HYP_TIME, time_read);
    rd(HYPOTHESES, count_after);
    if (pace_samples == 0) pace_reference = time_read - 32'd256 * count_after;
    low = longint'($signed(time_read - 32'd256 * count_after - pace_reference));
    high = longint'($signed(time_read - 32'd256 * count_before - pace_reference));
    if (pace_samples == 0) begin
      pace_low = low;
      pace_high = high;
    end else begin
      if (time_read - pace_time < 32'd8192)
        fail($sformatf("%s: HYP_TIME samples only %0d cycles apart", what, time_read - pace_time));
      if (time_read[7:0] != pace_time[7:0])
        fail($sformatf("%s: HYP_TIME %0d is not a whole number of hypotheses after %0d", what, time_read, pace_time));
      if (low > pace_low) pace_low = low;
      if (high < pace_high) pace_high = high;
      if (pace_low > pace_high)
        fail($sformatf("%s: HYP_TIME %0d at HYPOTHESES %0d to %0d is off the 256-cycle pace (offset %0d to %0d)",
                       what, time_read, count_before, count_after, pace_low, pace_high));
    end
    pace_samples++;
    pace_time = time_read;
  endtask

  // runs

  // workload

  // all channels stream one set per 64 sample clocks while the correlator falls behind
  task automatic run_workload();
    int n0;
    int s0;
    int dil;
    int window_sets;
    int per_channel[CHANNELS];
    int strong_count;
    int sidelobe_reports;
    int strong_code;
    int strong_dilation;
    logic [31:0] h_start;
    logic [31:0] t_start;
    logic [31:0] h_end;
    logic [31:0] t_end;
    realtime read_h;
    realtime read_t;
    realtime window_start;
    real rate;
    real skew;
    real figure;
    n0 = 540;
    s0 = (n0 - WINDOW) & ~1;
    if (!$value$plusargs("window_sets=%d", window_sets)) window_sets = 420;

    power_on(8);
    dil = (2 * D) / 3;
    sc.noise = 6.0 * 256.0;
    for (int ch = 0; ch < CHANNELS; ch++)
      sc.add(ch, 2, real'(s0 + 20) + 0.7 * ch, dilation_scale(dil), 40.0 * 256.0, 0.9 * ch);

    // a strong burst on channel 3, near the end of the window, whose sidelobes pass the
    // threshold more than 127 hypotheses ahead of its main peak
    if (!$value$plusargs("strong_code=%d", strong_code)) strong_code = 1;
    if (!$value$plusargs("strong_dilation=%d", strong_dilation)) strong_dilation = 9;
    sc.add(3, strong_code, real'(s0 + 400) + 0.4, dilation_scale(strong_dilation), 110.0 * 256.0, 0.2);
    plan_memories();
    prepare_search(n0);
    set_irq(1);
    set_threshold(4500);
    cfg_fraction = 3;
    search_on();

    // measured window, every clock at its true period
    window_start = $realtime;
    stream_to(n0 + window_sets, 48);
    #(60000.0);
    rd(HYPOTHESES, h_start);
    read_h = $realtime;
    rd(HYP_TIME, t_start);
    read_t = $realtime;
    while (stream_active) begin
      #(100000.0);
      fetch_reports();
      if (stream_active) check_pace("workload");
    end
    $display("HYP_TIME pace: %0d samples, offset %0d to %0d cycles", pace_samples, pace_low, pace_high);
    if (pace_samples < 8) fail($sformatf("workload: only %0d HYP_TIME samples", pace_samples));
    stream_wait();
    drain("workload");
    rd(HYPOTHESES, h_end);
    rd(HYP_TIME, t_end);
    $display("FIGURE window_start_ns %0d", longint'(window_start));
    $display("FIGURE window_end_ns %0d", longint'($realtime));

    // the start pair is read while hypotheses complete, so the count is corrected by
    // the hypotheses that completed between the two reads
    rate = real'(t_end - t_start) / real'(h_end - h_start);
    skew = (read_t - read_h) / core_period / rate;
    figure = real'(t_end - t_start) / (real'(h_end - h_start) - real'(longint'(skew)));
    $display("hypotheses %0d to %0d, HYP_TIME %0d to %0d, %0.1f hypotheses between the start reads",
             h_start, h_end, t_start, t_end, skew);
    $display("FIGURE hypothesis_cycles %0d", longint'(figure));
    if (figure > 256.5) fail($sformatf("the correlator takes %0.2f core cycles a hypothesis", figure));

    // one burst on four hydrophones gives exactly four detections of its code, one a
    // channel; the strong burst gives sidelobe detections ahead of its main peak
    foreach (per_channel[ch]) per_channel[ch] = 0;
    strong_count = 0;
    foreach (model.queued[i]) begin
      if (model.queued[i].code == 2) per_channel[model.queued[i].ch]++;
      else if (model.queued[i].ch == 3 && $signed(model.queued[i].start - 32'(s0 + 400 - 2 * HOLD_STEPS)) < 0) strong_count++;
      else fail($sformatf("scenario: detection of code %0d on channel %0d", model.queued[i].code, model.queued[i].ch));
    end
    foreach (per_channel[ch])
      if (per_channel[ch] != 1) fail($sformatf("scenario: %0d detections of the four-channel burst on channel %0d", per_channel[ch], ch));
    $display("%0d sidelobes of the strong burst pass, the largest ahead of it is %0d", strong_count,
             model.peak_between(3, s0 + 400 - 300, s0 + 400 - 30, dil_mask_reset()));
    if (model.peak_between(3, s0 + 400 - 300, s0 + 400 - 30, dil_mask_reset()) < 4500)
      fail("scenario: no sidelobe of the strong burst passes the threshold");

    collect_reports(model.queued.size(), "workload");

    // sidelobe reports of the strong burst's own code
    sidelobe_reports = 0;
    foreach (got[i])
      if (got[i][3][31:28] == {2'd3, 2'(strong_code)} && $signed(got[i][0] - 32'(s0 + 400 - 2 * HOLD_STEPS)) < 0) sidelobe_reports++;
    $display("FIGURE sidelobe_reports %0d", sidelobe_reports);
    if (sidelobe_reports == 0) fail("scenario: no report from a sidelobe of the strong burst");
    void'(compare_reports(model.queued, "workload"));
    expect_counters(0, 0, 0, 0, "workload");
    expect_reg(FRAME_ERRORS, 32'h0, "workload FRAME_ERRORS");
    expect_reg(SET_COUNT, model.set_count(), "workload SET_COUNT");
    expect_reg(RING_STATUS, ring_status(0, 0), "workload RING_STATUS");
    expect_reg(CONTROL, control_word(1), "workload CONTROL");
    check_irq(0, "workload, all reports read");
    $display("physical sanity: %0d reports from bursts, worst arrival error %0.2f samples, worst scale error %0.5f",
             sane_reports, worst_arrival, worst_scale);
  endtask

  // bursts

  // four rounds, each with one dilation in four enabled, observe every lane once
  task automatic run_bursts();
    int n0;
    int s0;
    int first;
    int spacing;
    int target;
    logic [31:0] masks[4];
    int covered[MAX_LANES];
    int observed;

    n0 = 520;
    s0 = (n0 - WINDOW) & ~1;
    first = s0 + 16;
    spacing = 290;
    power_on(4);
    sc.noise = 3.0 * 256.0;
    // round r enables the dilations d = 4k + r; code c at dilation 4k + r goes on channel
    // (k + c + 2r) mod 4, at a start of its own
    for (int r = 0; r < 4; r++) begin
      masks[r] = '0;
      for (int d = 0; d < D; d++) if (d % 4 == r) masks[r][d] = 1'b1;
      for (int c = 0; c < CODES; c++) begin
        for (int k = 0; 4 * k + r < D; k++) begin
          int ch;
          int j;
          ch = (k + c + 2 * r) % 4;
          j = 4 * c + ch;
          sc.add(ch, c, real'(first + spacing * r + 8 * j) + 0.3 * ch, dilation_scale(4 * k + r), 30.0 * 256.0, 0.37 * j + r);
        end
      end
    end
    plan_memories();
    set_irq(1);

    // half the replica rows go in before both soft resets and half after, so every
    // later report also shows that the memories kept their contents
    ring_fast(1);
    load_codes();
    load_replicas(0, ROWS / 2 - 1);
    wr(RESET, 32'h3);
    expect_reg(RING_STATUS, ring_status(0, 1), "RING_STATUS in core reset");
    expect_access(2'b00, THRESHOLD, no_words, NOT_READY, 32'h0, "THRESHOLD in core reset");
    wr(RESET, 32'h0);
    expect_reg(THRESHOLD, THRESHOLD_RESET, "first access after both soft resets", 1);
    expect_reg(IRQ_ENABLE, 32'h1, "IRQ_ENABLE kept through the soft resets");
    fork
      load_replicas(ROWS / 2, ROWS - 1);
      prefill(n0);
    join
    ring_fast(0);

    set_mask(masks[0]);
    set_threshold(4500);
    search_on();
    for (int r = 0; r < 4; r++) begin
      if (r < 3) target = first + spacing * r + 200 + WINDOW;
      else target = first + spacing * 3 + 8 * 15 + 2 * HOLD_STEPS + WINDOW + 8;
      stream_to(target, 48);
      while (stream_active) begin
        #(50000.0);
        fetch_reports();
      end
      stream_wait();
      drain($sformatf("round %0d", r));
      if (r < 3) set_mask(masks[r + 1]);
    end

    foreach (covered[i]) covered[i] = 0;
    foreach (model.queued[i]) covered[model.queued[i].code * D + model.queued[i].dil]++;
    observed = 0;
    foreach (covered[i]) if (covered[i] > 0) observed++;
    $display("lanes observed %0d of %0d", observed, 4 * D);
    if (observed != 4 * D) fail($sformatf("scenario: %0d of %0d lanes observed", observed, 4 * D));

    collect_reports(model.queued.size(), "bursts");
    void'(compare_reports(model.queued, "bursts"));
    expect_counters(0, 0, 0, 0, "bursts");
    expect_reg(SET_COUNT, model.set_count(), "bursts SET_COUNT");
    expect_reg(DIL_MASK, masks[3], "bursts DIL_MASK");
    check_irq(0, "bursts, all reports read");
    $display("physical sanity: %0d reports from bursts, worst arrival error %0.2f samples, worst scale error %0.5f",
             sane_reports, worst_arrival, worst_scale);
  endtask

  // doppler

  // two rounds of four bursts, one a channel, over the whole scale range at both ends and
  // halfway between dilations. The search stops between the rounds, so that the empty
  // stretch is loaded without hypotheses
  task automatic run_doppler();
    int n0;
    int s0;
    int first[2];
    real positions[8];
    real middle;

    n0 = 520;
    s0 = (n0 - WINDOW) & ~1;
    first[0] = s0 + 16;
    first[1] = first[0] + 520;
    power_on(4);
    sc.noise = 3.0 * 256.0;
    middle = real'(D - 1) / 2.0;
    positions = '{0.0, real'(D) - 2.5, middle - 2.0, real'(D - 1), middle + 2.0, 1.5, real'(D) - 1.5, middle};
    for (int k = 0; k < 8; k++)
      sc.add(k % 4, (k + k / 4) % CODES, real'(first[k / 4]) + 0.23 * k + 0.1, scale_between(positions[k]), 30.0 * 256.0,
             0.9 * k);
    plan_memories();
    prepare_search(n0);
    set_irq(1);
    set_threshold(4500);

    for (int r = 0; r < 2; r++) begin
      if (r == 1) begin
        search_off();
        for (int ch = 0; ch < CHANNELS; ch++)
          for (int c = 0; c < CODES; c++)
            if (model.cand_valid[ch][c]) fail("scenario: a candidate is held at the search restart");
        prefill(first[1] - 16 + WINDOW - int'(model.set_count()));
      end
      search_on();
      if (model.next_start[0] != first[r] - 16) fail("scenario: round start");
      stream_to(first[r] + 2 * HOLD_STEPS + WINDOW + 16, 48);
      while (stream_active) begin
        #(50000.0);
        fetch_reports();
      end
      stream_wait();
      drain($sformatf("doppler round %0d", r));
    end

    collect_reports(8, "doppler");
    if (model.queued.size() != 8) fail($sformatf("scenario: %0d detections, not 8", model.queued.size()));
    void'(compare_reports(model.queued, "doppler"));
    if (accurate_reports != 8) fail($sformatf("doppler: %0d of 8 reports held to the accuracy limits", accurate_reports));
    expect_counters(0, 0, 0, 0, "doppler");
    check_irq(0, "doppler, all reports read");
    $display("doppler: %0d reports, worst arrival error %0.3f samples, worst scale error %0.4f%%",
             accurate_reports, worst_accurate_arrival, 100.0 * worst_accurate_scale);
  endtask

  // scale at a dilation index that need not be whole
  function automatic real scale_between(input real position);
    return 1.0 + (position - real'(D - 1) / 2.0) * 0.012 / real'(D - 1);
  endfunction

  // errors and limits

  task automatic packet(input bit bits[$], input logic [1:0] want_status, input logic [31:0] want_data, input string what);
    host.raw(host.NORMAL, bits, no_bits, 0, host.CHECK_ALL, want_status, want_data, what);
    if (want_status == MALFORMED) malformed = (malformed + 1) % 256;
  endtask

  function automatic void add_bits(ref bit bits[$], input logic [31:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) bits.push_back(value[i]);
  endfunction

  task automatic ring_errors();
    bit bits[$];
    logic [31:0] words[$];
    logic [13:0] read_only[$];
    logic [1:0] status;
    logic [31:0] data;

    // refused reads
    read_only = '{ID, RING_STATUS, REPORT0, REPORT0 + 14'd1, REPORT0 + 14'd2, REPORT3,
                  SET_COUNT, COUNTERS, FRAME_ERRORS, HYPOTHESES, HYP_TIME};
    foreach (read_only[i])
      if (read_only[i] >= REPORT0 && read_only[i] <= REPORT3)
        expect_access(2'b00, read_only[i], no_words, REFUSED, 32'h0, "report read with none waiting");
    expect_access(2'b00, 14'h0008, no_words, REFUSED, 32'h0, "unknown ring address");
    expect_access(2'b00, 14'h000F, no_words, REFUSED, 32'h0, "unknown ring address");
    expect_access(2'b00, 14'h0018, no_words, REFUSED, 32'h0, "unknown core address");
    expect_access(2'b00, 14'h0400, no_words, REFUSED, 32'h0, "unknown core address");
    expect_access(2'b00, 14'h3FFF, no_words, REFUSED, 32'h0, "unknown address");
    expect_access(2'b00, CODE_BASE, no_words, REFUSED, 32'h0, "code memory read");
    expect_access(2'b00, CODE_BASE + 14'd15, no_words, REFUSED, 32'h0, "code memory read");
    expect_access(2'b00, REPLICA_BASE + 14'd9, no_words, REFUSED, 32'h0, "replica memory read");

    // refused writes, nothing written
    words = '{32'hFFFF_FFFF};
    foreach (read_only[i]) expect_access(2'b01, read_only[i], words, REFUSED, 0, $sformatf("write of read-only %h", read_only[i]));
    expect_access(2'b01, 14'h0008, words, REFUSED, 0, "write of unknown ring address");
    expect_access(2'b01, 14'h0018, words, REFUSED, 0, "write of unknown core address");
    expect_access(2'b01, CODE_BASE + 14'd16, words, REFUSED, 0, "write past the code memory");
    if (row_words() < 8) expect_access(2'b01, REPLICA_BASE + 14'(row_words()), words, REFUSED, 0, "write past a replica row");
    expect_reg(ID, id_value(), "ID after refused writes");

    // a write refused at its second word keeps the first
    words = '{32'h1, 32'hFFFF_FFFF};
    expect_access(2'b01, IRQ_ENABLE, words, REFUSED, 1, "write running into RING_STATUS");
    irq_on = 1;
    expect_reg(IRQ_ENABLE, 32'h1, "IRQ_ENABLE from the refused write");
    words = '{32'd1234, 32'h5, 32'h7, 32'h9};
    expect_access(2'b01, THRESHOLD, words, REFUSED, 2, "write running into SET_COUNT");
    expect_reg(THRESHOLD, 32'd1234, "THRESHOLD from the refused write");
    expect_reg(DIL_MASK, 32'h5, "DIL_MASK from the refused write");

    // register widths
    wr(IRQ_ENABLE, 32'hFFFF_FFFE);
    irq_on = 0;
    expect_reg(IRQ_ENABLE, 32'h0, "IRQ_ENABLE bit 0 only");
    wr(RESET, 32'hFFFF_FFFC);
    expect_reg(RESET, 32'h0, "RESET bits 1:0 only");
    words = '{32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    expect_access(2'b01, CONTROL, words, OK, 3, "three registers in one write");
    expect_reg(CONTROL, 32'h0000_FF7E, "CONTROL fields");
    expect_reg(THRESHOLD, 32'h0003_FFFF, "THRESHOLD width");
    expect_reg(DIL_MASK, dil_mask_reset(), "DIL_MASK width");
    wr(CONTROL, control_word(0));
    wr(DIL_MASK, 32'h0);
    expect_reg(DIL_MASK, 32'h0, "DIL_MASK cleared");
    wr(DIL_MASK, dil_mask_reset());
    wr(THRESHOLD, 32'h0002_AAAA);
    expect_reg(THRESHOLD, 32'h0002_AAAA, "THRESHOLD pattern");

    // malformed packets
    bits.delete();
    add_bits(bits, 32'h0, 1);
    packet(bits, MALFORMED, 32'h0, "one-bit packet");
    bits.delete();
    add_bits(bits, {18'h0, 2'b00, THRESHOLD[13:2]}, 14);
    packet(bits, MALFORMED, 32'h0, "14-bit header");
    bits.delete();
    add_bits(bits, {2'b00, ID[13:1]}, 15);
    packet(bits, MALFORMED, 32'h0, "15-bit header");
    bits.delete();
    add_bits(bits, {2'b10, THRESHOLD}, 16);
    packet(bits, MALFORMED, 32'h0, "operation 10");
    bits.delete();
    add_bits(bits, {2'b11, THRESHOLD}, 16);
    add_bits(bits, 32'd77, 32);
    packet(bits, MALFORMED, 32'h0, "operation 11 with data");
    bits.delete();
    add_bits(bits, {2'b00, ID}, 16);
    add_bits(bits, 32'h1, 1);
    packet(bits, MALFORMED, 32'h0, "17-bit read");
    bits.delete();
    add_bits(bits, {2'b00, THRESHOLD}, 16);
    add_bits(bits, 32'h1234_5678, 32);
    packet(bits, MALFORMED, 32'h0, "read with a data word");
    expect_reg(THRESHOLD, 32'h0002_AAAA, "THRESHOLD after malformed packets");
    bits.delete();
    add_bits(bits, {2'b01, THRESHOLD}, 16);
    add_bits(bits, 32'd777, 32);
    add_bits(bits, 32'h7F, 7);
    packet(bits, MALFORMED, 32'h1, "write with a partial second word");
    expect_reg(THRESHOLD, 32'd777, "THRESHOLD from the complete word of a malformed write");
    expect_reg(DIL_MASK, dil_mask_reset(), "DIL_MASK untouched by a partial word");
    bits.delete();
    add_bits(bits, {2'b01, THRESHOLD}, 16);
    add_bits(bits, 32'h3FF, 20);
    packet(bits, MALFORMED, 32'h0, "write with a partial first word");
    expect_reg(THRESHOLD, 32'd777, "THRESHOLD untouched by a partial word");
    expect_reg(RING_STATUS, ring_status(0, 0), "malformed count");

    // a packet while a response is pending or being sent is ignored and counted
    begin
      bit first[$];
      bit second[$];
      add_bits(first, {2'b00, THRESHOLD}, 16);
      add_bits(second, {2'b00, ID}, 16);
      host.raw(host.COLLIDE_PENDING, first, second, 0, host.CHECK_ALL, OK, 32'd777, "packet while a response is pending");
      malformed++;
      host.raw(host.COLLIDE_DURING, first, second, 0, host.CHECK_ALL, OK, 32'd777, "packet during a response");
      malformed++;
    end
    expect_reg(RING_STATUS, ring_status(0, 0), "malformed count after collisions");

    // the count wraps at 256
    ring_fast(1);
    bits.delete();
    add_bits(bits, 32'h1, 3);
    for (int i = malformed; i < 258; i++) packet(bits, MALFORMED, 32'h0, "short packet");
    expect_reg(RING_STATUS, ring_status(0, 0), "malformed count after wrapping");
    ring_fast(0);
    wr(THRESHOLD, THRESHOLD_RESET);
  endtask

  // malformed sample sets, each followed by a good one; search is off
  task automatic sample_errors();
    logic [127:0] junk;
    junk = {8 {16'h5A5A}};
    send_scene_set(3);
    source.send_cut(junk, 7);
    send_scene_set(0);
    source.send_double_frame(junk);
    send_scene_set(5);
    source.send_cut(junk, 15);
    send_scene_set(0);
    source.idle(40);
    send_scene_set(2);
    source.send_cut(junk, 1);
    send_scene_set(0);
    repeat (6) @(posedge clk_sample);
    expect_reg(FRAME_ERRORS, 32'd4, "FRAME_ERRORS after four malformed sets");
    expect_reg(SET_COUNT, model.set_count(), "SET_COUNT after malformed sets");
  endtask

  task automatic run_errors();
    int n0;
    int s0;
    int s1;
    int n1;
    logic [31:0] status;
    logic [31:0] words[$];
    logic [31:0] h_last;
    logic [31:0] h_now;
    int same;
    int dropped;
    bit bits[$];

    power_on(4);
    ring_errors();
    sc.noise = 4.0 * 256.0;
    sample_errors();

    // sixteen bursts at once give at least ten detections: the detection queue drops all
    // but the nine that the refinement and the queue take, and with the host not reading,
    // the report queue keeps 8 of the 9 refined and drops one
    n0 = 540;
    s0 = (n0 - WINDOW) & ~1;
    n1 = s0 + 10 + 2 * HOLD_STEPS + WINDOW + 24;
    s1 = (n1 - WINDOW) & ~1;
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int c = 0; c < CODES; c++)
        sc.add(ch, c, real'(s0 + 10) + 0.2 * ch, dilation_scale((5 * c + 3 * ch) % D), 24.0 * 256.0, 0.7 * c + 1.3 * ch);
    for (int ch = 0; ch < CHANNELS; ch++)
      sc.add(ch, 1, real'(s1 + 6) + 0.4 * ch, dilation_scale(D / 2), 40.0 * 256.0, 0.5 * ch);
    plan_memories();
    ring_fast(1);
    fork
      begin
        load_codes();
        load_replicas(0, ROWS - 1);
      end
      prefill(n0 - int'(model.set_count()));
    join
    ring_fast(0);
    set_irq(1);
    set_threshold(4500);
    search_on();
    stream_to(n1, 48);

    // loads are refused while the search runs
    words = '{32'hFFFF_FFFF};
    expect_access(2'b01, CODE_BASE + 14'd2, words, REFUSED, 0, "code load while searching");
    words = '{32'h5555_5555, 32'hAAAA_AAAA, 32'h5555_5555, 32'hAAAA_AAAA};
    expect_access(2'b01, REPLICA_BASE + 14'd40, words, REFUSED, 0, "replica load while searching");
    stream_wait();
    drain("queue limits", 0);
    if (model.queued.size() < 10) fail($sformatf("scenario: %0d detections, fewer than 10", model.queued.size()));
    foreach (model.queued[i])
      if ($signed(model.queued[i].start - model.queued[0].start) > 4 || $signed(model.queued[0].start - model.queued[i].start) > 4)
        fail("scenario: detections more than two hypotheses apart");
    #(400000.0);
    expect_reg(RING_STATUS, ring_status(8, 0), "report queue full");
    check_irq(1, "report queue full");
    set_irq(0);
    check_irq(0, "reports waiting with IRQ_ENABLE 0");
    set_irq(1);
    check_irq(1, "reports waiting with IRQ_ENABLE 1");
    expect_counters(0, model.queued.size() - 9, 1, 0, "queue limits");
    bits.delete();
    add_bits(bits, {2'b00, REPORT3}, 16);
    add_bits(bits, 32'h0, 1);
    packet(bits, MALFORMED, 32'h0, "17-bit read of REPORT3");
    expect_reg(RING_STATUS, ring_status(8, 0), "a malformed read removes no report");
    repeat (8) begin
      report_t rep;
      read_report(rep);
      got.push_back(rep);
    end
    if (compare_reports(model.queued, "queue limits", 0) != 8) fail("fewer than 8 reports matched");
    dropped = model.queued.size() - 9;
    expect_reg(RING_STATUS, ring_status(0, 0), "report queue drained");
    check_irq(0, "report queue drained");
    for (int w = 0; w < 4; w++) expect_access(2'b00, REPORT0 + 14'(w), no_words, REFUSED, 32'h0, "report read with none waiting");

    // overrun and stale: the sets come at the bus's full rate, the search falls a whole
    // buffer behind once per channel, and the held detections go stale
    search_off();
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int c = 0; c < CODES; c++)
        if (model.cand_valid[ch][c]) fail("scenario: a candidate is held at the search restart");
    model.queued.delete();
    search_on();
    if (model.next_start[0] != s1) fail("scenario: restart point");
    stream_start(0);
    #(735000.0);
    stream_stop();

    // the hypotheses before the first overrun hold one candidate a channel
    for (int ch = 0; ch < CHANNELS; ch++) void'(model.run_until(ch, s1 + 100));
    if (model.queued.size() != 0) fail("scenario: detection before the overrun");
    same = 0;
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int c = 0; c < CODES; c++)
        if (model.cand_valid[ch][c]) same++;
    if (same != 4) fail($sformatf("scenario: %0d candidates for the stale check", same));
    rd(HYPOTHESES, h_last);
    same = 0;
    while (same < 3) begin
      #(50000.0);
      rd(HYPOTHESES, h_now);
      same = (h_now == h_last) ? same + 1 : 0;
      h_last = h_now;
    end
    expect_counters(4, dropped, 1, 4, "overrun and stale");
    expect_reg(RING_STATUS, ring_status(0, 0), "no reports from stale detections");
    expect_reg(FRAME_ERRORS, 32'd4, "FRAME_ERRORS at the end");
    expect_reg(SET_COUNT, model.set_count(), "SET_COUNT at the end");
  endtask

  // resets

  task automatic pulse_rst_n(input realtime low_ns);
    rst_n = 1'b0;
    irq_on = 0;
    malformed = 0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // rst_n rises one ns after a clk_ring edge, and the first packet starts three edges later
  task automatic ring_aligned_reset();
    @(posedge clk_ring);
    #1;
    pulse_rst_n(4.0 * RING_NS);
  endtask

  task automatic run_reset_pin();
    bit bits[$];
    logic [31:0] count;

    // all three domain resets at their minimum length from the start state
    power_on(4);
    expect_reset_values("power-on", 0, 0);
    expect_reg(SET_COUNT, 32'h0, "power-on SET_COUNT");

    // a packet whose frame rises two ring cycles after rst_n is ignored, three is answered
    set_irq(1);
    ring_aligned_reset();
    model.core_reset();
    repeat (2) @(posedge clk_ring);
    #1;
    bits.delete();
    add_bits(bits, {18'h0, ID}, 16);
    host.raw(host.IGNORED, bits, no_bits, 1, host.CHECK_NONE, OK, 32'h0, "packet two cycles after rst_n");
    expect_reg(RING_STATUS, ring_status(0, 0), "an ignored packet is not counted");
    ring_aligned_reset();
    repeat (3) @(posedge clk_ring);
    #1;
    expect_reg(THRESHOLD, THRESHOLD_RESET, "core register three cycles after rst_n", 1);
    expect_reg(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");

    // the sample domain is released two clocks after rst_n, through its synchronizer, so
    // a set whose frame comes four sample cycles after rst_n is ignored and five is taken
    @(posedge clk_sample);
    #1;
    pulse_rst_n(8.0 * SAMPLE_NS);
    model.core_reset();
    repeat (4) @(posedge clk_sample);
    #1;
    begin
      logic [127:0] word;
      word = sc.set_at(scene_time);
      source.send_set(word, 3, 1);
    end
    send_scene_set(0);
    repeat (6) @(posedge clk_sample);
    expect_reg(SET_COUNT, 32'd1, "set four sample cycles after rst_n ignored");
    expect_reg(FRAME_ERRORS, 32'h0, "FRAME_ERRORS after an ignored set");
    @(posedge clk_sample);
    #1;
    pulse_rst_n(8.0 * SAMPLE_NS);
    resync_core(0);
    repeat (5) @(posedge clk_sample);
    #1;
    send_scene_set(0, 1);
    repeat (6) @(posedge clk_sample);
    expect_reg(SET_COUNT, 32'd1, "set three sample cycles after the sample domain's release");
    expect_reg(FRAME_ERRORS, 32'h0, "FRAME_ERRORS after an ignored set");

    // rst_n in mid-traffic: sets streaming, search running, reports pending
    sc.noise = 6.0 * 256.0;
    plan_memories();
    prepare_search(540 - 1);
    set_irq(1);
    set_threshold(4500);
    search_on();
    stream_start(48);
    #(40000.0 + real'($urandom % 5000));
    pulse_rst_n(4.0 * RING_NS);
    stream_stop();
    model.core_reset();
    @(posedge clk_ring);
    #1;
    pulse_rst_n(4.0 * RING_NS);
    repeat (3) @(posedge clk_ring);
    #1;
    fork
      expect_reg(RING_STATUS, ring_status(0, 0), "first access after rst_n in mid-traffic", 1);
      send_scene_set(0, 1);
    join
    expect_reset_values("after rst_n in mid-traffic", 0, 0);
    rd(SET_COUNT, count);
    if (count != 32'd1) fail($sformatf("SET_COUNT %0d after rst_n and one set", count));
    resync_core(1);
    check_irq(0, "after rst_n");
  endtask

  // sample reset, core reset and both together, each in mid-traffic
  task automatic run_reset_soft();
    int n0;
    int s0;
    int kept;
    int count_before;
    int uncertain;
    realtime written;
    logic [31:0] count;
    logic [127:0] junk;

    n0 = 540;
    s0 = (n0 - WINDOW) & ~1;
    power_on(4);
    cfg_kp = 6;
    cfg_ki = 11;
    sc.noise = 6.0 * 256.0;
    for (int ch = 0; ch < CHANNELS; ch++)
      sc.add(ch, 1, real'(s0 + 20) + 0.5 * ch, dilation_scale(D / 3), 40.0 * 256.0, 0.6 * ch);
    plan_memories();
    prepare_search(n0);
    set_irq(1);
    set_threshold(4500);
    junk = {8 {16'h1234}};
    source.send_cut(junk, 5);
    send_scene_set(0);
    repeat (6) @(posedge clk_sample);
    expect_reg(FRAME_ERRORS, 32'd1, "FRAME_ERRORS before the sample reset");
    search_on();

    // sample reset while sets arrive; the set in flight is dropped and the count survives
    stream_start(48);
    #(13000.0);
    fork
      wr(RESET, 32'h2);
      begin
        @(negedge ring_rx_frame);
        written = $realtime;
      end
    join
    expect_reg(RESET, 32'h2, "RESET during the sample reset");
    expect_reg(RING_STATUS, ring_status(0, 0), "RING_STATUS during the sample reset");
    expect_reg(CONTROL, control_word(1), "CONTROL kept through the sample reset");
    stream_stop();
    wr(RESET, 32'h0);
    send_scene_set(0, 1);
    repeat (6) @(posedge clk_sample);
    rd(SET_COUNT, count);
    kept = int'(count) - 1;

    // sets that ended well before the write are kept, one near it may go either way
    count_before = 0;
    uncertain = 0;
    for (int i = 0; i < sent_end.size() - 1; i++) begin
      if (sent_end[i] < written - 200.0) count_before++;
      else if (sent_end[i] < written + 400.0) uncertain++;
    end
    if (kept < count_before || kept > count_before + uncertain)
      fail($sformatf("SET_COUNT %0d after the sample reset, %0d sets before it and %0d near it", count, count_before, uncertain));
    begin
      logic [127:0] last;
      last = sent_word[sent_word.size() - 1];
      model.sets.delete();
      for (int i = 0; i < kept; i++) model.push_set(sent_word[i]);
      model.push_set(last);
    end
    expect_reg(FRAME_ERRORS, 32'h0, "FRAME_ERRORS cleared by the sample reset");
    expect_reg(THRESHOLD, 32'd4500, "THRESHOLD kept through the sample reset");

    // the burst's detections read sets from both sides of the sample reset
    stream_to(s0 + 20 + 2 * HOLD_STEPS + WINDOW + 16, 48);
    stream_wait();
    drain("after the sample reset", 0);
    if (model.queued.size() != 4) fail($sformatf("scenario: %0d detections", model.queued.size()));
    begin
      logic [31:0] status;
      realtime deadline;
      deadline = $realtime + 300000.0;
      do begin
        #(10000.0);
        rd(RING_STATUS, status);
      end while (status[11:8] < 4 && $realtime < deadline);
    end
    expect_reg(RING_STATUS, ring_status(4, 0), "four reports waiting");
    check_irq(1, "four reports waiting");
    repeat (2) begin
      report_t rep;
      read_report(rep);
      got.push_back(rep);
    end
    if (compare_reports(model.queued, "reports before the core reset", 0) != 2) fail("reports before the core reset");

    // core reset with two reports queued, sets arriving; the queue empties and ring state stays
    stream_start(48);
    #(5000.0);
    wr(RESET, 32'h1);
    expect_reg(RING_STATUS, ring_status(0, 1), "RING_STATUS in core reset");
    check_irq(0, "report queue emptied by the core reset");
    expect_access(2'b00, THRESHOLD, no_words, NOT_READY, 32'h0, "core register in core reset");
    begin
      logic [31:0] words[$];
      words = '{32'd99};
      expect_access(2'b01, THRESHOLD, words, NOT_READY, 0, "core register write in core reset");
    end
    expect_reg(RESET, 32'h1, "RESET holds the core");
    expect_reg(IRQ_ENABLE, 32'h1, "IRQ_ENABLE kept through the core reset");

    // both together, then release
    wr(RESET, 32'h3);
    expect_reg(RESET, 32'h3, "both soft resets");
    stream_stop();
    wr(RESET, 32'h0);
    fork
      expect_reg(THRESHOLD, THRESHOLD_RESET, "first access after the core reset", 1);
      send_scene_set(0, 1);
    join
    repeat (6) @(posedge clk_sample);
    expect_reg(SET_COUNT, 32'd1, "SET_COUNT after the core reset and one set");
    resync_core(1);
    expect_reset_values("after the core reset", 1, 0);
    check_irq(0, "after the core reset");
  endtask

  // reset assertion swept over the cycles of a sample-set handover and of a ring access
  task automatic sweep_soft(input logic [1:0] bits, input int delta);
    int count_before;
    logic [31:0] count;
    realtime start;
    count_before = int'(model.set_count());
    @(posedge clk_ring);
    #1;
    start = $realtime;

    // the write's last bit is taken on the 49th ring edge after the write begins
    fork
      begin
        repeat (100) @(posedge clk_ring);
        #1;
        wr(RESET, 32'(bits));
      end
      begin
        #(149.0 * ring_period - 2.0 + real'(delta - 15) * SAMPLE_NS);
        send_scene_set(0);
      end
    join
    repeat (20) @(posedge clk_sample);
    wr(RESET, 32'h0);
    send_scene_set(0, 1);
    repeat (6) @(posedge clk_sample);
    rd(SET_COUNT, count);
    if (bits[0]) begin
      if (count != 32'd1) fail($sformatf("core reset at %0d: SET_COUNT %0d after one set", delta, count));
      resync_core(1);
    end else begin
      int in_flight;
      in_flight = int'(count) - count_before - 1;
      if (in_flight < 0 || in_flight > 1 || (delta <= -12 && in_flight != 1) || (delta >= 24 && in_flight != 0))
        fail($sformatf("sample reset at %0d: SET_COUNT %0d, %0d before", delta, count, count_before));
      begin
        logic [127:0] flight;
        logic [127:0] last;
        flight = sent_word[sent_word.size() - 2];
        last = sent_word[sent_word.size() - 1];
        void'(model.sets.pop_back());
        void'(model.sets.pop_back());
        if (in_flight == 1) model.push_set(flight);
        model.push_set(last);
      end
    end
    expect_reg(FRAME_ERRORS, 32'h0, $sformatf("FRAME_ERRORS after a soft reset at %0d", delta));
  endtask

  task automatic sweep_pin(input int offset);
    bit bits[$];
    bit responded;
    logic [1:0] status;
    logic [31:0] data;
    logic [15:0] header;
    header = {2'b00, THRESHOLD};
    for (int i = 15; i >= 0; i--) bits.push_back(header[i]);
    fork
      begin
        host.raw(host.ATTEMPT, bits, no_bits, 0, host.CHECK_NONE, OK, 32'h0, "read cut by rst_n");
        responded = host.job_responded;
        status = host.job_status;
        data = host.job_data;
      end
      begin
        @(posedge ring_rx_frame);
        repeat (offset) @(posedge clk_ring);
        #2;
        pulse_rst_n(4.0 * RING_NS);
      end
    join
    if (responded && (status !== OK || data !== 32'd4321) && (status !== OK || data !== THRESHOLD_RESET))
      fail($sformatf("read cut by rst_n at %0d: status %b data %h", offset, status, data));
    repeat (3) @(posedge clk_ring);
    #1;
    expect_reg(RING_STATUS, ring_status(0, 0), $sformatf("first access after rst_n at %0d", offset), 1);
    expect_reg(THRESHOLD, THRESHOLD_RESET, $sformatf("THRESHOLD after rst_n at %0d", offset));
    wr(THRESHOLD, 32'd4321);
  endtask

  task automatic run_reset_sweep();
    power_on(4);
    sc.noise = 4.0 * 256.0;
    repeat (4) send_scene_set(0);
    ring_fast(1);
    for (int delta = -24; delta <= 28; delta += 1) sweep_soft(2'b10, delta);
    expect_reg(SET_COUNT, model.set_count(), "SET_COUNT after the sample reset sweep");
    for (int delta = -24; delta <= 28; delta += 2) sweep_soft(2'b01, delta);
    ring_fast(0);
    wr(THRESHOLD, 32'd4321);
    for (int offset = 0; offset < 64; offset += 3) sweep_pin(offset);
    ring_aligned_reset();
    repeat (3) @(posedge clk_ring);
    #1;
    expect_reset_values("after the rst_n sweep", 0, 0);
  endtask

  // sidelobe survey

  // the model alone, with one burst as strong as the workload's on each channel; the chip
  // reports every detection released more than 127 hypotheses ahead of a burst as a burst
  task automatic run_sidelobe_survey();
    int scenes;
    int same_code;
    int other_code;
    int bursts_with_report;
    if (!$value$plusargs("scenes=%d", scenes)) scenes = 25;
    power_on(4);
    same_code = 0;
    other_code = 0;
    bursts_with_report = 0;
    for (int k = 0; k < scenes; k++) begin
      rx_model survey;
      scene    burst_scene;
      int      start;
      int      first;
      bit      reported[CHANNELS];
      survey = new();
      burst_scene = new(k + 1);
      burst_scene.noise = 6.0 * 256.0;
      start = 600;
      for (int ch = 0; ch < CHANNELS; ch++)
        burst_scene.add(ch, (ch + k) % CODES, real'(start) + 0.3 * ch, dilation_scale((3 * ch + 5 * k) % D), 110.0 * 256.0, 0.7 * ch + 0.37 * k);
      for (int c = 0; c < CODES; c++) survey.code_chips[c] = burst_scene.chips[c];
      survey.build_replicas(burst_scene.carrier_hz);
      for (int n = 0; n < start + WINDOW; n++) survey.push_set(burst_scene.set_at(n));
      survey.threshold = 4500;
      survey.fraction = 3;
      first = start - WINDOW - 9;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        survey.next_start[ch] = 32'(first);
        void'(survey.run_until(ch, 32'(start)));
        reported[ch] = 0;
      end
      foreach (survey.queued[i]) begin
        if ($signed(survey.queued[i].start - 32'(start - 2 * HOLD_STEPS)) < 0) begin
          if (survey.queued[i].code == 2'((survey.queued[i].ch + k) % CODES)) same_code++;
          else other_code++;
          reported[survey.queued[i].ch] = 1;
        end
      end
      foreach (reported[ch]) if (reported[ch]) bursts_with_report++;
    end
    $display("sidelobe survey: %0d bursts, %0d with a report ahead, %0d reports of the burst's code and %0d of other codes",
             CHANNELS * scenes, bursts_with_report, same_code, other_code);
    $display("FIGURE sidelobe_reports_percent %0.1f", 100.0 * real'(same_code + other_code) / real'(CHANNELS * scenes));
  endtask

  // silence

  // silent input at a threshold of 0 with dilations 0 and 1 disabled: every candidate has
  // magnitude 0 and the lowest enabled dilation, all sixteen are released in the same round of
  // hypotheses, and the refinement and the queue keep the first nine in release order
  task automatic run_silence();
    int n0;
    int full_channels;
    int code0_channels;
    int empty_channels;
    logic [3:0] kept[CHANNELS];

    // the first start is 2, so that the refinement's first sample (start - 1) was sent
    n0 = WINDOW + 2;
    power_on(4);
    sc.noise = 0.0;
    set_threshold(0);
    set_mask(dil_mask_reset() & ~32'd3);
    prefill(n0);
    search_on();
    stream_to(n0 + 2 * HOLD_STEPS, 0);
    stream_wait();
    drain("silence");
    if (model.queued.size() != 4 * CODES) fail($sformatf("scenario: %0d detections of silence", model.queued.size()));
    foreach (model.queued[i])
      if (model.queued[i].mag != 0 || model.queued[i].dil != 2) fail("scenario: a detection of silence with a magnitude above 0 or a dilation other than 2");
    collect_reports(9, "silence");

    // release order within a hypothesis is code 0 to 3, and channels complete a hypothesis in turn
    foreach (kept[ch]) kept[ch] = '0;
    foreach (got[i]) kept[got[i][3][31:30]][got[i][3][29:28]] = 1'b1;
    full_channels = 0;
    code0_channels = 0;
    empty_channels = 0;
    foreach (kept[ch]) begin
      if (kept[ch] == 4'b1111) full_channels++;
      else if (kept[ch] == 4'b0001) code0_channels++;
      else if (kept[ch] == 4'b0000) empty_channels++;
    end
    if (got.size() != 9 || full_channels != 2 || code0_channels != 1 || empty_channels != 1)
      fail($sformatf("silence: kept codes by channel %b %b %b %b, not all of two channels and code 0 of a third",
                     kept[0], kept[1], kept[2], kept[3]));
    if (compare_reports(model.queued, "silence", 0) != 9) fail("silence: fewer than 9 reports matched");
    expect_counters(0, 4 * CODES - 9, 0, 0, "silence");
    expect_reg(RING_STATUS, ring_status(0, 0), "silence RING_STATUS");
  endtask

  // test modes

  int slot_edges = 0;

  // stops every clock low, after the edge that ends a frame
  task automatic stop_clocks(input bit all);
    core_run = 0;
    if (all) begin
      sample_run = 0;
      ring_run = 0;
    end
    #(2.0 * RING_NS);
  endtask

  task automatic start_clocks();
    sample_run = 1;
    ring_run = 1;
    core_run = 1;
  endtask

  // mode pins change 20 ns into a stop and settle 50 ns before the next edge
  task automatic set_mode(input logic [1:0] mode, input logic enable);
    #20;
    test_mode = mode;
    scan_en = enable;
    #60;
  endtask

  // bits driven into each chain and seen at its output, one pair a frame
  bit   chain_in[8][$];
  logic chain_out[8][$];

  // frames of four core edges; chains of group g take a new bit after slot g, and their
  // outputs are sampled just after it
  task automatic scan_frames(input int frames, input bit shift);
    core_run = 1;
    for (int edge_count = 0; edge_count < 4 * frames; edge_count++) begin
      @(posedge clk_core);
      if (edge_count == 4 * frames - 1) core_run = 0;
      #1;
      if (shift) begin
        int first;
        first = 2 * (slot_edges % 4);
        scan_in[first +: 2] = 2'($urandom);
        #1;
        for (int i = first; i < first + 2; i++) begin
          chain_in[i].push_back(scan_in[i]);
          chain_out[i].push_back(scan_out[i]);
        end
      end
      slot_edges++;
    end
    @(negedge clk_core);
    #(30.0);
  endtask

  // each chain's output must repeat its own input after a fixed number of shifts (none on
  // the RTL, the chain length on a netlist), for every bit after that number
  task automatic check_chains(input string what, input int min_compared);
    for (int i = 0; i < 8; i++) begin
      int length;
      length = -1;
      for (int delay = 0; length < 0 && delay <= chain_in[i].size() - min_compared; delay++) begin
        bit same;
        same = 1;
        for (int n = delay; same && n < chain_in[i].size(); n++)
          same = chain_out[i][n] === chain_in[i][n - delay];
        if (same) length = delay;
      end
      if (length < 0)
        fail($sformatf("%s: scan_out[%0d] repeats scan_in[%0d] at no delay up to %0d shifts", what, i, i,
                       chain_in[i].size() - min_compared));
      else
        note($sformatf("%s: chain %0d length %0d, %0d bits compared", what, i, length, chain_in[i].size() - length));
      chain_in[i].delete();
      chain_out[i].delete();
    end
  endtask

  // a functional reset and a few accesses show that the chip works
  task automatic check_function(input string what);
    start_clocks();
    power_on(4);
    expect_reg(ID, id_value(), {what, ": ID"});
    expect_reg(THRESHOLD, THRESHOLD_RESET, {what, ": THRESHOLD"});
    set_irq(1);
    expect_reg(IRQ_ENABLE, 32'h1, {what, ": IRQ_ENABLE"});
    wr(DIL_MASK, 32'h0000_00A5);
    expect_reg(DIL_MASK, 32'h0000_00A5, {what, ": DIL_MASK"});
    expect_reg(RING_STATUS, ring_status(0, 0), {what, ": RING_STATUS"});
    check_irq(0, what);
  endtask

  task automatic run_shift();
    int frames;
    realtime shift_start;
    if (!$value$plusargs("frames=%d", frames)) frames = 1800;
    power_on(4);
    expect_reg(ID, id_value(), "ID before scan");

    // align to slot 0: reset with the clock running, stop it, raise rst_n
    watch = 0;
    host.checking = 0;
    rst_n = 1'b0;
    #(5.0 * RING_NS);
    stop_clocks(1);
    rst_n = 1'b1;
    set_mode(2'b01, 1'b1);
    slot_edges = 0;

    // load, one capture frame, unload while the next load goes in; this is the shift
    // workload's power window
    shift_start = $realtime;
    scan_frames(frames, 1);
    check_chains("load", 128);
    set_mode(2'b01, 1'b0);
    scan_frames(1, 0);
    set_mode(2'b01, 1'b1);
    scan_frames(frames, 1);
    $display("FIGURE window_start_ns %0d", longint'(shift_start));
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    check_chains("unload", 128);
    set_mode(2'b00, 1'b0);
    scan_in = 8'h00;
    check_function("after scan");
  endtask

  task automatic run_mbist();
    realtime deadline;

    // the run starts in MBIST mode with rst_n low, and the result bits must be cleared by the
    // first ring clock edge from any start state; a two-state start can leave the ring reset
    // low with no falling edge, and then only that edge clears them
    @(posedge clk_ring);
    #1;
    if (scan_out !== 8'h00) fail($sformatf("scan_out %h in MBIST mode with rst_n low at the start", scan_out));
    test_mode = 2'b00;
    power_on(4);
    expect_reg(ID, id_value(), "ID before MBIST");
    watch = 0;
    host.checking = 0;
    stop_clocks(1);
    set_mode(2'b10, 1'b0);
    start_clocks();
    rst_n = 1'b0;
    #(5.0 * RING_NS);
    rst_n = 1'b1;
    irq_on = 0;
    malformed = 0;
    repeat (4) @(posedge clk_ring);
    host.checking = 1;

    // done stays low while the test runs, and bits 7:2 stay low throughout
    repeat (100) begin
      @(negedge clk_ring);
      if (scan_out !== 8'h00) fail($sformatf("scan_out %h early in MBIST", scan_out));
    end
    deadline = $realtime + 200000.0;
    while (scan_out[0] !== 1'b1 && $realtime < deadline) begin
      @(negedge clk_ring);
      if (scan_out[7:1] !== 7'h00) fail($sformatf("scan_out %h while MBIST runs", scan_out));
    end
    if (scan_out[0] !== 1'b1) fail("MBIST done never rose");
    $display("MBIST done after %0.1f us", ($realtime - deadline + 200000.0) / 1000.0);
    if (scan_out[1] !== 1'b0) fail("MBIST fail is set");

    // the ring and its registers answer in MBIST mode
    expect_reg(ID, id_value(), "ID in MBIST");
    set_irq(1);
    expect_reg(IRQ_ENABLE, 32'h1, "IRQ_ENABLE in MBIST");
    expect_reg(RING_STATUS, ring_status(0, 0), "RING_STATUS in MBIST");
    expect_reg(THRESHOLD, THRESHOLD_RESET, "THRESHOLD in MBIST");
    repeat (50) begin
      @(negedge clk_ring);
      if (scan_out !== 8'h01) fail($sformatf("scan_out %h after MBIST", scan_out));
    end

    // back to func, where scan_out is low before any reset
    stop_clocks(1);
    set_mode(2'b00, 1'b0);
    start_clocks();
    repeat (4) @(negedge clk_ring);
    if (scan_out !== 8'h00) fail($sformatf("scan_out %h in func mode after MBIST", scan_out));
    check_function("after MBIST");
    mbist_faults();
  endtask

  // one march test with a fault planted in one macro; fail must be set when done rises
  task automatic mbist_with_fault(input memory_fault_pkg::fault_kind_t kind, input int words, input int target,
                                  input int victim, input int aggressor, input int bit_index, input string what);
    realtime deadline;
    memory_fault_pkg::kind = kind;
    memory_fault_pkg::words = words;
    memory_fault_pkg::target = target;
    memory_fault_pkg::victim = victim;
    memory_fault_pkg::aggressor = aggressor;
    memory_fault_pkg::bit_index = bit_index;
    memory_fault_pkg::value = 1'b1;
    watch = 0;
    host.checking = 0;
    stop_clocks(1);
    set_mode(2'b10, 1'b0);
    start_clocks();
    rst_n = 1'b0;
    #(5.0 * RING_NS);
    rst_n = 1'b1;
    deadline = $realtime + 200000.0;
    while (scan_out[0] !== 1'b1 && $realtime < deadline) @(negedge clk_ring);
    if (scan_out[0] !== 1'b1) fail($sformatf("%s: MBIST done never rose", what));
    else if (scan_out[1] !== 1'b1) fail($sformatf("%s: MBIST passed", what));
    else note($sformatf("%s: MBIST fail set", what));

    // rst_n clears the results at once, with every clock stopped
    stop_clocks(1);
    rst_n = 1'b0;
    #20;
    if (scan_out !== 8'h00) fail($sformatf("%s: scan_out %h with rst_n low and the clocks stopped", what, scan_out));
    memory_fault_pkg::kind = memory_fault_pkg::NO_FAULT;
    set_mode(2'b00, 1'b0);
    start_clocks();
  endtask

  // faults that only a full march finds: a coupling fault from a higher to a lower address,
  // which the descending elements alone reach, and a stuck bit in a replica macro
  task automatic mbist_faults();
    mbist_with_fault(memory_fault_pkg::COUPLED, 512, 5, 100, 300, 7, "raw-buffer macro, word 300 rising sets word 100");
    mbist_with_fault(memory_fault_pkg::STUCK_AT, 256, 1, 77, 0, 21, "replica macro, word 77 bit 21 stuck at 1");
    check_function("after the MBIST faults");
  endtask

  initial begin
    real period;

    // rst_n falls just after time 0, so that every asynchronous flop sees a falling edge
    // whatever its start state, two-state random starts included
    rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (test == "mbist") test_mode = 2'b10;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if (!$value$plusargs("fast_ring_ns=%f", fast_ring_period)) fast_ring_period = 20.0;
    void'($urandom(seed));
    phase[0] = real'($urandom % 1000) / 1000.0 * core_period;
    phase[1] = real'($urandom % 1000) / 1000.0 * SAMPLE_NS;
    phase[2] = real'($urandom % 1000) / 1000.0 * RING_NS;
    model = new();
    sc = new(seed);
    if (model.self_check() != 0) fail("model fails its own hand-computed cases");
    $display("test %s seed %0d clk_core %0.3f ns", test, seed, core_period);
    case (test)
      "workload": run_workload();
      "bursts": run_bursts();
      "doppler": run_doppler();
      "errors": run_errors();
      "reset_pin": run_reset_pin();
      "reset_soft": run_reset_soft();
      "reset_sweep": run_reset_sweep();
      "shift": run_shift();
      "mbist": run_mbist();
      "silence": run_silence();
      "sidelobe_survey": run_sidelobe_survey();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    errors += host.faults;
    if (model.unknown_reads != 0) fail($sformatf("model read %0d samples the bench never sent", model.unknown_reads));
    $display("ring transfers %0d, longest response latency %0d cycles", host.transfers, host.max_latency);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 30000.0;
    #(limit_us * 1000.0);
    $display("ERROR watchdog: test %s still running after %0.0f us", test, limit_us);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
