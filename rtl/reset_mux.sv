module reset_mux (
  input  logic rst_func_n,
  input  logic rst_test_n,
  input  logic select_test,
  output logic rst_out_n
);

  // one kit mux, so that synthesis builds no hazard term from the raw reset
  sg13g2_mux2_2 u_cell (
    .A0(rst_func_n),
    .A1(rst_test_n),
    .S(select_test),
    .X(rst_out_n)
  );

endmodule
