module ring_transmitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [33:0] response,
  output logic        tx_frame,
  output logic        tx_data
);

  logic [5:0]  remaining;
  logic [63:0] padded;

  assign padded = 64'(response);

  // the response is held by the receiver until tx_frame falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_frame <= 1'b0;
      tx_data <= 1'b0;
      remaining <= '0;
    end else if (start) begin
      assert (!tx_frame);
      tx_frame <= 1'b1;
      tx_data <= response[33];
      remaining <= 6'd33;
    end else if (remaining != 6'd0) begin
      tx_data <= padded[remaining - 6'd1];
      remaining <= remaining - 6'd1;
    end else begin
      tx_frame <= 1'b0;
      tx_data <= 1'b0;
    end
  end

endmodule
