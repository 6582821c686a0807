module mbist_controller
  import rx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      mbist_mode,
  output logic                      bist_en,
  output logic                      bist_men,
  output logic                      bist_wen,
  output logic                      bist_ren,
  output logic [8:0]                bist_addr,
  output logic                      bist_data,
  output logic                      bist_check,
  output logic                      bist_expect,
  input  logic [RAW_MACROS-1:0]     raw_mismatch,
  input  logic [REPLICA_MACROS-1:0] replica_mismatch,
  output logic                      done,
  output logic                      fail
);
endmodule
