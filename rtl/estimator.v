module estimator (
  input              clk,
  input              reset_n,
  input              scan_en,
  input              seed_start,
  input      [9:0]   frame_correction,
  input              accumulate_start,
  input              last_pass,
  output             table_done,
  output reg         count_read_enable,
  output reg [8:0]   count_read_address,
  input      [63:0]  count_read_data,
  output             posterior_read_enable,
  output     [8:0]   posterior_read_address,
  input      [63:0]  posterior_read_data,
  output reg         table_write,
  output reg [127:0] table_data,
  output reg         correction_update,
  output reg [9:0]   correction_value,
  input      [15:0]  start_signal,
  input      [15:0]  start_dark,
  input      [15:0]  min_signal,
  output reg [15:0]  estimate_signal,
  output reg [15:0]  estimate_dark,
  output reg [9:0]   estimate_offset
);

  // solve schedule
  localparam [5:0] STEP_OFFSET      = 6'd14;
  localparam [5:0] STEP_RESULT      = 6'd15;
  localparam [5:0] STEP_ENTRY_FIRST = 6'd21;
  localparam [5:0] STEP_ENTRY_LAST  = 6'd36;
  localparam [5:0] STEP_LAST        = 6'd37;
  localparam [5:0] STEP_IDLE        = 6'd63;

  reg        active;
  reg [5:0]  step;
  reg        seed_mode;

  wire solving = step != STEP_IDLE;

  // clock gates
  wire gated_clk;
  wire table_clk;
  wire clock_enable = seed_start | accumulate_start | active;
  wire table_shift  = step >= STEP_ENTRY_FIRST && step <= STEP_ENTRY_LAST;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  clock_gate u_table_clock_gate (
    .clk         (clk),
    .enable      (table_shift),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // read requests
  reg read_delayed;
  reg data_valid;
  reg input_valid;
  reg beat_valid;

  assign posterior_read_enable  = count_read_enable;
  assign posterior_read_address = count_read_address;

  wire accumulate_last = beat_valid & ~input_valid;

  always @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      count_read_enable  <= 1'b0;
      count_read_address <= 9'd0;
      read_delayed       <= 1'b0;
      data_valid         <= 1'b0;
      input_valid        <= 1'b0;
      beat_valid         <= 1'b0;
    end else begin
      if (accumulate_start)
        count_read_enable <= 1'b1;
      else if (count_read_address == 9'd511)
        count_read_enable <= 1'b0;
      if (accumulate_start)
        count_read_address <= 9'd0;
      else if (count_read_enable)
        count_read_address <= count_read_address + 9'd1;
      read_delayed <= count_read_enable;
      data_valid   <= read_delayed;
      input_valid  <= data_valid;
      beat_valid   <= input_valid;
    end
  end

  // input registers
  function [7:0] slot_weight;
    input [3:0] posterior;
    begin
      case (posterior)
        4'd0:    slot_weight = 8'd255;
        4'd1:    slot_weight = 8'd180;
        4'd2:    slot_weight = 8'd128;
        4'd3:    slot_weight = 8'd90;
        4'd4:    slot_weight = 8'd64;
        4'd5:    slot_weight = 8'd45;
        4'd6:    slot_weight = 8'd32;
        4'd7:    slot_weight = 8'd23;
        4'd8:    slot_weight = 8'd16;
        4'd9:    slot_weight = 8'd11;
        4'd10:   slot_weight = 8'd8;
        4'd11:   slot_weight = 8'd6;
        4'd12:   slot_weight = 8'd4;
        4'd13:   slot_weight = 8'd3;
        4'd14:   slot_weight = 8'd2;
        default: slot_weight = 8'd1;
      endcase
    end
  endfunction

  reg [63:0]  counts;
  reg [127:0] weights;
  integer     slot;

  // weights are looked up ahead of the register to keep the slot sum within one cycle

  always @(posedge gated_clk) begin
    counts <= count_read_data;
    for (slot = 0; slot < 16; slot = slot + 1)
      weights[8*slot +: 8] <= slot_weight(posterior_read_data[4*slot +: 4]);
  end

  // sums of one symbol
  wire [13:0] symbol_early_weighted;
  wire [13:0] symbol_late_weighted;
  wire [11:0] symbol_weight;
  wire [5:0]  symbol_early_count;
  wire [5:0]  symbol_late_count;
  reg  [13:0] beat_early_weighted;
  reg  [13:0] beat_late_weighted;
  reg  [11:0] beat_weight;
  reg  [5:0]  beat_early_count;
  reg  [5:0]  beat_late_count;

  estimator_slot_sum u_slot_sum (
    .counts         (counts),
    .weights        (weights),
    .early_weighted (symbol_early_weighted),
    .late_weighted  (symbol_late_weighted),
    .weight         (symbol_weight),
    .early_count    (symbol_early_count),
    .late_count     (symbol_late_count)
  );

  // a beat outside the read burst adds zero, so the sums hold without an enable
  always @(posedge gated_clk) begin
    beat_early_weighted <= input_valid ? symbol_early_weighted : 14'd0;
    beat_late_weighted  <= input_valid ? symbol_late_weighted : 14'd0;
    beat_weight         <= input_valid ? symbol_weight : 12'd0;
    beat_early_count    <= input_valid ? symbol_early_count : 6'd0;
    beat_late_count     <= input_valid ? symbol_late_count : 6'd0;
  end

  // frame sums
  reg [22:0] early_weighted;
  reg [22:0] late_weighted;
  reg [20:0] weight_total;
  reg [14:0] early_total;
  reg [14:0] late_total;

  always @(posedge gated_clk) begin
    if (accumulate_start) begin
      early_weighted <= 23'd0;
      late_weighted  <= 23'd0;
      weight_total   <= 21'd0;
      early_total    <= 15'd0;
      late_total     <= 15'd0;
    end else begin
      early_weighted <= early_weighted + beat_early_weighted;
      late_weighted  <= late_weighted + beat_late_weighted;
      weight_total   <= weight_total + beat_weight;
      early_total    <= early_total + beat_early_count;
      late_total     <= late_total + beat_late_count;
    end
  end

  // control
  always @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      active    <= 1'b0;
      step      <= STEP_IDLE;
      seed_mode <= 1'b0;
    end else begin
      if (seed_start | accumulate_start)
        active <= 1'b1;
      else if (step == STEP_LAST)
        active <= 1'b0;
      if (seed_start)
        step <= STEP_OFFSET;
      else if (accumulate_last)
        step <= 6'd0;
      else if (step == STEP_LAST)
        step <= STEP_IDLE;
      else if (solving)
        step <= step + 6'd1;
      if (seed_start)
        seed_mode <= 1'b1;
      else if (accumulate_start)
        seed_mode <= 1'b0;
    end
  end

  // solve operands
  // the frame sums hold during the solve, so these registers load every cycle without an enable
  reg  [23:0] weighted_sum;
  reg  [15:0] count_sum;
  reg  [20:0] noise_weight;
  reg  [23:0] offset_difference;
  reg  [23:0] dark_numerator;
  reg  [23:0] offset_magnitude;

  always @(posedge gated_clk) begin
    weighted_sum      <= early_weighted + late_weighted;
    count_sum         <= early_total + late_total;
    noise_weight      <= 21'd2088960 - weight_total;
    offset_difference <= {1'b0, late_weighted} - {1'b0, early_weighted};
    dark_numerator    <= {count_sum, 8'd0} - {8'd0, count_sum} - weighted_sum;
    offset_magnitude  <= offset_difference[23] ? -offset_difference : offset_difference;
  end

  reg  [15:0] signal;
  reg  [15:0] dark;
  reg  signed [6:0] offset;
  reg  [24:0] product;
  wire [16:0] level = product[21:6] + dark;

  // shared log unit
  reg  [23:0] log_operand;
  reg  [8:0]  log_result;
  reg         log_zero;
  wire [8:0]  log_value;

  always @(posedge gated_clk) begin
    case (step)
      6'd2:    log_operand <= dark_numerator;
      6'd3:    log_operand <= {3'd0, noise_weight};
      6'd4:    log_operand <= weighted_sum;
      6'd6:    log_operand <= offset_magnitude;
      6'd10:   log_operand <= {8'd0, signal};
      6'd17:   log_operand <= {8'd0, dark};
      6'd18:   log_operand <= {7'd0, level};
      6'd19:   log_operand <= {7'd0, level};
      default: log_operand <= {3'd0, weight_total};
    endcase
    log_result <= log_value;
    log_zero   <= log_operand == 24'd0;
  end

  estimator_log u_log (
    .value  (log_operand),
    .result (log_value)
  );

  // exponent accumulator
  // a zero operand anywhere in a chain forces the fixed result (D = 1, G = 0, r = 0)
  reg  signed [10:0] exponent;
  reg                exponent_zero;
  wire signed [10:0] log_signed = {2'b00, log_result};

  always @(posedge gated_clk) begin
    case (step)
      6'd4: begin
        exponent      <= log_signed - 11'sd16;
        exponent_zero <= log_zero;
      end
      6'd6: begin
        exponent      <= log_signed;
        exponent_zero <= log_zero;
      end
      6'd8: begin
        exponent      <= log_signed + 11'sd272;
        exponent_zero <= log_zero;
      end
      6'd5, 6'd7, 6'd9, 6'd12: begin
        exponent      <= exponent - log_signed;
        exponent_zero <= exponent_zero | log_zero;
      end
      6'd19: begin
        exponent      <= log_signed;
        exponent_zero <= 1'b0;
      end
      default: begin
        exponent      <= exponent;
        exponent_zero <= exponent_zero;
      end
    endcase
  end

  // shared power unit
  reg  [17:0] power_result;
  reg         power_zero;
  wire [17:0] power_value;
  wire signed [4:0] power_bias = (step == 6'd13) ? -5'sd4 : 5'sd8;

  estimator_power u_power (
    .exponent (exponent),
    .bias     (power_bias),
    .value    (power_value)
  );

  always @(posedge gated_clk) begin
    power_result <= power_value;
    power_zero   <= exponent_zero;
  end

  // S, D, r
  reg  [15:0] seed_signal;
  reg  [15:0] seed_dark;
  reg  [9:0]  seed_offset;
  reg         seed_valid;
  reg  [9:0]  correction_buffer;

  wire signed [18:0] signal_excess = {1'b0, power_result} - {2'b00, dark, 1'b0};
  wire        [5:0]  offset_size   = (power_result > 18'd32) ? 6'd32 : power_result[5:0];
  wire signed [9:0]  seed_relative = seed_offset - correction_buffer;

  always @(posedge gated_clk) begin
    if (seed_start) begin
      signal <= seed_valid ? seed_signal : start_signal;
      dark   <= seed_valid ? seed_dark : (start_dark == 16'd0 ? 16'd1 : start_dark);
    end
    if (step == 6'd7)
      dark <= (power_zero | power_result == 18'd0) ? 16'd1 : (power_result > 18'd65535 ? 16'hffff : power_result[15:0]);
    if (step == 6'd9)
      signal <= (power_zero | signal_excess[18]) ? 16'd0 : (signal_excess > 19'sd65535 ? 16'hffff : signal_excess[15:0]);
    if (step == STEP_OFFSET && seed_mode && !seed_valid)
      offset <= 7'sd0;
    else if (step == STEP_OFFSET && seed_mode && seed_relative > 10'sd32)
      offset <= 7'sd32;
    else if (step == STEP_OFFSET && seed_mode && seed_relative < -10'sd32)
      offset <= -7'sd32;
    else if (step == STEP_OFFSET && seed_mode)
      offset <= seed_relative[6:0];
    else if (step == STEP_OFFSET && power_zero)
      offset <= 7'sd0;
    else if (step == STEP_OFFSET)
      offset <= offset_difference[23] ? -{1'b0, offset_size} : {1'b0, offset_size};
  end

  // pass results and seed
  wire [9:0] absolute_offset = correction_buffer + {{3{offset[6]}}, offset};
  wire       pass_result     = step == STEP_RESULT && !seed_mode;
  wire       signal_found    = signal >= min_signal;

  always @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      correction_buffer <= 10'd0;
      seed_valid        <= 1'b0;
      correction_update <= 1'b0;
      correction_value  <= 10'd0;
      estimate_signal   <= 16'd0;
      estimate_dark     <= 16'd0;
      estimate_offset   <= 10'd0;
    end else begin
      if (seed_start)
        correction_buffer <= frame_correction;
      if (pass_result && last_pass)
        seed_valid <= signal_found;
      correction_update <= pass_result && last_pass && signal_found;
      if (pass_result && last_pass && signal_found)
        correction_value <= absolute_offset;
      if (pass_result) begin
        estimate_signal <= signal;
        estimate_dark   <= dark;
        estimate_offset <= absolute_offset;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (pass_result && last_pass && signal_found) begin
      seed_signal <= signal;
      seed_dark   <= dark;
      seed_offset <= absolute_offset;
    end
  end

  // shared multiplier, two stages
  // it forms S*369, S*(32 - r) and S*(32 + r) on successive steps
  reg [8:0]  multiplier_operand;
  reg [19:0] product_low;
  reg [20:0] product_high;
  reg [6:0]  scale;

  always @(posedge gated_clk) begin
    if (step == STEP_OFFSET)
      multiplier_operand <= 9'd369;
    else if (step == STEP_RESULT)
      multiplier_operand <= 9'd32 - {{2{offset[6]}}, offset};
    else
      multiplier_operand <= 9'd32 + {{2{offset[6]}}, offset};
    product_low  <= signal * multiplier_operand[3:0];
    product_high <= signal * multiplier_operand[8:4];
    product      <= product_low + {product_high, 4'd0};
    if (step == 6'd17)
      scale <= product[24:18] + product[17];
  end

  // table entries, early count fastest
  reg [8:0]  early_gain;
  reg [8:0]  late_gain;
  reg [10:0] row_sum;
  reg [10:0] entry_sum;
  wire [7:0] entry;

  always @(posedge gated_clk) begin
    if (step == 6'd20)
      early_gain <= log_result - exponent[8:0];
    if (step == 6'd21)
      late_gain <= log_result - exponent[8:0];
    if (step == 6'd20) begin
      row_sum   <= 11'd2;
      entry_sum <= 11'd2;
    end else if (table_shift && step[1:0] == 2'd0) begin
      row_sum   <= row_sum + late_gain;
      entry_sum <= row_sum + late_gain;
    end else if (table_shift) begin
      entry_sum <= entry_sum + early_gain;
    end
  end

  estimator_table_entry u_entry (
    .sum   (entry_sum),
    .scale (scale),
    .entry (entry)
  );

  always @(posedge table_clk)
    table_data <= {entry, table_data[127:8]};

  always @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= step == STEP_ENTRY_LAST;
    end
  end

  assign table_done = table_write;

  // table latency check
  reg       latency_counting;
  reg [6:0] table_latency;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      latency_counting <= 1'b0;
      table_latency    <= 7'd0;
    end else if (count_read_enable && count_read_address == 9'd511) begin
      latency_counting <= 1'b1;
      table_latency    <= 7'd1;
    end else if (table_write) begin
      latency_counting <= 1'b0;
    end else if (latency_counting && table_latency != 7'd127) begin
      table_latency <= table_latency + 7'd1;
    end
  end

  always @(posedge clk)
    if (reset_n)
      assert (!latency_counting || table_latency <= 7'd72) else $error("table write more than 72 cycles after the last count read request");

  // start handshake check
  always @(posedge clk)
    if (reset_n)
      assert (!(seed_start || accumulate_start) || !active || step == STEP_LAST) else $error("estimator started while busy");

endmodule
