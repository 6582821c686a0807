module pad_corner;

  (* keep *)
  sg13g2_Corner u_cell ();

endmodule
