module raw_buffer
  import rx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic                  set_valid,
  input  logic [127:0]          set_data,
  input  logic [9:0]            set_index,
  input  logic                  cor_rd_valid,
  input  logic [1:0]            cor_rd_channel,
  input  logic [9:0]            cor_rd_index,
  output logic [31:0]           cor_rd_data,
  input  logic                  ref_rd_valid,
  input  logic [1:0]            ref_rd_channel,
  input  logic [9:0]            ref_rd_index,
  output logic [31:0]           ref_rd_data,
  output logic                  write_lost,
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [8:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_expect,
  output logic [RAW_MACROS-1:0] bist_mismatch
);
endmodule
