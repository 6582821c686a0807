module peak_detector
  import rx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  input  logic [MAG_BITS-1:0]  threshold,
  input  logic [2:0]           frac_shift,
  input  logic [DILATIONS-1:0] dil_mask,
  input  logic                 res_valid,
  input  logic                 res_first,
  input  logic [ACC_BITS-1:0]  res_a_i,
  input  logic [ACC_BITS-1:0]  res_a_q,
  input  logic [ACC_BITS-1:0]  res_b_i,
  input  logic [ACC_BITS-1:0]  res_b_q,
  input  logic [1:0]           res_channel,
  input  logic [31:0]          res_start,
  output logic                 det_valid,
  output logic [1:0]           det_channel,
  output logic [1:0]           det_code,
  output logic [DIL_BITS-1:0]  det_dilation,
  output logic [31:0]          det_start,
  output logic [MAG_BITS-1:0]  det_magnitude,
  input  logic                 det_pop,
  output logic                 det_drop
);
endmodule
