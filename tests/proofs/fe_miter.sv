module fe_miter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [3:0]        in_phase,
  input  logic signed [7:0] in_i,
  input  logic signed [7:0] in_q,
  output logic              differ
);

  // FRONT ENDS AS WRITTEN AND MUTATED
  logic               gold_valid;
  logic               gold_dump;
  logic [15:0]        gold_pw;
  logic signed [11:0] gold_lr;
  logic signed [11:0] gold_li;
  logic               mutant_valid;
  logic               mutant_dump;
  logic [15:0]        mutant_pw;
  logic signed [11:0] mutant_lr;
  logic signed [11:0] mutant_li;

  pbl_fe u_gold (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_phase (in_phase),
    .in_i     (in_i),
    .in_q     (in_q),
    .dec_valid(gold_valid),
    .dec_dump (gold_dump),
    .dec_pw   (gold_pw),
    .dec_lr   (gold_lr),
    .dec_li   (gold_li)
  );

  pbl_fe_mut u_mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_phase (in_phase),
    .in_i     (in_i),
    .in_q     (in_q),
    .dec_valid(mutant_valid),
    .dec_dump (mutant_dump),
    .dec_pw   (mutant_pw),
    .dec_lr   (mutant_lr),
    .dec_li   (mutant_li)
  );

`include "reset_length.svh"

  // COMPARISON
  assign differ = !excused && !short_reset && rst_n
               && (gold_valid != mutant_valid || gold_dump != mutant_dump || gold_pw != mutant_pw
                   || gold_lr != mutant_lr || gold_li != mutant_li);

endmodule
