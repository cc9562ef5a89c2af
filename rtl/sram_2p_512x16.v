module sram_2p_512x16 (
  input             clk,
  input             read_enable,
  input      [8:0]  read_address,
  output reg [15:0] read_data,
  input             write_enable,
  input      [8:0]  write_address,
  input      [15:0] write_data,
  input      [15:0] write_mask
);

  wire [15:0] macro_data;
  wire [15:0] unused_data;

  // port A reads, port B writes
  RM_IHPSG13_2P_512x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       (16'b0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (16'b0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'b0),
    .A_BIST_DIN  (16'b0),
    .A_BIST_BM   (16'b0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_data),
    .B_BM        (write_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'b0),
    .B_BIST_DIN  (16'b0),
    .B_BIST_BM   (16'b0)
  );

  always @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
