module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               update,
  input  logic               finish,
  input  logic        [16:0] initial_rate,
  input  logic signed [11:0] error,
  input  logic        [3:0]  kp_shift,
  input  logic        [3:0]  ki_shift,
  output logic        [25:0] position,
  output logic        [16:0] rate
);

  localparam logic signed [17:0] RATE_MIN = 18'sd64880;
  localparam logic signed [17:0] RATE_MAX = 18'sd66192;

  logic signed [15:0] phase_step;
  logic signed [11:0] rate_step;
  logic        [25:0] position_next;
  logic        [25:0] arrival;
  logic signed [17:0] rate_next;

  // both gain shifts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_step <= '0;
      rate_step <= '0;
    end else begin
      phase_step <= $signed({error, 4'd0}) >>> kp_shift;
      rate_step <= error >>> ki_shift;
    end
  end

  assign position_next = position + {7'd0, rate, 2'd0} - 26'(phase_step);
  assign rate_next = $signed({1'b0, rate}) - 18'(rate_step);

  // o - 508 r, signed, once the last chip is done
  assign arrival = position - {rate, 9'd0} + {7'd0, rate, 2'd0};

  // phase and rate, the position ending as the arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      rate <= '0;
    end else if (start) begin
      position <= '0;
      rate <= initial_rate;
    end else if (update) begin
      position <= position_next;
      if (rate_next > RATE_MAX) begin
        rate <= RATE_MAX[16:0];
      end else if (rate_next < RATE_MIN) begin
        rate <= RATE_MIN[16:0];
      end else begin
        rate <= rate_next[16:0];
      end
    end else if (finish) begin
      position <= arrival;
    end
  end

endmodule
