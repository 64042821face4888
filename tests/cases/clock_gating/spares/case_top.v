module case_top (clk_smp, clk_ring, rst_smp_n, scan_en, en, d, q);
  input clk_smp;
  input clk_ring;
  input rst_smp_n;
  input scan_en;
  input en;
  input d;
  output q;
  wire link;
  wire frame_q;
  wire spare_g000_lo;
  wire spare_g000_hi;
  wire spare_g000_reg0_scan_q;
  wire spare_g000_gclk;

  case_stream u_stream0 (.clk_smp(clk_smp), .clk_ring(clk_ring), .rst_smp_n(rst_smp_n), .scan_en(scan_en),
    .en(en), .d(d), .q(link));
  case_stream u_stream1 (.clk_smp(clk_smp), .clk_ring(clk_ring), .rst_smp_n(rst_smp_n), .scan_en(scan_en),
    .en(en), .d(link), .q(frame_q));
  sg13g2_dfrbpq_1 \frame[0]$_DFF_PN0_  (.CLK(clk_smp), .D(frame_q), .RESET_B(rst_smp_n), .Q(q));
  sg13g2_slgcp_1 spare_g000_gate0 (.CLK(clk_smp), .GATE(spare_g000_lo), .SCE(scan_en), .GCLK(spare_g000_gclk));
  sg13g2_sdfrbpq_1 spare_g000_reg0 (.CLK(spare_g000_gclk), .D(spare_g000_lo), .RESET_B(spare_g000_hi), .SCD(q),
    .SCE(scan_en), .Q(spare_g000_reg0_scan_q));
  sg13g2_tielo spare_g000_tielo0 (.L_LO(spare_g000_lo));
  sg13g2_tiehi spare_g000_tiehi0 (.L_HI(spare_g000_hi));
endmodule
