// Carrier-frequency estimate and channel of each candidate by a vectoring CORDIC.
module pbl_cfe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               lag_shift,     // dec_lr and dec_li are replaced at the next edge
  input  logic signed [11:0] dec_lr,
  input  logic signed [11:0] dec_li,
  input  logic               cand_valid,
  output logic [6:0]         channel
);

  // LAG HISTORY

  // LR[k] is shifted in at the edge where the front end replaces it (e_k + 19)
  // rather than when it appears. The sums of sample k then hold until e_k + 35
  // and still stand when the candidate of sample k is taken at e_k + 29.
  logic                     hist_clk;
  logic [28:0][11:0]        hist_re;      // hist_re[j] = LR[k - j]
  logic [28:0][11:0]        hist_im;
  logic signed [15:0]       sum_re;       // CR, LR[k - 28] to LR[k - 13]
  logic signed [15:0]       sum_im;       // CI

  pbl_cg u_cg_hist (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (lag_shift),
    .test_en(scan_en),
    .gclk   (hist_clk)
  );

  always_ff @(posedge hist_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_re <= '0;
      hist_im <= '0;
      sum_re  <= '0;
      sum_im  <= '0;
    end else begin
      hist_re <= {hist_re[27:0], dec_lr};
      hist_im <= {hist_im[27:0], dec_li};
      sum_re  <= sum_re + 16'($signed(hist_re[12])) - 16'($signed(hist_re[28]));
      sum_im  <= sum_im + 16'($signed(hist_im[12])) - 16'($signed(hist_im[28]));
    end
  end

  // CORDIC

  logic signed [18:0] x;
  logic signed [18:0] y;
  logic [11:0]        z;
  logic [3:0]         step;
  logic               active;
  logic               done;
  logic signed [18:0] x_shift;
  logic signed [18:0] y_shift;
  logic [11:0]        angle;

  assign x_shift = x >>> step;
  assign y_shift = y >>> step;

  always_comb begin
    case (step)
      4'd0:    angle = 12'd512;
      4'd1:    angle = 12'd302;
      4'd2:    angle = 12'd160;
      4'd3:    angle = 12'd81;
      4'd4:    angle = 12'd41;
      4'd5:    angle = 12'd20;
      4'd6:    angle = 12'd10;
      4'd7:    angle = 12'd5;
      4'd8:    angle = 12'd3;
      default: angle = 12'd1;
    endcase
  end

  logic cordic_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done   <= 1'b0;
    end else begin
      if (cand_valid) begin
        active <= 1'b1;
      end else if (active) begin
        active <= step != 4'd10;
      end
      done <= active && step == 4'd10;
    end
  end

  pbl_cg u_cg_cordic (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (cand_valid || active),
    .test_en(scan_en),
    .gclk   (cordic_clk)
  );

  // A candidate with CR < 0 starts half a turn round, with x and y negated.
  always_ff @(posedge cordic_clk or negedge rst_n) begin
    if (!rst_n) begin
      x    <= '0;
      y    <= '0;
      z    <= '0;
      step <= '0;
    end else if (cand_valid) begin
      x    <= sum_re[15] ? -19'(sum_re) : 19'(sum_re);
      y    <= sum_re[15] ? -19'(sum_im) : 19'(sum_im);
      z    <= sum_re[15] ? 12'd2048 : 12'd0;
      step <= '0;
    end else begin
      if (!y[18]) begin
        x <= x + y_shift;
        y <= y - x_shift;
        z <= z + angle;
      end else begin
        x <= x - y_shift;
        y <= y + x_shift;
        z <= z - angle;
      end
      step <= step + 4'd1;
    end
  end

  // CHANNEL

  // s + 2048 is z with its top bit inverted.
  logic [11:0] offset_angle;

  assign offset_angle = {~z[11], z[10:0]};

  logic channel_clk;

  pbl_cg u_cg_channel (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (done),
    .test_en(scan_en),
    .gclk   (channel_clk)
  );

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
    end else begin
      channel <= 7'((19'(offset_angle) * 19'd115) >> 12);
    end
  end

  // CHECKS

  // Candidates are at least 32 cycles apart, so none arrives while the CORDIC runs.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) !(cand_valid && (active || done)));
  // verilator lint_on SYNCASYNCNET

endmodule
