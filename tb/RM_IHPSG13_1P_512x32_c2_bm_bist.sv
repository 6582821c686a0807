module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  // the BIST port replaces the functional one while A_BIST_EN is high
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [31:0] data;
  logic [31:0] mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  sram_model #(
    .WORDS(512),
    .BITS(32),
    .ADDRESS_BITS(9)
  ) u_array (
    .clk(clock),
    .enable(enable),
    .write(write),
    .read(read),
    .address(address),
    .data(data),
    .mask(mask),
    .q(A_DOUT)
  );

endmodule
