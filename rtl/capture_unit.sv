module capture_unit
  import rx_pkg::*;
(
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         rst_smp_core_n,
  input  logic         smp_frame,
  input  logic [7:0]   smp_data,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_core_smp_n,
  input  logic         test_en,
  output logic         set_valid,
  output logic [127:0] set_data,
  output logic [31:0]  set_count,
  output logic [7:0]   frame_errors
);
endmodule
