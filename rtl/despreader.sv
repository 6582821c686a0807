module despreader (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               leak,
  input  logic               early_add,
  input  logic               late_add,
  input  logic               prompt_add,
  input  logic               quadrature,
  input  logic               negate,
  input  logic signed [12:0] y,
  output logic signed [16:0] early_i,
  output logic signed [16:0] early_q,
  output logic signed [16:0] late_i,
  output logic signed [16:0] late_q,
  output logic signed [17:0] prompt_i,
  output logic signed [17:0] prompt_q
);

  logic signed [12:0] flipped;
  logic               carry;
  logic signed [16:0] early;
  logic signed [16:0] late;
  logic signed [17:0] prompt;
  logic signed [16:0] early_operand;
  logic signed [16:0] late_operand;
  logic signed [17:0] prompt_operand;
  logic signed [16:0] early_sum;
  logic signed [16:0] late_sum;
  logic signed [17:0] prompt_sum;
  logic               early_load;
  logic               late_load;
  logic               prompt_load;

  // one adder per accumulator, shared by I and Q
  assign early = quadrature ? early_q : early_i;
  assign late = quadrature ? late_q : late_i;
  assign prompt = quadrature ? prompt_q : prompt_i;

  // -a as ~a + 1 with the 1 as a carry, both for the chip sign and the leak
  assign flipped = negate ? ~y : y;
  assign carry = leak || negate;
  assign early_operand = leak ? ~(early >>> 1) : 17'(flipped);
  assign late_operand = leak ? ~(late >>> 1) : 17'(flipped);
  assign prompt_operand = leak ? ~(prompt >>> 1) : 18'(flipped);
  assign early_sum = early + early_operand + 17'(carry);
  assign late_sum = late + late_operand + 17'(carry);
  assign prompt_sum = prompt + prompt_operand + 18'(carry);

  assign early_load = leak || early_add;
  assign late_load = leak || late_add;
  assign prompt_load = leak || prompt_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_i <= '0;
      early_q <= '0;
      late_i <= '0;
      late_q <= '0;
      prompt_i <= '0;
      prompt_q <= '0;
    end else if (clear) begin
      early_i <= '0;
      early_q <= '0;
      late_i <= '0;
      late_q <= '0;
      prompt_i <= '0;
      prompt_q <= '0;
    end else begin
      if (early_load && !quadrature) begin
        early_i <= early_sum;
      end
      if (early_load && quadrature) begin
        early_q <= early_sum;
      end
      if (late_load && !quadrature) begin
        late_i <= late_sum;
      end
      if (late_load && quadrature) begin
        late_q <= late_sum;
      end
      if (prompt_load && !quadrature) begin
        prompt_i <= prompt_sum;
      end
      if (prompt_load && quadrature) begin
        prompt_q <= prompt_sum;
      end
    end
  end

endmodule
