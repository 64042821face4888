module mf_miter (
  output logic        differ,
`include "mf_inputs.svh"
);

  `include "mf_pair.svh"

  // COMPARISON
  // The pulse list reads cand_tc only with cand_valid (pbl_ppl, probe_base and
  // source_tc), so the time is compared only there.
  assign differ = gold_cand_valid != mutant_cand_valid
               || (gold_cand_valid && gold_cand_tc != mutant_cand_tc)
               || gold_cand_amp != mutant_cand_amp
               || gold_modes_valid != mutant_modes_valid
               || gold_modes_start != mutant_modes_start
               || gold_modes_end != mutant_modes_end;

endmodule
