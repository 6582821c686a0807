module refinement_unit
  import rx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic [2:0]             sample_shift,
  input  logic [3:0]             kp_shift,
  input  logic [3:0]             ki_shift,
  input  logic                   code_wr_valid,
  input  logic [1:0]             code_wr_code,
  input  logic [1:0]             code_wr_word,
  input  logic [31:0]            code_wr_data,
  input  logic                   det_valid,
  input  logic [1:0]             det_channel,
  input  logic [1:0]             det_code,
  input  logic [DIL_BITS-1:0]    det_dilation,
  input  logic [31:0]            det_start,
  input  logic [MAG_BITS-1:0]    det_magnitude,
  output logic                   det_pop,
  output logic                   ref_req,
  output logic [1:0]             ref_channel,
  input  logic                   ref_grant,
  input  logic [31:0]            set_count,
  output logic                   raw_rd_valid,
  output logic [1:0]             raw_rd_channel,
  output logic [9:0]             raw_rd_index,
  input  logic [31:0]            raw_rd_data,
  output logic                   rpt_valid,
  output logic [REPORT_BITS-1:0] rpt_data,
  output logic                   stale
);
endmodule
