module discriminator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               early_load,
  input  logic               late_load,
  input  logic               gain_load,
  input  logic        [17:0] magnitude,
  output logic signed [11:0] error
);

  logic        [4:0]  gain;
  logic signed [17:0] difference;
  logic signed [27:0] scaled;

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

  // normalize and saturate to 12 bits
  assign scaled = $signed({difference, 10'd0}) >>> gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (scaled > 28'sd2047) begin
      error <= 12'sd2047;
    end else if (scaled < -28'sd2048) begin
      error <= -12'sd2048;
    end else begin
      error <= scaled[11:0];
    end
  end

endmodule
