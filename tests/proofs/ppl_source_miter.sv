module ppl_source_miter (
`include "ppl_inputs.svh"
);

`include "opening_reset.svh"

`include "ppl_pair.svh"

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
