module estimator_power (
  input  signed [10:0] exponent,
  input  signed [4:0]  bias,
  output reg    [17:0] value
);

  // EXP table
  reg [4:0] mantissa;

  always @(*) begin
    case (exponent[3:0])
      4'd0:    mantissa = 5'd16;
      4'd1:    mantissa = 5'd17;
      4'd2:    mantissa = 5'd17;
      4'd3:    mantissa = 5'd18;
      4'd4:    mantissa = 5'd19;
      4'd5:    mantissa = 5'd20;
      4'd6:    mantissa = 5'd21;
      4'd7:    mantissa = 5'd22;
      4'd8:    mantissa = 5'd23;
      4'd9:    mantissa = 5'd24;
      4'd10:   mantissa = 5'd25;
      4'd11:   mantissa = 5'd26;
      4'd12:   mantissa = 5'd27;
      4'd13:   mantissa = 5'd28;
      4'd14:   mantissa = 5'd29;
      default: mantissa = 5'd31;
    endcase
  end

  // shift by floor(y/16) + k - 4
  wire signed [7:0] shift       = $signed(exponent[10:4]) + bias;
  wire        [7:0] right_shift = -shift;

  // results from 2**18 up saturate, which leaves every clamp downstream exact
  always @(*) begin
    if (!shift[7] && shift > 8'sd13)
      value = 18'h3ffff;
    else if (!shift[7])
      value = {13'd0, mantissa} << shift[3:0];
    else if (right_shift > 8'd4)
      value = 18'd0;
    else
      value = {13'd0, mantissa} >> right_shift[2:0];
  end

endmodule
