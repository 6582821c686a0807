module replica_bank
  import rx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      wr_valid,
  input  logic [7:0]                wr_row,
  input  logic [2:0]                wr_word,
  input  logic [31:0]               wr_data,
  input  logic                      rd_valid,
  input  logic [7:0]                rd_row,
  output logic [ROW_BITS-1:0]       rd_data,
  input  logic                      bist_en,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [8:0]                bist_addr,
  input  logic                      bist_data,
  input  logic                      bist_check,
  input  logic                      bist_expect,
  output logic [REPLICA_MACROS-1:0] bist_mismatch
);
endmodule
