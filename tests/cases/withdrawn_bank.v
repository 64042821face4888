module dly_bank (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DOUT);
  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [9:0] A_ADDR;
  input [63:0] A_DIN;
  output [63:0] A_DOUT;

  RM_IHPSG13_1P_1024x64_c2_bm_bist \u_bank0.u_ram  (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN),
    .A_ADDR(A_ADDR), .A_DIN(A_DIN), .A_DLY(1'b1), .A_DOUT(A_DOUT), .A_BM({64{1'b1}}), .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0));
endmodule
