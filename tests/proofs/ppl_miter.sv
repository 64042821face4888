module ppl_miter (
  output logic             differ,
`include "ppl_inputs.svh"
);

`include "ppl_pair.svh"

`include "reset_length.svh"

  // COMPARISON
  assign differ = !excused && !short_reset && rst_n
               && (gold_win_valid != mutant_win_valid || gold_win_start != mutant_win_start
                   || gold_win_end != mutant_win_end || gold_rec_valid != mutant_rec_valid
                   || gold_rec_channel != mutant_rec_channel || gold_rec_amp != mutant_rec_amp
                   || gold_rec_mode != mutant_rec_mode || gold_ovf != mutant_ovf);

endmodule
