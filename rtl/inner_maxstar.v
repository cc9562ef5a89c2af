module inner_maxstar (
  input  signed [11:0] a,
  input         [2:0]  a_correction,
  input  signed [11:0] b,
  input         [2:0]  b_correction,
  output signed [11:0] maximum,
  output reg    [2:0]  correction
);

  // operands arrive as a maximum and its pending correction, which is added inside the difference
  // so that a level holds one carry chain rather than an adder behind a subtractor
  wire signed [11:0] a_total;
  wire signed [11:0] b_total;
  wire signed [11:0] a_minus_b;
  wire signed [11:0] b_minus_a;
  wire               a_larger;
  wire        [11:0] distance;
  wire        [3:0]  distance_clamped;

  assign a_total = a + $signed({9'b0, a_correction});
  assign b_total = b + $signed({9'b0, b_correction});
  assign a_minus_b = a + $signed({9'b0, a_correction}) - b - $signed({9'b0, b_correction});
  assign b_minus_a = b + $signed({9'b0, b_correction}) - a - $signed({9'b0, a_correction});
  assign a_larger = ~a_minus_b[11];
  assign distance = a_larger ? a_minus_b : b_minus_a;
  assign distance_clamped = (|distance[11:4]) ? 4'd15 : distance[3:0];
  assign maximum = a_larger ? a_total : b_total;

  // correction table, round(4*log2(1 + 2**(-d/4)))
  always @(*) begin
    case (distance_clamped)
      4'd0, 4'd1:                 correction = 3'd4;
      4'd2, 4'd3:                 correction = 3'd3;
      4'd4, 4'd5, 4'd6, 4'd7:     correction = 3'd2;
      4'd14, 4'd15:               correction = 3'd0;
      default:                    correction = 3'd1;
    endcase
  end

endmodule
