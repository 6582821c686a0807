module sample_window (
  input  logic             clk,
  input  logic             test_en,
  input  logic             wr_valid,
  input  logic [3:0]       wr_slot,
  input  logic [15:0]      wr_data,
  input  logic [3:0]       rd_slot,
  output logic [3:0][15:0] rd_data
);

  logic [3:0][3:0][15:0] banks;
  logic [3:0][15:0]      bank_data;

  // slot 4e + k is entry e of bank k, so four neighbours lie in four banks,
  // and no slot has a reset because each is written before it is read
  for (genvar k = 0; k < 4; k++) begin : g_bank
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic        enable;
      logic        gated_clk;
      logic [15:0] sample;

      assign enable = wr_valid && wr_slot == 4'(4 * e + k);

      clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_en(test_en),
        .gclk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        sample <= wr_data;
      end

      assign banks[k][e] = sample;
    end

    // banks below the base slot's bank read one entry further on
    logic [1:0] entry;

    assign entry = 2'((rd_slot + 4'(3 - k)) >> 2);
    assign bank_data[k] = banks[k][entry];
  end

  for (genvar j = 0; j < 4; j++) begin : g_read
    assign rd_data[j] = bank_data[rd_slot[1:0] + 2'(j)];
  end

endmodule
