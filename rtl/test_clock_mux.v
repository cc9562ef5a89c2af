module test_clock_mux (
  input  functional_clk,
  input  test_clk,
  input  test_mode,
  output clk
);

  sg13g2_mux2_2 u_cell (
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (clk)
  );

endmodule
