module message_memory (
  input         clk,
  input         reset_n,
  input         scan_en,
  input         outer_owner,
  input         inner_read_enable,
  input  [8:0]  inner_read_address,
  output [23:0] inner_read_data,
  input         inner_write_enable,
  input  [8:0]  inner_write_address,
  input  [23:0] inner_write_data,
  input  [3:0]  outer_read_enable,
  input  [35:0] outer_read_address,
  output [23:0] outer_read_data,
  input  [3:0]  outer_write_enable,
  input  [35:0] outer_write_address,
  input  [23:0] outer_write_data
);

  wire [3:0]  read_enable;
  wire [35:0] read_address;
  wire [63:0] read_data;
  wire [3:0]  write_enable;
  wire [35:0] write_address;
  wire [63:0] write_data;
  wire [15:0] write_mask;

  // owner multiplexers
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_owner
      assign read_enable[b]                = outer_owner ? outer_read_enable[b] : inner_read_enable;
      assign read_address[9*b+8:9*b]       = outer_owner ? outer_read_address[9*b+8:9*b] : inner_read_address;
      assign write_enable[b]               = outer_owner ? outer_write_enable[b] : inner_write_enable;
      assign write_address[9*b+8:9*b]      = outer_owner ? outer_write_address[9*b+8:9*b] : inner_write_address;
      assign write_data[16*b+15:16*b]      = outer_owner ? {4'b0, outer_write_data[6*b+5:6*b], 6'b0} : {10'b0, inner_write_data[6*b+5:6*b]};
      assign inner_read_data[6*b+5:6*b]    = read_data[16*b+11:16*b+6];
      assign outer_read_data[6*b+5:6*b]    = read_data[16*b+5:16*b];
    end
  endgenerate

  // inner-to-outer field in [5:0], outer-to-inner field in [11:6]
  assign write_mask = outer_owner ? 16'h0fc0 : 16'h003f;

  sram_2p_512x16 u_bank0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[8:0]),
    .read_data     (read_data[15:0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[8:0]),
    .write_data    (write_data[15:0]),
    .write_mask    (write_mask)
  );

  sram_2p_512x16 u_bank1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[17:9]),
    .read_data     (read_data[31:16]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[17:9]),
    .write_data    (write_data[31:16]),
    .write_mask    (write_mask)
  );

  sram_2p_512x16 u_bank2 (
    .clk           (clk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[26:18]),
    .read_data     (read_data[47:32]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[26:18]),
    .write_data    (write_data[47:32]),
    .write_mask    (write_mask)
  );

  sram_2p_512x16 u_bank3 (
    .clk           (clk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[35:27]),
    .read_data     (read_data[63:48]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[35:27]),
    .write_data    (write_data[63:48]),
    .write_mask    (write_mask)
  );

  // bank ownership
  wire inner_request = inner_read_enable | inner_write_enable;
  wire outer_request = (|outer_read_enable) | (|outer_write_enable);

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(outer_owner && inner_request)) else $error("inner bank request while the outer SISO owns the banks");
      assert (!(!outer_owner && outer_request)) else $error("outer bank request while the inner detector owns the banks");
      assert (!(inner_request && outer_request)) else $error("inner and outer bank requests in one cycle");
    end
  end

endmodule
