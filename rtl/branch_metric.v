module branch_metric (
  input          clk,
  input          reset_n,
  input          scan_en,
  input          table_write,
  input  [127:0] table_data,
  input          count_valid,
  input  [63:0]  counts,
  output         llr_valid,
  output [127:0] llr
);

  wire table_clk;
  wire lookup_clk;

  reg  [127:0] table_entries;
  reg  [127:0] llr_slots;
  reg          llr_valid_reg;

  // table registers clock only on a load
  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (count_valid | llr_valid_reg),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always @(posedge table_clk) begin
    table_entries <= table_data;
  end

  // slot lookups, index 4*late + early is the slot's count nibble
  genvar w;
  generate
    for (w = 0; w < 16; w = w + 1) begin : slot
      wire [3:0] index;
      wire [7:0] entry;

      assign index = counts[4*w+3:4*w];
      assign entry = table_entries[8*index +: 8];

      always @(posedge lookup_clk) begin
        llr_slots[8*w+7:8*w] <= entry;
      end
    end
  endgenerate

  always @(posedge lookup_clk or negedge reset_n) begin
    if (!reset_n) begin
      llr_valid_reg <= 1'b0;
    end else begin
      llr_valid_reg <= count_valid;
    end
  end

  assign llr_valid = llr_valid_reg;
  assign llr = llr_slots;

endmodule
