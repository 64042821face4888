module case_stream (clk_smp, clk_ring, rst_smp_n, scan_en, en, d, q);
  input clk_smp;
  input clk_ring;
  input rst_smp_n;
  input scan_en;
  input en;
  input d;
  output q;
  wire gclk;
  wire clk_leaf;
  wire h0;
  wire h1;
  wire c0;
  wire spare_g000_lo;
  wire spare_g000_hi;
  wire spare_g000_reg0_scan_q;
  wire spare_g000_reg1_scan_q;
  wire spare_g000_gclk;

  sg13g2_slgcp_1 u_cg (.CLK(clk_smp), .GATE(en), .SCE(scan_en), .GCLK(gclk));
  sg13g2_dfrbpq_1 \u_hist.data[0]$_DFF_PN0_  (.CLK(gclk), .D(d), .RESET_B(rst_smp_n), .Q(h0));
  sg13g2_dfrbpq_1 \u_hist.data[1]$_DFF_PN0_  (.CLK(gclk), .D(h0), .RESET_B(rst_smp_n), .Q(h1));
  sg13g2_dfrbpq_1 \count[0]$_DFF_PN0_  (.CLK(clk_smp), .D(h1), .RESET_B(rst_smp_n), .Q(c0));
  sg13g2_dfrbpq_1 \count[1]$_DFF_PN0_  (.CLK(clk_smp), .D(c0), .RESET_B(rst_smp_n), .Q(q));
  sg13g2_buf_4 clkbuf_1 (.A(clk_smp), .X(clk_leaf));
  sg13g2_slgcp_1 spare_g000_gate0 (.CLK(clk_leaf), .GATE(spare_g000_lo), .SCE(scan_en), .GCLK(spare_g000_gclk));
  sg13g2_sdfrbpq_1 spare_g000_reg0 (.CLK(spare_g000_gclk), .D(spare_g000_lo), .RESET_B(spare_g000_hi), .SCD(c0),
    .SCE(scan_en), .Q(spare_g000_reg0_scan_q));
  sg13g2_sdfrbpq_1 spare_g000_reg1 (.CLK(spare_g000_gclk), .D(spare_g000_lo), .RESET_B(spare_g000_hi),
    .SCD(spare_g000_reg0_scan_q), .SCE(scan_en), .Q(spare_g000_reg1_scan_q));
  sg13g2_tielo spare_g000_tielo0 (.L_LO(spare_g000_lo));
  sg13g2_tiehi spare_g000_tiehi0 (.L_HI(spare_g000_hi));
endmodule
