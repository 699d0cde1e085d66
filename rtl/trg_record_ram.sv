// One channel's record ring, 256 x 64, single port, shared with the memory test
module trg_record_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // Memory test, which owns the port while bist_active is high
  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_data
);

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;

  // The test's words repeat their odd and even bit
  assign sram_enable     = bist_active ? bist_enable : enable;
  assign sram_write      = bist_active ? bist_write : write_enable;
  assign sram_address    = bist_active ? bist_address : address;
  assign sram_write_data = bist_active ? {32{bist_data}} : write_data;

  // BIST port tied off, all bits written, A_DLY high as the datasheet asks.
  // No access while the chains shift, whatever their flops hold.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (sram_enable && !scan_en),
    .A_WEN       (sram_write),
    .A_REN       (sram_enable && !sram_write),
    .A_ADDR      (sram_address),
    .A_DIN       (sram_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
