// Proof stand-in for the kit macro of the same name

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  // Check the wrapper's tie-offs
  always_comb begin
    assert (A_BM == '1);
    assert (A_DLY);
    assert (!A_BIST_EN && !A_BIST_MEN && !A_BIST_CLK);
  end

  tkx_formal_sram #(
    .WIDTH(32),
    .ADDRESS_BITS(9)
  ) u_model (
    .clk(A_CLK),
    .enable(A_MEN),
    .write(A_WEN),
    .read(A_REN),
    .address(A_ADDR),
    .write_data(A_DIN),
    .read_data(A_DOUT)
  );

endmodule
