module farrow_resampler (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [7:0]  sample_prev,
  input  logic signed [7:0]  sample0,
  input  logic signed [7:0]  sample1,
  input  logic signed [7:0]  sample2,
  input  logic        [7:0]  fraction,
  output logic signed [12:0] y
);

  logic signed [10:0] x_prev;
  logic signed [10:0] x0;
  logic signed [10:0] x1;
  logic signed [10:0] x2;
  logic        [2:0][7:0] fraction_pipe;
  logic signed [10:0] a3;
  logic signed [11:0] a2 [2];
  logic signed [8:0]  a1 [3];
  logic signed [8:0]  a0 [4];
  logic signed [18:0] product3;
  logic signed [12:0] sum2;
  logic signed [20:0] product2;
  logic signed [12:0] sum1;
  logic signed [20:0] product1;
  logic signed [10:0] t3;
  logic signed [12:0] t2;
  logic signed [12:0] t1;

  assign x_prev = 11'(sample_prev);
  assign x0 = 11'(sample0);
  assign x1 = 11'(sample1);
  assign x2 = 11'(sample2);

  // coefficients
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a3 <= '0;
      a2[0] <= '0;
      a1[0] <= '0;
      a0[0] <= '0;
      fraction_pipe[0] <= '0;
    end else begin
      a3 <= 11'sd3 * (x0 - x1) + x2 - x_prev;
      a2[0] <= 12'(x_prev <<< 1) - 12'(x0 <<< 2) - 12'(x0) + 12'(x1 <<< 2) - 12'(x2);
      a1[0] <= 9'(x1 - x_prev);
      a0[0] <= 9'(x0 <<< 1);
      fraction_pipe[0] <= fraction;
    end
  end

  // three horner multiply-adds, one a cycle
  assign product3 = a3 * $signed({1'b0, fraction_pipe[0]});
  assign sum2 = 13'(t3) + 13'(a2[1]);
  assign product2 = sum2 * $signed({1'b0, fraction_pipe[1]});
  assign sum1 = t2 + 13'(a1[2]);
  assign product1 = sum1 * $signed({1'b0, fraction_pipe[2]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t3 <= '0;
      t2 <= '0;
      t1 <= '0;
      a2[1] <= '0;
      a1[1] <= '0;
      a1[2] <= '0;
      a0[1] <= '0;
      a0[2] <= '0;
      a0[3] <= '0;
      fraction_pipe[1] <= '0;
      fraction_pipe[2] <= '0;
      y <= '0;
    end else begin
      t3 <= 11'(product3 >>> 8);
      t2 <= 13'(product2 >>> 8);
      t1 <= 13'(product1 >>> 8);
      a2[1] <= a2[0];
      a1[1] <= a1[0];
      a1[2] <= a1[1];
      a0[1] <= a0[0];
      a0[2] <= a0[1];
      a0[3] <= a0[2];
      fraction_pipe[1] <= fraction_pipe[0];
      fraction_pipe[2] <= fraction_pipe[1];
      y <= t1 + 13'(a0[3]);
    end
  end

endmodule
