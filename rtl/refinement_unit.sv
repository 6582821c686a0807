module refinement_unit
  import rx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic [2:0]             sample_shift,
  input  logic [3:0]             kp_shift,
  input  logic [3:0]             ki_shift,
  input  logic                   code_wr_valid,
  input  logic [1:0]             code_wr_code,
  input  logic [1:0]             code_wr_word,
  input  logic [31:0]            code_wr_data,
  input  logic                   det_valid,
  input  logic [1:0]             det_channel,
  input  logic [1:0]             det_code,
  input  logic [DIL_BITS-1:0]    det_dilation,
  input  logic [31:0]            det_start,
  input  logic [MAG_BITS-1:0]    det_magnitude,
  output logic                   det_pop,
  output logic                   ref_req,
  output logic [1:0]             ref_channel,
  input  logic                   ref_grant,
  input  logic [31:0]            set_count,
  output logic                   raw_rd_valid,
  output logic [1:0]             raw_rd_channel,
  output logic [9:0]             raw_rd_index,
  input  logic [31:0]            raw_rd_data,
  output logic                   rpt_valid,
  output logic [REPORT_BITS-1:0] rpt_data,
  output logic                   stale
);

  // chip schedule in steps from the cycle after a phase update
  localparam int LEAK_STEP = 5;
  localparam int FIRST_OUTPUT_STEP = 7;
  localparam int EARLY_MAGNITUDE_STEP = 13;
  localparam int LATE_MAGNITUDE_STEP = 17;
  localparam int PROMPT_MAGNITUDE_STEP = 19;
  localparam int LAST_STEP = 20;

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    JUDGE,
    REQUEST,
    PREFILL,
    RUN,
    FINISH,
    ARRIVAL_LOW,
    ARRIVAL_HIGH
  } state_t;

  state_t state;

  // detection
  logic                 take;
  logic                 detection_clk;
  logic                 start_low_clk;
  logic                 start_high_clk;
  logic                 arrival_carry;
  logic [16:0]          arrival_low;
  logic [1:0]           channel;
  logic [1:0]           code;
  logic [DIL_BITS-1:0]  dilation;
  logic [31:0]          start;
  logic [15:0]          start_low;
  logic [15:0]          start_high;
  logic [31:0]          taken_count;
  logic [MAG_BITS-1:0]  magnitude;
  logic [2:0]           shift;
  logic [3:0]           kp;
  logic [3:0]           ki;
  logic                 stale_hit;
  logic [16:0]          rate_table [DILATIONS];
  logic [16:0]          initial_rate_value;

  // schedule
  logic                 running;
  logic                 restart;
  logic                 phase_start;
  logic                 phase_update;
  logic                 last_chip;
  logic [4:0]           step;
  logic [6:0]           chip;
  logic [1:0]           stage;

  // samples
  logic                 fetch_enable;
  logic [9:0]           base_index;
  logic [9:0]           low;
  logic [9:0]           fetched;
  logic [2:0]           pending;
  logic                 window_wr_valid;
  logic [3:0]           window_wr_slot;
  logic [15:0]          window_wr_data;
  logic [3:0][15:0]     window_rd_data;
  logic [3:0][7:0]      taps;
  logic [7:0]           fraction;

  // loop
  logic [25:0]          position;
  logic [16:0]          rate;
  logic [25:0]          point;
  logic                 chip_bit;
  logic                 chip_negative;
  logic                 quadrature;
  logic                 leak;
  logic                 early_add;
  logic                 late_add;
  logic                 prompt_add;
  logic [1:0]           magnitude_source;
  logic signed [12:0]   y;
  logic signed [16:0]   early_i;
  logic signed [16:0]   early_q;
  logic signed [16:0]   late_i;
  logic signed [16:0]   late_q;
  logic signed [17:0]   prompt_i;
  logic signed [17:0]   prompt_q;
  logic signed [17:0]   magnitude_re;
  logic signed [17:0]   magnitude_im;
  logic [17:0]          loop_magnitude;
  logic signed [9:0]    error;

  // control
  assign take = state == IDLE && det_valid;
  assign restart = state == REQUEST && ref_grant;
  assign running = state == RUN;
  assign phase_start = state == PREFILL && fetched == 10'd16 && pending == '0;
  assign phase_update = running && step == 5'(LAST_STEP);
  assign last_chip = chip == 7'(CHIPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      det_pop <= 1'b0;
      stale_hit <= 1'b0;
      stale <= 1'b0;
      ref_req <= 1'b0;
      rpt_valid <= 1'b0;
    end else begin
      det_pop <= take;
      stale <= 1'b0;
      rpt_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (det_valid) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          stale_hit <= $signed(taken_count - start) > $signed(32'(STALE_LIMIT));
          state <= JUDGE;
        end
        JUDGE: begin
          if (stale_hit) begin
            stale <= 1'b1;
            state <= IDLE;
          end else if (!ref_grant) begin
            ref_req <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ref_grant) begin
            state <= PREFILL;
          end
        end
        PREFILL: begin
          if (phase_start) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (phase_update && last_chip) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= ARRIVAL_LOW;
        end
        ARRIVAL_LOW: begin
          state <= ARRIVAL_HIGH;
        end
        ARRIVAL_HIGH: begin
          rpt_valid <= 1'b1;
          ref_req <= 1'b0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // detection, loaded once a burst
  clock_gate u_detection_gate (
    .clk(clk),
    .enable(take),
    .test_en(test_en),
    .gclk(detection_clk)
  );

  always_ff @(posedge detection_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
      code <= '0;
      dilation <= '0;
      magnitude <= '0;
      taken_count <= '0;
      shift <= '0;
      kp <= '0;
      ki <= '0;
    end else begin
      channel <= det_channel;
      code <= det_code;
      dilation <= det_dilation;
      magnitude <= det_magnitude;
      taken_count <= set_count;
      shift <= sample_shift;
      kp <= kp_shift;
      ki <= ki_shift;
    end
  end

  // the start register ends as the report's whole arrival, one half a cycle
  assign arrival_low = {1'b0, start_low} + {1'b0, {6{position[25]}}, position[25:16]};

  clock_gate u_start_low_gate (
    .clk(clk),
    .enable(take || state == ARRIVAL_LOW),
    .test_en(test_en),
    .gclk(start_low_clk)
  );

  clock_gate u_start_high_gate (
    .clk(clk),
    .enable(take || state == ARRIVAL_HIGH),
    .test_en(test_en),
    .gclk(start_high_clk)
  );

  always_ff @(posedge start_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_low <= '0;
      arrival_carry <= 1'b0;
    end else if (take) begin
      start_low <= det_start[15:0];
    end else begin
      start_low <= arrival_low[15:0];
      arrival_carry <= arrival_low[16];
    end
  end

  always_ff @(posedge start_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_high <= '0;
    end else if (take) begin
      start_high <= det_start[31:16];
    end else begin
      start_high <= start_high + {16{position[25]}} + 16'(arrival_carry);
    end
  end

  assign start = {start_high, start_low};

  assign ref_channel = channel;
  assign raw_rd_channel = channel;

  // initial rate of each dilation
  for (genvar d = 0; d < DILATIONS; d++) begin : g_rate
    assign rate_table[d] = initial_rate(d);
  end

  always_comb begin
    initial_rate_value = rate_table[0];
    for (int d = 1; d < DILATIONS; d++) begin
      if (dilation == DIL_BITS'(d)) begin
        initial_rate_value = rate_table[d];
      end
    end
  end

  // chip counter and step within the chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      chip <= '0;
    end else begin
      if (phase_start || phase_update) begin
        step <= '0;
      end else if (step != '1) begin
        step <= step + 5'd1;
      end
      if (restart) begin
        chip <= '0;
      end else if (phase_update) begin
        chip <= chip + 7'd1;
      end
    end
  end

  // gain stage: chips 0 to 15, 16 to 31, 32 to 63, 64 on
  assign stage = chip[6] ? 2'd3 : chip[5] ? 2'd2 : chip[4] ? 2'd1 : 2'd0;

  // raw samples into the window
  assign fetch_enable = state == PREFILL || running;
  assign base_index = start[9:0] - 10'd1;

  sample_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .enable(fetch_enable),
    .base_index(base_index),
    .low(low),
    .sample_shift(shift),
    .raw_rd_valid(raw_rd_valid),
    .raw_rd_index(raw_rd_index),
    .raw_rd_data(raw_rd_data),
    .wr_valid(window_wr_valid),
    .wr_slot(window_wr_slot),
    .wr_data(window_wr_data),
    .fetched(fetched),
    .pending(pending)
  );

  sample_window u_window (
    .clk(clk),
    .test_en(test_en),
    .wr_valid(window_wr_valid),
    .wr_slot(window_wr_slot),
    .wr_data(window_wr_data),
    .rd_slot(point[19:16]),
    .rd_data(window_rd_data)
  );

  // strobes decoded a cycle early, with I on odd steps and Q on even ones
  // early takes the first point of the chip and late the last, prompt all four
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrature <= 1'b0;
      leak <= 1'b0;
      early_add <= 1'b0;
      late_add <= 1'b0;
      prompt_add <= 1'b0;
      magnitude_source <= '0;
    end else begin
      quadrature <= phase_start || phase_update || step[0];
      leak <= running && step >= 5'(LEAK_STEP - 1) && step < 5'(LEAK_STEP + 1);
      early_add <= running && step >= 5'(FIRST_OUTPUT_STEP - 1) && step < 5'(FIRST_OUTPUT_STEP + 1);
      late_add <= running && step >= 5'(FIRST_OUTPUT_STEP + 5) && step < 5'(FIRST_OUTPUT_STEP + 7);
      prompt_add <= running && step >= 5'(FIRST_OUTPUT_STEP - 1) && step < 5'(FIRST_OUTPUT_STEP + 7);
      if (phase_start || phase_update) begin
        magnitude_source <= 2'd0;
      end else if (step == 5'(EARLY_MAGNITUDE_STEP - 1)) begin
        magnitude_source <= 2'd1;
      end else if (step == 5'(LATE_MAGNITUDE_STEP - 1)) begin
        magnitude_source <= 2'd2;
      end
    end
  end

  // four sample points a chip, each read for I and then for Q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point <= '0;
      low <= '0;
      taps <= '0;
      fraction <= '0;
    end else begin
      if (running && step == 5'd0) begin
        point <= position + {10'd0, rate[16:1]};
      end else if (running && step < 5'd8 && quadrature) begin
        point <= point + {9'd0, rate};
      end
      if (restart) begin
        low <= '0;
      end else if (running && step == 5'd1) begin
        low <= point[25:16];
      end
      for (int j = 0; j < 4; j++) begin
        taps[j] <= quadrature ? window_rd_data[j][7:0] : window_rd_data[j][15:8];
      end
      fraction <= point[15:8];
    end
  end

  // chip value
  code_store u_code_store (
    .clk(clk),
    .test_en(test_en),
    .wr_valid(code_wr_valid),
    .wr_code(code_wr_code),
    .wr_word(code_wr_word),
    .wr_data(code_wr_data),
    .rd_code(code),
    .rd_chip(chip),
    .rd_bit(chip_bit)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_negative <= 1'b0;
    end else begin
      chip_negative <= chip_bit;
    end
  end

  // resampling, despreading and the loop
  farrow_resampler u_farrow (
    .clk(clk),
    .rst_n(rst_n),
    .sample_prev(taps[0]),
    .sample0(taps[1]),
    .sample1(taps[2]),
    .sample2(taps[3]),
    .fraction(fraction),
    .y(y)
  );

  despreader u_despreader (
    .clk(clk),
    .rst_n(rst_n),
    .clear(restart),
    .leak(leak),
    .early_add(early_add),
    .late_add(late_add),
    .prompt_add(prompt_add),
    .quadrature(quadrature),
    .negate(chip_negative),
    .y(y),
    .early_i(early_i),
    .early_q(early_q),
    .late_i(late_i),
    .late_q(late_q),
    .prompt_i(prompt_i),
    .prompt_q(prompt_q)
  );

  // one magnitude unit takes E, L and P in turn, two cycles each
  always_comb begin
    if (magnitude_source == 2'd0) begin
      magnitude_re = 18'(early_i);
      magnitude_im = 18'(early_q);
    end else if (magnitude_source == 2'd1) begin
      magnitude_re = 18'(late_i);
      magnitude_im = 18'(late_q);
    end else begin
      magnitude_re = prompt_i;
      magnitude_im = prompt_q;
    end
  end

  magnitude_estimate #(.WIDTH(18)) u_magnitude (
    .clk(clk),
    .rst_n(rst_n),
    .re(magnitude_re),
    .im(magnitude_im),
    .magnitude(loop_magnitude)
  );

  discriminator u_discriminator (
    .clk(clk),
    .rst_n(rst_n),
    .clear(restart),
    .early_load(running && step == 5'(EARLY_MAGNITUDE_STEP)),
    .late_load(running && step == 5'(LATE_MAGNITUDE_STEP)),
    .gain_load(running && step == 5'(PROMPT_MAGNITUDE_STEP)),
    .acquire(stage == 2'd0),
    .magnitude(loop_magnitude),
    .error(error)
  );

  loop_filter u_loop_filter (
    .clk(clk),
    .rst_n(rst_n),
    .start(phase_start),
    .update(phase_update),
    .finish(state == FINISH),
    .stage(stage),
    .initial_rate(initial_rate_value),
    .error(error),
    .kp_shift(kp),
    .ki_shift(ki),
    .position(position),
    .rate(rate)
  );

  assign rpt_data = {channel, code, dilation, 5'd0, magnitude, 15'd0, rate, position[15:0], 16'd0, start};

  // loop bound: the step count restarts at every phase update
  assert property (@(posedge clk) disable iff (!rst_n) running |-> step < 5'(LOOP_CYCLES));

  // every sample of a point has landed and is not yet overwritten
  assert property (@(posedge clk) disable iff (!rst_n) running && step >= 5'd1 && step <= 5'd8 |-> point[25:16] + 10'd4 <= fetched - 10'(pending) && fetched <= point[25:16] + 10'd16);

endmodule
