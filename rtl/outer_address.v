module outer_address #(
  parameter OUTER_STEPS = 2
) (
  input             clk,
  input             restart,
  input             advance,
  input             window_first,
  output [3:0]      bank_enable,
  output [35:0]     bank_address
);

  // the groups of a window are visited from its last group down to its first
  localparam        STRIDE         = 2 * OUTER_STEPS;
  localparam [10:0] FIRST_POSITION = (OUTER_STEPS == 2) ? 11'd836 : 11'd130;
  localparam [3:0]  LAST_STEP      = (OUTER_STEPS == 2) ? 4'd12 : 4'd14;
  localparam [10:0] BACK_OFFSET    = (OUTER_STEPS == 2) ? 11'd1280 : 11'd384;

  reg  [10:0] window_position;
  reg  [10:0] position;
  reg  [3:0]  step;

  // the low seven bits of the position increment are always 95
  wire [10:0] base          = window_first ? window_position : position;
  wire [3:0]  base_step     = window_first ? LAST_STEP : step;
  wire [10:0] increment     = {base_step, 7'd95};
  wire [10:0] position_1    = base + increment;
  wire [10:0] position_2    = base + (increment << 1) + 11'd128;
  wire [10:0] position_3    = base + (increment << 1) + increment + 11'd384;
  wire [10:0] back_position = base - (increment << OUTER_STEPS) + BACK_OFFSET;

  always @(posedge clk) begin
    if (restart) begin
      window_position <= FIRST_POSITION;
    end else if (advance && window_first) begin
      window_position <= window_position - 11'd64;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      position <= back_position;
      step     <= base_step - STRIDE;
    end
  end

  // coded bit n sits in bank (3 * n) mod 4
  generate
    if (OUTER_STEPS == 2) begin : g_four
      assign bank_enable  = 4'b1111;
      assign bank_address = {position_1[10:2], position_2[10:2], position_3[10:2], base[10:2]};
    end else begin : g_two
      assign bank_enable  = base_step[1] ? 4'b0110 : 4'b1001;
      assign bank_address = {position_1[10:2], base[10:2], position_1[10:2], base[10:2]};
    end
  endgenerate

endmodule
