module scan_tail (
  input  logic a,
  output logic y
);

  (* keep *)
  sg13g2_buf_1 u_cell (
    .A(a),
    .X(y)
  );

endmodule
