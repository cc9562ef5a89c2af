module estimator_log (
  input      [23:0] value,
  output     [8:0]  result
);

  // leading one
  reg [4:0] position;
  integer   i;

  always @(*) begin
    position = 5'd0;
    for (i = 1; i < 24; i = i + 1)
      if (value[i])
        position = i;
  end

  wire [23:0] normalized = value << (5'd23 - position);
  wire [3:0]  fraction   = normalized[22:19];

  // LOG table
  reg [3:0] fraction_log;

  always @(*) begin
    case (fraction)
      4'd0:    fraction_log = 4'd0;
      4'd1:    fraction_log = 4'd1;
      4'd2:    fraction_log = 4'd3;
      4'd3:    fraction_log = 4'd4;
      4'd4:    fraction_log = 4'd5;
      4'd5:    fraction_log = 4'd6;
      4'd6:    fraction_log = 4'd7;
      4'd7:    fraction_log = 4'd8;
      4'd8:    fraction_log = 4'd9;
      4'd9:    fraction_log = 4'd10;
      4'd10:   fraction_log = 4'd11;
      4'd11:   fraction_log = 4'd12;
      4'd12:   fraction_log = 4'd13;
      4'd13:   fraction_log = 4'd14;
      default: fraction_log = 4'd15;
    endcase
  end

  // LOG never exceeds 15, so 16*n + LOG[f] is a concatenation
  assign result = {position, fraction_log};

endmodule
