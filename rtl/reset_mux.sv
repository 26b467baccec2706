module reset_mux (
  input  logic functional_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  // A kit mux keeps the bypass one cell, so that in functional mode the raw
  // reset pin reaches only the synchronizers.
  sg13g2_mux2_2 mux_cell (
    .A0(functional_rst_n),
    .A1(test_rst_n),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
