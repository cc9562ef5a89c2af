module reset_synchronizer (
  input  clk,
  input  reset_in_n,
  input  test_mode,
  output reset_out_n
);

  wire first_stage;
  wire synchronized;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (reset_in_n),
    .Q       (first_stage)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .D       (first_stage),
    .RESET_B (reset_in_n),
    .Q       (synchronized)
  );

  // scan mode takes the reset straight from the pin, so a shifted zero never resets the domain
  sg13g2_mux2_1 u_bypass (
    .A0 (synchronized),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
