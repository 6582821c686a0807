package rx_model_pkg;

  // the dilation count is read from the chip's ID register; arrays are sized for the largest
  localparam int MAX_D = 20;
  localparam int MAX_LANES = 4 * MAX_D;
  int D = 16;
  localparam int CODES = 4;
  localparam int CHANNELS = 4;
  localparam int CHIPS = 127;
  localparam int ROWS = 256;
  localparam int HOLD_STEPS = 127;
  localparam int WINDOW = 511;
  localparam int OVERRUN_LAG = 1008;
  localparam int STALE_LAG = 980;
  localparam int RATE_MIN = 64880;
  localparam int RATE_MAX = 66192;
  localparam real SAMPLE_RATE = 160000.0;

  // register reset values
  localparam logic [31:0] CONTROL_RESET = 32'h0000_6220;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0003_FFFF;

  function automatic int lanes();
    return 4 * D;
  endfunction

  function automatic int row_words();
    return (8 * D + 31) / 32;
  endfunction

  function automatic logic [31:0] id_value();
    return {16'h4D52, 8'(D), 8'h01};
  endfunction

  function automatic logic [31:0] dil_mask_reset();
    return (32'd1 << D) - 1;
  endfunction

  typedef struct packed {
    logic [1:0]  ch;
    logic [1:0]  code;
    logic [4:0]  dil;
    logic [31:0] start;
    logic [17:0] mag;
  } detection_t;

  // word w of a report is report[w]
  typedef logic [3:0][31:0] report_t;

  function automatic longint clamp(longint v, longint lo, longint hi);
    if (v < lo) return lo;
    if (v > hi) return hi;
    return v;
  endfunction

  function automatic int sample8(logic [15:0] v, int shift);
    int x;
    x = int'($signed(v)) >>> (8 - shift);
    return int'(clamp(x, -128, 127));
  endfunction

  function automatic longint magnitude(longint re, longint im);
    longint a;
    longint b;
    a = (re < 0) ? -re : re;
    b = (im < 0) ? -im : im;
    if (a >= b) return a + (b >>> 1);
    return b + (a >>> 1);
  endfunction

  function automatic int bit_length(longint v);
    int n;
    n = 0;
    while (v > 0) begin
      v = v >>> 1;
      n++;
    end
    return n;
  endfunction

  function automatic real dilation_scale(int d);
    return 1.0 + (real'(d) - real'(D - 1) / 2.0) * 0.012 / real'(D - 1);
  endfunction

  // round(65536 a_d), half away from zero, in integers
  function automatic int initial_rate(int d);
    longint numerator;
    longint denominator;
    longint step;
    numerator = longint'(2 * d - (D - 1)) * 393216;
    denominator = 1000 * longint'(D - 1);
    if (numerator >= 0) step = (numerator + denominator / 2) / denominator;
    else step = -((-numerator + denominator / 2) / denominator);
    return int'(65536 + step);
  endfunction

  function automatic logic [31:0] report_word3(detection_t det);
    return {det.ch, det.code, det.dil, 5'b0, det.mag};
  endfunction

  function automatic string report_text(report_t rep);
    return $sformatf("ch %0d code %0d dil %0d mag %0d arrival %0d+%0d/65536 scale %0d",
                     rep[3][31:30], rep[3][29:28], rep[3][27:23], rep[3][17:0],
                     rep[0], rep[1][31:16], rep[2]);
  endfunction

  class rx_model;

    // sets accepted since the last core reset, by set number
    logic [127:0] sets[$];

    // host-loaded memories
    logic [1:0]   replica[ROWS][MAX_LANES];
    logic [127:0] code_chips[CODES];

    // configuration
    int          shift;
    int          fraction;
    int          kp;
    int          ki;
    int unsigned threshold;
    logic [31:0] dil_mask;

    // search state
    logic [31:0] next_start[CHANNELS];
    int unsigned hypotheses;

    // detection state
    bit          cand_valid[CHANNELS][CODES];
    int unsigned cand_mag[CHANNELS][CODES];
    int          cand_dil[CHANNELS][CODES];
    logic [31:0] cand_start[CHANNELS][CODES];
    int          cand_age[CHANNELS][CODES];
    int unsigned peak[CHANNELS];
    int          peak_age[CHANNELS];

    // results of the latest hypothesis
    longint lane_i[MAX_LANES];
    longint lane_q[MAX_LANES];
    int unsigned lane_mag[MAX_LANES];
    int unsigned code_mag[CODES];
    int          code_dil[CODES];

    // detections released to the queue, and those discarded by the fraction test
    detection_t queued[$];
    int unsigned discarded;

    // model faults: a read of a set that the bench never gave
    int unsigned unknown_reads;

    // refinement figures of the latest report
    int last_v;
    int loop_v_sum;

    function new();
      for (int k = 0; k < ROWS; k++)
        for (int lane = 0; lane < MAX_LANES; lane++)
          replica[k][lane] = 2'b00;
      for (int c = 0; c < CODES; c++) code_chips[c] = '0;
      unknown_reads = 0;
      core_reset();
    endfunction

    function void core_reset();
      sets.delete();
      shift = 0;
      fraction = 2;
      kp = 2;
      ki = 6;
      threshold = 32'h3FFFF;
      dil_mask = dil_mask_reset();
      hypotheses = 0;
      queued.delete();
      discarded = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        next_start[ch] = 0;
        peak[ch] = 0;
        peak_age[ch] = 255;
        for (int c = 0; c < CODES; c++) cand_valid[ch][c] = 0;
      end
    endfunction

    function void push_set(logic [127:0] set_word);
      sets.push_back(set_word);
    endfunction

    function logic [31:0] set_count();
      return 32'(sets.size());
    endfunction

    // 8-bit sample of raw sample n, component 0 for I and 1 for Q
    function int x8(int ch, logic [31:0] n, int component);
      logic [127:0] word;
      if (n >= 32'(sets.size())) begin
        unknown_reads++;
        return 0;
      end
      word = sets[n];
      return sample8(word[32 * ch + 16 * component +: 16], shift);
    endfunction

    // replica memory row k, word w as the host writes it
    function logic [31:0] replica_word(int k, int w);
      logic [31:0] word;
      word = '0;
      for (int j = 0; j < 16; j++)
        if (16 * w + j < lanes()) word[2 * j +: 2] = replica[k][16 * w + j];
      return word;
    endfunction

    function void set_replica_word(int k, int w, logic [31:0] word);
      for (int j = 0; j < 16; j++)
        if (16 * w + j < lanes()) replica[k][16 * w + j] = word[2 * j +: 2];
    endfunction

    function logic [31:0] code_word(int c, int w);
      return code_chips[c][32 * w +: 32];
    endfunction

    function int chip_sign(int c, int n);
      return code_chips[c][n] ? -1 : 1;
    endfunction

    // host replica: chip floor(k / 2a), rotated back by the Doppler carrier phase
    // at raw sample 2k and rounded to the nearest quadrant
    function void build_replicas(real carrier_hz);
      for (int c = 0; c < CODES; c++) begin
        for (int d = 0; d < D; d++) begin
          real a;
          real offset_hz;
          a = dilation_scale(d);
          offset_hz = carrier_hz * (1.0 / a - 1.0);
          for (int k = 0; k < ROWS; k++) begin
            int chip;
            int quadrant;
            real turns;
            chip = int'($floor(real'(k) / (2.0 * a)));
            turns = -4.0 * offset_hz * real'(2 * k) / SAMPLE_RATE;
            quadrant = int'($floor(turns + 0.5));
            if (chip < CHIPS && code_chips[c][chip]) quadrant += 2;
            quadrant = ((quadrant % 4) + 4) % 4;
            replica[k][c * D + d] = 2'(quadrant);
          end
        end
      end
    endfunction

    // lane sums of one hypothesis
    function void compute_lanes(int ch, logic [31:0] s);
      int xi[ROWS];
      int xq[ROWS];
      for (int k = 0; k < ROWS; k++) begin
        xi[k] = x8(ch, s + 32'(2 * k), 0);
        xq[k] = x8(ch, s + 32'(2 * k), 1);
      end
      for (int lane = 0; lane < lanes(); lane++) begin
        longint si;
        longint sq;
        si = 0;
        sq = 0;
        for (int k = 0; k < ROWS; k++) begin
          case (replica[k][lane])
            2'b00: begin si += xi[k]; sq += xq[k]; end
            2'b01: begin si -= xq[k]; sq += xi[k]; end
            2'b10: begin si -= xi[k]; sq -= xq[k]; end
            default: begin si += xq[k]; sq -= xi[k]; end
          endcase
        end
        lane_i[lane] = si;
        lane_q[lane] = sq;
        lane_mag[lane] = int'(magnitude(si, sq));
      end
      for (int c = 0; c < CODES; c++) begin
        bit found;
        found = 0;
        code_mag[c] = 0;
        code_dil[c] = 0;
        for (int d = 0; d < D; d++) begin
          if (dil_mask[d] && (!found || lane_mag[c * D + d] > code_mag[c])) begin
            code_mag[c] = lane_mag[c * D + d];
            code_dil[c] = d;
            found = 1;
          end
        end
      end
    endfunction

    // detection steps 1 to 3 for one hypothesis of channel ch at start s
    function void detect(int ch, logic [31:0] s);
      bit set_now[CODES];
      bit any;
      int unsigned best;
      any = 0;
      best = 0;
      for (int c = 0; c < CODES; c++) begin
        set_now[c] = 0;
        if (code_mag[c] >= threshold && (!cand_valid[ch][c] || code_mag[c] > cand_mag[ch][c])) begin
          cand_valid[ch][c] = 1;
          cand_mag[ch][c] = code_mag[c];
          cand_dil[ch][c] = code_dil[c];
          cand_start[ch][c] = s;
          cand_age[ch][c] = 0;
          set_now[c] = 1;
          if (!any || code_mag[c] > best) best = code_mag[c];
          any = 1;
        end else if (cand_valid[ch][c]) begin
          cand_age[ch][c]++;
        end
      end
      if (any && (best >= peak[ch] || peak_age[ch] >= 254)) begin
        peak[ch] = best;
        peak_age[ch] = 0;
      end else if (peak_age[ch] < 255) begin
        peak_age[ch]++;
      end
      for (int c = 0; c < CODES; c++) begin
        if (cand_valid[ch][c] && cand_age[ch][c] == HOLD_STEPS) begin
          cand_valid[ch][c] = 0;
          if ((longint'(cand_mag[ch][c]) << fraction) >= longint'(peak[ch])) begin
            detection_t det;
            det.ch = 2'(ch);
            det.code = 2'(c);
            det.dil = 5'(cand_dil[ch][c]);
            det.start = cand_start[ch][c];
            det.mag = 18'(cand_mag[ch][c]);
            queued.push_back(det);
          end else begin
            discarded++;
          end
        end
      end
    endfunction

    function void start_search(logic [31:0] n);
      for (int ch = 0; ch < CHANNELS; ch++)
        next_start[ch] = ($signed(n) >= WINDOW) ? ((n - WINDOW) & ~32'd1) : 32'd0;
    endfunction

    function void hypothesis(int ch);
      compute_lanes(ch, next_start[ch]);
      detect(ch, next_start[ch]);
      next_start[ch] += 2;
      hypotheses++;
    endfunction

    // every hypothesis of ch that the chip can run with n sets accepted
    function int run_ready(int ch, logic [31:0] n);
      int count;
      count = 0;
      while ($signed(n - next_start[ch]) >= WINDOW) begin
        hypothesis(ch);
        count++;
      end
      return count;
    endfunction

    // hypotheses of ch with start up to last
    function int run_until(int ch, logic [31:0] last);
      int count;
      count = 0;
      while ($signed(last - next_start[ch]) >= 0) begin
        hypothesis(ch);
        count++;
      end
      return count;
    endfunction

    // largest best-lane magnitude over hypotheses of ch from first to last, without state change
    function int unsigned peak_between(int ch, logic [31:0] first, logic [31:0] last, logic [31:0] mask);
      logic [31:0] saved;
      int unsigned top;
      saved = dil_mask;
      dil_mask = mask;
      top = 0;
      for (logic [31:0] s = first; $signed(last - s) >= 0; s += 2) begin
        compute_lanes(ch, s);
        for (int c = 0; c < CODES; c++)
          if (code_mag[c] > top) top = code_mag[c];
      end
      dil_mask = saved;
      return top;
    endfunction

    // cubic Farrow interpolant of raw sample position q (16 fraction bits), doubled
    function void farrow(int ch, logic [31:0] s, longint q, output longint y_i, output longint y_q);
      longint i;
      longint u;
      i = q >>> 16;
      u = (q >>> 8) & 255;
      for (int component = 0; component < 2; component++) begin
        longint x[4];
        longint a3;
        longint a2;
        longint a1;
        longint a0;
        longint t3;
        longint t2;
        longint t1;
        for (int j = 0; j < 4; j++) x[j] = x8(ch, s + 32'(i) + 32'(j - 1), component);
        a3 = 3 * (x[1] - x[2]) + x[3] - x[0];
        a2 = 2 * x[0] - 5 * x[1] + 4 * x[2] - x[3];
        a1 = x[2] - x[0];
        a0 = 2 * x[1];
        t3 = (a3 * u) >>> 8;
        t2 = ((t3 + a2) * u) >>> 8;
        t1 = ((t2 + a1) * u) >>> 8;
        if (component == 0) y_i = t1 + a0;
        else y_q = t1 + a0;
      end
    endfunction

    // gain stage of chip n: 0 to 15, 16 to 31, 32 to 63, 64 on
    function int gain_stage(int n);
      if (n >= 64) return 3;
      if (n >= 32) return 2;
      if (n >= 16) return 1;
      return 0;
    endfunction

    function report_t refine(detection_t det);
      report_t rep;
      longint o;
      longint r;
      longint r_fine;
      longint e_acc[2];
      longint l_acc[2];
      longint p_acc[2];
      longint p_mag_prev;
      longint arrival;
      int ch;
      ch = int'(det.ch);
      o = 0;
      r_fine = longint'(initial_rate(int'(det.dil))) <<< 8;
      r = r_fine >>> 8;
      for (int k = 0; k < 2; k++) begin
        e_acc[k] = 0;
        l_acc[k] = 0;
        p_acc[k] = 0;
      end
      p_mag_prev = 0;
      loop_v_sum = 0;
      for (int n = 0; n < CHIPS; n++) begin
        longint y[4][2];
        longint e[2];
        longint l[2];
        longint p;
        longint v;
        int b;
        int g;
        int stage;
        longint limit;
        for (int m = 0; m < 4; m++) farrow(ch, det.start, o + m * r + (r >>> 1), y[m][0], y[m][1]);
        b = chip_sign(int'(det.code), n);
        for (int k = 0; k < 2; k++) begin
          e[k] = b * y[0][k];
          l[k] = b * y[3][k];
          p = b * (y[0][k] + y[1][k] + y[2][k] + y[3][k]);
          e_acc[k] = e_acc[k] - (e_acc[k] >>> 1) + e[k];
          l_acc[k] = l_acc[k] - (l_acc[k] >>> 1) + l[k];
          p_acc[k] = p_acc[k] - (p_acc[k] >>> 1) + p;
        end
        g = bit_length(p_mag_prev);
        stage = gain_stage(n);
        limit = (stage == 0) ? 512 : 128;
        if (g == 0) v = 0;
        else v = clamp(((magnitude(e_acc[0], e_acc[1]) - magnitude(l_acc[0], l_acc[1])) << 10) >>> g, -limit, limit - 1);
        o = o + 4 * r - ((v << 8) >>> (kp + ((stage > 2) ? 2 : stage)));
        if (stage > 0) r_fine = clamp(r_fine - ((v << 12) >>> (ki + stage - 1)), longint'(RATE_MIN) <<< 8, longint'(RATE_MAX) <<< 8);
        r = r_fine >>> 8;
        p_mag_prev = magnitude(p_acc[0], p_acc[1]);
        last_v = int'(v);
        if (n >= CHIPS - 32) loop_v_sum += (v < 0) ? -int'(v) : int'(v);
      end
      arrival = o - 508 * r;
      rep[0] = det.start + 32'(arrival >>> 16);
      rep[1] = {16'(arrival), 16'h0000};
      rep[2] = 32'(r);
      rep[3] = report_word3(det);
      return rep;
    endfunction

    // hand-computed cases, run at the start of every test
    function int self_check();
      int faults;
      longint yi;
      longint yq;
      report_t rep;
      detection_t det;
      faults = 0;
      if (sample8(16'h7FFF, 0) != 127) faults++;
      if (sample8(16'h8000, 0) != -128) faults++;
      if (sample8(16'h0100, 3) != 8) faults++;
      if (sample8(16'h1000, 3) != 127) faults++;
      if (sample8(16'hFFFF, 0) != -1) faults++;
      if (sample8(16'hFFF0, 7) != -8) faults++;
      if (magnitude(3, -4) != 5) faults++;
      if (magnitude(-7, 7) != 10) faults++;
      if (magnitude(-32768, 0) != 32768) faults++;
      if (bit_length(0) != 0 || bit_length(1) != 1 || bit_length(255) != 8 || bit_length(256) != 9) faults++;
      if (D == 16 && (initial_rate(0) != 65143 || initial_rate(15) != 65929 || initial_rate(7) != 65510 || initial_rate(8) != 65562)) faults++;
      // farrow on a ramp x = n at u = 0.5 gives 2 (i + 0.5)
      sets.delete();
      for (int n = 0; n < 8; n++) sets.push_back({16 * 8 {1'b0}} | (128'(n * 256) << 0) | (128'(n * 256) << 16));
      farrow(0, 0, (longint'(3) << 16) + 32768, yi, yq);
      if (yi != 7 || yq != 7) faults++;
      farrow(0, 0, longint'(2) << 16, yi, yq);
      if (yi != 4) faults++;
      // constant input: despread sums cancel over a chip, so v = 0 and the rate holds
      sets.delete();
      for (int n = 0; n < 600; n++) sets.push_back({8 {16'h1000}});
      code_chips[0] = '0;
      det.ch = 0;
      det.code = 0;
      det.dil = 5'(D / 2);
      det.start = 2;
      det.mag = 18'd12345;
      rep = refine(det);
      if (rep[0] != 32'd2 || rep[1] != 32'd0 || rep[2] != 32'(initial_rate(D / 2))) faults++;
      if (rep[3] != {2'd0, 2'd0, 5'(D / 2), 5'd0, 18'd12345}) faults++;
      if (unknown_reads != 0) faults++;
      core_reset();
      return faults;
    endfunction

  endclass

endpackage
