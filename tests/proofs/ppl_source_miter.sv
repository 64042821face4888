module ppl_source_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      in_count,
  input  logic             cand_valid,
  input  logic [15:0]      cand_tc,
  input  logic [15:0]      cand_amp,
  input  logic [6:0]       cand_channel,
  input  logic [127:0]     map_active,
  input  logic [15:0]      t_high,
  input  logic [6:0]       tol,
  input  logic [8:0]       guard,
  input  logic [7:0][9:0]  ext
);

`include "opening_reset.svh"

  // CANDIDATE SOURCE
  // The matched filter's candidate flag has an asynchronous clear.
  logic cand_live;

  assign cand_live = cand_valid && rst_n;

  // LISTS AS WRITTEN AND MUTATED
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
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_count    (in_count),
    .cand_valid  (cand_live),
    .cand_tc     (cand_tc),
    .cand_amp    (cand_amp),
    .cand_channel(cand_channel),
    .map_active  (map_active),
    .t_high      (t_high),
    .tol         (tol),
    .guard       (guard),
    .ext         (ext),
    .win_valid   (gold_win_valid),
    .win_start   (gold_win_start),
    .win_end     (gold_win_end),
    .rec_valid   (gold_rec_valid),
    .rec_channel (gold_rec_channel),
    .rec_amp     (gold_rec_amp),
    .rec_mode    (gold_rec_mode),
    .ovf         (gold_ovf)
  );

  pbl_ppl_mut u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_count    (in_count),
    .cand_valid  (cand_live),
    .cand_tc     (cand_tc),
    .cand_amp    (cand_amp),
    .cand_channel(cand_channel),
    .map_active  (map_active),
    .t_high      (t_high),
    .tol         (tol),
    .guard       (guard),
    .ext         (ext),
    .win_valid   (mutant_win_valid),
    .win_start   (mutant_win_start),
    .win_end     (mutant_win_end),
    .rec_valid   (mutant_rec_valid),
    .rec_channel (mutant_rec_channel),
    .rec_amp     (mutant_rec_amp),
    .rec_mode    (mutant_rec_mode),
    .ovf         (mutant_ovf)
  );

  // COMPARISON AT THE PORTS
  always_comb begin
    ports : assert (gold_win_valid == mutant_win_valid && gold_win_start == mutant_win_start
            && gold_win_end == mutant_win_end && gold_rec_valid == mutant_rec_valid
            && gold_rec_channel == mutant_rec_channel && gold_rec_amp == mutant_rec_amp
            && gold_rec_mode == mutant_rec_mode && gold_ovf == mutant_ovf);
  end

  // SOURCE TIME
  // source_tc is read only by the pair test, the entry write and the windows,
  // that is in steps 1 to 18 and while windows are pending. A candidate
  // loads it before step 1, so the mutant's stale value after a reset is
  // overwritten before any read, even after a reset that holds no edge.
  always_comb begin
    if (u_gold.step != '0 || u_gold.window_pending != '0) begin
      assert (u_mutant.source_tc == u_gold.source_tc);
    end
  end

  // OTHER STATE
  always_comb begin
    assert (u_mutant.step == u_gold.step && u_mutant.source_octave == u_gold.source_octave);
    assert (u_mutant.pulse_amp == u_gold.pulse_amp && u_mutant.pulse_high == u_gold.pulse_high
            && u_mutant.pulse_channel == u_gold.pulse_channel && u_mutant.probe == u_gold.probe);
    assert (u_mutant.match_code == u_gold.match_code && u_mutant.match_distance == u_gold.match_distance);
    assert (u_mutant.survivor == u_gold.survivor && u_mutant.winner == u_gold.winner);
    assert (u_mutant.valid == u_gold.valid && u_mutant.write_index == u_gold.write_index);
    assert (u_mutant.entry_tc == u_gold.entry_tc && u_mutant.entry_channel == u_gold.entry_channel
            && u_mutant.entry_amp == u_gold.entry_amp);
    assert (u_mutant.entry_blanked == u_gold.entry_blanked && u_mutant.entry_recorded == u_gold.entry_recorded);
    assert (u_mutant.window_pending == u_gold.window_pending && u_mutant.record_pending == u_gold.record_pending);
  end

endmodule
