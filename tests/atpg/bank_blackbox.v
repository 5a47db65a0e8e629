// Bank macro as the scan protocol sees it: every output unknown, every input unobserved
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
);
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY;
  input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
  input [8:0] A_ADDR, A_BIST_ADDR;
  input [63:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM;
  output [63:0] A_DOUT;

  assign A_DOUT = 64'bx;
endmodule
