module sram_1p_512x32 (
  input         clk,
  input         enable,
  input         write_enable,
  input  [8:0]  address,
  input  [31:0] write_data,
  output reg [31:0] read_data
);

  wire [31:0] macro_data;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b1),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'b0),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

  // read data register beside the macro, no logic in between
  always @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
