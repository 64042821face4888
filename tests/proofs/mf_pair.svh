  // INPUT REGISTER OF THE PARTITION
  // As in pbl_stream: a sample is accepted at every edge after the reset, so
  // the front end delivers one decimated sample every sixteen edges.
  logic        sample_valid;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic [15:0] sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i     <= '0;
      sample_q     <= '0;
      sample_count <= '0;
    end else begin
      sample_valid <= 1'b1;
      sample_i     <= in_i;
      sample_q     <= in_q;
      sample_count <= sample_count + 16'(sample_valid);
    end
  end

  // FRONT END, SHARED
  logic               dec_valid;
  logic               dec_dump;
  logic [15:0]        dec_pw;
  logic signed [11:0] dec_lr;
  logic signed [11:0] dec_li;

  pbl_fe u_fe (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (sample_valid),
    .in_phase (sample_count[3:0]),
    .in_i     (sample_i),
    .in_q     (sample_q),
    .dec_valid(dec_valid),
    .dec_dump (dec_dump),
    .dec_pw   (dec_pw),
    .dec_lr   (dec_lr),
    .dec_li   (dec_li)
  );

  // FILTER AS WRITTEN AND MUTATED
  logic        gold_cand_valid;
  logic [15:0] gold_cand_tc;
  logic [15:0] gold_cand_amp;
  logic        gold_modes_valid;
  logic [15:0] gold_modes_start;
  logic [15:0] gold_modes_end;
  logic        mutant_cand_valid;
  logic [15:0] mutant_cand_tc;
  logic [15:0] mutant_cand_amp;
  logic        mutant_modes_valid;
  logic [15:0] mutant_modes_start;
  logic [15:0] mutant_modes_end;

  pbl_mf u_gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .dec_valid  (dec_valid),
    .dec_pw     (dec_pw),
    .det_en     (det_en),
    .t_low      (t_low),
    .t_modes    (t_modes),
    .modes_edge (modes_edge),
    .guard      (guard),
    .cand_valid (gold_cand_valid),
    .cand_tc    (gold_cand_tc),
    .cand_amp   (gold_cand_amp),
    .modes_valid(gold_modes_valid),
    .modes_start(gold_modes_start),
    .modes_end  (gold_modes_end)
  );

  pbl_mf_mut u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .dec_valid  (dec_valid),
    .dec_pw     (dec_pw),
    .det_en     (det_en),
    .t_low      (t_low),
    .t_modes    (t_modes),
    .modes_edge (modes_edge),
    .guard      (guard),
    .cand_valid (mutant_cand_valid),
    .cand_tc    (mutant_cand_tc),
    .cand_amp   (mutant_cand_amp),
    .modes_valid(mutant_modes_valid),
    .modes_start(mutant_modes_start),
    .modes_end  (mutant_modes_end)
  );
