module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               update,
  input  logic               finish,
  input  logic        [1:0]  stage,
  input  logic        [16:0] initial_rate,
  input  logic signed [9:0]  error,
  input  logic        [3:0]  kp_shift,
  input  logic        [3:0]  ki_shift,
  output logic        [25:0] position,
  output logic        [16:0] rate
);

  localparam logic signed [25:0] RATE_MIN = 26'sd16609280;
  localparam logic signed [25:0] RATE_MAX = 26'sd16945152;

  logic        [4:0]  phase_shift;
  logic        [4:0]  rate_shift;
  logic signed [17:0] phase_step;
  logic signed [21:0] rate_step;
  logic        [24:0] rate_fine;
  logic        [25:0] position_next;
  logic        [25:0] arrival;
  logic signed [25:0] rate_next;

  // gain schedule, the rate held in stage 0
  assign phase_shift = {1'b0, kp_shift} + ((stage == 2'd3) ? 5'd2 : {3'd0, stage});
  assign rate_shift = {1'b0, ki_shift} + {3'd0, stage} - 5'd1;

  // both gain shifts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_step <= '0;
      rate_step <= '0;
    end else begin
      phase_step <= $signed({error, 8'd0}) >>> phase_shift;
      rate_step <= $signed({error, 12'd0}) >>> rate_shift;
    end
  end

  // the rate keeps 8 bits below the 16 that the positions use
  assign rate = rate_fine[24:8];

  assign position_next = position + {7'd0, rate, 2'd0} - 26'(phase_step);
  assign rate_next = $signed({1'b0, rate_fine}) - 26'(rate_step);

  // o - 508 r, signed, once the last chip is done
  assign arrival = position - {rate, 9'd0} + {7'd0, rate, 2'd0};

  // phase and rate, the position ending as the arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      rate_fine <= '0;
    end else if (start) begin
      position <= '0;
      rate_fine <= {initial_rate, 8'd0};
    end else if (update) begin
      position <= position_next;
      if (stage != 2'd0) begin
        if (rate_next > RATE_MAX) begin
          rate_fine <= RATE_MAX[24:0];
        end else if (rate_next < RATE_MIN) begin
          rate_fine <= RATE_MIN[24:0];
        end else begin
          rate_fine <= rate_next[24:0];
        end
      end
    end else if (finish) begin
      position <= arrival;
    end
  end

endmodule
