module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // test mode bypass
  // The reset input reaches the domain directly in test mode, so the
  // synchronizer registers can sit in a scan chain without resetting it.
  reset_mux bypass_mux (
    .functional_rst_n(stage[1]),
    .test_rst_n(rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(rst_n_out)
  );

endmodule
