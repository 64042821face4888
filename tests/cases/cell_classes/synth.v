module cell_case (a);
  input a;
  wire n1;
  sg13g2_nand2_1 _00001_ (.A(a), .B(a), .Y(n1));
  sg13g2_sdfrbpq_1 \u_reg[0]$_DFF_PN0_  (.D(n1));
endmodule
