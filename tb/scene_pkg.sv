package scene_pkg;

  import rx_model_pkg::*;

  class burst;
    int  ch;
    int  code;
    real start;
    real scale;
    real amplitude;
    real phase;
  endclass

  // four hydrophone channels: Gaussian noise plus tag bursts on a Doppler-shifted carrier
  class scene;

    logic [127:0] chips[CODES];
    real          carrier_hz;
    real          noise;
    burst         bursts[$];

    // own generator, so that every simulator sees the same samples for a seed
    bit [31:0]    state;

    function new(int seed);
      carrier_hz = 60000.0;
      noise = 0.0;
      state = 32'h9E37_79B9 ^ 32'(seed);
      if (state == 0) state = 1;
      make_gold_codes();
    endfunction

    function bit [31:0] next_random();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Gold codes from the preferred pair x^7 + x^3 + 1 and x^7 + x^3 + x^2 + x + 1
    function void make_gold_codes();
      bit first[CHIPS];
      bit second[CHIPS];
      bit [6:0] a;
      bit [6:0] b;
      a = 7'b0000001;
      b = 7'b0000001;
      for (int n = 0; n < CHIPS; n++) begin
        first[n] = a[0];
        second[n] = b[0];
        a = {a[0] ^ a[3], a[6:1]};
        b = {b[0] ^ b[1] ^ b[2] ^ b[3], b[6:1]};
      end
      for (int c = 0; c < CODES; c++) begin
        chips[c] = '0;
        for (int n = 0; n < CHIPS; n++) chips[c][n] = first[n] ^ second[(n + 29 * c + 5) % CHIPS];
      end
    endfunction

    function void clear();
      bursts.delete();
    endfunction

    function void add(int ch, int code, real start, real scale, real amplitude, real phase);
      burst item;
      item = new();
      item.ch = ch;
      item.code = code;
      item.start = start;
      item.scale = scale;
      item.amplitude = amplitude;
      item.phase = phase;
      bursts.push_back(item);
    endfunction

    function real gauss();
      real sum;
      sum = 0.0;
      for (int k = 0; k < 4; k++) sum += real'(next_random() % 65536) / 65536.0 - 0.5;
      return sum * 1.7320508;
    endfunction

    function logic [15:0] quantize(real v);
      longint n;
      n = longint'($floor(v + 0.5));
      return 16'(clamp(n, -32768, 32767));
    endfunction

    // chip c of a burst as +1 or -1, and 0 outside the burst
    function real chip_value(burst item, int c);
      if (c < 0 || c >= CHIPS) return 0.0;
      return chips[item.code][c] ? -1.0 : 1.0;
    endfunction

    // each sample is the mean of the signal over the sample period centred on it, as
    // behind the front end's anti-alias filter, so that a chip edge between two samples
    // still shows where it lies
    function logic [127:0] set_at(int unsigned n);
      logic [127:0] word;
      real re[CHANNELS];
      real im[CHANNELS];
      for (int ch = 0; ch < CHANNELS; ch++) begin
        re[ch] = noise * gauss();
        im[ch] = noise * gauss();
      end
      foreach (bursts[i]) begin
        real t;
        t = real'(n) - bursts[i].start;
        if (t + 0.5 > 0.0 && t - 0.5 < 4.0 * CHIPS * bursts[i].scale) begin
          int chip;
          real boundary;
          real sign;
          real theta;
          real offset_hz;
          chip = int'($floor((t + 0.5) / (4.0 * bursts[i].scale)));
          boundary = real'(chip) * 4.0 * bursts[i].scale;
          sign = chip_value(bursts[i], chip);
          if (boundary > t - 0.5) sign = (boundary - t + 0.5) * chip_value(bursts[i], chip - 1) + (t + 0.5 - boundary) * sign;
          offset_hz = carrier_hz * (1.0 / bursts[i].scale - 1.0);
          theta = 2.0 * 3.14159265358979 * offset_hz * t / SAMPLE_RATE + bursts[i].phase;
          re[bursts[i].ch] += sign * bursts[i].amplitude * $cos(theta);
          im[bursts[i].ch] += sign * bursts[i].amplitude * $sin(theta);
        end
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        word[32 * ch +: 16] = quantize(re[ch]);
        word[32 * ch + 16 +: 16] = quantize(im[ch]);
      end
      return word;
    endfunction

  endclass

endpackage
