module peak_detector
  import rx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  input  logic [MAG_BITS-1:0]  threshold,
  input  logic [2:0]           frac_shift,
  input  logic [DILATIONS-1:0] dil_mask,
  input  logic                 res_valid,
  input  logic                 res_first,
  input  logic [ACC_BITS-1:0]  res_a_i,
  input  logic [ACC_BITS-1:0]  res_a_q,
  input  logic [ACC_BITS-1:0]  res_b_i,
  input  logic [ACC_BITS-1:0]  res_b_q,
  input  logic [1:0]           res_channel,
  input  logic [31:0]          res_start,
  output logic                 det_valid,
  output logic [1:0]           det_channel,
  output logic [1:0]           det_code,
  output logic [DIL_BITS-1:0]  det_dilation,
  output logic [31:0]          det_start,
  output logic [MAG_BITS-1:0]  det_magnitude,
  input  logic                 det_pop,
  output logic                 det_drop
);

  function automatic int width_of(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int SLOTS = CHANNELS * CODES;
  localparam int AGE_BITS = width_of(HOLD_STEPS);
  localparam logic [AGE_BITS-1:0] RELEASE_AGE = AGE_BITS'(HOLD_STEPS);
  localparam logic [7:0] PEAK_AGE_STALE = 8'd254;
  localparam logic [7:0] PEAK_AGE_MAX = 8'd255;
  localparam int QUEUE_BITS = 3;
  localparam int ENTRY_BITS = 2 + 2 + DIL_BITS + 32 + MAG_BITS;
  localparam logic [DIL_BITS-1:0] LAST_DILATION = DIL_BITS'(DILATIONS - 1);

  // per-hypothesis steps, whose two low bits give the code while taking or releasing
  localparam logic [3:0] STEP_TAKE_FIRST = 4'd4;
  localparam logic [3:0] STEP_PEAK = 4'd9;
  localparam logic [3:0] STEP_LIMIT = 4'd10;
  localparam logic [3:0] STEP_END = 4'd15;

  function automatic logic [ACC_BITS-1:0] absolute(input logic [ACC_BITS-1:0] value);
    return value[ACC_BITS-1] ? -value : value;
  endfunction

  function automatic logic enabled(input logic [DILATIONS-1:0] mask, input logic [DIL_BITS-1:0] dilation);
    logic bit_value;
    bit_value = 1'b0;
    for (int position = 0; position < DILATIONS; position++) begin
      if (dilation == DIL_BITS'(position)) begin
        bit_value = mask[position];
      end
    end
    return bit_value;
  endfunction

  // hypothesis under way
  logic [1:0]  hypothesis_channel;
  logic [31:0] hypothesis_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hypothesis_channel <= '0;
      hypothesis_start <= '0;
    end else if (res_valid && res_first) begin
      hypothesis_channel <= res_channel;
      hypothesis_start <= res_start;
    end
  end

  // lane magnitudes: |z| = max + min / 2
  logic                absolute_valid;
  logic                absolute_first;
  logic [ACC_BITS-1:0] absolute_a_i;
  logic [ACC_BITS-1:0] absolute_a_q;
  logic [ACC_BITS-1:0] absolute_b_i;
  logic [ACC_BITS-1:0] absolute_b_q;
  logic                order_valid;
  logic                order_first;
  logic [ACC_BITS-1:0] larger_a;
  logic [ACC_BITS-1:0] smaller_a;
  logic [ACC_BITS-1:0] larger_b;
  logic [ACC_BITS-1:0] smaller_b;
  logic                magnitude_valid;
  logic [MAG_BITS-1:0] magnitude_a;
  logic [MAG_BITS-1:0] magnitude_b;
  logic [DIL_BITS-1:0] dilation;
  logic                upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid <= 1'b0;
      absolute_first <= 1'b0;
      absolute_a_i <= '0;
      absolute_a_q <= '0;
      absolute_b_i <= '0;
      absolute_b_q <= '0;
      order_valid <= 1'b0;
      order_first <= 1'b0;
      larger_a <= '0;
      smaller_a <= '0;
      larger_b <= '0;
      smaller_b <= '0;
      magnitude_valid <= 1'b0;
      magnitude_a <= '0;
      magnitude_b <= '0;
      dilation <= '0;
      upper <= 1'b0;
    end else begin
      absolute_valid <= res_valid;
      absolute_first <= res_valid && res_first;
      absolute_a_i <= absolute(res_a_i);
      absolute_a_q <= absolute(res_a_q);
      absolute_b_i <= absolute(res_b_i);
      absolute_b_q <= absolute(res_b_q);

      order_valid <= absolute_valid;
      order_first <= absolute_first;
      larger_a <= absolute_a_i >= absolute_a_q ? absolute_a_i : absolute_a_q;
      smaller_a <= absolute_a_i >= absolute_a_q ? absolute_a_q : absolute_a_i;
      larger_b <= absolute_b_i >= absolute_b_q ? absolute_b_i : absolute_b_q;
      smaller_b <= absolute_b_i >= absolute_b_q ? absolute_b_q : absolute_b_i;

      magnitude_valid <= order_valid;
      magnitude_a <= MAG_BITS'(larger_a) + MAG_BITS'(smaller_a >> 1);
      magnitude_b <= MAG_BITS'(larger_b) + MAG_BITS'(smaller_b >> 1);
      if (order_valid) begin
        if (order_first) begin
          dilation <= '0;
          upper <= 1'b0;
        end else if (dilation == LAST_DILATION) begin
          dilation <= '0;
          upper <= 1'b1;
        end else begin
          dilation <= dilation + DIL_BITS'(1);
        end
      end
    end
  end

  // best enabled dilation of each code, the lowest on a tie; chain a
  // carries codes 0 and 1, chain b codes 2 and 3
  logic                lane_enabled;
  logic                best_done;
  logic                best_upper;
  logic                best_a_found;
  logic [MAG_BITS-1:0] best_a_magnitude;
  logic [DIL_BITS-1:0] best_a_dilation;
  logic                best_b_found;
  logic [MAG_BITS-1:0] best_b_magnitude;
  logic [DIL_BITS-1:0] best_b_dilation;

  assign lane_enabled = enabled(dil_mask, dilation);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_done <= 1'b0;
      best_upper <= 1'b0;
      best_a_found <= 1'b0;
      best_a_magnitude <= '0;
      best_a_dilation <= '0;
      best_b_found <= 1'b0;
      best_b_magnitude <= '0;
      best_b_dilation <= '0;
    end else begin
      best_done <= magnitude_valid && dilation == LAST_DILATION;
      best_upper <= upper;
      if (magnitude_valid) begin
        if (dilation == '0) begin
          best_a_found <= lane_enabled;
          best_a_magnitude <= lane_enabled ? magnitude_a : '0;
          best_a_dilation <= '0;
          best_b_found <= lane_enabled;
          best_b_magnitude <= lane_enabled ? magnitude_b : '0;
          best_b_dilation <= '0;
        end else if (lane_enabled) begin
          if (!best_a_found || magnitude_a > best_a_magnitude) begin
            best_a_found <= 1'b1;
            best_a_magnitude <= magnitude_a;
            best_a_dilation <= dilation;
          end
          if (!best_b_found || magnitude_b > best_b_magnitude) begin
            best_b_found <= 1'b1;
            best_b_magnitude <= magnitude_b;
            best_b_dilation <= dilation;
          end
        end
      end
    end
  end

  // code results of the hypothesis
  logic [MAG_BITS-1:0] code_magnitude [CODES];
  logic [DIL_BITS-1:0] code_dilation [CODES];
  logic [3:0]          step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int code = 0; code < CODES; code++) begin
        code_magnitude[code] <= '0;
        code_dilation[code] <= '0;
      end
    end else if (best_done) begin
      code_magnitude[{1'b0, best_upper}] <= best_a_magnitude;
      code_dilation[{1'b0, best_upper}] <= best_a_dilation;
      code_magnitude[{1'b1, best_upper}] <= best_b_magnitude;
      code_dilation[{1'b1, best_upper}] <= best_b_dilation;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (best_done && best_upper) begin
      step <= STEP_TAKE_FIRST;
    end else if (step == STEP_END) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 4'd1;
    end
  end

  // candidates, one a channel and code
  logic                taking;
  logic                releasing;
  logic [1:0]          read_code;
  logic [3:0]          read_slot;
  logic [SLOTS-1:0]    held;
  logic [AGE_BITS-1:0] age [SLOTS];
  logic [MAG_BITS-1:0] held_magnitude [SLOTS];
  logic [DIL_BITS-1:0] held_dilation [SLOTS];
  logic [31:0]         held_start [SLOTS];
  logic                read_held;
  logic [AGE_BITS-1:0] read_age;
  logic [MAG_BITS-1:0] read_magnitude;
  logic [MAG_BITS-1:0] offered;
  logic                hit;

  assign taking = step[3:2] == 2'b01;
  assign releasing = step[3:2] == 2'b11;
  assign read_code = step[1:0];
  assign read_slot = {hypothesis_channel, read_code};
  assign read_held = held[read_slot];
  assign read_age = age[read_slot];
  assign read_magnitude = held_magnitude[read_slot];
  assign offered = code_magnitude[read_code];
  assign hit = offered >= threshold && (!read_held || offered > read_magnitude);

  // take or age each code's candidate
  logic                take_active;
  logic [1:0]          take_code;
  logic                take_hit;
  logic                take_held;
  logic [AGE_BITS-1:0] take_age;
  logic [MAG_BITS-1:0] take_magnitude;
  logic [DIL_BITS-1:0] take_dilation;
  logic                any_taken;
  logic [MAG_BITS-1:0] taken_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_active <= 1'b0;
      take_code <= '0;
      take_hit <= 1'b0;
      take_held <= 1'b0;
      take_age <= '0;
      take_magnitude <= '0;
      take_dilation <= '0;
    end else begin
      take_active <= taking;
      take_code <= read_code;
      take_hit <= hit;
      take_held <= hit || read_held;
      take_age <= hit || !read_held ? '0 : read_age + AGE_BITS'(1);
      take_magnitude <= offered;
      take_dilation <= code_dilation[read_code];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_taken <= 1'b0;
      taken_peak <= '0;
    end else if (step == STEP_TAKE_FIRST) begin
      any_taken <= 1'b0;
      taken_peak <= '0;
    end else if (take_active && take_hit) begin
      any_taken <= 1'b1;
      if (take_magnitude > taken_peak) begin
        taken_peak <= take_magnitude;
      end
    end
  end

  // candidates due for release
  logic                release_active;
  logic [1:0]          release_code;
  logic                release_due;
  logic                release_pass;
  logic [MAG_BITS-1:0] release_magnitude;
  logic [DIL_BITS-1:0] release_dilation;
  logic [31:0]         release_start;
  logic [MAG_BITS-1:0] limit;
  logic                push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_active <= 1'b0;
      release_code <= '0;
      release_due <= 1'b0;
      release_pass <= 1'b0;
      release_magnitude <= '0;
      release_dilation <= '0;
      release_start <= '0;
    end else begin
      release_active <= releasing;
      release_code <= read_code;
      release_due <= releasing && read_held && read_age == RELEASE_AGE;
      release_pass <= read_magnitude >= limit;
      release_magnitude <= read_magnitude;
      release_dilation <= held_dilation[read_slot];
      release_start <= held_start[read_slot];
    end
  end

  assign push = release_active && release_due && release_pass;

  // candidate state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        age[slot] <= '0;
      end
    end else if (take_active) begin
      held[{hypothesis_channel, take_code}] <= take_held;
      age[{hypothesis_channel, take_code}] <= take_age;
    end else if (release_active && release_due) begin
      held[{hypothesis_channel, release_code}] <= 1'b0;
    end
  end

  // candidate values load rarely, so each slot has its own gated clock
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(take_active && take_hit && {hypothesis_channel, take_code} == 4'(slot)),
      .test_en(test_en),
      .gclk(slot_clk)
    );

    logic [MAG_BITS-1:0] magnitude;
    logic [DIL_BITS-1:0] slot_dilation;
    logic [31:0]         start;

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        magnitude <= '0;
        slot_dilation <= '0;
        start <= '0;
      end else begin
        magnitude <= take_magnitude;
        slot_dilation <= take_dilation;
        start <= hypothesis_start;
      end
    end

    assign held_magnitude[slot] = magnitude;
    assign held_dilation[slot] = slot_dilation;
    assign held_start[slot] = start;
  end

  // channel peak
  logic [MAG_BITS-1:0] peak [CHANNELS];
  logic [7:0]          peak_age [CHANNELS];
  logic [MAG_BITS-1:0] channel_peak;
  logic [7:0]          channel_peak_age;
  logic [MAG_BITS-1:0] fraction_mask;

  assign channel_peak = peak[hypothesis_channel];
  assign channel_peak_age = peak_age[hypothesis_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        peak[channel] <= '0;
        peak_age[channel] <= PEAK_AGE_MAX;
      end
    end else if (step == STEP_PEAK) begin
      if (any_taken && (taken_peak >= channel_peak || channel_peak_age >= PEAK_AGE_STALE)) begin
        peak[hypothesis_channel] <= taken_peak;
        peak_age[hypothesis_channel] <= '0;
      end else if (channel_peak_age != PEAK_AGE_MAX) begin
        peak_age[hypothesis_channel] <= channel_peak_age + 8'd1;
      end
    end
  end

  // magnitude * 2^f >= p is taken as magnitude >= ceil(p / 2^f)
  assign fraction_mask = ~({MAG_BITS{1'b1}} << frac_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= '0;
    end else if (step == STEP_LIMIT) begin
      limit <= (channel_peak >> frac_shift) + MAG_BITS'(|(channel_peak & fraction_mask));
    end
  end

  // detection queue
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_full;
  logic                  pop;
  logic                  accept;
  logic [ENTRY_BITS-1:0] entry [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0] release_entry;

  assign queue_full = queue_count == (QUEUE_BITS + 1)'(QUEUE_DEPTH);
  assign pop = det_pop && det_valid;
  assign accept = push && (!queue_full || pop);
  assign release_entry = {hypothesis_channel, release_code, release_dilation, release_start, release_magnitude};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      det_drop <= 1'b0;
    end else begin
      det_drop <= push && !accept;
      if (accept) begin
        queue_write <= queue_write + QUEUE_BITS'(1);
      end
      if (pop) begin
        queue_read <= queue_read + QUEUE_BITS'(1);
      end
      if (accept && !pop) begin
        queue_count <= queue_count + (QUEUE_BITS + 1)'(1);
      end else if (pop && !accept) begin
        queue_count <= queue_count - (QUEUE_BITS + 1)'(1);
      end
    end
  end

  for (genvar position = 0; position < QUEUE_DEPTH; position++) begin : gen_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(accept && queue_write == QUEUE_BITS'(position)),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    logic [ENTRY_BITS-1:0] content;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        content <= '0;
      end else begin
        content <= release_entry;
      end
    end

    assign entry[position] = content;
  end

  assign det_valid = queue_count != '0;
  assign {det_channel, det_code, det_dilation, det_start, det_magnitude} = entry[queue_read];

  // results of one hypothesis are done before the next one arrives
  steps_done_in_time : assert property (
    @(posedge clk) disable iff (!rst_n)
    res_valid && res_first |-> step == '0
  );

  ages_bounded : assert property (
    @(posedge clk) disable iff (!rst_n)
    take_active |-> take_age <= RELEASE_AGE
  );

endmodule
