module code_store
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        test_en,
  input  logic        wr_valid,
  input  logic [1:0]  wr_code,
  input  logic [1:0]  wr_word,
  input  logic [31:0] wr_data,
  input  logic [1:0]  rd_code,
  input  logic [6:0]  rd_chip,
  output logic        rd_bit
);

  logic [CODES-1:0][127:0] codes;

  // one gated bank per word, without reset so the codes survive every reset
  for (genvar c = 0; c < CODES; c++) begin : g_code
    for (genvar w = 0; w < 4; w++) begin : g_word
      localparam int BITS = (w == 3) ? CHIPS - 96 : 32;

      logic            enable;
      logic            gated_clk;
      logic [BITS-1:0] chips;

      assign enable = wr_valid && wr_code == 2'(c) && wr_word == 2'(w);

      clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_en(test_en),
        .gclk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        chips <= wr_data[BITS-1:0];
      end

      assign codes[c][32*w+31:32*w] = 32'(chips);
    end
  end

  assign rd_bit = codes[rd_code][rd_chip];

endmodule
