module tiny(clk, rst_n, a, b, we, scan_en, scan_in, y, scan_out);
  input clk;
  input rst_n;
  input a;
  input b;
  input we;
  input scan_en;
  input scan_in;
  output y;
  output scan_out;
  wire q0;
  wire q1;
  wire n1;
  wire spare_g000_rclk;
  wire spare_g000_gclk;
  wire spare_g001_gclk;
  wire spare_g000_lo0;
  wire spare_g000_hi0;
  wire spare_g001_lo0;
  wire spare_g001_hi0;
  wire spare_g000_reg0_scan_q;
  wire spare_g000_reg1_scan_q;
  wire spare_g001_reg0_scan_q;
  wire spare_g001_reg1_scan_q;
  sg13g2_sdfrbpq_1 r0 (.Q(q0), .CLK(clk), .D(a), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en));
  sg13g2_nand2_1 g1 (.Y(n1), .A(q0), .B(b));
  sg13g2_sdfrbpq_1 r1 (.Q(q1), .CLK(clk), .D(n1), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en));
  sg13g2_buf_1 g2 (.X(y), .A(q1));
  sg13g2_slgcp_1 spare_g000_gate1 (.CLK(clk), .GATE(spare_g000_lo0), .SCE(scan_en), .GCLK(spare_g000_rclk));
  sg13g2_slgcp_1 spare_g000_gate0 (.CLK(spare_g000_rclk), .GATE(spare_g000_lo0), .SCE(scan_en), .GCLK(spare_g000_gclk));
  sg13g2_sdfrbpq_1 spare_g000_reg0 (.Q(spare_g000_reg0_scan_q), .CLK(spare_g000_gclk), .D(spare_g000_lo0),
    .RESET_B(spare_g000_hi0), .SCD(q1), .SCE(scan_en));
  sg13g2_sdfrbpq_1 spare_g000_reg1 (.Q(spare_g000_reg1_scan_q), .CLK(spare_g000_gclk), .D(spare_g000_lo0),
    .RESET_B(spare_g000_hi0), .SCD(spare_g000_reg0_scan_q), .SCE(scan_en));
  sg13g2_nand2_1 spare_g000_nand0 (.A(spare_g000_lo0), .B(spare_g000_lo0));
  sg13g2_nor2_1 spare_g000_nor0 (.A(spare_g000_lo0), .B(spare_g000_lo0));
  sg13g2_inv_1 spare_g000_inv0 (.A(spare_g000_lo0));
  sg13g2_mux2_1 spare_g000_mux0 (.A0(spare_g000_lo0), .A1(spare_g000_lo0), .S(spare_g000_lo0));
  sg13g2_buf_4 spare_g000_buf0 (.A(spare_g000_lo0));
  sg13g2_tielo spare_g000_tielo0 (.L_LO(spare_g000_lo0));
  sg13g2_tiehi spare_g000_tiehi0 (.L_HI(spare_g000_hi0));
  sg13g2_slgcp_1 spare_g001_gate0 (.CLK(spare_g000_rclk), .GATE(spare_g001_lo0), .SCE(scan_en), .GCLK(spare_g001_gclk));
  sg13g2_sdfrbpq_1 spare_g001_reg0 (.Q(spare_g001_reg0_scan_q), .CLK(spare_g001_gclk), .D(spare_g001_lo0),
    .RESET_B(spare_g001_hi0), .SCD(spare_g000_reg1_scan_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 spare_g001_reg1 (.Q(spare_g001_reg1_scan_q), .CLK(spare_g001_gclk), .D(spare_g001_lo0),
    .RESET_B(spare_g001_hi0), .SCD(spare_g001_reg0_scan_q), .SCE(scan_en));
  sg13g2_nand2_1 spare_g001_nand0 (.A(spare_g001_lo0), .B(spare_g001_lo0));
  sg13g2_nor2_1 spare_g001_nor0 (.A(spare_g001_lo0), .B(spare_g001_lo0));
  sg13g2_inv_1 spare_g001_inv0 (.A(spare_g001_lo0));
  sg13g2_mux2_1 spare_g001_mux0 (.A0(spare_g001_lo0), .A1(spare_g001_lo0), .S(spare_g001_lo0));
  sg13g2_buf_4 spare_g001_buf0 (.A(spare_g001_lo0));
  sg13g2_tielo spare_g001_tielo0 (.L_LO(spare_g001_lo0));
  sg13g2_tiehi spare_g001_tiehi0 (.L_HI(spare_g001_hi0));
  sg13g2_buf_1 g3 (.X(scan_out), .A(spare_g001_reg1_scan_q));
endmodule
