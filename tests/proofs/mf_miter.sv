module mf_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic        det_en,
  input  logic [15:0] t_low,
  input  logic [17:0] t_modes,
  input  logic [2:0]  modes_edge,
  input  logic [8:0]  guard,
  output logic        differ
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
