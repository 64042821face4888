  // CANDIDATE SOURCE
  // The matched filter's candidate flag has an asynchronous clear.
  logic cand_live;

  assign cand_live = cand_valid && rst_n;

  // LISTS AS WRITTEN AND MUTATED
  // Both copies take the other inputs by name.
  logic        gold_win_valid;
  logic [15:0] gold_win_start;
  logic [15:0] gold_win_end;
  logic        gold_rec_valid;
  logic [6:0]  gold_rec_channel;
  logic [11:0] gold_rec_amp;
  logic [2:0]  gold_rec_mode;
  logic        gold_ovf;
  logic        mutant_win_valid;
  logic [15:0] mutant_win_start;
  logic [15:0] mutant_win_end;
  logic        mutant_rec_valid;
  logic [6:0]  mutant_rec_channel;
  logic [11:0] mutant_rec_amp;
  logic [2:0]  mutant_rec_mode;
  logic        mutant_ovf;

  pbl_ppl u_gold (
    .*,
    .scan_en    (1'b0),
    .cand_valid (cand_live),
    .win_valid  (gold_win_valid),
    .win_start  (gold_win_start),
    .win_end    (gold_win_end),
    .rec_valid  (gold_rec_valid),
    .rec_channel(gold_rec_channel),
    .rec_amp    (gold_rec_amp),
    .rec_mode   (gold_rec_mode),
    .ovf        (gold_ovf)
  );

  pbl_ppl_mut u_mutant (
    .*,
    .scan_en    (1'b0),
    .cand_valid (cand_live),
    .win_valid  (mutant_win_valid),
    .win_start  (mutant_win_start),
    .win_end    (mutant_win_end),
    .rec_valid  (mutant_rec_valid),
    .rec_channel(mutant_rec_channel),
    .rec_amp    (mutant_rec_amp),
    .rec_mode   (mutant_rec_mode),
    .ovf        (mutant_ovf)
  );
