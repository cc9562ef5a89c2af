module synchronizer (
  input  clk,
  input  reset_n,
  input  data_in,
  output data_out
);

  wire first_stage;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .D       (data_in),
    .RESET_B (reset_n),
    .Q       (first_stage)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .D       (first_stage),
    .RESET_B (reset_n),
    .Q       (data_out)
  );

endmodule
