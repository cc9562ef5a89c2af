module estimator_slot_sum (
  input      [63:0]  counts,
  input      [127:0] weights,
  output reg [13:0]  early_weighted,
  output reg [13:0]  late_weighted,
  output reg [11:0]  weight,
  output reg [5:0]   early_count,
  output reg [5:0]   late_count
);

  integer w;

  // sum of 16 slots
  // each count bit selects the slot weight, and the high bit adds it at twice its value
  always @(*) begin
    early_weighted = 14'd0;
    late_weighted  = 14'd0;
    weight         = 12'd0;
    early_count    = 6'd0;
    late_count     = 6'd0;
    for (w = 0; w < 16; w = w + 1) begin
      early_weighted = early_weighted + (counts[4*w] ? weights[8*w +: 8] : 8'd0) + (counts[4*w+1] ? {weights[8*w +: 8], 1'b0} : 9'd0);
      late_weighted  = late_weighted + (counts[4*w+2] ? weights[8*w +: 8] : 8'd0) + (counts[4*w+3] ? {weights[8*w +: 8], 1'b0} : 9'd0);
      weight         = weight + weights[8*w +: 8];
      early_count    = early_count + counts[4*w +: 2];
      late_count     = late_count + counts[4*w+2 +: 2];
    end
  end

endmodule
