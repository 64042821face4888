// Power and lag products of the input samples, integrated and dumped by sixteen.
module pbl_fe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [3:0]         in_phase,      // sample counter bits 3:0
  input  logic signed [7:0]  in_i,
  input  logic signed [7:0]  in_q,
  output logic               dec_valid,
  output logic               dec_dump,      // dec_* are replaced at the next edge
  output logic [15:0]        dec_pw,
  output logic signed [11:0] dec_lr,
  output logic signed [11:0] dec_li
);

  // PRODUCTS

  logic signed [7:0]  prev_i;
  logic signed [7:0]  prev_q;
  logic [15:0]        power_sum;
  logic signed [16:0] lag_re_sum;
  logic signed [15:0] lag_im_sum;

  assign power_sum  = in_i * in_i + in_q * in_q;
  assign lag_re_sum = in_i * prev_i + in_q * prev_q;
  assign lag_im_sum = in_q * prev_i - in_i * prev_q;

  logic               prod_valid;
  logic [3:0]         prod_phase;
  logic [15:0]        power;
  logic signed [16:0] lag_re;
  logic signed [15:0] lag_im;

  // The sample before the first accepted one reads as zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_i     <= '0;
      prev_q     <= '0;
      prod_valid <= 1'b0;
      prod_phase <= '0;
      power      <= '0;
      lag_re     <= '0;
      lag_im     <= '0;
    end else begin
      prev_i     <= in_valid ? in_i : 8'sd0;
      prev_q     <= in_valid ? in_q : 8'sd0;
      prod_valid <= in_valid;
      prod_phase <= in_phase;
      power      <= power_sum;
      lag_re     <= lag_re_sum;
      lag_im     <= lag_im_sum;
    end
  end

  // INTEGRATE

  logic [19:0]        acc_power;
  logic signed [20:0] acc_re;
  logic signed [19:0] acc_im;
  logic               dump;

  logic acc_re_clk;
  logic acc_im_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_power <= '0;
      dump      <= 1'b0;
    end else begin
      if (prod_phase == 4'd0) begin
        acc_power <= {4'd0, power};
      end else begin
        acc_power <= acc_power + {4'd0, power};
      end
      dump <= prod_valid && prod_phase == 4'd15;
    end
  end

  // The lag sums hold while their product is zero, which is frequent at low
  // signal levels.
  pbl_cg u_cg_acc_re (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (prod_phase == 4'd0 || lag_re != '0),
    .test_en(scan_en),
    .gclk   (acc_re_clk)
  );

  pbl_cg u_cg_acc_im (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (prod_phase == 4'd0 || lag_im != '0),
    .test_en(scan_en),
    .gclk   (acc_im_clk)
  );

  always_ff @(posedge acc_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
    end else if (prod_phase == 4'd0) begin
      acc_re <= 21'(lag_re);
    end else begin
      acc_re <= acc_re + 21'(lag_re);
    end
  end

  always_ff @(posedge acc_im_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_im <= '0;
    end else if (prod_phase == 4'd0) begin
      acc_im <= 20'(lag_im);
    end else begin
      acc_im <= acc_im + 20'(lag_im);
    end
  end

  assign dec_dump = dump;

  // DUMP

  // After the shift the real sum lies in -2032 to 2048 and the imaginary sum in
  // -2040 to 2040, so only LR can saturate, and only at 2048.
  logic dump_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= dump;
    end
  end

  pbl_cg u_cg_dump (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (dump),
    .test_en(scan_en),
    .gclk   (dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_pw <= '0;
      dec_lr <= '0;
      dec_li <= '0;
    end else begin
      dec_pw <= acc_power[19:4];
      dec_lr <= (acc_re[19] && !acc_re[20]) ? 12'sd2047 : acc_re[19:8];
      dec_li <= acc_im[19:8];
    end
  end

endmodule
