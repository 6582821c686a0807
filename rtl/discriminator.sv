module discriminator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               early_load,
  input  logic               late_load,
  input  logic               gain_load,
  input  logic               acquire,
  input  logic        [17:0] magnitude,
  output logic signed [9:0]  error
);

  logic        [4:0]  gain;
  logic signed [17:0] difference;
  logic signed [27:0] scaled;
  logic signed [27:0] limit;

  function automatic logic [4:0] bit_length(input logic [17:0] value);
    logic [4:0] length;
    length = '0;
    for (int k = 0; k < 18; k++) begin
      if (value[k]) begin
        length = 5'(k + 1);
      end
    end
    return length;
  endfunction

  // |E| first, then |E| - |L|
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else if (early_load) begin
      difference <= $signed(magnitude);
    end else if (late_load) begin
      difference <= difference - $signed(magnitude);
    end
  end

  // the gain for the next chip, from this chip's |P|
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else if (clear) begin
      gain <= '0;
    end else if (gain_load) begin
      gain <= bit_length(magnitude);
    end
  end

  // normalize, then saturate at 512 while acquiring and at 128 once tracking
  assign scaled = $signed({difference, 10'd0}) >>> gain;
  assign limit = acquire ? 28'sd512 : 28'sd128;

  // no gain before the first chip, so the loop holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (gain == '0) begin
      error <= '0;
    end else if (scaled >= limit) begin
      error <= 10'(limit - 28'sd1);
    end else if (scaled < -limit) begin
      error <= 10'(-limit);
    end else begin
      error <= scaled[9:0];
    end
  end

endmodule
