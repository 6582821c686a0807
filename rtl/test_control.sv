module test_control
  import rx_pkg::*;
(
  input  logic       clk_core,
  input  logic       clk_sample,
  input  logic       clk_ring,
  input  logic       rst_n,
  input  logic [1:0] test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic       soft_core,
  input  logic       soft_sample,
  input  logic       mbist_done,
  input  logic       mbist_fail,
  output logic [3:0] clk_group,
  output logic       clk_smp,
  output logic       clk_rng,
  output logic       rst_core_n,
  output logic       rst_smp_n,
  output logic       rst_ring_n,
  output logic       rst_core_smp_n,
  output logic       rst_smp_core_n,
  output logic       rst_ring_core_n,
  output logic       test_en,
  output logic       mbist_mode
);
endmodule
