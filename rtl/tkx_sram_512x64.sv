// 512 x 64 SRAM from two 512 x 32 macros

module tkx_sram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Use two 32-bit halves because the 512 x 64 macro is withdrawn
  RM_IHPSG13_1P_512x32_c2_bm_bist u_high (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(enable & write),
    .A_REN(enable & ~write),
    .A_ADDR(address),
    .A_DIN(write_data[63:32]),
    .A_DLY(1'b1),
    .A_DOUT(read_data[63:32]),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_low (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(enable & write),
    .A_REN(enable & ~write),
    .A_ADDR(address),
    .A_DIN(write_data[31:0]),
    .A_DLY(1'b1),
    .A_DOUT(read_data[31:0]),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

endmodule
