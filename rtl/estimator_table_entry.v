module estimator_table_entry (
  input  [10:0] sum,
  input  [6:0]  scale,
  output [7:0]  entry
);

  wire signed [10:0] level   = {2'b00, sum[10:2]} - {4'd0, scale};
  wire               too_big = level > 11'sd127;

  // the lower limit of -127 is never reached because the scale term stays below 93
  assign entry = too_big ? 8'sd127 : level[7:0];

endmodule
