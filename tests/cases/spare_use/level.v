module spare_level (clk_smp, rst_n, scan_en, scan_in, a, en, q, scan_out);
  input clk_smp;
  input rst_n;
  input scan_en;
  input scan_in;
  input a;
  input en;
  output q;
  output scan_out;
  wire spare_g000_rclk;
  wire spare_g000_rclk_buf;
  wire spare_g000_gclk;
  wire spare_g001_gclk;
  wire spare_g002_gclk;
  wire spare_g000_lo0;
  wire spare_g000_hi0;
  wire spare_g001_lo0;
  wire spare_g001_hi0;
  wire spare_g002_lo0;
  wire spare_g002_hi0;
  wire s0;
  wire s1;
  wire s2;
  wire s3;
  wire s4;
  wire s5;

  // design
  sg13g2_sdfrbpq_1 u_reg (.CLK(clk_smp), .D(a), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(s0));
  sg13g2_buf_1 u_out (.A(s0), .X(q));

  // region of spare_g000 and spare_g001
  sg13g2_slgcp_1 spare_g000_gate1 (.CLK(clk_smp), .GATE(spare_g000_hi0), .SCE(scan_en), .GCLK(spare_g000_rclk));
  sg13g2_buf_2 clkbuf_spare_0 (.A(spare_g000_rclk), .X(spare_g000_rclk_buf));

  sg13g2_slgcp_1 spare_g000_gate0 (.CLK(spare_g000_rclk_buf), .GATE(spare_g000_lo0), .SCE(scan_en), .GCLK(spare_g000_gclk));
  sg13g2_sdfrbpq_1 spare_g000_reg0 (.CLK(spare_g000_gclk), .D(spare_g000_lo0), .RESET_B(spare_g000_hi0), .SCD(s0),
    .SCE(scan_en), .Q(s1));
  sg13g2_sdfrbpq_1 spare_g000_reg1 (.CLK(spare_g000_gclk), .D(spare_g000_lo0), .RESET_B(spare_g000_hi0), .SCD(s1),
    .SCE(scan_en), .Q(s2));
  sg13g2_nand2_1 spare_g000_nand0 (.A(spare_g000_lo0), .B(spare_g000_lo0));
  sg13g2_tielo spare_g000_tielo0 (.L_LO(spare_g000_lo0));
  sg13g2_tiehi spare_g000_tiehi0 (.L_HI(spare_g000_hi0));

  // spare_g001 holds a fix: reg0 loads a behind the enable en
  sg13g2_slgcp_1 spare_g001_gate0 (.CLK(spare_g000_rclk_buf), .GATE(en), .SCE(scan_en), .GCLK(spare_g001_gclk));
  sg13g2_sdfrbpq_1 spare_g001_reg0 (.CLK(spare_g001_gclk), .D(a), .RESET_B(rst_n), .SCD(s2),
    .SCE(scan_en), .Q(s3));
  sg13g2_sdfrbpq_1 spare_g001_reg1 (.CLK(spare_g001_gclk), .D(spare_g001_lo0), .RESET_B(spare_g001_hi0), .SCD(s3),
    .SCE(scan_en), .Q(s4));
  sg13g2_nand2_1 spare_g001_nand0 (.A(spare_g001_lo0), .B(spare_g001_lo0));
  sg13g2_tielo spare_g001_tielo0 (.L_LO(spare_g001_lo0));
  sg13g2_tiehi spare_g001_tiehi0 (.L_HI(spare_g001_hi0));

  // spare_g002 has a gate of its own on the free clock
  sg13g2_slgcp_1 spare_g002_gate0 (.CLK(clk_smp), .GATE(spare_g002_lo0), .SCE(scan_en), .GCLK(spare_g002_gclk));
  sg13g2_sdfrbpq_1 spare_g002_reg0 (.CLK(spare_g002_gclk), .D(spare_g002_lo0), .RESET_B(spare_g002_hi0), .SCD(s4),
    .SCE(scan_en), .Q(s5));
  sg13g2_sdfrbpq_1 spare_g002_reg1 (.CLK(spare_g002_gclk), .D(spare_g002_lo0), .RESET_B(spare_g002_hi0), .SCD(s5),
    .SCE(scan_en), .Q(scan_out));
  sg13g2_nand2_1 spare_g002_nand0 (.A(spare_g002_lo0), .B(spare_g002_lo0));
  sg13g2_tielo spare_g002_tielo0 (.L_LO(spare_g002_lo0));
  sg13g2_tiehi spare_g002_tiehi0 (.L_HI(spare_g002_hi0));
endmodule
