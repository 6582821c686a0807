module correlator
  import rx_pkg::*;
(
  input  logic [3:0]          clk_group,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic                search_en,
  input  logic [2:0]          sample_shift,
  input  logic [31:0]         set_count,
  output logic                raw_rd_valid,
  output logic [1:0]          raw_rd_channel,
  output logic [9:0]          raw_rd_index,
  input  logic [31:0]         raw_rd_data,
  output logic                rep_rd_valid,
  output logic [7:0]          rep_rd_row,
  input  logic [ROW_BITS-1:0] rep_rd_data,
  input  logic                ref_req,
  input  logic [1:0]          ref_channel,
  output logic                ref_grant,
  output logic                res_valid,
  output logic                res_first,
  output logic [ACC_BITS-1:0] res_a_i,
  output logic [ACC_BITS-1:0] res_a_q,
  output logic [ACC_BITS-1:0] res_b_i,
  output logic [ACC_BITS-1:0] res_b_q,
  output logic [1:0]          res_channel,
  output logic [31:0]         res_start,
  output logic                overrun
);
endmodule
